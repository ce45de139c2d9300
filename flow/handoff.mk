# Hand-off views

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS := 2
HANDOFF_PNR = $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS)

# Partition views that the top's sessions read
HANDOFF_PARTITION_VIEWS_cst_top = build/cst_bank_group/cst_bank_group.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/cst_bank_group/cst_bank_group_$(corner).lib)

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-cst_bank_group handoff-cst_top
.SECONDARY: $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/$(level)/views_sdc_$(mode).inputs build/$(level)/$(level)_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),build/cst_top/abstract_$(corner).inputs build/cst_top/cst_top_$(corner).lib)

# Record a view's inputs by content, as the flow's stages do
define handoff_record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(HANDOFF_THREADS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a view script on a level: $(1) log name, $(2) level, $(3) settings, $(4) script
define handoff_run
	@echo "$(1): $(2), log in build/$(2)/$(1).log"
	@$(call flow_env,$(2)) FLOW_THREADS=$(HANDOFF_THREADS) $(3) $(HANDOFF_PNR) $(4) > build/$(2)/$(1).log 2>&1 \
	  || { tail -20 build/$(2)/$(1).log; exit 1; }
	@grep -h '^views:' build/$(2)/$(1).log
endef

# Copy a view into the level's folder, leaving a copy of the same content
# untouched, so that its checks do not run again
define handoff_copy
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@
endef

# Timing views and abstract of the routed top, one corner a session, as the
# partition's are written
build/cst_top/abstract_%.inputs: FORCE build/cst_top/6_final.odb constraints/cst_top.sdc $(FLOW_COMMON) \
    flow/common/abstract.tcl flow/common/views_abstract.tcl flow/cst_top/setup.tcl \
    build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_%.lib
	$(handoff_record_inputs)

build/cst_top/cst_top_%.lib: build/cst_top/abstract_%.inputs
	$(call handoff_run,abstract_$*,cst_top,FLOW_CORNER=$*,flow/common/views_abstract.tcl)

build/cst_top/cst_top.lef: build/cst_top/cst_top_ss.lib

# Rules of one level: the constraints of each mode as read on the routed
# tree, and the copies of every view
define handoff_level
build/$(1)/views_sdc_%.inputs: FORCE build/$(1)/6_final.odb constraints/$(1).sdc constraints/$(1)_%.sdc \
    $$(FLOW_COMMON) flow/common/views_sdc.tcl flow/$(1)/setup.tcl $$(HANDOFF_PARTITION_VIEWS_$(1))
	$$(handoff_record_inputs)

build/$(1)/$(1)_%.sdc: build/$(1)/views_sdc_%.inputs
	$$(call handoff_run,views_sdc_$$*,$(1),FLOW_SDC=constraints/$(1)_$$*.sdc FLOW_VIEW=$$@,flow/common/views_sdc.tcl)

$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).lef: build/$(1)/$(1).lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: build/$(1)/$(1).v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_%.sdc: build/$(1)/$(1)_%.sdc
	$$(handoff_copy)

# The kit's extraction rules hold one corner, so each corner's parasitics
# are the one extraction of the final stage
$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/$(1).spef
	$$(handoff_copy)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# Hand-off views of each level in a folder of its own: GDS, LEF, Liberty at
# SS, TT and FF, netlist, parasitics at each corner and constraints of each mode
handoff: handoff-cst_bank_group handoff-cst_top

$(foreach level,$(FLOW_LEVELS),handoff-$(level)): handoff-%:
	@cd $(HANDOFF)/$* && sha256sum $(notdir $(call handoff_views,$*)) > SHA256SUMS
	@ls -l $(call handoff_views,$*)

handoff-cst_bank_group: $(call handoff_views,cst_bank_group)
handoff-cst_top: $(call handoff_views,cst_top)
