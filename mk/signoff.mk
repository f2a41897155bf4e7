# sign-off of every level and the project's own checks
# Every step runs, so that one pass shows every miss; the target fails at
# the end if any step failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_TIMES := $(SIGNOFF_DIR)/times.txt

# The partitions' runs go side by side. The two top runs go one after the
# other, since the top's drop analysis alone took 31 GB (run S24). The
# bench runs again on the RTL for its gate input and table-hold checks,
# which signoff's benches leave out.
signoff_steps := \
	"signoff run signoff/ebr_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ebr_bank & bank=\$$!; \
	  signoff run signoff/ebr_repl.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ebr_repl; repl=\$$?; \
	  wait \$$bank; bank=\$$?; [ \$$bank -eq 0 ] && [ \$$repl -eq 0 ]" \
	"signoff run signoff/ebr_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ebr_top" \
	"signoff run signoff/ebr_top_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ebr_top_eco" \
	"BENCH_JOBS=$(SIGNOFF_JOBS) $(MAKE) bench" \
	"$(MAKE) unit" \
	"$(MAKE) check-eco-cells" \
	"$(MAKE) check-scan" \
	"$(MAKE) check-reset-x" \
	"$(MAKE) check-flat-timing" \
	"$(MAKE) check-clock-tree" \
	"$(MAKE) check-floorplan-targets" \
	"$(MAKE) check-idle-power" \
	"$(MAKE) own-check-tests"

.PHONY: signoff
signoff: handoff eco
	@mkdir -p $(SIGNOFF_DIR)
	@: > $(SIGNOFF_TIMES)
	@failed=0; \
	for step in $(signoff_steps); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  sh -c "$$step" || { echo "FAILED: $$step"; failed=$$((failed + 1)); }; \
	  echo "$$(( $$(date +%s) - start )) s  $$step" >> $(SIGNOFF_TIMES); \
	done; \
	cat $(SIGNOFF_TIMES); \
	echo "signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]
