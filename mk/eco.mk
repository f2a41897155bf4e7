# ECO revision of the top
# The ECO is a stage on the base's routed database, so make still builds the
# base from the frozen RTL and scripts, and the ECO revision from that.
eco_dir := $(FLOW_BUILD)/ebr_top_eco
eco_inputs := eco/ebr_top_eco.tcl eco/ebr_top_eco_clean.tcl eco/ebr_top_eco_hold.tcl eco/ebr_top_eco_timing.tcl eco/port_timing.tcl \
	flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl flow/scripts/hold_cells.tcl flow/scripts/routed_timing.tcl flow/scripts/extract_spef.tcl \
	constraints/ebr_top_eco.sdc constraints/ebr_top.sdc \
	flow/ebr_top/settings.tcl flow/scripts/load.tcl flow/scripts/top_load.tcl $(final_partition_views)
# The detailed route repeats exactly only at one thread count, pinned here;
# eight leave room for the base's sign-off beside it (E6 took 3,125 s at four).
ECO_CORES ?= 8

$(eco_dir)/6_final.sum: $(top_dir)/6_final.odb $(final_partition_views) flow-force
	$(call flow_stamp,$(top_dir)/6_final.odb $(top_dir)/6_final.spef $(eco_inputs))

# $(1) log name, $(2) script
define eco_openroad
	LEVEL=ebr_top FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_VIEWS=$(abspath $(final_views)) \
	  FLOW_CORNERS='slow fast' ECO_BUILD=$(eco_dir) NUM_CORES=$(ECO_CORES) \
	  /usr/bin/time -f '$(1): %e s, %M kB' -o $(eco_dir)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(ECO_CORES) $(2) > $(eco_dir)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(eco_dir)/logs/$(1).log; exit 1; }
	@cat $(eco_dir)/logs/$(1).time
endef

# The routed timing is reported in a session of its own, because the
# repair's false paths stay in the ECO session. Hold is repaired on the
# routed ECO revision, and each route's markers are routed again.
$(eco_dir)/6_final.odb: $(eco_dir)/6_final.sum
	@mkdir -p $(eco_dir)/logs
	$(call eco_openroad,eco,eco/ebr_top_eco.tcl)
	ECO_ROUTE=route $(call eco_openroad,eco_clean,eco/ebr_top_eco_clean.tcl)
	$(call eco_openroad,eco_hold,eco/ebr_top_eco_hold.tcl)
	ECO_ROUTE=hold_route $(call eco_openroad,eco_hold_clean,eco/ebr_top_eco_clean.tcl)
	$(call eco_openroad,eco_timing,eco/ebr_top_eco_timing.tcl)

$(eco_dir)/6_final.def $(eco_dir)/6_final.v $(eco_dir)/6_final.spef: $(eco_dir)/6_final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

# GDS
# The cell keeps the design's name, ebr_top, in the ECO's own folder.
eco_lefs := $(asap7_lefs) $(asap7_dir)/lef/fakeram7_2048x39.lef $(final_views)/ebr_bank.lef $(final_views)/ebr_repl.lef
eco_gds := $(FLOW_BUILD)/ebr_bank/6_final.gds $(FLOW_BUILD)/ebr_repl/6_final.gds

$(eco_dir)/klayout.lyt: $(eco_dir)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(asap7_dir)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(eco_lefs) --reference-dir $(abspath $(eco_dir)) \
	  --map-files $(wildcard $(asap7_dir)/*map)

$(eco_dir)/6_final.gds: $(eco_dir)/6_final.def $(eco_dir)/klayout.lyt $(eco_gds)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ebr_top \
	  -rd in_def=$(abspath $(eco_dir)/6_final.def) \
	  -rd in_files="$(asap7_gds) $(abspath $(eco_gds))" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(eco_dir)/klayout.lyt) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(eco_dir)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(eco_dir)/logs/6_gds.log; exit 1; }
	@grep -i -E "error|warning" $(eco_dir)/logs/6_gds.log | grep -v -E "GDS_ALLOW_EMPTY|LEF Cell 'fakeram" || true

.PHONY: eco
eco: $(eco_dir)/6_final.gds $(eco_dir)/6_final.def $(eco_dir)/6_final.v $(eco_dir)/6_final.spef
