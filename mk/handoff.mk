# hand-off views
# Each level's GDS, netlist, SPEF (the flow's own extraction at its single
# RC corner) and SDC, the partitions' abstracts and Liberty models, and the
# top's abstract and Liberty models for chip integration.
handoff_dir := $(FLOW_BUILD)/handoff
levels := ebr_bank ebr_repl ebr_top

define top_handoff_view
$(handoff_dir)/ebr_top_$(1).lib: export FLOW_VIEWS = $(abspath $(final_views))
$(handoff_dir)/ebr_top_$(1).lib: $(top_dir)/6_final.odb $(final_partition_views) flow/scripts/top_abstract.tcl flow/scripts/view_slew.tcl
	@mkdir -p $(handoff_dir)/logs
	LEVEL=ebr_top FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) FLOW_CORNERS=$(1) HANDOFF_DIR=$(handoff_dir) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/top_abstract.tcl > $(handoff_dir)/logs/ebr_top_$(1).log 2>&1 \
	  || { tail -n 30 $(handoff_dir)/logs/ebr_top_$(1).log; exit 1; }
endef

$(foreach corner,$(view_corners),$(eval $(call top_handoff_view,$(corner))))

$(handoff_dir)/ebr_top.lef: $(handoff_dir)/ebr_top_slow.lib
	@test -f $@ || { echo "$@ was not written with $<"; exit 1; }

define level_handoff
$(handoff_dir)/$(1).gds: $(FLOW_BUILD)/$(1)/6_final.gds
	@mkdir -p $(handoff_dir)
	cp $$< $$@

$(handoff_dir)/$(1).v: $(FLOW_BUILD)/$(1)/6_final.odb
	@mkdir -p $(handoff_dir)
	cp $(FLOW_BUILD)/$(1)/6_final.v $$@

$(handoff_dir)/$(1).spef: $(FLOW_BUILD)/$(1)/6_final.odb
	@mkdir -p $(handoff_dir)
	cp $(FLOW_BUILD)/$(1)/6_final.spef $$@

$(handoff_dir)/$(1).sdc: constraints/$(1).sdc
	@mkdir -p $(handoff_dir)
	cp $$< $$@
endef

$(foreach level,$(levels),$(eval $(call level_handoff,$(level))))

define partition_handoff
$(handoff_dir)/$(1).lef: $(final_views)/$(1).lef
	@mkdir -p $(handoff_dir)
	cp $$< $$@

$(handoff_dir)/$(1)_%.lib: $(final_views)/$(1)_%.lib
	@mkdir -p $(handoff_dir)
	cp $$< $$@
endef

$(foreach partition,$(partitions),$(eval $(call partition_handoff,$(partition))))

handoff_files := $(foreach level,$(levels),$(addprefix $(handoff_dir)/$(level),.gds .v .spef .sdc .lef $(foreach corner,$(view_corners),_$(corner).lib)))

.PHONY: handoff
handoff: $(handoff_files)
