FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OPENROAD ?= openroad

top_dir := $(FLOW_BUILD)/ebr_top
view_dir := $(FLOW_BUILD)/views
partitions := ebr_bank ebr_repl

# partition views
# Each placed partition gives an abstract LEF, a Liberty model at the slow
# corner and its scan chain count. A view is rewritten only when the
# partition's database, constraints or the script change.
define partition_view
$(view_dir)/$(1)_slow.sum: $(FLOW_BUILD)/$(1)/3_place.odb flow-force
	$$(call flow_stamp,$$< flow/$(1)/settings.tcl constraints/$(1).sdc flow/scripts/load.tcl flow/scripts/abstract.tcl)

$(view_dir)/$(1)_slow.lib: $(view_dir)/$(1)_slow.sum
	@mkdir -p $(view_dir)/logs
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_CORNERS=slow \
	  /usr/bin/time -f '$(1) slow view: %e s, %M kB' -o $(view_dir)/logs/$(1)_slow.time \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/abstract.tcl > $(view_dir)/logs/$(1)_slow.log 2>&1 \
	  || { tail -n 30 $(view_dir)/logs/$(1)_slow.log; exit 1; }
	@cat $(view_dir)/logs/$(1)_slow.time

$(view_dir)/$(1).lef $(view_dir)/$(1).scan: $(view_dir)/$(1)_slow.lib
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }
endef

$(foreach partition,$(partitions),$(eval $(call partition_view,$(partition))))

partition_views := $(foreach partition,$(partitions),$(view_dir)/$(partition)_slow.lib $(view_dir)/$(partition).lef $(view_dir)/$(partition).scan)

# top synthesis
# The ORFS synthesis links its netlist with the partitions' LEF, so the
# views must exist. A new view alone does not call for a new netlist.
$(top_dir)/1_synth.v: | $(view_dir)/ebr_bank.lef $(view_dir)/ebr_repl.lef

# top stages
# $(1) stage, $(2) the stage before, $(3) script, $(4) more inputs
top_inputs := flow/ebr_top/settings.tcl constraints/ebr_top.sdc flow/scripts/load.tcl flow/scripts/top_load.tcl $(partition_views)

define top_stage
$(top_dir)/$(1).sum: $(2) flow-force
	$$(call flow_stamp,$(2) $(top_inputs) $(3) $(4))

$(top_dir)/$(1).odb: $(top_dir)/$(1).sum
	$$(call flow_openroad,ebr_top,$(1),$(3))
endef

$(eval $(call top_stage,1_netlist,$(top_dir)/1_synth.v,flow/scripts/top_scan.tcl))
$(eval $(call top_stage,2_floorplan,$(top_dir)/1_netlist.odb,flow/scripts/top_floorplan.tcl))
$(eval $(call top_stage,2_grid,$(top_dir)/2_floorplan.odb,flow/scripts/top_pdn.tcl))
$(eval $(call top_stage,3_global,$(top_dir)/2_grid.odb,flow/scripts/top_global_place.tcl))
$(eval $(call top_stage,3_placed,$(top_dir)/3_global.odb,flow/scripts/top_place.tcl,flow/scripts/top_stitch.tcl))

# placed reports and picture
$(top_dir)/3_placed_timing.rpt: $(top_dir)/3_placed.odb flow/scripts/top_timing.tcl
	$(call flow_openroad,ebr_top,3_placed_timing,flow/scripts/top_timing.tcl)

# the picture is drawn without a display
$(top_dir)/top_place.png: export QT_QPA_PLATFORM = offscreen
$(top_dir)/top_place.png: $(top_dir)/3_placed.odb flow/scripts/top_image.tcl
	$(call flow_openroad,ebr_top,top_place_image,flow/scripts/top_image.tcl)

.PHONY: partition-views top-synth top-floorplan top-place

partition-views: $(partition_views)
top-synth: $(top_dir)/1_synth.v
top-floorplan: $(top_dir)/2_grid.odb
top-place: $(top_dir)/3_placed.odb $(top_dir)/3_placed_timing.rpt $(top_dir)/top_place.png
