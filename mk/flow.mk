flow_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
RTL_DIR ?= rtl
NUM_CORES ?= 6
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff

# the platform's list is replaced on the command line, so it is repeated
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL parameters for trial synthesis, the RTL's default when empty
PENDING_DEPTH ?=
ebr_bank_parameters = $(if $(PENDING_DEPTH),PENDING_DEPTH=$(PENDING_DEPTH))

flow_scripts := flow/scripts/load.tcl

# content stamp
# A stage's .sum file lists the sha256 sums of its inputs ($(1)) and the
# settings passed to it ($(2)). It is rewritten only when that list changes,
# so a stage reruns on a change of content, never on a file date alone.
define flow_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# run one OpenROAD stage: $(1) level, $(2) stage, $(3) script, $(4) corners,
# $(5) threads (NUM_CORES when empty)
define flow_openroad
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(or $(5),$(NUM_CORES)) FLOW_CORNERS='$(or $(4),slow)' \
	  /usr/bin/time -f '$(2): %e s, %M kB' -o $(FLOW_BUILD)/$(1)/logs/$(2).time \
	  $(OPENROAD) -exit -no_init -threads $(or $(5),$(NUM_CORES)) $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(FLOW_BUILD)/$(1)/logs/$(2).time
endef

define flow_level
$(1)_dir := $(FLOW_BUILD)/$(1)
$(1)_orfs := $(FLOW_BUILD)/$(1)/orfs
$(1)_inputs := flow/$(1)/settings.tcl constraints/$(1).sdc $(flow_scripts)

$(FLOW_BUILD)/$(1)/rtl.list: flow-force
	@mkdir -p $$(@D)
	@LEVEL=$(1) RTL_DIR=$(RTL_DIR) RTL_LIST=$$@.new $(YOSYS) -q -c flow/scripts/rtl_files.tcl 2> /dev/null \
	  || { echo "$(1): the RTL in $(RTL_DIR) does not elaborate"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/1_synth.sum: $(FLOW_BUILD)/$(1)/rtl.list flow-force
	$$(call flow_stamp,$$$$(cat $$<) flow/$(1)/config.mk constraints/$(1).sdc,$$($(1)_parameters) dont_use=$(SYNTH_DONT_USE))

# The netlist is written first and linked by ORFS after, so that a level
# whose link needs the views of other levels can start its netlist without
# them.
$(1)_orfs_settings = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk ebr_build=$(abspath $(FLOW_BUILD)/$(1)) \
	  WORK_HOME=$(abspath $$($(1)_orfs)) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' $$($(1)_parameters)
$(1)_netlist := $$($(1)_orfs)/results/asap7/$(1)/base/1_2_yosys.v

$$($(1)_netlist): $(FLOW_BUILD)/$(1)/1_synth.sum
	rm -rf $$($(1)_orfs)
	@mkdir -p $$($(1)_dir)/logs
	/usr/bin/time -f '1_yosys: %e s, %M kB' -o $$($(1)_dir)/logs/1_yosys.time \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory $$($(1)_orfs_settings) \
	  $$(abspath $$@) > $$($(1)_dir)/logs/1_yosys.log 2>&1 \
	  || { tail -n 30 $$($(1)_dir)/logs/1_yosys.log; exit 1; }
	@cat $$($(1)_dir)/logs/1_yosys.time

$(FLOW_BUILD)/$(1)/1_synth.v: $$($(1)_netlist)
	@mkdir -p $$($(1)_dir)/logs
	/usr/bin/time -f '1_synth: %e s, %M kB' -o $$($(1)_dir)/logs/1_synth.time \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory $$($(1)_orfs_settings) \
	  synth > $$($(1)_dir)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $$($(1)_dir)/logs/1_synth.log; exit 1; }
	cp $$< $$@
	cp $$($(1)_orfs)/reports/asap7/$(1)/base/synth_stat.txt $$($(1)_dir)/1_synth_stat.txt
	@cat $$($(1)_dir)/logs/1_synth.time

$(FLOW_BUILD)/$(1)/1_scan.sum: $(FLOW_BUILD)/$(1)/1_synth.v flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/scan.tcl)

$(FLOW_BUILD)/$(1)/1_scan.odb: $(FLOW_BUILD)/$(1)/1_scan.sum
	$$(call flow_openroad,$(1),1_scan,flow/scripts/scan.tcl)

$(FLOW_BUILD)/$(1)/2_1_floorplan.sum: $(FLOW_BUILD)/$(1)/1_scan.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/floorplan.tcl)

$(FLOW_BUILD)/$(1)/2_1_floorplan.odb: $(FLOW_BUILD)/$(1)/2_1_floorplan.sum
	$$(call flow_openroad,$(1),2_1_floorplan,flow/scripts/floorplan.tcl)

$(FLOW_BUILD)/$(1)/2_2_macros.sum: $(FLOW_BUILD)/$(1)/2_1_floorplan.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/macros.tcl)

$(FLOW_BUILD)/$(1)/2_2_macros.odb: $(FLOW_BUILD)/$(1)/2_2_macros.sum
	$$(call flow_openroad,$(1),2_2_macros,flow/scripts/macros.tcl)

$(FLOW_BUILD)/$(1)/2_3_pins.sum: $(FLOW_BUILD)/$(1)/2_2_macros.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/pins.tcl)

$(FLOW_BUILD)/$(1)/2_3_pins.odb: $(FLOW_BUILD)/$(1)/2_3_pins.sum
	$$(call flow_openroad,$(1),2_3_pins,flow/scripts/pins.tcl)

$(FLOW_BUILD)/$(1)/2_4_pdn.sum: $(FLOW_BUILD)/$(1)/2_3_pins.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/pdn.tcl)

$(FLOW_BUILD)/$(1)/2_4_pdn.odb: $(FLOW_BUILD)/$(1)/2_4_pdn.sum
	$$(call flow_openroad,$(1),2_4_pdn,flow/scripts/pdn.tcl)

$(FLOW_BUILD)/$(1)/3_1_global_place.sum: $(FLOW_BUILD)/$(1)/2_4_pdn.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/global_place.tcl flow/scripts/stitch.tcl)

$(FLOW_BUILD)/$(1)/3_1_global_place.odb: $(FLOW_BUILD)/$(1)/3_1_global_place.sum
	$$(call flow_openroad,$(1),3_1_global_place,flow/scripts/global_place.tcl)

$(FLOW_BUILD)/$(1)/3_place.sum: $(FLOW_BUILD)/$(1)/3_1_global_place.odb flow-force
	$$(call flow_stamp,$$< $$($(1)_inputs) flow/scripts/place.tcl)

$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/3_place.sum
	$$(call flow_openroad,$(1),3_place,flow/scripts/place.tcl)
endef


# GDS
# The kit's cells and the blocks' own GDS are merged under the routed DEF.
# The fakeram macros have no layout in the kit and stay empty cells.
# $(1) level, $(2) more LEFs, $(3) more GDS
define flow_gds
$(FLOW_BUILD)/$(1)/klayout.lyt: $(FLOW_BUILD)/$(1)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(asap7_lefs) $(2) \
	  --reference-dir $(abspath $(FLOW_BUILD)/$(1)) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)

$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/klayout.lyt $(3)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=$(abspath $(FLOW_BUILD)/$(1)/6_final.def) \
	  -rd in_files="$(asap7_gds) $(abspath $(3))" -rd seal_file="" \
	  -rd out_file=$(abspath $$@) -rd tech_file=$(abspath $(FLOW_BUILD)/$(1)/klayout.lyt) \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/logs/6_gds.log; exit 1; }
	@grep -i -E "error|warning" $(FLOW_BUILD)/$(1)/logs/6_gds.log | grep -v -E "GDS_ALLOW_EMPTY|LEF Cell 'fakeram" || true
endef

asap7_dir := $(FLOW_HOME)/platforms/asap7
asap7_lefs := $(asap7_dir)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(asap7_dir)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
asap7_gds := $(foreach tag,R L SL,$(asap7_dir)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON_EXE ?= python3

$(eval $(call flow_gds,ebr_bank,$(asap7_dir)/lef/fakeram_256x128.lef))
$(eval $(call flow_gds,ebr_repl,$(asap7_dir)/lef/fakeram7_256x32.lef $(asap7_dir)/lef/fakeram_256x64.lef))

$(foreach level,ebr_bank ebr_repl ebr_top,$(eval $(call flow_level,$(level))))

# clock tree, routing and final database
# Clock tree and routing repair see the slow and the fast corner, so that
# hold is repaired where it is tightest.
route_corners := slow fast
# the final stage reports every corner
final_corners := slow typical fast

define flow_route
$(FLOW_BUILD)/$(1)/4_cts.sum: $(2) flow-force
	$$(call flow_stamp,$$< $(3) flow/scripts/cts.tcl)

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/4_cts.sum
	$$(call flow_openroad,$(1),4_cts,flow/scripts/cts.tcl,$(route_corners))

$(FLOW_BUILD)/$(1)/5_1_global_route.sum: $(FLOW_BUILD)/$(1)/4_cts.odb flow-force
	$$(call flow_stamp,$$< $(3) flow/scripts/global_route.tcl)

$(FLOW_BUILD)/$(1)/5_1_global_route.odb: $(FLOW_BUILD)/$(1)/5_1_global_route.sum
	$$(call flow_openroad,$(1),5_1_global_route,flow/scripts/global_route.tcl,$(route_corners))

$(FLOW_BUILD)/$(1)/5_2_route.sum: $(FLOW_BUILD)/$(1)/5_1_global_route.odb flow-force
	$$(call flow_stamp,$$< $(3) flow/scripts/detail_route.tcl)

$(FLOW_BUILD)/$(1)/5_2_route.odb: $(FLOW_BUILD)/$(1)/5_2_route.sum
	$$(call flow_openroad,$(1),5_2_route,flow/scripts/detail_route.tcl)

$(FLOW_BUILD)/$(1)/6_final.sum: $(FLOW_BUILD)/$(1)/$(4).odb flow-force
	$$(call flow_stamp,$$< $(3) flow/scripts/final.tcl)

$(FLOW_BUILD)/$(1)/6_final.odb: export FINAL_FROM = $(4)
$(FLOW_BUILD)/$(1)/6_final.odb: $(FLOW_BUILD)/$(1)/6_final.sum
	$$(call flow_openroad,$(1),6_final,flow/scripts/final.tcl,$(final_corners))

$(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.v: $(FLOW_BUILD)/$(1)/6_final.odb
	@test -f $$@ || { echo "$$@ was not written with $$<"; exit 1; }
endef

$(eval $(call flow_route,ebr_bank,$(FLOW_BUILD)/ebr_bank/3_place.odb,$(ebr_bank_inputs),5_4_eco))
$(eval $(call flow_route,ebr_repl,$(FLOW_BUILD)/ebr_repl/3_place.odb,$(ebr_repl_inputs),5_2_route))

# repair on the routed bank
# The bank's last setup and slew misses are seen only on extracted wires,
# so they are repaired on the routed database.
$(FLOW_BUILD)/ebr_bank/5_3_eco.sum: $(FLOW_BUILD)/ebr_bank/5_2_route.odb flow-force
	$(call flow_stamp,$< $(ebr_bank_inputs) flow/scripts/eco.tcl)

$(FLOW_BUILD)/ebr_bank/5_3_eco.odb: $(FLOW_BUILD)/ebr_bank/5_3_eco.sum
	$(call flow_openroad,ebr_bank,5_3_eco,flow/scripts/eco.tcl,$(route_corners))

# The nets that the repair stage changed are routed again after it, so a
# last slew repair runs on the extracted routes. Its detailed route repeats
# exactly only at one thread count, which is pinned here (run R9 took
# 7,028 s at three).
BANK_ECO_CORES ?= 6
$(FLOW_BUILD)/ebr_bank/5_4_eco.sum: $(FLOW_BUILD)/ebr_bank/5_3_eco.odb flow-force
	$(call flow_stamp,$< $(ebr_bank_inputs) flow/scripts/eco_slew.tcl)

$(FLOW_BUILD)/ebr_bank/5_4_eco.odb: export ECO_FROM = 5_3_eco
$(FLOW_BUILD)/ebr_bank/5_4_eco.odb: export ECO_STAGE = 5_4_eco
$(FLOW_BUILD)/ebr_bank/5_4_eco.odb: $(FLOW_BUILD)/ebr_bank/5_4_eco.sum
	$(call flow_openroad,ebr_bank,5_4_eco,flow/scripts/eco_slew.tcl,$(route_corners),$(BANK_ECO_CORES))

# floorplan and scan targets
check_floorplan = LEVEL=$(1) ODB=$(2) SETTINGS=flow/$(1)/settings.tcl \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

.PHONY: bank-synth bank-floorplan bank-place repl-synth repl-floorplan repl-place
.PHONY: bank-route repl-route bank-final repl-final
.PHONY: check-floorplan early-bank early-repl ci-flow flow-tests flow-force

bank-synth: $(FLOW_BUILD)/ebr_bank/1_synth.v
bank-floorplan: $(FLOW_BUILD)/ebr_bank/2_4_pdn.odb
bank-place: $(FLOW_BUILD)/ebr_bank/3_place.odb
repl-synth: $(FLOW_BUILD)/ebr_repl/1_synth.v
repl-floorplan: $(FLOW_BUILD)/ebr_repl/2_4_pdn.odb
repl-place: $(FLOW_BUILD)/ebr_repl/3_place.odb
bank-route: $(FLOW_BUILD)/ebr_bank/5_2_route.odb
repl-route: $(FLOW_BUILD)/ebr_repl/5_2_route.odb
bank-final: $(FLOW_BUILD)/ebr_bank/6_final.gds
repl-final: $(FLOW_BUILD)/ebr_repl/6_final.gds

check-floorplan: $(FLOW_BUILD)/ebr_bank/3_place.odb $(FLOW_BUILD)/ebr_repl/3_place.odb
	$(call check_floorplan,ebr_bank,$(FLOW_BUILD)/ebr_bank/3_place.odb)
	$(call check_floorplan,ebr_repl,$(FLOW_BUILD)/ebr_repl/3_place.odb)

# constraints and taps of the placed partitions
early-bank: $(FLOW_BUILD)/ebr_bank/3_place.odb
	$(SIGNOFF) run signoff/ebr_bank.toml --early $< --out build/signoff_early_bank -j $(NUM_CORES)

early-repl: $(FLOW_BUILD)/ebr_repl/3_place.odb
	$(SIGNOFF) run signoff/ebr_repl.toml --early $< --out build/signoff_early_repl -j $(NUM_CORES)

# the main partition through global placement, as CI runs it
ci-flow: $(FLOW_BUILD)/ebr_bank/3_1_global_place.odb
	$(call check_floorplan,ebr_bank,$<)

# the floorplan check must reject a wrong setting
flow-tests: $(FLOW_BUILD)/ebr_bank/3_1_global_place.odb
	tests/flow/check_floorplan_bad.sh $<

.DELETE_ON_ERROR:

.DEFAULT_GOAL := $(flow_goal)

# pictures of the routed levels, drawn without a display
image_resolution_ebr_bank := 0.05
image_resolution_ebr_repl := 0.05
image_resolution_ebr_top := 0.2

define route_image
$(FLOW_BUILD)/$(1)/$(1)_route.png: export QT_QPA_PLATFORM = offscreen
$(FLOW_BUILD)/$(1)/$(1)_route.png: export IMAGE_RESOLUTION = $(image_resolution_$(1))
$(FLOW_BUILD)/$(1)/$(1)_route.png: $(FLOW_BUILD)/$(1)/6_final.odb flow/scripts/layout_image.tcl
	$$(call flow_openroad,$(1),route_image,flow/scripts/layout_image.tcl)
endef

$(foreach level,ebr_bank ebr_repl ebr_top,$(eval $(call route_image,$(level))))

.PHONY: images
images: $(foreach level,ebr_bank ebr_repl ebr_top,$(FLOW_BUILD)/$(level)/$(level)_route.png)
