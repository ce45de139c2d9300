# Own sign-off checks

SHELL := /bin/bash

ifndef SIM
include tools/tools.mk
endif
ifndef TB_SOURCES
include tb/tb.mk
endif
ifndef FLOW_LEVELS
include flow/flow.mk
endif

CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_PNR = $(PNR) -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_CELL_MODELS := $(CHECKS_BUILD)/asap7_cells.v
CHECKS_OPEN := $(CHECKS_BUILD)/open
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))

.PHONY: own-checks own-checks-negative
.PHONY: scan-shift scan-shift-cst_bank_group scan-shift-cst_top scan-shift-placed scan-shift-negative
.PHONY: four-state four-state-negative targets targets-negative targets-caps-negative latency-run
.PHONY: flat-timing flat-timing-trial flat-trial-netlist flat-timing-negative clock-slew-limit
.PHONY: flat-parasitics-negative flat-budget-negative coupling flat-coupling coupling-negative coupling-boundary-list
.PHONY: coupling-partition-negative flat-coupling-negative coupling-credit-negative coupling-groups
.PHONY: spare-reach spare-reach-negative

own-checks: scan-shift four-state targets flat-timing clock-slew-limit coupling flat-coupling spare-reach
	@if cat $(CHECKS_OPEN)/*.txt 2>/dev/null | grep -q .; then \
	  echo "own checks: every one passed but for these items, open in tb/pending:"; cat $(CHECKS_OPEN)/*.txt; \
	else \
	  echo "own checks: every one passed"; \
	fi

own-checks-negative: scan-shift-negative four-state-negative targets-negative targets-caps-negative flat-timing-negative \
  flat-parasitics-negative flat-budget-negative coupling-negative coupling-partition-negative \
  flat-coupling-negative coupling-credit-negative spare-reach-negative
	@echo "own checks: every one failed on its bad input, as it must"

# Scan shift through every chain of a netlist: $(1) level, $(2) folder,
# $(3) the level's netlist, then those of the partitions it holds
define scan_shift_run
for netlist in $(3); do \
  test -f $$netlist || { echo "FAIL scan shift of $(1): no netlist $$netlist"; exit 1; }; \
done; \
mkdir -p $(2); \
echo "scan shift: $(1) from $(3)"; \
tclsh checks/scan_shift.tcl $(1) $(2) $(3) > $(2)/chains.log; structure=$$?; \
cat $(2)/chains.log; \
$(SIM) $(SIM_FLAGS) --top scan_shift_tb -nospecify +incdir+$(2) \
  $(CHECKS_CELL_MODELS) $(MACRO_MODELS) $(3) checks/scan_shift_tb.sv > $(2)/shift.log 2>&1; shift=$$?; \
grep -E '^(scan shift|PASS|FAIL)|SCAN (PASS|FAIL)' $(2)/shift.log; \
test $$structure -eq 0 && test $$shift -eq 0 && grep -q '^SCAN PASS' $(2)/shift.log
endef

SCAN_NETLIST_cst_bank_group ?= build/cst_bank_group/cst_bank_group.v
SCAN_NETLIST_cst_top ?= build/cst_top/cst_top.v

$(CHECKS_CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	@tclsh checks/cell_models.tcl $(KIT)/verilog/stdcell $@

scan-shift: scan-shift-cst_bank_group scan-shift-cst_top

scan-shift-cst_bank_group: $(CHECKS_CELL_MODELS)
	@$(call scan_shift_run,cst_bank_group,$(CHECKS_BUILD)/scan_cst_bank_group,$(SCAN_NETLIST_cst_bank_group))

scan-shift-cst_top: $(CHECKS_CELL_MODELS)
	@$(call scan_shift_run,cst_top,$(CHECKS_BUILD)/scan_cst_top,$(SCAN_NETLIST_cst_top) $(SCAN_NETLIST_cst_bank_group))

# Both levels on their placed netlists, where no final one exists yet
scan-shift-placed: $(CHECKS_CELL_MODELS)
	@$(call scan_shift_run,cst_bank_group,$(CHECKS_BUILD)/scan_placed_cst_bank_group,build/cst_bank_group/3_place.v)
	@$(call scan_shift_run,cst_top,$(CHECKS_BUILD)/scan_placed_cst_top,build/cst_top/3_place.v build/cst_bank_group/3_place.v)

# The check must fail on a partition netlist whose chain 1 is cut
scan-shift-negative: $(CHECKS_CELL_MODELS)
	@echo "scan shift on the partition netlist with a link cut by tests/cases/scan_link_cut.tcl, which must fail"
	@mkdir -p $(CHECKS_BUILD)/scan_cut
	@tclsh tests/cases/scan_link_cut.tcl $(SCAN_NETLIST_cst_bank_group) $(CHECKS_BUILD)/scan_cut/cst_bank_group.v
	@if ( $(call scan_shift_run,cst_bank_group,$(CHECKS_BUILD)/scan_cut,$(CHECKS_BUILD)/scan_cut/cst_bank_group.v) ); then \
	  echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep -q '^FAIL chain scan_in\[1\]: ends at 0 scan loads' $(CHECKS_BUILD)/scan_cut/chains.log \
	  && grep -q '^FAIL chain 1: .* it never arrives' $(CHECKS_BUILD)/scan_cut/shift.log \
	  || { echo "scan shift failed, but not on chain 1"; exit 1; }
	@echo "scan shift failed on the cut chain, as it must"

# Four-state simulation of the RTL from an unknown start: $(1) sources, $(2) folder
define four_state_run
mkdir -p $(2); \
echo "four-state: RTL of both levels, log in $(2)/four_state.log"; \
$(SIM) $(SIM_FLAGS) --top reset_known_tb --timescale 1ns/1ps $(1) $(MACRO_MODELS) $(TB_CELLS) \
  checks/reset_known_tb.sv > $(2)/four_state.log 2>&1; status=$$?; \
grep -E '^(four-state|FAIL)|FOUR-STATE (PASS|FAIL)' $(2)/four_state.log; \
test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(2)/four_state.log
endef

four-state:
	@$(call four_state_run,$(RTL),$(CHECKS_BUILD)/four_state)

# The check must fail on a copy of the RTL whose ingress ready flop has no reset
four-state-negative:
	@echo "four-state simulation of the RTL changed by tests/cases/reset_removed.tcl, which must fail"
	@tclsh tests/cases/reset_removed.tcl rtl $(CHECKS_BUILD)/four_state_bad/rtl
	@if ( $(call four_state_run,$(patsubst rtl/%,$(CHECKS_BUILD)/four_state_bad/rtl/%,$(RTL)),$(CHECKS_BUILD)/four_state_bad) ); then \
	  echo "four-state simulation passed a ready flop without reset"; exit 1; \
	fi
	@grep -q '^FAIL sc0_req_ready is x' $(CHECKS_BUILD)/four_state_bad/four_state.log \
	  || { echo "four-state simulation failed, but not on sc0_req_ready"; exit 1; }
	@echo "four-state simulation failed on the unknown ready, as it must"

# Targets of the routed levels, the sign-off reports' drops and power, the
# censuses' buffers of the top and utilization of the partition without
# spares, and the testbench's latency table
TARGET_DEF_cst_bank_group ?= build/cst_bank_group/6_final.def
TARGET_DEF_cst_top ?= build/cst_top/6_final.def
SIGNOFF_REPORT_cst_bank_group ?= build/signoff/cst_bank_group/report.json
SIGNOFF_REPORT_cst_top ?= build/signoff/cst_top/report.json
TARGET_PARTITION_CENSUS ?= build/census/cst_bank_group_6_final.rpt
TARGET_BUFFER_CENSUS ?= build/census/cst_top_buffers.rpt
LATENCY_LOG := $(CHECKS_BUILD)/latency/latency.log

# Run the check: $(1) latency log, $(2) log, $(3) more settings
define targets_run
echo "targets: routed layouts $(TARGET_DEF_cst_bank_group) and $(TARGET_DEF_cst_top)"; \
PLATFORM_DIR=$(KIT) TARGET_PARTITION_DEF=$(TARGET_DEF_cst_bank_group) TARGET_TOP_DEF=$(TARGET_DEF_cst_top) \
  TARGET_PARTITION_REPORT=$(SIGNOFF_REPORT_cst_bank_group) TARGET_TOP_REPORT=$(SIGNOFF_REPORT_cst_top) \
  TARGET_PARTITION_CENSUS=$(TARGET_PARTITION_CENSUS) TARGET_BUFFER_CENSUS=$(TARGET_BUFFER_CENSUS) \
  TARGET_LATENCY_LOG=$(1) $(3) tclsh checks/targets.tcl | tee $(2)
endef

# Run the testbench's latency run from a build of its own
latency-run:
	@$(MAKE) --no-print-directory TB_BUILD=$(CHECKS_BUILD)/tb sim-build
	@mkdir -p $(dir $(LATENCY_LOG))
	@echo "latency: the testbench's latency run, log in $(LATENCY_LOG)"
	@$(CHECKS_BUILD)/tb/verilator/Vcst_tb +test=latency +period_ns=$(TB_PERIOD_NS) > $(LATENCY_LOG) 2>&1 || true

# Utilization, aspect, channels and pin sides of the placed levels are held
# by the layout flow's floorplan check, run here on both levels
define floorplan_run
echo "targets: floorplan check of $(1), log in $(CHECKS_BUILD)/floorplan_$(1).log"; \
$(call flow_env,$(1)) $(CHECKS_PNR) checks/floorplan_check.tcl > $(CHECKS_BUILD)/floorplan_$(1).log 2>&1; status=$$?; \
grep -E '^FAIL|^Floorplan check' $(CHECKS_BUILD)/floorplan_$(1).log || tail -5 $(CHECKS_BUILD)/floorplan_$(1).log; \
test $$status -eq 0
endef

# The censuses of the routed levels are made again on each run
targets: latency-run $(TARGET_PARTITION_CENSUS) $(TARGET_BUFFER_CENSUS)
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	( $(call floorplan_run,cst_bank_group) ) || failed=1; \
	( $(call floorplan_run,cst_top) ) || failed=1; \
	mkdir -p $(CHECKS_OPEN); rm -f $(CHECKS_OPEN)/targets.txt; \
	( set -o pipefail; $(call targets_run,$(LATENCY_LOG),$(CHECKS_BUILD)/targets.log,TARGET_PENDING=tb/pending TARGET_OPEN=$(CHECKS_OPEN)/targets.txt) ) || failed=1; \
	exit $$failed

# The check must fail on a latency table with one pair over the bound
targets-negative:
	@echo "target checks on tests/cases/latency_over.log, which must fail"
	@mkdir -p $(CHECKS_BUILD)
	@if ( set -o pipefail; $(call targets_run,tests/cases/latency_over.log,$(CHECKS_BUILD)/targets_negative.log) ); then \
	  echo "target checks passed a latency of 25 cycles"; exit 1; \
	fi
	@grep -q '^FAIL latency: .* over: port 2 to group 3: 25' $(CHECKS_BUILD)/targets_negative.log \
	  || { echo "target checks failed, but not on the latency"; exit 1; }
	@echo "target checks failed on the latency, as they must"

# The check must fail on each release cap, from copies of the reports with
# one figure raised over it by tests/cases/caps_over.tcl and a latency
# table within its bound: $(1) case, $(2) more settings, $(3) expected
# line, $(4) what the check must not pass
TARGET_CAPS_BAD := $(CHECKS_BUILD)/targets_caps

define targets_cap_case
if ( set -o pipefail; $(call targets_run,tests/cases/latency_within.log,$(TARGET_CAPS_BAD)/$(1).log,$(2)) > /dev/null ); then \
  echo "target checks passed $(4)"; exit 1; \
fi; \
grep -E '^FAIL|^PASS (buffers|power|utilization_without_spares)/' $(TARGET_CAPS_BAD)/$(1).log; \
grep -qE '$(3)' $(TARGET_CAPS_BAD)/$(1).log || { echo "target checks failed, but not on $(4)"; exit 1; }
endef

targets-caps-negative: $(TARGET_PARTITION_CENSUS) $(TARGET_BUFFER_CENSUS)
	@mkdir -p $(TARGET_CAPS_BAD)
	@echo "target checks with the top's buffers at 8,211 by tests/cases/caps_over.tcl, which must fail"
	@tclsh tests/cases/caps_over.tcl buffers $(TARGET_BUFFER_CENSUS) $(TARGET_CAPS_BAD)/cst_top_buffers.rpt 8211
	@$(call targets_cap_case,buffers,TARGET_BUFFER_CENSUS=$(TARGET_CAPS_BAD)/cst_top_buffers.rpt,^FAIL buffers/cst_top: 8211 ,8$(comma)211 buffers)
	@echo "target checks with the partition at 37.8 mW and the unit at 168.0 mW, the top's own 16.8 mW, which must fail"
	@tclsh tests/cases/caps_over.tcl power $(SIGNOFF_REPORT_cst_bank_group) $(TARGET_CAPS_BAD)/cst_bank_group_37.json 37.8
	@tclsh tests/cases/caps_over.tcl power $(SIGNOFF_REPORT_cst_top) $(TARGET_CAPS_BAD)/cst_top_168.json 168.0
	@$(call targets_cap_case,top_own,TARGET_PARTITION_REPORT=$(TARGET_CAPS_BAD)/cst_bank_group_37.json TARGET_TOP_REPORT=$(TARGET_CAPS_BAD)/cst_top_168.json,^FAIL power/cst_top_own: 16.8 mW,16.8 mW of the top's own)
	@echo "target checks with the partition at 38.4 mW and the unit at 169.6 mW, the top's own 16.0 mW, which must fail"
	@tclsh tests/cases/caps_over.tcl power $(SIGNOFF_REPORT_cst_bank_group) $(TARGET_CAPS_BAD)/cst_bank_group_38.json 38.4
	@tclsh tests/cases/caps_over.tcl power $(SIGNOFF_REPORT_cst_top) $(TARGET_CAPS_BAD)/cst_top_169.json 169.6
	@$(call targets_cap_case,unit,TARGET_PARTITION_REPORT=$(TARGET_CAPS_BAD)/cst_bank_group_38.json TARGET_TOP_REPORT=$(TARGET_CAPS_BAD)/cst_top_169.json,^FAIL power/unit: 169.6 mW,169.6 mW for the unit)
	@echo "target checks with the partition at 57.21% without spares, which must fail"
	@tclsh tests/cases/caps_over.tcl utilization $(TARGET_PARTITION_CENSUS) $(TARGET_CAPS_BAD)/cst_bank_group_6_final.rpt 57.21
	@$(call targets_cap_case,utilization,TARGET_PARTITION_CENSUS=$(TARGET_CAPS_BAD)/cst_bank_group_6_final.rpt,^FAIL utilization_without_spares/cst_bank_group: 57.21%,57.21% without spares)
	@echo "target checks failed on each release cap, as they must"

# Flat timing across both levels, one session a mode and corner: $(1) mode,
# $(2) corner, $(3) folder, $(4) top netlist, $(5) top parasitics,
# $(6) partition netlist, $(7) partition parasitics, $(8) more settings
define flat_timing_run
mkdir -p $(3); \
echo "flat timing $(1) $(2): log in $(3).log"; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(3) PLATFORM_DIR=$(KIT) \
  FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_PARTITION_NETLIST=$(6) FLAT_PARTITION_SPEF=$(7) \
  FLAT_PARTITION_CONFIG=$(FLAT_PARTITION_CONFIG) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) $(8) \
  $(CHECKS_PNR) checks/flat_timing.tcl > $(3).log 2>&1; status=$$?; \
grep -E '^(TRIAL )?(PASS|FAIL) flat|^(FAIL|TRIAL) flat timing' $(3).log \
  || { echo "FAIL flat timing $(1) $(2): no result, log in $(3).log"; tail -5 $(3).log; }; \
test $$status -eq 0 && grep -q '^\(TRIAL \)\?PASS flat hold' $(3).log
endef

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_PARTITION_CONFIG ?= signoff/cst_bank_group.toml
FLAT_PARTITION_SDC ?= constraints/cst_bank_group.sdc
FLAT_SIGNOFF_cst_bank_group ?= build/signoff/cst_bank_group
FLAT_SIGNOFF_cst_top ?= build/signoff/cst_top
FLAT_TOP = $(FLAT_SIGNOFF_cst_top)/layout/final.v
FLAT_TOP_SPEF = $(FLAT_SIGNOFF_cst_top)/parasitics/$$corner.spef
FLAT_PARTITION = $(FLAT_SIGNOFF_cst_bank_group)/layout/final.v
FLAT_PARTITION_SPEF = $(FLAT_SIGNOFF_cst_bank_group)/parasitics/$$corner.spef

# The sign-off runs' final netlists and parasitics of each corner
flat-timing:
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  ( $(call flat_timing_run,$$mode,$$corner,$(CHECKS_BUILD)/flat/$$session,$(FLAT_TOP),$(FLAT_TOP_SPEF),$(FLAT_PARTITION),$(FLAT_PARTITION_SPEF)) ) || failed=1; \
	done; \
	exit $$failed

# A trial while the top is not routed: the top's netlist from its latest
# layout without parasitics, and the partition's final netlist and
# parasitics from the flow. Its figures are no sign-off result.
FLAT_TRIAL_TOP_DEF ?= $(lastword $(wildcard build/cst_top/3_place.def build/cst_top/4_cts.def build/cst_top/5_1_grt.def))
FLAT_TRIAL_TOP := $(CHECKS_BUILD)/flat_trial/cst_top.v
FLAT_TRIAL_PARTITION := build/cst_bank_group/cst_bank_group.v
FLAT_TRIAL_PARTITION_SPEF := build/cst_bank_group/cst_bank_group.spef

flat-trial-netlist:
	@test -n "$(FLAT_TRIAL_TOP_DEF)" || { echo "FAIL flat timing trial: the top has no placed layout"; exit 1; }
	@mkdir -p $(dir $(FLAT_TRIAL_TOP))
	@PLATFORM_DIR=$(KIT) FLAT_TOP_DEF=$(FLAT_TRIAL_TOP_DEF) FLAT_PARTITION_LEF=build/cst_bank_group/cst_bank_group.lef \
	  FLAT_TOP_NETLIST=$(FLAT_TRIAL_TOP) $(CHECKS_PNR) checks/def_netlist.tcl > $(dir $(FLAT_TRIAL_TOP))/netlist.log 2>&1 \
	  || { tail -5 $(dir $(FLAT_TRIAL_TOP))/netlist.log; exit 1; }
	@grep '^flat timing trial' $(dir $(FLAT_TRIAL_TOP))/netlist.log

flat-timing-trial: flat-trial-netlist
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  ( $(call flat_timing_run,$$mode,$$corner,$(CHECKS_BUILD)/flat_trial/$$session,$(FLAT_TRIAL_TOP),,$(FLAT_TRIAL_PARTITION),$(FLAT_TRIAL_PARTITION_SPEF),FLAT_TRIAL=1) ) || failed=1; \
	done; \
	exit $$failed

# The check must fail when the constraints leave no setup margin
flat-timing-negative: flat-trial-netlist
	@echo "flat timing trial with tests/cases/flat_setup_margin.sdc, which must fail"
	@if ( $(call flat_timing_run,func,SS,$(CHECKS_BUILD)/flat_negative/func_SS,$(FLAT_TRIAL_TOP),,$(FLAT_TRIAL_PARTITION),$(FLAT_TRIAL_PARTITION_SPEF),FLAT_TRIAL=1 FLAT_EXTRA_SDC=tests/cases/flat_setup_margin.sdc) ); then \
	  echo "flat timing passed 900 ps of setup uncertainty"; exit 1; \
	fi
	@grep -q '^TRIAL FAIL flat setup func SS' $(CHECKS_BUILD)/flat_negative/func_SS.log \
	  || { echo "flat timing failed, but not on setup"; exit 1; }
	@echo "flat timing failed on setup, as it must"

# The check must fail when a loaded net of the partition has no parasitics
FLAT_CUT := $(CHECKS_BUILD)/flat_negative/parasitics

flat-parasitics-negative:
	@echo "flat timing with a partition SPEF cut by tests/cases/spef_net_removed.tcl, which must fail"
	@mkdir -p $(FLAT_CUT)
	@tclsh tests/cases/spef_net_removed.tcl $(FLAT_SIGNOFF_cst_bank_group)/parasitics/SS.spef $(FLAT_CUT)/SS.spef
	@if ( $(call flat_timing_run,func,SS,$(FLAT_CUT)/func_SS,$(FLAT_TOP),$(FLAT_SIGNOFF_cst_top)/parasitics/SS.spef,$(FLAT_PARTITION),$(FLAT_CUT)/SS.spef) ); then \
	  echo "flat timing passed a loaded net without parasitics"; exit 1; \
	fi
	@grep -q '^FAIL flat parasitics func SS: 4 loaded drivers without parasitics' $(FLAT_CUT)/func_SS.log \
	  || { echo "flat timing failed, but not on the net without parasitics"; exit 1; }
	@echo "flat timing failed on the net without parasitics in each copy, as it must"

# The check must fail on budgets that the top cannot meet, at SS on the
# maximum of one group and at FF on the minimum of another
FLAT_TIGHT := $(CHECKS_BUILD)/flat_negative/budgets

flat-budget-negative:
	@echo "flat timing against the budgets of tests/cases/flat_budget_tight.toml, which must fail"
	@for corner in SS FF; do \
	  if ( $(call flat_timing_run,func,$$corner,$(FLAT_TIGHT)/func_$$corner,$(FLAT_TOP),$(FLAT_TOP_SPEF),$(FLAT_PARTITION),$(FLAT_PARTITION_SPEF),FLAT_PARTITION_CONFIG=tests/cases/flat_budget_tight.toml) ); then \
	    echo "flat timing passed the budgets at $$corner"; exit 1; \
	  fi; \
	done
	@grep -q '^FAIL flat budget func SS u_bank_group0 ecc_\* output max: .* budget 50.0 ps' $(FLAT_TIGHT)/func_SS.log \
	  && grep -q '^FAIL flat budget func FF u_bank_group0 req_\* input min: .* budget 500.0 ps' $(FLAT_TIGHT)/func_FF.log \
	  || { echo "flat timing failed, but not on the tight budgets"; exit 1; }
	@echo "flat timing failed on the output maximum at SS and the input minimum at FF, as it must"

# No clock-path slew is limited in the constraints, so none is measured on
# the layout; stop here once a limit appears without its measurement
clock-slew-limit:
	@if grep -n -e '-clock_path' constraints/*.sdc; then \
	  echo "FAIL clock slew: the constraints limit the slew on clock paths, which no own check measures"; exit 1; \
	fi
	@echo "clock slew: the constraints set no slew limit on clock paths, so there is nothing to measure"

# Coupling estimate: late paths take every coupling capacitor at the Miller
# factor and early paths none, clock branches as well as data. Hold paths
# from an input whose delay counts from a reference pin get the clock
# reconvergence credit that the timer leaves out. A miss stays open where
# tb/pending lists it under its key; a check that cannot run fails.
COUPLING_MILLER := 2
COUPLING_REACH := 20
COUPLING_SESSIONS := func_SS func_FF shift_SS shift_FF
COUPLING_DB ?= build/cst_top/6_final.odb
COUPLING_PARTITION_DB ?= build/cst_bank_group/6_final.odb
COUPLING_PARTITION_LIB = build/cst_bank_group/cst_bank_group_$$(echo $$corner | tr A-Z a-z).lib

# Hold a log's verdict lines: $(1) log, $(2) what they judge, $(3) pattern
# of the lines, $(4) lines expected, $(5) pending key that may hold a miss
# open, $(6) file of the open items, $(7) pattern that a failing line must
# also match to be held open (optional)
define coupling_verdict
{ lines=$$(grep -cE '^(PASS|FAIL) $(3)' $(1)); \
if test "$$lines" -ne $(4); then \
  echo "FAIL $(2): $$lines verdict lines in $(1), $(4) expected"; tail -5 $(1); exit 1; \
fi; \
if grep -qE '^FAIL $(3)' $(1); then \
  if test -n '$(7)' && grep -E '^FAIL $(3)' $(1) | grep -qvE '$(7)'; then \
    echo "FAIL $(2): misses the estimate beyond what tb/pending may hold open"; exit 1; \
  elif grep -q '^$(5) ' tb/pending; then \
    echo "OPEN $(2): misses the estimate, listed in tb/pending under $(5)"; \
    echo "$(5): $(2)" >> $(6); \
  else \
    echo "FAIL $(2): misses the estimate"; exit 1; \
  fi; \
fi; }
endef

# One level's sessions, the top's copies timed by their views: $(1) level,
# $(2) mode, $(3) corner, $(4) folder, $(5) SPEF, $(6) database, $(7) more
# settings
define coupling_run
mkdir -p $(4); \
echo "coupling $(1) $(2) $(3): log in $(4).log"; \
start=$$(date +%s); \
COUPLING_LEVEL=$(1) COUPLING_MODE=$(2) COUPLING_CORNER=$(3) COUPLING_REPORT_DIR=$(4) PLATFORM_DIR=$(KIT) \
  COUPLING_DB=$(6) COUPLING_SPEF=$(5) COUPLING_PARTITION_LIB=$(COUPLING_PARTITION_LIB) COUPLING_MILLER=$(COUPLING_MILLER) \
  COUPLING_REACH=$(COUPLING_REACH) COUPLING_FAMILIES=flow/cst_top/bus_families.tcl $(7) \
  $(CHECKS_PNR) checks/coupling.tcl > $(4).log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) coupling|^coupling .* (net|credit|ports): ' $(4).log || { echo "FAIL coupling $(1) $(2) $(3): no result, log in $(4).log"; tail -5 $(4).log; }; \
echo "coupling $(1) $(2) $(3): $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0
endef

COUPLING_PARTITION_SPEF = $(FLAT_SIGNOFF_cst_bank_group)/parasitics/$$corner.spef

# The top's own sessions, then the routed partition alone with its own
# constraints, whose register paths gate. Its port paths are listed for
# information only, because the flat run judges them as boundary paths.
coupling:
	@mkdir -p $(CHECKS_OPEN); rm -f $(CHECKS_OPEN)/coupling.txt
	@failed=0; \
	for session in $(COUPLING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  ( $(call coupling_run,cst_top,$$mode,$$corner,$(CHECKS_BUILD)/coupling/$$session,$(FLAT_TOP_SPEF),$(COUPLING_DB)) \
	    && $(call coupling_verdict,$(CHECKS_BUILD)/coupling/$$session.log,coupling estimate of the top $$session,coupling (setup|hold) ,2,coupling_top,$(CHECKS_OPEN)/coupling.txt) ) \
	    || failed=1; \
	done; \
	for session in $(COUPLING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  log=$(CHECKS_BUILD)/coupling/partition_$$session.log; \
	  ( $(call coupling_run,cst_bank_group,$$mode,$$corner,$(CHECKS_BUILD)/coupling/partition_$$session,$(COUPLING_PARTITION_SPEF),$(COUPLING_PARTITION_DB)) \
	    && $(call coupling_verdict,$$log,coupling estimate of the partition $$session,coupling (setup|hold) partition .* registers:,2,coupling_partition,$(CHECKS_OPEN)/coupling.txt) ) \
	    || failed=1; \
	done; \
	exit $$failed

# Flat run of both levels, each copy's SPEF read the same way under its
# instance: $(1) mode, $(2) corner, $(3) folder, $(4) list of boundary
# endpoints, $(5) more settings
define flat_coupling_run
mkdir -p $(3); \
echo "flat coupling $(1) $(2): log in $(3).log"; \
start=$$(date +%s); \
FLAT_MILLER=$(COUPLING_MILLER) FLAT_REACH=$(COUPLING_REACH) FLAT_BOUNDARY_LIST=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_REPORT_DIR=$(3) PLATFORM_DIR=$(KIT) FLAT_TOP_NETLIST=$(FLAT_TOP) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_PARTITION_CONFIG=$(FLAT_PARTITION_CONFIG) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) $(5) \
  $(CHECKS_PNR) checks/flat_timing.tcl > $(3).log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) flat (parasitics|coupling)|^flat coupling .* credit: ' $(3).log || { echo "FAIL flat coupling $(1) $(2): no result, log in $(3).log"; tail -5 $(3).log; }; \
echo "flat coupling $(1) $(2): $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0 && grep -q '^PASS flat parasitics' $(3).log
endef

# Boundary endpoints at the top's registers that missed the estimate on
# release 1.3.1, each of which may stay listed under its own key while its
# slack is no worse
COUPLING_BOUNDARY_LIST := checks/coupling_boundary_1_3_1.txt

# Judge the three classes of one flat session: $(1) log, $(2) session. A
# boundary miss may stay open only where every failing endpoint is listed.
comma := ,
define flat_coupling_verdicts
$(call coupling_verdict,$(1),flat coupling estimate $(2) inside one copy,flat coupling (setup|hold) .* inside one copy:,2,coupling_flat_partition,$(CHECKS_OPEN)/flat_coupling.txt) \
  && $(call coupling_verdict,$(1),flat coupling estimate $(2) boundary,flat coupling (setup|hold) .* boundary:,2,coupling_flat_boundary,$(CHECKS_OPEN)/flat_coupling.txt,$(comma) 0 others$(comma)) \
  && $(call coupling_verdict,$(1),flat coupling estimate $(2) top only,flat coupling (setup|hold) .* top only:,2,coupling_flat_top,$(CHECKS_OPEN)/flat_coupling.txt)
endef

flat-coupling:
	@mkdir -p $(CHECKS_OPEN); rm -f $(CHECKS_OPEN)/flat_coupling.txt
	@failed=0; \
	for session in $(COUPLING_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  ( $(call flat_coupling_run,$$mode,$$corner,$(CHECKS_BUILD)/flat_coupling/$$session,$(COUPLING_BOUNDARY_LIST)) \
	    && $(call flat_coupling_verdicts,$(CHECKS_BUILD)/flat_coupling/$$session.log,$$session) ) \
	    || failed=1; \
	done; \
	exit $$failed

# Write the list of boundary endpoints from the flat sessions of the build,
# which must be those of release 1.3.1's layout
coupling-boundary-list:
	@tclsh checks/coupling_boundary_list.tcl "release 1.3.1 (38231f6)" $(CHECKS_BUILD)/flat_coupling \
	  "$(COUPLING_SESSIONS)" $(COUPLING_BOUNDARY_LIST)

# The estimate must fail on a top SPEF without coupling capacitors
COUPLING_BARE := $(CHECKS_BUILD)/coupling_negative

coupling-negative:
	@echo "coupling estimate on a SPEF cut by tests/cases/spef_coupling_removed.tcl, which must fail"
	@mkdir -p $(COUPLING_BARE)
	@tclsh tests/cases/spef_coupling_removed.tcl $(FLAT_SIGNOFF_cst_top)/parasitics/FF.spef $(COUPLING_BARE)/FF.spef
	@corner=FF; if ( $(call coupling_run,cst_top,func,FF,$(COUPLING_BARE)/func_FF,$(COUPLING_BARE)/FF.spef,$(COUPLING_DB)) ); then \
	  echo "the coupling estimate passed a SPEF without coupling capacitors"; exit 1; \
	fi
	@grep -q '^FAIL coupling func FF: .* holds no coupling capacitance' $(COUPLING_BARE)/func_FF.log \
	  || { echo "the coupling estimate failed, but not on the missing coupling"; exit 1; }
	@echo "the coupling estimate failed on the SPEF without coupling capacitors, as it must"

# The partition's register paths must fail, and not stay open, where the
# constraints leave no setup margin
COUPLING_TIGHT := $(CHECKS_BUILD)/coupling_negative/partition

coupling-partition-negative:
	@echo "coupling estimate of the partition with tests/cases/flat_setup_margin.sdc, which must fail"
	@mkdir -p $(COUPLING_TIGHT); rm -f $(COUPLING_TIGHT)/open.txt
	@corner=FF; log=$(COUPLING_TIGHT)/func_FF.log; \
	if ( $(call coupling_run,cst_bank_group,func,FF,$(COUPLING_TIGHT)/func_FF,$(COUPLING_PARTITION_SPEF),$(COUPLING_PARTITION_DB),COUPLING_EXTRA_SDC=tests/cases/flat_setup_margin.sdc) \
	  && $(call coupling_verdict,$$log,coupling estimate of the partition func_FF,coupling (setup|hold) partition .* registers:,2,coupling_partition,$(COUPLING_TIGHT)/open.txt) ); then \
	  echo "the coupling estimate of the partition passed 900 ps of setup uncertainty"; exit 1; \
	fi
	@grep -q '^FAIL coupling setup partition func FF registers: ' $(COUPLING_TIGHT)/func_FF.log && test ! -s $(COUPLING_TIGHT)/open.txt \
	  || { echo "the coupling estimate of the partition failed, but not on its register paths"; exit 1; }
	@echo "the coupling estimate of the partition failed on its register paths, as it must"

# Failing hold ends of the top's own sessions, grouped by clock branch, with
# the stages that make up each group's slack. A report, not a gate.
COUPLING_GROUPS_SESSIONS := func_SS func_FF
COUPLING_GROUPS_BUILD ?= build
COUPLING_GROUPS_DB ?= $(COUPLING_GROUPS_BUILD)/cst_top/6_final.odb
COUPLING_GROUPS_SPEF = $(COUPLING_GROUPS_BUILD)/signoff/cst_top/parasitics/$$corner.spef
COUPLING_GROUPS_LIB = $(COUPLING_GROUPS_BUILD)/cst_bank_group/cst_bank_group_$$(echo $$corner | tr A-Z a-z).lib
COUPLING_GROUPS_DIR ?= $(CHECKS_BUILD)/coupling_groups

# On nominal wires no end fails, so give a limit in ps with nominal wires
COUPLING_GROUPS_WIRES ?= estimate
COUPLING_GROUPS_LIMIT ?= 0

coupling-groups:
	@mkdir -p $(COUPLING_GROUPS_DIR)
	@failed=0; \
	for session in $(COUPLING_GROUPS_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  name=$${session}$(if $(filter nominal,$(COUPLING_GROUPS_WIRES)),_nominal); \
	  echo "coupling groups $$mode $$corner: $(COUPLING_GROUPS_WIRES) wires, log in $(COUPLING_GROUPS_DIR)/$$name.log"; \
	  COUPLING_MODE=$$mode COUPLING_CORNER=$$corner PLATFORM_DIR=$(KIT) COUPLING_DB=$(COUPLING_GROUPS_DB) \
	    COUPLING_SPEF=$(COUPLING_GROUPS_SPEF) COUPLING_PARTITION_LIB=$(COUPLING_GROUPS_LIB) COUPLING_MILLER=$(COUPLING_MILLER) \
	    COUPLING_GROUPS_WIRES=$(COUPLING_GROUPS_WIRES) COUPLING_GROUPS_LIMIT=$(COUPLING_GROUPS_LIMIT) \
	    COUPLING_GROUPS_REPORT=$(COUPLING_GROUPS_DIR)/$$name.rpt \
	    $(CHECKS_PNR) checks/coupling_groups.tcl > $(COUPLING_GROUPS_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -E '^(FAIL )?coupling groups' $(COUPLING_GROUPS_DIR)/$$name.log; \
	  if test $$status -ne 0 || ! grep -q '^coupling groups .*: worst slack .* report in ' $(COUPLING_GROUPS_DIR)/$$name.log; then \
	    echo "FAIL coupling groups $$mode $$corner: no report, log in $(COUPLING_GROUPS_DIR)/$$name.log"; \
	    grep -m 3 '^Error' $(COUPLING_GROUPS_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# The boundary verdict must fail on misses that the list of boundary
# endpoints does not hold, here from 22 ps more hold uncertainty
FLAT_COUPLING_TIGHT := $(CHECKS_BUILD)/coupling_negative/boundary

flat-coupling-negative:
	@echo "flat coupling estimate with tests/cases/flat_hold_margin.sdc, which must fail"
	@mkdir -p $(FLAT_COUPLING_TIGHT); rm -f $(FLAT_COUPLING_TIGHT)/open.txt
	@corner=FF; log=$(FLAT_COUPLING_TIGHT)/func_FF.log; \
	if ( $(call flat_coupling_run,func,FF,$(FLAT_COUPLING_TIGHT)/func_FF,$(COUPLING_BOUNDARY_LIST),FLAT_EXTRA_SDC=tests/cases/flat_hold_margin.sdc) \
	  && $(call coupling_verdict,$$log,flat coupling estimate func_FF boundary,flat coupling (setup|hold) .* boundary:,2,coupling_flat_boundary,$(FLAT_COUPLING_TIGHT)/open.txt,$(comma) 0 others$(comma)) ); then \
	  echo "the flat coupling estimate passed the boundary with 30 ps of hold uncertainty"; exit 1; \
	fi
	@grep -qE '^FAIL flat coupling hold func FF boundary: .* [1-9][0-9]* others,' $(FLAT_COUPLING_TIGHT)/func_FF.log && test ! -s $(FLAT_COUPLING_TIGHT)/open.txt \
	  || { echo "the flat coupling estimate failed, but not on boundary misses beyond the list"; exit 1; }
	@echo "the flat coupling estimate failed on the boundary misses beyond the list, as it must"

# The credit must fail where an input's early delay counts from a pin that
# no clock reaches
COUPLING_OFF_TREE := $(CHECKS_BUILD)/coupling_negative/reference

coupling-credit-negative:
	@echo "coupling estimate of the top with tests/cases/reference_pin_off_tree.sdc, which must fail"
	@mkdir -p $(COUPLING_OFF_TREE)
	@corner=FF; if ( $(call coupling_run,cst_top,func,FF,$(COUPLING_OFF_TREE)/func_FF,$(FLAT_TOP_SPEF),$(COUPLING_DB),COUPLING_EXTRA_SDC=tests/cases/reference_pin_off_tree.sdc) ); then \
	  echo "the coupling estimate credited an input whose reference pin is off the clock tree"; exit 1; \
	fi
	@grep -q '^FAIL coupling func FF: no min clock path of core_clk (rise) reaches ' $(COUPLING_OFF_TREE)/func_FF.log \
	  || { echo "the coupling estimate failed, but not on the reference pin"; exit 1; }
	@echo "the coupling estimate failed on the reference pin off the clock tree, as it must"

# Spare reach of both routed levels, from the census of their final
# layouts: every cell within 25 um of a group that holds a free spare of
# every kind. A miss of the top stays open where tb/pending lists it
# under spare_reach_top, while a miss of the partition fails.
SPARE_REACH := 25.0
SPARE_REACH_PARTITION_REPORT ?= build/census/cst_bank_group_6_final.rpt

# Run the check on one census report: $(1) level, $(2) report, $(3) log
define spare_reach_run
tclsh checks/spare_reach.tcl $(1) $(2) $(SPARE_REACH) > $(3); status=$$?; \
cat $(3); \
test $$status -eq 0
endef

# Hold the partition to the reach: $(1) report, $(2) log
define spare_reach_partition
( $(call spare_reach_run,cst_bank_group,$(1),$(2)) ) && grep -q '^PASS spare reach of cst_bank_group: ' $(2)
endef

spare-reach: build/census/cst_top_6_final.rpt $(SPARE_REACH_PARTITION_REPORT)
	@mkdir -p $(CHECKS_OPEN); rm -f $(CHECKS_OPEN)/spare_reach.txt
	@failed=0; \
	( $(call spare_reach_run,cst_top,build/census/cst_top_6_final.rpt,$(CHECKS_BUILD)/spare_reach.log) \
	  && $(call coupling_verdict,$(CHECKS_BUILD)/spare_reach.log,spare reach of the routed top,spare reach of cst_top:,1,spare_reach_top,$(CHECKS_OPEN)/spare_reach.txt) ) \
	  || failed=1; \
	$(call spare_reach_partition,$(SPARE_REACH_PARTITION_REPORT),$(CHECKS_BUILD)/spare_reach_cst_bank_group.log) \
	  || { echo "FAIL spare reach of the routed partition, which no pending item holds open"; failed=1; }; \
	exit $$failed

# The check must fail on census excerpts with cells beyond the reach, the
# top's under its pending key and the partition's as a gate
spare-reach-negative:
	@echo "spare reach on tests/cases/spare_reach_far.rpt, which must fail"
	@mkdir -p $(CHECKS_BUILD)
	@$(call spare_reach_run,cst_top,tests/cases/spare_reach_far.rpt,$(CHECKS_BUILD)/spare_reach_negative.log) \
	  || { echo "spare reach could not read tests/cases/spare_reach_far.rpt"; exit 1; }
	@grep -q '^FAIL spare reach of cst_top: 96 of 31024 cells beyond 25.0 um' $(CHECKS_BUILD)/spare_reach_negative.log \
	  || { echo "spare reach passed cells beyond the reach"; exit 1; }
	@echo "spare reach failed on the cells beyond the reach, as it must"
	@echo "spare reach of the partition on tests/cases/spare_reach_partition_far.rpt, which must fail"
	@if $(call spare_reach_partition,tests/cases/spare_reach_partition_far.rpt,$(CHECKS_BUILD)/spare_reach_partition_negative.log); then \
	  echo "spare reach passed a partition with cells beyond the reach"; exit 1; \
	fi
	@grep -q '^FAIL spare reach of cst_bank_group: 1521 of 28552 cells beyond 25.0 um' $(CHECKS_BUILD)/spare_reach_partition_negative.log \
	  || { echo "spare reach of the partition failed, but not on the cells beyond the reach"; exit 1; }
	@echo "spare reach of the partition failed on the cells beyond the reach, as it must"
