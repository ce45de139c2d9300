# Tools and their common options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 4

PNR_FLAGS := -exit -no_splash

# Keep the thread count apart from the other options, so that the layout
# stages can leave it out of their stamps
PNR_THREAD_FLAGS := -threads $(THREADS)

# The tree builder spends skew on timing unless it is bounded; 25 ps keeps port
# registers within the 30 ps that sign-off allows around the mean arrival
PNR_CTS_FLAGS := -max_skew 25

SIM_FLAGS := sim
EQUIV_BUDGET_S := 3600

# Steps of the layout flow that use the router's own commands
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(PNR_HOOKS)/routability.tcl $(PNR_HOOKS)/routed_repair.tcl $(PNR_HOOKS)/view_timing.tcl

KIT := $(FLOW_HOME)/platforms/asap7
SYN_DIR := build/syn
RTL := rtl/cst_pkg.sv $(filter-out rtl/cst_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Partition views that time the top, once the layout has written them
BANK_GROUP_SLOW_LIB ?= build/cst_bank_group/cst_bank_group_ss.lib
TOP_BOX_LIB = $(wildcard $(BANK_GROUP_SLOW_LIB))

# Netlist after scan insertion, from the layout flow
BANK_GROUP_SCAN_NETLIST ?= build/cst_bank_group/3_place.v

# Inputs of the early sign-off run: the placed DEF once there is one
EARLY_cst_bank_group ?= $(firstword $(wildcard build/cst_bank_group/3_place.def) build/cst_bank_group/synth.v)
EARLY_cst_top ?= $(firstword $(wildcard build/cst_top/3_place.def) build/cst_top/synth.v)

.PHONY: synth synth-cst_bank_group synth-cst_top FORCE
.PHONY: equiv-cst_bank_group equiv-cst_bank_group-scan
.PHONY: validate early early-cst_bank_group early-cst_top tools-present

# Synthesis
synth: synth-cst_bank_group synth-cst_top

synth-cst_bank_group: build/cst_bank_group/synth.v

synth-cst_top: build/cst_top/synth.v

# Rebuild a netlist when the content of its inputs changes, not their dates
$(SYN_DIR)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; sha256sum $(RTL) tools/synth.tcl constraints/$*.sdc $(if $(filter cst_top,$*),$(TOP_BOX_LIB)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/cst_bank_group/synth.v: $(SYN_DIR)/cst_bank_group/inputs.sha
	@mkdir -p $(@D)
	@echo "synthesis: cst_bank_group, log in $(SYN_DIR)/cst_bank_group/synth.log"
	@$(SYNTH) tools/synth.tcl cst_bank_group $@ $(SYN_DIR)/cst_bank_group > $(SYN_DIR)/cst_bank_group/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/cst_bank_group/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(SYN_DIR)/cst_bank_group/synth.log || true

build/cst_top/synth.v: $(SYN_DIR)/cst_top/inputs.sha
	@mkdir -p $(@D)
	@echo "synthesis: cst_top, log in $(SYN_DIR)/cst_top/synth.log"
	@$(SYNTH) tools/synth.tcl cst_top $@ $(SYN_DIR)/cst_top $(if $(TOP_BOX_LIB),box_lib=$(TOP_BOX_LIB)) > $(SYN_DIR)/cst_top/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/cst_top/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(SYN_DIR)/cst_top/synth.log || true

FORCE:

# Every command that the checks and the flow run
tools-present:
	@tools/required.sh

# Equivalence of the partition's netlists with its RTL
equiv-cst_bank_group: build/cst_bank_group/synth.v
	tools/equiv.sh cst_bank_group build/cst_bank_group/synth.v $(SYN_DIR)/equiv_cst_bank_group $(SYN_DIR)/cst_bank_group/stages

equiv-cst_bank_group-scan: build/cst_bank_group/synth.v
	tools/equiv.sh cst_bank_group $(BANK_GROUP_SCAN_NETLIST) $(SYN_DIR)/equiv_cst_bank_group_scan $(SYN_DIR)/cst_bank_group/stages scan

# Sign-off configuration and early constraint checks
validate:
	signoff validate signoff/cst_bank_group.toml
	signoff validate signoff/cst_top.toml
	signoff lock

early: early-cst_bank_group early-cst_top

early-cst_bank_group: $(EARLY_cst_bank_group)
	signoff run signoff/cst_bank_group.toml -j $(THREADS) --early $(EARLY_cst_bank_group)

early-cst_top: $(EARLY_cst_top)
	signoff run signoff/cst_top.toml -j $(THREADS) --early $(EARLY_cst_top)
