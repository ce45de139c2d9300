# Physical design flow

PNR ?= openroad
FLOW_THREADS ?= 4
PNR_FLAGS ?= -exit -no_splash -threads $(FLOW_THREADS)
PNR_CTS_FLAGS ?=
PICTURE_TOOL ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

FLOW_LEVELS := cst_bank_group cst_top
FLOW_COMMON := flow/common/init.tcl flow/common/util.tcl flow/common/checks.tcl flow/common/report.tcl
flow_env = FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_NETLIST=build/$(1)/synth.v FLOW_SDC=constraints/$(1).sdc FLOW_CTS_FLAGS="$(PNR_CTS_FLAGS)"

.PHONY: FORCE $(foreach level,$(FLOW_LEVELS),floorplan-$(level) place-$(level) cts-$(level) picture-$(level))
.PHONY: abstract-cst_bank_group pictures flow-ci check-floorplan check-floorplan-negative
FLOW_STAGE_FILES := $(foreach level,$(FLOW_LEVELS),$(foreach stage,2_floorplan 3_place 4_cts,build/$(level)/$(stage).inputs build/$(level)/$(stage).odb)) \
  $(foreach corner,ss tt ff,build/cst_bank_group/abstract_$(corner).inputs build/cst_bank_group/cst_bank_group_$(corner).lib)
.SECONDARY: $(FLOW_STAGE_FILES)

FORCE:

# Record a stage's inputs and the tool settings by content, so that a stage
# runs again only when what it reads has changed, whatever the files' dates
define flow_record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(PNR_FLAGS) $(PNR_CTS_FLAGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage's script on a level, keeping its log beside the results
define flow_run
	@echo "$(1): $(2), log in build/$(2)/$(1).log"
	@$(call flow_env,$(2)) $(3) $(PNR) $(PNR_FLAGS) $(4) > build/$(2)/$(1).log 2>&1 \
	  || { tail -30 build/$(2)/$(1).log; exit 1; }
	@grep -h -E '^(Floorplan|Scan|Clock tree|Timing|Checks|Check failed|.INFO GRT-9041)' build/$(2)/$(1).log || true
endef

# Floorplan, power grid, pins and scan swap
build/%/2_floorplan.inputs: FORCE build/%/synth.v constraints/%.sdc $(FLOW_COMMON) \
    flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/%/setup.tcl flow/%/floorplan.tcl
	$(flow_record_inputs)

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call flow_run,2_floorplan,$*,,flow/common/floorplan.tcl)

# Global placement, scan stitch, repair and legalization
build/%/3_place.inputs: FORCE build/%/2_floorplan.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/place.tcl flow/common/scan_stitch.tcl flow/%/setup.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/3_place.odb: build/%/3_place.inputs
	$(call flow_run,3_place,$*,,flow/common/place.tcl)

# Clock trees, then repair of setup and hold against them
build/%/4_cts.inputs: FORCE build/%/3_place.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/cts.tcl flow/%/setup.tcl flow/%/clock.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/4_cts.odb: build/%/4_cts.inputs
	$(call flow_run,4_cts,$*,,flow/common/cts.tcl)

# Views of the partition with its clock tree for the top, one corner a session
build/cst_bank_group/abstract_%.inputs: FORCE build/cst_bank_group/4_cts.odb constraints/cst_bank_group.sdc \
    $(FLOW_COMMON) flow/common/abstract.tcl flow/cst_bank_group/setup.tcl
	$(flow_record_inputs)

build/cst_bank_group/cst_bank_group_%.lib: build/cst_bank_group/abstract_%.inputs
	$(call flow_run,abstract_$*,cst_bank_group,FLOW_CORNER=$*,flow/common/abstract.tcl)

build/cst_bank_group/cst_bank_group.lef: build/cst_bank_group/cst_bank_group_ss.lib

# The top reads the partition as a macro
build/cst_top/2_floorplan.inputs: build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_ss.lib
build/cst_top/3_place.inputs: build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_ss.lib

# Stage targets
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: build/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: build/%/3_place.odb
$(foreach level,$(FLOW_LEVELS),cts-$(level)): cts-%: build/%/4_cts.odb
abstract-cst_bank_group: $(foreach corner,ss tt ff,build/cst_bank_group/cst_bank_group_$(corner).lib)

# Pictures of the placed levels
runs/%_place.png: build/%/3_place.odb flow/common/picture.tcl
	@echo "picture: $*"
	@FLOW_LEVEL=$* FLOW_RESULTS=build/$* PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(FLOW_THREADS) flow/common/picture.tcl > build/$*/picture.log 2>&1 \
	  || { tail -20 build/$*/picture.log; exit 1; }
	@cp build/$*/3_place.png $@

$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: runs/%_place.png
pictures: $(foreach level,$(FLOW_LEVELS),picture-$(level))

# Floorplan and scan targets of the placed levels
check-floorplan: $(foreach level,$(FLOW_LEVELS),build/$(level)/3_place.odb)
	@$(call flow_env,cst_bank_group) $(PNR) $(PNR_FLAGS) checks/floorplan_check.tcl
	@$(call flow_env,cst_top) $(PNR) $(PNR_FLAGS) checks/floorplan_check.tcl

# The check must fail on a partition whose bank is turned away from the centre
check-floorplan-negative:
	@echo "floorplan check on tests/cases/bank_turned.def, which must fail"
	@mkdir -p build/cst_bank_group
	@if $(call flow_env,cst_bank_group) FLOW_CHECK_DEF=tests/cases/bank_turned.def $(PNR) $(PNR_FLAGS) checks/floorplan_check.tcl > build/cst_bank_group/check_negative.log 2>&1; then \
	  echo "floorplan check passed a turned bank"; exit 1; \
	fi
	@grep -q '^FAIL orientation/' build/cst_bank_group/check_negative.log \
	  || { echo "floorplan check failed, but not on the orientation"; tail -20 build/cst_bank_group/check_negative.log; exit 1; }
	@grep '^FAIL' build/cst_bank_group/check_negative.log
	@echo "floorplan check failed on the turned bank, as it must"

# Continuous integration: the partition through placement, held to its targets
flow-ci: build/cst_bank_group/3_place.odb
	@$(call flow_env,cst_bank_group) $(PNR) $(PNR_FLAGS) checks/floorplan_check.tcl
