model_src := model/murphi
model_dir := build/model
model_threads := 4
model_timeout := 300
model_cflags := -std=c11 -O2 -mcx16
model_sources := $(model_src)/ebr_bank_pipe.m $(model_src)/ebr_messages.m mk/model.mk

# full runs

model_passes := ebr_bank_pipe ebr_messages ebr_bank_pipe_4way

model_ebr_bank_pipe_src := ebr_bank_pipe
model_ebr_messages_src := ebr_messages

# one set of four ways, explored 10 steps deep
model_ebr_bank_pipe_4way_src := ebr_bank_pipe
model_ebr_bank_pipe_4way_sed := -e 's/^  SETS: 2;/  SETS: 1;/' -e 's/^  WAYS: 2;/  WAYS: 4;/' \
  -e 's/^  KEYS: 3;/  KEYS: 5;/' -e 's/^  PENDING_DEPTH: 3;/  PENDING_DEPTH: 5;/'
model_ebr_bank_pipe_4way_rumur := --bound 10

# seeded faults, each must give its error

model_faults := bank_no_retention bank_short_retention bank_no_hold \
  bank_aging_unreserved bank_scrub_unreserved bank_scrub_unclaimed bank_small_buffer \
  messages_flood_order messages_gate_credit messages_empty_walk

model_no_scrub := -e 's/^ruleset k: key_t; c: 0..WAYS do/ruleset k: key_t; c: WAYS..WAYS do/'

model_bank_no_retention_src := ebr_bank_pipe
model_bank_no_retention_sed := -e 's/^  RETAIN: 2;/  RETAIN: 0;/' $(model_no_scrub)
model_bank_no_retention_expect := entry matched in the SEC-DED stage is gone

model_bank_short_retention_src := ebr_bank_pipe
model_bank_short_retention_sed := -e 's/^  RETAIN: 2;/  RETAIN: 1;/' $(model_no_scrub)
model_bank_short_retention_expect := entry matched in the SEC-DED stage is gone

model_bank_no_hold_src := ebr_bank_pipe
model_bank_no_hold_sed := -e 's/return read_stage.valid & read_stage.set = s;/return false;/' $(model_no_scrub)
model_bank_no_hold_expect := decision does not see the newest copy

model_bank_aging_unreserved_src := ebr_bank_pipe
model_bank_aging_unreserved_sed := -e 's/^    case AGING, TABLE_WRITE:/    case TABLE_WRITE:/' $(model_no_scrub)
model_bank_aging_unreserved_expect := buffer entries and reservations fit the buffer

model_bank_scrub_unreserved_src := ebr_bank_pipe
model_bank_scrub_unreserved_sed := -e '/free_now := free_now - read_stage.reserve;/d' \
  -e '/free_now := free_now - check_stage.reserve;/d'
model_bank_scrub_unreserved_expect := buffer entries and reservations fit the buffer

model_bank_scrub_unclaimed_src := ebr_bank_pipe
model_bank_scrub_unclaimed_sed := -e '/^    used := used + 1;/d'
model_bank_scrub_unclaimed_expect := buffer entries and reservations fit the buffer

model_bank_small_buffer_src := ebr_bank_pipe
model_bank_small_buffer_sed := -e 's/^  PENDING_DEPTH: 3;/  PENDING_DEPTH: 1;/'
model_bank_small_buffer_expect := deadlock

model_messages_flood_order_src := ebr_messages
model_messages_flood_order_sed := -e 's/ & (!entry\[t\].has_pred | entry\[entry\[t\].pred\].state = FLOOD_SENT)//'
model_messages_flood_order_expect := a descriptor leaves ahead of an older header of its session

model_messages_gate_credit_src := ebr_messages
model_messages_gate_credit_sed := -e 's/flood_credit_pulses = 0 & replica_count = 0 & replica_credit_pulses = 0$$/flood_credit_pulses = 0/'
model_messages_gate_credit_expect := a replica credit reaches the gated replication partition

model_messages_empty_walk_src := ebr_messages
model_messages_empty_walk_sed := -e '/^rule "walk ends without a copy"/,/^end;/{/send_replica(walk_source, true, true);/d}'
model_messages_empty_walk_expect := deadlock

# rules

.PHONY: model model-checks

# every verifier runs on its own four threads, so the checks go one at a time
model:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j1 model-checks

model-checks: $(model_passes:%=$(model_dir)/%.pass) $(model_faults:%=$(model_dir)/%.caught)

$(model_dir)/%.m: $(model_sources)
	@mkdir -p $(model_dir)
	sed -e '' $(model_$*_sed) $(model_src)/$(model_$*_src).m > $@
	@if [ $(if $(model_$*_sed),edited,copied) = edited ] && cmp -s $(model_src)/$(model_$*_src).m $@; then \
	  echo "$*: the edit did not apply to $(model_src)/$(model_$*_src).m"; rm -f $@; exit 1; fi

$(model_dir)/%.c: $(model_dir)/%.m
	rumur --threads $(model_threads) $(model_$*_rumur) --output $@ $<

$(model_dir)/%.bin: $(model_dir)/%.c
	$(CC) $(model_cflags) -o $@ $< -lpthread

$(model_dir)/%.pass: $(model_dir)/%.bin
	@rm -f $@
	@start=$$(date +%s); status=0; \
	timeout $(model_timeout) $< > $(model_dir)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(model_dir)/$*.log; then \
	  echo "$*: FAIL (exit $$status after $$seconds s), see $(model_dir)/$*.log"; exit 1; fi; \
	echo "$*: pass in $$seconds s, $$(grep -E '^[[:space:]]*[0-9]+ states,' $(model_dir)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	@touch $@

$(model_dir)/%.caught: $(model_dir)/%.bin
	@rm -f $@
	@status=0; timeout $(model_timeout) $< > $(model_dir)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$(model_$*_expect)' $(model_dir)/$*.log; then \
	  echo "$*: seeded fault NOT caught (exit $$status), see $(model_dir)/$*.log"; exit 1; fi; \
	echo "$*: caught, $$(grep -A 2 'error trace for the error' $(model_dir)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	grep -E '^(Startstate|Rule) ' $(model_dir)/$*.log | sed -e 's/ fired\.$$//' -e 's/^/    /'
	@touch $@

.PRECIOUS: $(model_dir)/%.m $(model_dir)/%.c $(model_dir)/%.bin
