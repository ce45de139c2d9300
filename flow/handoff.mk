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

# Record a view's inputs by content, as the flow's stages do. The thread
# count is left out, because the top's abstracts and both levels'
# constraints came out the same at 2 and 4 threads.
define handoff_record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR)'; } | sha256sum > $@.new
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

# Checks of the views, each by a tool other than the one that wrote it
VIEWS_CHECKS := build/checks/views
VIEWS_STA ?= sta
VIEWS_STA_RUN = $(VIEWS_STA) -no_splash -threads $(HANDOFF_THREADS) -exit
VIEWS_PYTHON ?= $(PYTHON_EXE)

# Macros' timing views at a corner: $(1) level, $(2) corner
views_macro_libs = $(if $(filter cst_top,$(1)),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(HANDOFF)/cst_bank_group/cst_bank_group_$(2).lib,$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib)

# The top's resets are bounded by set_max_delay -ignore_clock_latency to
# their synchronizers, which a model whose arcs count from its clock pin
# cannot hold, so their arcs are not compared
VIEWS_LIBERTY_SKIP_cst_bank_group :=
VIEWS_LIBERTY_SKIP_cst_top := core_rst_n hresetn

views_stamps = $(addprefix $(VIEWS_CHECKS)/$(1)/,lef.pass netlist.pass \
  $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).pass spef_$(corner).pass) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).pass))

# Run a check into its log and keep a stamp only where it passed: $(1) check
# name, $(2) command
define views_check
	@mkdir -p $(@D)
	@rm -f $@
	@echo "$(1): log in $(@:.pass=.log)"
	@( $(2) ) > $(@:.pass=.log) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(@:.pass=.log) || { echo "FAIL $(1): no result, log in $(@:.pass=.log)"; tail -5 $(@:.pass=.log); }; \
	  test $$status -eq 0 && grep -q '^PASS ' $(@:.pass=.log)
	@touch $@
endef

# LEF against the DEF and the GDS in KLayout: $(1) level, $(2) LEF
views_lef_run = VIEWS_DESIGN=$(1) VIEWS_LEF=$(2) VIEWS_DEF=build/$(1)/6_final.def VIEWS_GDS=$(HANDOFF)/$(1)/$(1).gds \
  VIEWS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt VIEWS_LAYOUT_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_$(1))" \
  $(VIEWS_PYTHON) checks/views_lef.py

# Liberty at a corner against the netlist and its parasitics in OpenSTA:
# $(1) level, $(2) corner, $(3) model, $(4) folder
views_liberty_run = for step in netlist model; do \
  VIEWS_DESIGN=$(1) VIEWS_CORNER=$(2) VIEWS_STEP=$$step PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEWS_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEWS_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef VIEWS_LIB=$(3) \
  VIEWS_SDC=constraints/$(1).sdc VIEWS_MACRO_LIBS="$(call views_macro_libs,$(1),$(2))" \
  VIEWS_SKIP_PORTS="$(VIEWS_LIBERTY_SKIP_$(1))" VIEWS_FIGURES=$(4)/liberty_$(2).figures \
  $(VIEWS_STA_RUN) checks/views_liberty.tcl || exit 1; done

# Parasitics read back onto the netlist: $(1) level, $(2) corner, $(3) SPEF,
# $(4) report of the drivers without parasitics
views_spef_run = VIEWS_DESIGN=$(1) VIEWS_CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  VIEWS_SPEF=$(3) VIEWS_REPORT=$(4) VIEWS_MACRO_LIBS="$(call views_macro_libs,$(1),$(2))" \
  $(VIEWS_STA_RUN) checks/views_spef.tcl

# Constraints of a mode against the project's own at SS: $(1) level, $(2)
# mode, $(3) view, $(4) figures of the project's constraints
views_sdc_run = for step in source view; do \
  VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_STEP=$$step PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEWS_NETLIST=$(HANDOFF)/$(1)/$(1).v VIEWS_SPEF=$(HANDOFF)/$(1)/$(1)_ss.spef VIEWS_SDC=$(3) \
  VIEWS_SOURCE_SDC=constraints/$(1)_$(2).sdc VIEWS_MACRO_LIBS="$(call views_macro_libs,$(1),ss)" \
  VIEWS_FIGURES=$(4) $(VIEWS_STA_RUN) checks/views_sdc.tcl || exit 1; done

define views_level
$(VIEWS_CHECKS)/$(1)/lef.pass: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds build/$(1)/6_final.def checks/views_lef.py
	$$(call views_check,lef $(1),$$(call views_lef_run,$(1),$(HANDOFF)/$(1)/$(1).lef))

$(VIEWS_CHECKS)/$(1)/liberty_%.pass: $(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.spef \
    constraints/$(1).sdc checks/views_liberty.tcl checks/views_timing.tcl $$(call views_macro_libs,$(1),%)
	$$(call views_check,liberty $(1) $$*,$$(call views_liberty_run,$(1),$$*,$(HANDOFF)/$(1)/$(1)_$$*.lib,$$(@D)))

$(VIEWS_CHECKS)/$(1)/spef_%.pass: $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF)/$(1)/$(1).v \
    checks/views_spef.tcl checks/views_timing.tcl $$(call views_macro_libs,$(1),%)
	$$(call views_check,spef $(1) $$*,$$(call views_spef_run,$(1),$$*,$(HANDOFF)/$(1)/$(1)_$$*.spef,$$(@:.pass=.rpt)))

$(VIEWS_CHECKS)/$(1)/sdc_%.pass: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_ss.spef \
    constraints/$(1).sdc constraints/$(1)_%.sdc checks/views_sdc.tcl checks/views_timing.tcl $$(call views_macro_libs,$(1),ss)
	$$(call views_check,sdc $(1) $$*,$$(call views_sdc_run,$(1),$$*,$(HANDOFF)/$(1)/$(1)_$$*.sdc,$$(@:.pass=.figures)))

$(VIEWS_CHECKS)/$(1)/netlist.pass: $(HANDOFF)/$(1)/$(1).v $(RTL) tools/equiv_final.sh
	$$(call views_check,netlist $(1),tools/equiv_final.sh $(1) $(HANDOFF)/$(1)/$(1).v $$(@D)/equiv $(SYN_DIR)/$(1)/stages $(HANDOFF_THREADS))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call views_level,$(level))))

.PHONY: handoff-check handoff-check-cst_bank_group handoff-check-cst_top handoff-check-negative

# Run every check of a level, then list each one's result
$(foreach level,$(FLOW_LEVELS),handoff-check-$(level)): handoff-check-%: handoff-%
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(call views_stamps,$*) || true
	@failed=0; \
	for stamp in $(call views_stamps,$*); do \
	  test -f $$stamp || failed=$$((failed + 1)); \
	done; \
	echo "views of $*: $$(( $(words $(call views_stamps,$*)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

handoff-check:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-cst_bank_group || failed=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-cst_top || failed=1; \
	exit $$failed

# Each check must fail on a bad copy of one of the partition's views
VIEWS_NEGATIVE := build/checks/views_negative
HANDOFF_PARTITION := $(HANDOFF)/cst_bank_group/cst_bank_group

# Run a check on a bad input and pass only where it fails on the expected
# lines: $(1) check, $(2) command, $(3) log, $(4) and $(5) lines expected
define views_negative_run
	@if ( $(2) ) > $(3) 2>&1; then echo "$(1) passed a bad view, log in $(3)"; exit 1; fi
	@grep -q -E '$(4)' $(3) && grep -q -E '$(or $(5),$(4))' $(3) \
	  || { echo "$(1) failed, but not as expected, log in $(3)"; tail -5 $(3); exit 1; }
	@grep -E '^FAIL' $(3) | head -4
	@echo "$(1) failed on the bad view, as it must"
endef

handoff-check-negative: handoff-cst_bank_group
	@mkdir -p $(VIEWS_NEGATIVE)
	@echo "lef check on the LEF changed by tests/cases/views_lef_moved.tcl, which must fail"
	@tclsh tests/cases/views_lef_moved.tcl $(HANDOFF_PARTITION).lef $(VIEWS_NEGATIVE)/cst_bank_group.lef
	$(call views_negative_run,lef check,$(call views_lef_run,cst_bank_group,$(VIEWS_NEGATIVE)/cst_bank_group.lef),$(VIEWS_NEGATIVE)/lef.log,^FAIL lef cst_bank_group: outline ,^FAIL lef cst_bank_group: pin \S+ on M5: )
	@echo "liberty check on the SS model changed by tests/cases/views_lib_setup.tcl, which must fail"
	@tclsh tests/cases/views_lib_setup.tcl $(HANDOFF_PARTITION)_ss.lib $(VIEWS_NEGATIVE)/cst_bank_group_ss.lib
	$(call views_negative_run,liberty check,$(call views_liberty_run,cst_bank_group,ss,$(VIEWS_NEGATIVE)/cst_bank_group_ss.lib,$(VIEWS_NEGATIVE)),$(VIEWS_NEGATIVE)/liberty.log,^FAIL liberty cst_bank_group SS: setup of .* the model tighter)
	@echo "netlist check on the netlist changed by tests/cases/views_netlist_inverted.tcl, which must fail"
	@tclsh tests/cases/views_netlist_inverted.tcl $(HANDOFF_PARTITION).v $(VIEWS_NEGATIVE)/cst_bank_group.v
	$(call views_negative_run,netlist check,tools/equiv_final.sh cst_bank_group $(VIEWS_NEGATIVE)/cst_bank_group.v $(VIEWS_NEGATIVE)/equiv $(SYN_DIR)/cst_bank_group/stages $(HANDOFF_THREADS),$(VIEWS_NEGATIVE)/netlist.log,^FAIL netlist cst_bank_group: exit 1 )
	@echo "spef check on the SS parasitics changed by tests/cases/spef_net_removed.tcl, which must fail"
	@tclsh tests/cases/spef_net_removed.tcl $(HANDOFF_PARTITION)_ss.spef $(VIEWS_NEGATIVE)/cst_bank_group_ss.spef
	$(call views_negative_run,spef check,$(call views_spef_run,cst_bank_group,ss,$(VIEWS_NEGATIVE)/cst_bank_group_ss.spef,$(VIEWS_NEGATIVE)/spef.rpt),$(VIEWS_NEGATIVE)/spef.log,^FAIL spef cst_bank_group SS: 1 drivers of loaded nets have no parasitics)
	@echo "sdc check on the functional constraints changed by tests/cases/views_sdc_delay.tcl, which must fail"
	@tclsh tests/cases/views_sdc_delay.tcl $(HANDOFF_PARTITION)_func.sdc $(VIEWS_NEGATIVE)/cst_bank_group_func.sdc
	$(call views_negative_run,sdc check,$(call views_sdc_run,cst_bank_group,func,$(VIEWS_NEGATIVE)/cst_bank_group_func.sdc,$(VIEWS_NEGATIVE)/sdc.figures),$(VIEWS_NEGATIVE)/sdc.log,^FAIL sdc cst_bank_group func: setup of .* the view tighter)
	@echo "view checks: every one failed on its bad view, as it must"

# Sizes and checksums of the views as a reStructuredText table, for the
# integration notes
.PHONY: handoff-table
handoff-table:
	@python3 flow/common/views_table.py $(HANDOFF) $(FLOW_LEVELS)
