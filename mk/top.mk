FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OPENROAD ?= openroad
# The top's clock tree and routing stages run at a fixed thread count of
# their own, since detailed routing repeats exactly only at the same count.
# Twelve leave three cores for other work (run T7 routed at eight in 8,437 s).
TOP_ROUTE_CORES ?= 12

top_dir := $(FLOW_BUILD)/ebr_top
view_dir := $(FLOW_BUILD)/views
partitions := ebr_bank ebr_repl

# partition views
# Each partition gives an abstract LEF, a Liberty model for each corner and
# its scan chain count. The views of the placed partitions (build/views/
# place, slow corner only) serve the top's placement. Those of the routed
# partitions (build/views) serve its clock tree and routing, and are the
# hand-off views. Every Liberty model is written in a session of its own,
# one corner loaded.
place_views := $(view_dir)/place
final_views := $(view_dir)
view_corners := slow typical fast

# $(1) partition, $(2) corner, $(3) stage, $(4) folder
define partition_view
$(4)/$(1)_$(2).sum: $(FLOW_BUILD)/$(1)/$(3).odb flow-force
	$$(call flow_stamp,$$< flow/$(1)/settings.tcl constraints/$(1).sdc flow/scripts/load.tcl flow/scripts/abstract.tcl flow/scripts/view_slew.tcl)

$(4)/$(1)_$(2).lib: $(4)/$(1)_$(2).sum
	@mkdir -p $(4)/logs
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_CORNERS=$(2) \
	  FLOW_VIEWS=$(4) VIEW_STAGE=$(3) \
	  /usr/bin/time -f '$(1) $(2) view: %e s, %M kB' -o $(4)/logs/$(1)_$(2).time \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/abstract.tcl > $(4)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(4)/logs/$(1)_$(2).log; exit 1; }
	@cat $(4)/logs/$(1)_$(2).time
endef

define partition_lef
$(4)/$(1).lef $(4)/$(1).scan: $(4)/$(1)_slow.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }
endef

$(foreach partition,$(partitions),$(foreach corner,$(view_corners),$(eval $(call partition_view,$(partition),$(corner),3_place,$(place_views)))))
$(foreach partition,$(partitions),$(eval $(call partition_lef,$(partition),,,$(place_views))))
$(foreach partition,$(partitions),$(foreach corner,$(view_corners),$(eval $(call partition_view,$(partition),$(corner),6_final,$(final_views)))))
$(foreach partition,$(partitions),$(eval $(call partition_lef,$(partition),,,$(final_views))))

# the routed partitions' clock latency from the pin, which the top's tree
# balances against
$(foreach partition,$(partitions),$(eval $(final_views)/$(partition).clock: $(final_views)/$(partition)_slow.lib ; @test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }))

partition_views := $(foreach partition,$(partitions),$(place_views)/$(partition)_slow.lib $(place_views)/$(partition).lef $(place_views)/$(partition).scan)
early_partition_views := $(foreach partition,$(partitions),$(foreach corner,$(view_corners),$(place_views)/$(partition)_$(corner).lib))
final_partition_views := $(foreach partition,$(partitions),$(foreach corner,$(view_corners),$(final_views)/$(partition)_$(corner).lib) $(final_views)/$(partition).lef $(final_views)/$(partition).clock)

# top synthesis
# The ORFS synthesis links its netlist with the partitions' LEF, so the
# views must exist, though the netlist itself (top-netlist) needs none. A
# new view alone does not call for a new netlist.
$(top_dir)/1_synth.v: | $(place_views)/ebr_bank.lef $(place_views)/ebr_repl.lef

# top stages
# $(1) stage, $(2) the stage before, $(3) script, $(4) more inputs
top_inputs := flow/ebr_top/settings.tcl constraints/ebr_top.sdc flow/scripts/load.tcl flow/scripts/top_load.tcl $(partition_views)

define top_stage
$(top_dir)/$(1).sum: $(2) $(partition_views) flow-force
	$$(call flow_stamp,$(2) $(top_inputs) $(3) $(4))

$(top_dir)/$(1).odb: export FLOW_VIEWS = $(abspath $(place_views))
$(top_dir)/$(1).odb: $(top_dir)/$(1).sum
	$$(call flow_openroad,ebr_top,$(1),$(3))
endef

$(eval $(call top_stage,1_netlist,$(top_dir)/1_synth.v,flow/scripts/top_scan.tcl))
$(eval $(call top_stage,2_floorplan,$(top_dir)/1_netlist.odb,flow/scripts/top_floorplan.tcl))
$(eval $(call top_stage,2_grid,$(top_dir)/2_floorplan.odb,flow/scripts/top_pdn.tcl))
$(eval $(call top_stage,3_global,$(top_dir)/2_grid.odb,flow/scripts/top_global_place.tcl))
$(eval $(call top_stage,3_placed,$(top_dir)/3_global.odb,flow/scripts/top_place.tcl,flow/scripts/top_stitch.tcl))

# clock tree, routing and final database
# From the clock tree on, the top is built on the routed partitions' views,
# and repairs see the slow and the fast corner.
top_route_inputs := flow/ebr_top/settings.tcl constraints/ebr_top.sdc flow/scripts/load.tcl flow/scripts/top_load.tcl $(final_partition_views)

# $(1) stage, $(2) the stage before, $(3) script, $(4) corners, $(5) more inputs
define top_route_stage
$(top_dir)/$(1).sum: $(2) $(final_partition_views) flow-force
	$$(call flow_stamp,$(2) $(top_route_inputs) $(3) $(5))

$(top_dir)/$(1).odb: export FLOW_VIEWS = $(abspath $(final_views))
$(top_dir)/$(1).odb: $(top_dir)/$(1).sum
	$$(call flow_openroad,ebr_top,$(1),$(3),$(4),$(TOP_ROUTE_CORES))
endef

$(eval $(call top_route_stage,4_cts,$(top_dir)/3_placed.odb,flow/scripts/top_cts.tcl,slow fast))
$(eval $(call top_route_stage,5_1_global_route,$(top_dir)/4_cts.odb,flow/scripts/top_global_route.tcl,slow fast))
$(eval $(call top_route_stage,5_2_route,$(top_dir)/5_1_global_route.odb,flow/scripts/top_detail_route.tcl))
$(eval $(call top_route_stage,5_3_repair,$(top_dir)/5_2_route.odb,flow/scripts/top_repair.tcl,slow fast,flow/scripts/route_changed.tcl flow/scripts/extract_spef.tcl))
$(eval $(call top_route_stage,5_4_clean,$(top_dir)/5_3_repair.odb,flow/scripts/top_route_clean.tcl,slow,flow/scripts/route_changed.tcl))
$(top_dir)/5_4_clean.odb: export CLEAN_FROM = 5_3_repair
$(top_dir)/5_4_clean.odb: export CLEAN_STAGE = 5_4_clean
# The post-route timing fix times the cleaned route's own wires, and its
# changed nets are cleaned the same way.
$(eval $(call top_route_stage,5_5_fix,$(top_dir)/5_4_clean.odb,flow/scripts/top_fix.tcl,slow fast,flow/scripts/route_changed.tcl flow/scripts/extract_spef.tcl))
$(eval $(call top_route_stage,5_6_fix_clean,$(top_dir)/5_5_fix.odb,flow/scripts/top_route_clean.tcl,slow,flow/scripts/route_changed.tcl))
$(top_dir)/5_6_fix_clean.odb: export CLEAN_FROM = 5_5_fix
$(top_dir)/5_6_fix_clean.odb: export CLEAN_STAGE = 5_6_fix_clean
# The second fix resizes on the first fix's cleaned route, gives clock pins
# over the slew limit a buffer and repairs hold with a margin for flat
# timing; its route is cleaned the same way.
$(eval $(call top_route_stage,5_7_fix_second,$(top_dir)/5_6_fix_clean.odb,flow/scripts/top_fix_second.tcl,slow fast,flow/scripts/route_changed.tcl flow/scripts/extract_spef.tcl))
$(eval $(call top_route_stage,5_8_fix_second_clean,$(top_dir)/5_7_fix_second.odb,flow/scripts/top_route_clean.tcl,slow,flow/scripts/route_changed.tcl))
$(top_dir)/5_8_fix_second_clean.odb: export CLEAN_FROM = 5_7_fix_second
$(top_dir)/5_8_fix_second_clean.odb: export CLEAN_STAGE = 5_8_fix_second_clean
# Every wire of the die is checked by the detailed router's checker, and
# the nets on its markers are routed again with the held nets' patches.
$(eval $(call top_route_stage,5_9_check,$(top_dir)/5_8_fix_second_clean.odb,flow/scripts/top_route_check.tcl,slow))
$(top_dir)/5_9_check.odb: export CHECK_FROM = 5_8_fix_second_clean
$(top_dir)/5_9_check.odb: export CHECK_STAGE = 5_9_check
$(eval $(call top_route_stage,5_10_check_clean,$(top_dir)/5_9_check.odb,flow/scripts/top_check_clean.tcl,slow,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl))
$(top_dir)/5_10_check_clean.odb: export CLEAN_FROM = 5_9_check
$(top_dir)/5_10_check_clean.odb: export CLEAN_STAGE = 5_10_check_clean
# That route's own markers are routed again once more (T20: 16 markers at
# four places after 800 nets were routed, one a short on a cell's pins,
# whose nets are all routed again).
$(eval $(call top_route_stage,5_11_check_clean_second,$(top_dir)/5_10_check_clean.odb,flow/scripts/top_check_clean.tcl,slow,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl))
$(top_dir)/5_11_check_clean_second.odb: export CLEAN_FROM = 5_10_check_clean
$(top_dir)/5_11_check_clean_second.odb: export CLEAN_STAGE = 5_11_check_clean_second
# The port registers' clock pins furthest from their mean arrival move to
# a nearby leaf of the same clock branch (T23, S44: two of 301 registers at
# 55.4 ps at SS and 53.6 ps at FF, against 50 ps). Hold is then repaired
# on the routed wires, after the whole-die check and its clean-ups, which
# had left 12 endpoints at up to -16.5 ps at FF (S44), and that route's
# markers are routed again.
$(eval $(call top_route_stage,5_12_skew,$(top_dir)/5_11_check_clean_second.odb,flow/scripts/top_port_skew.tcl,slow fast,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl flow/scripts/routed_timing.tcl flow/scripts/extract_spef.tcl))
$(eval $(call top_route_stage,5_13_skew_clean,$(top_dir)/5_12_skew.odb,flow/scripts/top_check_clean.tcl,slow,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl))
$(top_dir)/5_13_skew_clean.odb: export CLEAN_FROM = 5_12_skew
$(top_dir)/5_13_skew_clean.odb: export CLEAN_STAGE = 5_13_skew_clean
$(eval $(call top_route_stage,5_14_hold,$(top_dir)/5_13_skew_clean.odb,flow/scripts/top_hold.tcl,slow fast,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl flow/scripts/hold_cells.tcl flow/scripts/routed_timing.tcl flow/scripts/extract_spef.tcl))
$(eval $(call top_route_stage,5_15_hold_clean,$(top_dir)/5_14_hold.odb,flow/scripts/top_check_clean.tcl,slow,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl))
$(top_dir)/5_15_hold_clean.odb: export CLEAN_FROM = 5_14_hold
$(top_dir)/5_15_hold_clean.odb: export CLEAN_STAGE = 5_15_hold_clean
# The routes since the whole-die check are checked on the whole die once
# more, and the nets on its markers routed again.
$(eval $(call top_route_stage,5_16_final_check,$(top_dir)/5_15_hold_clean.odb,flow/scripts/top_route_check.tcl,slow))
$(top_dir)/5_16_final_check.odb: export CHECK_FROM = 5_15_hold_clean
$(top_dir)/5_16_final_check.odb: export CHECK_STAGE = 5_16_final_check
$(eval $(call top_route_stage,5_17_final_clean,$(top_dir)/5_16_final_check.odb,flow/scripts/top_check_clean.tcl,slow,flow/scripts/route_changed.tcl flow/scripts/route_patches.tcl))
$(top_dir)/5_17_final_clean.odb: export CLEAN_FROM = 5_16_final_check
$(top_dir)/5_17_final_clean.odb: export CLEAN_STAGE = 5_17_final_clean
$(eval $(call top_route_stage,6_final,$(top_dir)/5_17_final_clean.odb,flow/scripts/final.tcl,$(final_corners)))

$(top_dir)/6_final.odb: export FINAL_FROM = 5_17_final_clean

$(top_dir)/6_final.def $(top_dir)/6_final.v: $(top_dir)/6_final.odb
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

$(eval $(call flow_gds,ebr_top,$(asap7_dir)/lef/fakeram7_2048x39.lef $(final_views)/ebr_bank.lef $(final_views)/ebr_repl.lef,$(FLOW_BUILD)/ebr_bank/6_final.gds $(FLOW_BUILD)/ebr_repl/6_final.gds))

# placed reports and picture
$(top_dir)/3_placed_timing.rpt $(top_dir)/top_place.png: export FLOW_VIEWS = $(abspath $(place_views))
$(top_dir)/3_placed_timing.rpt: $(top_dir)/3_placed.odb flow/scripts/top_timing.tcl
	$(call flow_openroad,ebr_top,3_placed_timing,flow/scripts/top_timing.tcl)

# the picture is drawn without a display
$(top_dir)/top_place.png: export QT_QPA_PLATFORM = offscreen
$(top_dir)/top_place.png: $(top_dir)/3_placed.odb flow/scripts/top_image.tcl
	$(call flow_openroad,ebr_top,top_place_image,flow/scripts/top_image.tcl)

.PHONY: partition-views early-views repl-place-views final-views top-netlist top-synth top-floorplan top-place top-cts top-route top-final

partition-views: $(partition_views)
early-views: $(early_partition_views)
repl-place-views: $(filter $(place_views)/ebr_repl_%,$(early_partition_views))
final-views: $(final_partition_views)
top-netlist: $(ebr_top_netlist)
top-synth: $(top_dir)/1_synth.v
top-floorplan: $(top_dir)/2_grid.odb
top-place: $(top_dir)/3_placed.odb $(top_dir)/3_placed_timing.rpt $(top_dir)/top_place.png
top-cts: $(top_dir)/4_cts.odb
top-route: $(top_dir)/5_17_final_clean.odb
top-final: $(top_dir)/6_final.gds

# chip via points on the top's M7 straps, the power sources of its drop
# analysis; the file is committed with its generator
.PHONY: power-sources
power-sources: $(top_dir)/2_grid.odb scripts/power_sources.tcl
	ODB=$< OUT=signoff/ebr_top_sources.toml $(OPENROAD) -exit -no_init scripts/power_sources.tcl
