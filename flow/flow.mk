# Physical design flow

PNR ?= openroad
# The top's global placement changes with the thread count (layout runs 114
# and 116 placed one netlist apart at 8 and 6 threads), so every run pins
# it, and releases run at 6
FLOW_THREADS ?= 6
PNR_FLAGS ?= -exit -no_splash
PNR_THREAD_FLAGS ?= -threads $(FLOW_THREADS)
PNR_CTS_FLAGS ?=
PICTURE_TOOL ?= openroad
EXTRACTOR ?= openroad
GDS_TOOL ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

FLOW_LEVELS := cst_bank_group cst_top

# Corners that the stages from the clock tree on time and repair together
FLOW_TIMING_CORNERS_cst_bank_group := ss ff
FLOW_TIMING_CORNERS_cst_top := ss ff

# Layouts that the GDS of a level takes its cells from, and the macros that
# have none and stay empty there
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_MACRO_LEFS_cst_bank_group := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
FLOW_MACRO_LEFS_cst_top := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(abspath build/cst_bank_group/cst_bank_group.lef)
FLOW_GDS_ALLOW_EMPTY := fake(ram|regfile)_.*

# Hardened levels whose own GDS fills their cells in a level's GDS
FLOW_BLOCK_GDS_cst_top := $(abspath build/cst_bank_group/6_final.gds)

FLOW_COMMON := flow/common/init.tcl flow/common/util.tcl flow/common/checks.tcl flow/common/report.tcl $(PNR_HOOK_FILES)
flow_env = FLOW_LEVEL=$(1) FLOW_RESULTS=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_NETLIST=build/$(1)/synth.v FLOW_SDC=constraints/$(1).sdc FLOW_CTS_FLAGS="$(PNR_CTS_FLAGS)"

FLOW_STAGES := floorplan place cts grt route fill final gds picture
.PHONY: buffers census census-negative census-setup-paths
.PHONY: FORCE $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(stage)-$(level)))
.PHONY: abstract-cst_bank_group pictures flow-ci check-floorplan check-floorplan-negative floorplan-pin-table
FLOW_STAGE_FILES := $(foreach level,$(FLOW_LEVELS),$(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_3_fill 5_4_coupling 6_final,build/$(level)/$(stage).inputs build/$(level)/$(stage).odb)) \
  $(foreach level,$(FLOW_LEVELS),build/$(level)/5_3_fill.spef.inputs build/$(level)/5_3_fill.spef) \
  $(foreach level,$(FLOW_LEVELS),build/$(level)/6_final_gds.inputs build/$(level)/6_final.gds) \
  $(foreach file,5_5_coupling.inputs 5_5_coupling.odb 5_6_coupling.inputs 5_6_coupling.odb,build/cst_top/$(file)) \
  $(foreach file,5_4_coupling.spef.inputs 5_4_coupling.spef 5_5_coupling.spef.inputs 5_5_coupling.spef,build/cst_top/$(file)) \
  $(foreach file,6_final.spef.inputs 6_final.spef estimate_ff.inputs cst_bank_group_estimate_ff.lib,build/cst_bank_group/$(file)) \
  $(foreach corner,ss tt ff,build/cst_bank_group/abstract_$(corner).inputs build/cst_bank_group/cst_bank_group_$(corner).lib)
.SECONDARY: $(FLOW_STAGE_FILES)

FORCE:

# Record a stage's inputs and the tool settings by content, so that a stage
# runs again only when what it reads has changed, whatever the files' dates.
# The thread count is left out, because every stage of both levels and the
# partition's abstracts wrote the same files at 4 and 6 threads. A stage that
# was not compared passes its thread settings as $(1) to keep them.
define flow_record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PNR) $(PNR_FLAGS) $(PNR_CTS_FLAGS) $(FLOW_TIMING_CORNERS_$*)$(if $(1), $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage's script on a level, keeping its log beside the results
define flow_run
	@echo "$(1): $(2), log in build/$(2)/$(1).log"
	@$(call flow_env,$(2)) $(3) $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) $(4) > build/$(2)/$(1).log 2>&1 \
	  || { tail -30 build/$(2)/$(1).log; exit 1; }
	@grep -h -E '^(Floorplan|Scan|Clock tree|Coupling repair|Timing|Checks|Check failed|.INFO GRT-9041)' build/$(2)/$(1).log || true
endef

# Floorplan, power grid, pins and scan swap
build/%/2_floorplan.inputs: FORCE build/%/synth.v constraints/%.sdc $(FLOW_COMMON) \
    flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/%/setup.tcl flow/%/floorplan.tcl
	$(flow_record_inputs)

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call flow_run,2_floorplan,$*,,flow/common/floorplan.tcl)

# Global placement, scan stitch, repair and legalization
build/%/3_place.inputs: FORCE build/%/2_floorplan.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/place.tcl flow/common/spare_cells.tcl flow/common/scan_stitch.tcl flow/%/setup.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/3_place.odb: build/%/3_place.inputs
	$(call flow_run,3_place,$*,,$(or $(FLOW_PLACE_$*),flow/common/place.tcl))

# Clock trees, then repair of setup and hold against them
build/%/4_cts.inputs: FORCE build/%/3_place.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/cts.tcl flow/common/scan_reorder.tcl flow/%/setup.tcl flow/%/clock.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/4_cts.odb: build/%/4_cts.inputs
	$(call flow_run,4_cts,$*,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_$*)",flow/common/cts.tcl)

# Global route, with repair on its estimates
build/%/5_1_grt.inputs: FORCE build/%/4_cts.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/global_route.tcl flow/%/setup.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/5_1_grt.odb: build/%/5_1_grt.inputs
	$(call flow_run,5_1_grt,$*,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_$*)",flow/common/global_route.tcl)

# Detailed route, with the router's antenna cure
build/%/5_2_route.inputs: FORCE build/%/5_1_grt.odb constraints/%.sdc $(FLOW_COMMON) \
    flow/common/route.tcl flow/%/setup.tcl
	$(flow_record_inputs)

build/%/5_2_route.odb: build/%/5_2_route.inputs
	$(call flow_run,5_2_route,$*,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_$*)",flow/common/route.tcl)

# Fillers in every row
build/%/5_3_fill.inputs: FORCE build/%/5_2_route.odb $(FLOW_COMMON) flow/common/fill.tcl flow/%/setup.tcl
	$(flow_record_inputs)

build/%/5_3_fill.odb: build/%/5_3_fill.inputs
	$(call flow_run,5_3_fill,$*,,flow/common/fill.tcl)

# Extraction of the filled layout with every coupling capacitor, by the open
# router, whose extraction is the one that sign-off and the estimate read
build/%/5_3_fill.spef.inputs: FORCE build/%/5_3_fill.odb flow/common/coupling_extract.tcl
	$(flow_record_inputs)

build/%/5_3_fill.spef: build/%/5_3_fill.spef.inputs
	@echo "coupling extraction: $*, log in build/$*/5_3_fill.spef.log"
	@FLOW_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_$*)" FLOW_DEF=build/$*/5_3_fill.def FLOW_SPEF=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXTRACTOR) -exit -no_splash -threads $(FLOW_THREADS) flow/common/coupling_extract.tcl > build/$*/5_3_fill.spef.log 2>&1 \
	  || { tail -20 build/$*/5_3_fill.spef.log; rm -f $@; exit 1; }

# Repair under the coupling estimate on the filled layout, of the paths that
# the estimate gates
build/%/5_4_coupling.inputs: FORCE build/%/5_3_fill.odb build/%/5_3_fill.spef constraints/%.sdc $(FLOW_COMMON) \
    flow/common/coupling_repair.tcl flow/%/setup.tcl $(PNR_HOOKS)/eco_open.tcl $(PNR_HOOKS)/eco_route.tcl \
    $(PNR_HOOKS)/coupling_hold_repair.tcl
	$(flow_record_inputs)

build/%/5_4_coupling.odb: build/%/5_4_coupling.inputs
	$(call flow_run,5_4_coupling,$*,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_$*)",flow/common/coupling_repair.tcl)

# The top repairs under the estimate by its own script in two passes, each
# on a fresh extraction. Each pass first runs the estimate's own sessions at
# SS and at FF on the layout that it starts from, one corner a session as
# the check does, and takes their reference pins and hold credits. The
# second pass pads hold on nominal wires first.
FLOW_TOP_COUPLING := flow/cst_top/coupling_repair.tcl flow/cst_top/coupling_credit.tcl checks/coupling.tcl checks/coupling_paths.tcl \
  constraints/cst_top_func.sdc flow/cst_top/bus_families.tcl build/cst_bank_group/cst_bank_group_ss.lib \
  build/cst_bank_group/cst_bank_group_ff.lib build/cst_bank_group/cst_bank_group_estimate_ff.lib \
  $(PNR_HOOKS)/top_coupling_hold_repair.tcl $(PNR_HOOKS)/top_nominal_hold_repair.tcl $(PNR_HOOKS)/clock_arrival.tcl
build/cst_top/5_4_coupling.inputs: $(FLOW_TOP_COUPLING)

build/cst_top/5_%_coupling.spef.inputs: FORCE build/cst_top/5_%_coupling.odb flow/common/coupling_extract.tcl
	$(flow_record_inputs)

build/cst_top/5_5_coupling.inputs: FORCE build/cst_top/5_4_coupling.odb build/cst_top/5_4_coupling.spef constraints/cst_top.sdc \
    $(FLOW_COMMON) flow/cst_top/setup.tcl $(PNR_HOOKS)/eco_open.tcl $(PNR_HOOKS)/eco_route.tcl $(PNR_HOOKS)/coupling_hold_repair.tcl \
    $(FLOW_TOP_COUPLING)
	$(flow_record_inputs)

build/cst_top/5_6_coupling.inputs: FORCE build/cst_top/5_5_coupling.odb build/cst_top/5_5_coupling.spef constraints/cst_top.sdc \
    $(FLOW_COMMON) flow/cst_top/setup.tcl $(PNR_HOOKS)/eco_open.tcl $(PNR_HOOKS)/eco_route.tcl $(PNR_HOOKS)/coupling_hold_repair.tcl \
    $(FLOW_TOP_COUPLING)
	$(flow_record_inputs)

# Extract a layout with every coupling capacitor: $(1) DEF, $(2) SPEF, $(3)
# level, the top by default
define flow_top_extract
	@echo "coupling extraction: $(1), log in $(2).log"
	@FLOW_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_$(or $(3),cst_top))" FLOW_DEF=$(1) FLOW_SPEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXTRACTOR) -exit -no_splash -threads $(FLOW_THREADS) flow/common/coupling_extract.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; rm -f $(2); exit 1; }
endef

# One pass of the top's repair: $(1) stage, $(2) stage that it starts
# from, $(3) 1 to pad hold on nominal wires first
define flow_top_coupling_pass
build/cst_top/$(1).odb: build/cst_top/$(1).inputs
	@echo "$(1): the estimate's sessions of cst_top at SS and FF, logs in build/cst_top/$(1)_estimate"
	@mkdir -p build/cst_top/$(1)_estimate
	@for corner in SS FF; do \
	  lower=$$$$(echo $$$$corner | tr A-Z a-z); \
	  COUPLING_LEVEL=cst_top COUPLING_MODE=func COUPLING_CORNER=$$$$corner COUPLING_REPORT_DIR=build/cst_top/$(1)_estimate/func_$$$$corner \
	    PLATFORM_DIR=$(PLATFORM_DIR) COUPLING_DB=build/cst_top/$(2).odb COUPLING_SPEF=build/cst_top/$(2).spef \
	    COUPLING_PARTITION_LIB=build/cst_bank_group/cst_bank_group_$$$$lower.lib COUPLING_MILLER=$$(COUPLING_MILLER) \
	    COUPLING_REACH=$$(COUPLING_REACH) COUPLING_FAMILIES=flow/cst_top/bus_families.tcl \
	    $(PNR) $(PNR_FLAGS) -threads $$$$(( ($(FLOW_THREADS) + 1) / 2 )) checks/coupling.tcl > build/cst_top/$(1)_estimate/func_$$$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$$$(jobs -p); do wait $$$$job || failed=1; done; \
	for corner in SS FF; do \
	  session=build/cst_top/$(1)_estimate/func_$$$$corner; \
	  test $$$$(grep -cE '^(PASS|FAIL) coupling (setup|hold) func' $$$$session.log) -eq 2 \
	    && test -s $$$$session/hold.ends && test -s $$$$session/constraints.sdc || failed=1; \
	  grep -hE '^(PASS|FAIL) coupling' $$$$session.log | cut -d, -f1-3; \
	done; \
	test $$$$failed -eq 0 || { echo "$(1): an estimate session of cst_top did not run, logs in build/cst_top/$(1)_estimate"; exit 1; }
	$$(call flow_run,$(1),cst_top,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_cst_top)" FLOW_COUPLING_FROM=$(2) FLOW_COUPLING_STAGE=$(1) \
	  FLOW_COUPLING_NOMINAL_HOLD=$(3) FLOW_PARTITION_ESTIMATE_VIEW=build/cst_bank_group/cst_bank_group_estimate_ff.lib \
	  FLOW_ESTIMATE_SLOW=build/cst_top/$(1)_estimate/func_SS \
	  FLOW_ESTIMATE_FAST=build/cst_top/$(1)_estimate/func_FF,flow/cst_top/coupling_repair.tcl)
endef
$(eval $(call flow_top_coupling_pass,5_4_coupling,5_3_fill,0))
$(eval $(call flow_top_coupling_pass,5_5_coupling,5_4_coupling,1))
$(eval $(call flow_top_coupling_pass,5_6_coupling,5_5_coupling,0))

build/cst_top/5_%_coupling.spef: build/cst_top/5_%_coupling.spef.inputs
	$(call flow_top_extract,build/cst_top/5_$*_coupling.def,$@)

# The hold credit as the top's repair reads it, on a routed top and the
# estimate's sessions of it (make coupling): with both corners, as the
# repair runs, and with the slow corner alone
READING_BUILD ?= build
READING_CHECKS ?= $(READING_BUILD)/checks/coupling
.PHONY: coupling-reading
coupling-reading:
	@for corners in "ss ff" ss; do \
	  name=$$(echo $$corners | tr -d ' '); \
	  fast=$$(echo $$corners | awk '{print toupper($$NF)}'); \
	  echo "coupling reading, corners $$corners: log in build/cst_top/coupling_reading_$$name.log"; \
	  $(call flow_env,cst_top) FLOW_CORNERS="$$corners" FLOW_CORNER=ss FLOW_READING_DB=$(READING_BUILD)/cst_top/6_final.odb \
	    FLOW_READING_SPEF=$(READING_BUILD)/signoff/cst_top/parasitics/SS.spef FLOW_ESTIMATE_SLOW=$(READING_CHECKS)/func_SS \
	    FLOW_ESTIMATE_FAST=$(READING_CHECKS)/func_$$fast $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/cst_top/coupling_reading.tcl \
	    > build/cst_top/coupling_reading_$$name.log 2>&1 || { tail -5 build/cst_top/coupling_reading_$$name.log; exit 1; }; \
	  grep -h '^Coupling repair' build/cst_top/coupling_reading_$$name.log; \
	done

# ECO on the routed database, then the final layout, netlist, parasitics and constraints
FLOW_FINAL_FROM_cst_bank_group := 5_4_coupling
FLOW_FINAL_FROM_cst_top := 5_6_coupling
$(foreach level,$(FLOW_LEVELS),$(eval build/$(level)/6_final.inputs: build/$(level)/$(FLOW_FINAL_FROM_$(level)).odb))
build/%/6_final.inputs: FORCE constraints/%.sdc $(FLOW_COMMON) \
    flow/common/final.tcl flow/%/setup.tcl flow/%/eco.tcl
	$(flow_record_inputs)

build/%/6_final.odb: build/%/6_final.inputs
	$(call flow_run,6_final,$*,FLOW_CORNERS="$(FLOW_TIMING_CORNERS_$*)" FLOW_FINAL_FROM=$(FLOW_FINAL_FROM_$*),flow/common/final.tcl)

build/%/6_final.def: build/%/6_final.odb
	@test -f $@

$(foreach view,v spef sdc,build/cst_bank_group/cst_bank_group.$(view)): build/cst_bank_group/6_final.odb
	@test -f $@

$(foreach view,v spef sdc,build/cst_top/cst_top.$(view)): build/cst_top/6_final.odb
	@test -f $@

# GDS from the final DEF and the cells' own layouts
build/%/6_final_gds.inputs: FORCE build/%/6_final.odb flow/common/gds.py
	@mkdir -p $(@D)
	@{ sha256sum build/$*/6_final.def flow/common/gds.py $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_$*) $(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_$*); \
	  echo '$(GDS_TOOL) $(FLOW_GDS_ALLOW_EMPTY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/6_final.gds: build/%/6_final_gds.inputs
	@echo "gds: $*, log in build/$*/gds.log"
	@FLOW_DESIGN=$* FLOW_DEF=build/$*/6_final.def FLOW_GDS=$@ FLOW_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  FLOW_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_$*)" FLOW_CELL_GDS="$(FLOW_CELL_GDS)" \
	  FLOW_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' FLOW_BLOCK_GDS="$(FLOW_BLOCK_GDS_$*)" $(GDS_TOOL) -zz -r flow/common/gds.py > build/$*/gds.log 2>&1 \
	  || { tail -20 build/$*/gds.log; rm -f $@; exit 1; }
	@grep -h '^gds: wrote' build/$*/gds.log

# Views of the routed partition for the top, one corner a session
build/cst_bank_group/abstract_%.inputs: FORCE build/cst_bank_group/6_final.odb constraints/cst_bank_group.sdc \
    $(FLOW_COMMON) flow/common/abstract.tcl flow/cst_bank_group/setup.tcl
	$(flow_record_inputs)

build/cst_bank_group/cst_bank_group_%.lib: build/cst_bank_group/abstract_%.inputs
	$(call flow_run,abstract_$*,cst_bank_group,FLOW_CORNER=$*,flow/common/abstract.tcl)

build/cst_bank_group/cst_bank_group.lef: build/cst_bank_group/cst_bank_group_ss.lib

# The routed partition with every coupling capacitor, and its view at FF
# under the coupling estimate, on which the top repairs its boundary paths
build/cst_bank_group/6_final.spef.inputs: FORCE build/cst_bank_group/6_final.odb flow/common/coupling_extract.tcl
	$(flow_record_inputs)

build/cst_bank_group/6_final.spef: build/cst_bank_group/6_final.spef.inputs
	$(call flow_top_extract,build/cst_bank_group/6_final.def,$@,cst_bank_group)

build/cst_bank_group/estimate_ff.inputs: FORCE build/cst_bank_group/6_final.odb build/cst_bank_group/6_final.spef \
    constraints/cst_bank_group.sdc $(FLOW_COMMON) flow/common/estimate_view.tcl flow/cst_bank_group/setup.tcl
	$(flow_record_inputs)

build/cst_bank_group/cst_bank_group_estimate_ff.lib: build/cst_bank_group/estimate_ff.inputs
	$(call flow_run,estimate_ff,cst_bank_group,FLOW_CORNER=ff FLOW_ESTIMATE_SPEF=build/cst_bank_group/6_final.spef,flow/common/estimate_view.tcl)

# The top reads the partition as a macro, at both corners from the clock
# tree on, and merges its GDS
build/cst_top/2_floorplan.inputs: build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_ss.lib
build/cst_top/3_place.inputs: build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_ss.lib

# The top places by its own script, which lays the bus plan's repeaters
# before any repair
FLOW_PLACE_cst_top := flow/cst_top/place.tcl
FLOW_TOP_BUSES := flow/cst_top/place.tcl flow/cst_top/buses.tcl flow/cst_top/bus_families.tcl $(PNR_HOOKS)/bus_layers.tcl $(PNR_HOOKS)/bus_repair.tcl
build/cst_top/3_place.inputs: $(FLOW_TOP_BUSES)
$(foreach stage,4_cts 5_1_grt 6_final,build/cst_top/$(stage).inputs): flow/cst_top/bus_families.tcl
build/cst_top/6_final.inputs: $(PNR_HOOKS)/top_routed_repair.tcl
build/cst_top/4_cts.inputs build/cst_top/5_1_grt.inputs: $(PNR_HOOKS)/top_hold_repair.tcl
$(foreach stage,4_cts 5_1_grt 5_2_route 6_final,build/cst_top/$(stage).inputs): \
    build/cst_bank_group/cst_bank_group_ss.lib build/cst_bank_group/cst_bank_group_ff.lib
build/cst_top/6_final_gds.inputs: build/cst_bank_group/6_final.gds build/cst_bank_group/cst_bank_group.lef

# Stage targets
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: build/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: build/%/3_place.odb
$(foreach level,$(FLOW_LEVELS),cts-$(level)): cts-%: build/%/4_cts.odb
$(foreach level,$(FLOW_LEVELS),grt-$(level)): grt-%: build/%/5_1_grt.odb
$(foreach level,$(FLOW_LEVELS),route-$(level)): route-%: build/%/5_2_route.odb
$(foreach level,$(FLOW_LEVELS),fill-$(level)): fill-%: build/%/5_3_fill.odb
$(foreach level,$(FLOW_LEVELS),final-$(level)): final-%: build/%/6_final.odb
$(foreach level,$(FLOW_LEVELS),gds-$(level)): gds-%: build/%/6_final.gds
abstract-cst_bank_group: $(foreach corner,ss tt ff,build/cst_bank_group/cst_bank_group_$(corner).lib)

# Repair and hold buffers of a final layout, counted by kind and cause
build/%/buffers.rpt: build/%/6_final.odb flow/common/buffer_census.tcl
	@FLOW_CENSUS_DB=build/$*/6_final.odb FLOW_CENSUS_REPORT=$@ $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/common/buffer_census.tcl > build/$*/buffers.log 2>&1 \
	  || { tail -20 build/$*/buffers.log; exit 1; }
	@cat $@

buffers: $(foreach level,$(FLOW_LEVELS),build/$(level)/buffers.rpt)

# Area census of both levels: cells by unit and kind as synthesized and as
# routed, the partition's rows beside its banks, the top's die by region,
# the band's tracks and wires, the die that each candidate saving gives, the
# spare cells by kind, region and group with the utilization without them,
# and the buffer census with the electrical repair by net family. A routed
# level without spare cells stops the census. CENSUS_BUILD takes the
# layouts from another build folder, such as a release's, CENSUS_CUTS adds
# cuts across the band at the x positions it lists (um), and the reports go
# to build/census.
CENSUS_BUILD ?= build
CENSUS_CUTS ?=
CENSUS_STAGES := 2_floorplan 6_final

# Run the census on one level's database of one stage
define census_run
	@mkdir -p $(@D)
	@test -f $(CENSUS_BUILD)/$(1)/$(2).odb || { echo "census: no $(CENSUS_BUILD)/$(1)/$(2).odb"; exit 1; }
	@echo "census: $(CENSUS_BUILD)/$(1)/$(2).odb, log in build/census/$(1)_$(2).log"
	@FLOW_CENSUS_DB=$(CENSUS_BUILD)/$(1)/$(2).odb FLOW_CENSUS_REPORT=$@ $(3) $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/common/area_census.tcl \
	  > build/census/$(1)_$(2).log 2>&1 || { tail -20 build/census/$(1)_$(2).log; rm -f $@; exit 1; }
endef

build/census/%_2_floorplan.rpt: FORCE
	$(call census_run,$*,2_floorplan,)

build/census/cst_bank_group_6_final.rpt: FORCE
	$(call census_run,cst_bank_group,6_final,)

# The top's candidates size the partition from its synthesized cells
build/census/cst_top_6_final.rpt: build/census/cst_bank_group_2_floorplan.rpt FORCE
	$(call census_run,cst_top,6_final,FLOW_CENSUS_PARTITION=$< FLOW_CENSUS_CUTS="$(CENSUS_CUTS)")

build/census/%_buffers.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(CENSUS_BUILD)/$*/6_final.odb || { echo "census: no $(CENSUS_BUILD)/$*/6_final.odb"; exit 1; }
	@echo "census: buffers of $(CENSUS_BUILD)/$*/6_final.odb, log in build/census/$*_buffers.log"
	@FLOW_CENSUS_DB=$(CENSUS_BUILD)/$*/6_final.odb FLOW_CENSUS_REPORT=$@ FLOW_CENSUS_NETS=build/census/$*_repair_nets.rpt \
	  $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/common/buffer_census.tcl > build/census/$*_buffers.log 2>&1 || { tail -20 build/census/$*_buffers.log; rm -f $@; exit 1; }

# The top's bus families: the buffers on their wires by kind, their wire
# by layer, worst slew and slack at SS on the extracted wires, their reach
# and the cuts across the band, and every buffer that the flow added
CENSUS_BAND := 103.68 159.84
CENSUS_BUS_CUTS ?= 12.6 83.5 132.3 162.9 233.4 304.5
build/census/cst_top_buses.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(CENSUS_BUILD)/cst_top/6_final.odb || { echo "census: no $(CENSUS_BUILD)/cst_top/6_final.odb"; exit 1; }
	@echo "census: bus families of $(CENSUS_BUILD)/cst_top/6_final.odb, log in build/census/cst_top_buses.log"
	@$(call flow_env,cst_top) FLOW_RESULTS=$(CENSUS_BUILD)/cst_top FLOW_CENSUS_DB=$(CENSUS_BUILD)/cst_top/6_final.odb \
	  FLOW_CENSUS_SPEF=$(CENSUS_BUILD)/cst_top/cst_top.spef FLOW_CENSUS_REPORT=$@ FLOW_CENSUS_CUTS="$(CENSUS_BUS_CUTS)" \
	  FLOW_CENSUS_BAND_LOW=$(word 1,$(CENSUS_BAND)) FLOW_CENSUS_BAND_HIGH=$(word 2,$(CENSUS_BAND)) FLOW_CENSUS_MIN_REACH=60 \
	  $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/cst_top/bus_census.tcl > build/census/cst_top_buses.log 2>&1 \
	  || { tail -20 build/census/cst_top_buses.log; rm -f $@; exit 1; }
	@grep -h '^census' build/census/cst_top_buses.log

# The top's coupling: wire and its coupled part by class and layer, the
# pairs of nets that couple most, and the top's wires over the copies, on
# the sign-off run's extraction at SS
CENSUS_COUPLING_SPEF ?= build/signoff/cst_top/parasitics/SS.spef
build/census/cst_top_coupling.rpt: FORCE
	@mkdir -p $(@D)
	@test -f $(CENSUS_BUILD)/cst_top/6_final.odb || { echo "census: no $(CENSUS_BUILD)/cst_top/6_final.odb"; exit 1; }
	@test -f $(CENSUS_COUPLING_SPEF) || { echo "census: no $(CENSUS_COUPLING_SPEF)"; exit 1; }
	@echo "census: coupling of $(CENSUS_BUILD)/cst_top/6_final.odb, log in build/census/cst_top_coupling.log"
	@$(call flow_env,cst_top) FLOW_RESULTS=$(CENSUS_BUILD)/cst_top FLOW_CENSUS_DB=$(CENSUS_BUILD)/cst_top/6_final.odb \
	  FLOW_CENSUS_SPEF=$(CENSUS_COUPLING_SPEF) FLOW_CENSUS_REPORT=$@ FLOW_CENSUS_CUTS="$(CENSUS_BUS_CUTS)" \
	  FLOW_CENSUS_BAND_LOW=$(word 1,$(CENSUS_BAND)) FLOW_CENSUS_BAND_HIGH=$(word 2,$(CENSUS_BAND)) \
	  $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/cst_top/coupling_census.tcl > build/census/cst_top_coupling.log 2>&1 \
	  || { tail -20 build/census/cst_top_coupling.log; rm -f $@; exit 1; }
	@grep -h '^census' build/census/cst_top_coupling.log

# The partition's coupling: its wires by class and layer, and every net on
# the paths inside the copies that the flat coupling estimate fails, with
# its layers, capacitance and largest neighbours. Each list of misses is
# kind:corner:file, a file of ends as the estimate writes them, and the
# partition alone is timed as the estimate reads its extraction to find
# each path again.
CENSUS_PARTITION_SPEF ?= build/signoff/cst_bank_group/parasitics/SS.spef
CENSUS_COUPLING_MISSES ?= setup:SS:build/checks/flat_coupling/func_SS/setup.ends hold:FF:build/checks/flat_coupling/func_FF/hold.ends
CENSUS_COUPLING_SLACK ?= 0
define census_partition_coupling
	@mkdir -p $(@D)
	@test -f $(CENSUS_BUILD)/cst_bank_group/6_final.odb || { echo "census: no $(CENSUS_BUILD)/cst_bank_group/6_final.odb"; exit 1; }
	@test -f $(CENSUS_PARTITION_SPEF) || { echo "census: no $(CENSUS_PARTITION_SPEF)"; exit 1; }
	@echo "census: coupling of $(CENSUS_BUILD)/cst_bank_group/6_final.odb and the misses in $(1), log in $(@:.rpt=.log)"
	@$(call flow_env,cst_bank_group) FLOW_RESULTS=$(CENSUS_BUILD)/cst_bank_group FLOW_CENSUS_DB=$(CENSUS_BUILD)/cst_bank_group/6_final.odb \
	  FLOW_SDC=constraints/cst_bank_group_func.sdc FLOW_CORNERS="SS FF" FLOW_CENSUS_SPEF=$(CENSUS_PARTITION_SPEF) \
	  FLOW_CENSUS_MISSES="$(1)" FLOW_CENSUS_SLACK=$(CENSUS_COUPLING_SLACK) FLOW_CENSUS_MILLER=$(COUPLING_MILLER) FLOW_CENSUS_REPORT=$@ \
	  $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/cst_bank_group/coupling_census.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -5 $(@:.rpt=.log); rm -f $@; exit 1; }
	@grep -h '^census' $(@:.rpt=.log)
endef

build/census/cst_bank_group_coupling.rpt: FORCE
	$(call census_partition_coupling,$(CENSUS_COUPLING_MISSES))

# The partition's census must stop on a list of misses with an unread line
census-negative:
	@echo "census of the partition's coupling on tests/cases/coupling_ends_unread.ends, which must fail"
	@if $(MAKE) --no-print-directory build/census/negative/cst_bank_group_coupling.rpt; then \
	  echo "the census read a list of misses with an unread line"; exit 1; \
	fi
	@grep -q "census: unread line 3 of tests/cases/coupling_ends_unread.ends" build/census/negative/cst_bank_group_coupling.log \
	  || { echo "the census failed, but not on the unread line"; exit 1; }
	@echo "the census failed on the unread line, as it must"

build/census/negative/cst_bank_group_coupling.rpt: FORCE
	$(call census_partition_coupling,setup:SS:tests/cases/coupling_ends_unread.ends)

census: $(foreach level,$(FLOW_LEVELS),$(foreach stage,$(CENSUS_STAGES),build/census/$(level)_$(stage).rpt) build/census/$(level)_buffers.rpt) build/census/cst_top_buses.rpt \
  build/census/cst_top_coupling.rpt build/census/cst_bank_group_coupling.rpt
	@cat $^
	@echo
	@for level in $(FLOW_LEVELS); do \
	  cells=$$(sed -n 's/^Summary: //p' build/census/$${level}_6_final.rpt); \
	  buffers=$$(sed -n 's/^Summary: //p' build/census/$${level}_buffers.rpt); \
	  echo "census $$level: $$cells; $$buffers"; \
	done

# Pictures of the placed and the routed levels
define flow_picture
	@echo "picture: $(1) of $(2)"
	@FLOW_LEVEL=$(2) FLOW_RESULTS=build/$(2) FLOW_PICTURE_STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(FLOW_THREADS) flow/common/picture.tcl > build/$(2)/picture_$(1).log 2>&1 \
	  || { tail -20 build/$(2)/picture_$(1).log; exit 1; }
	@cp build/$(2)/$(1).png $@
endef

runs/%_place.png: build/%/3_place.odb flow/common/picture.tcl
	$(call flow_picture,3_place,$*)

runs/%_route.png: build/%/6_final.def flow/common/picture.tcl
	$(call flow_picture,6_final,$*)

$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: runs/%_place.png
pictures: $(foreach level,$(FLOW_LEVELS),picture-$(level)) $(foreach level,$(FLOW_LEVELS),runs/$(level)_route.png)

# Floorplan and scan targets of the placed levels
check-floorplan: $(foreach level,$(FLOW_LEVELS),build/$(level)/3_place.odb)
	@$(call flow_env,cst_bank_group) $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl
	@$(call flow_env,cst_top) $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl

# Pin table of the partition, which the floorplan check holds its pins to,
# from a release's routed partition. Name the release, as in
# make floorplan-pin-table PIN_TABLE_RELEASE=1.3.1
PIN_TABLE_DEF ?= build/cst_bank_group/6_final.def
PIN_TABLE_RELEASE ?=
floorplan-pin-table:
	@test -n "$(PIN_TABLE_RELEASE)" || { echo "pin table: name the release of $(PIN_TABLE_DEF) in PIN_TABLE_RELEASE"; exit 1; }
	@test -f $(PIN_TABLE_DEF) || { echo "pin table: no $(PIN_TABLE_DEF)"; exit 1; }
	@echo "pin table: signal pins of $(PIN_TABLE_DEF), release $(PIN_TABLE_RELEASE)"
	@$(call flow_env,cst_bank_group) FLOW_CHECK_DEF=$(PIN_TABLE_DEF) \
	  FLOW_WRITE_PIN_TABLE="Written by make floorplan-pin-table from $(PIN_TABLE_DEF) of release $(PIN_TABLE_RELEASE), sha256 $$(sha256sum $(PIN_TABLE_DEF) | cut -d" " -f1), with checks/floorplan_check.tcl" \
	  $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl > build/cst_bank_group/pin_table.log 2>&1 \
	  || { tail -20 build/cst_bank_group/pin_table.log; exit 1; }
	@grep -h '^Pin table' build/cst_bank_group/pin_table.log

# The check must fail on a partition whose bank is turned away from the
# centre, and on the placed partition with one pin moved a track
FLOORPLAN_NEGATIVE_DEF ?= build/cst_bank_group/3_place.def
FLOORPLAN_MOVED_PIN := rsp_valid
check-floorplan-negative:
	@echo "floorplan check on tests/cases/bank_turned.def, which must fail"
	@mkdir -p build/cst_bank_group
	@if $(call flow_env,cst_bank_group) FLOW_CHECK_DEF=tests/cases/bank_turned.def $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl > build/cst_bank_group/check_negative.log 2>&1; then \
	  echo "floorplan check passed a turned bank"; exit 1; \
	fi
	@grep -q '^FAIL orientation/' build/cst_bank_group/check_negative.log \
	  || { echo "floorplan check failed, but not on the orientation"; tail -20 build/cst_bank_group/check_negative.log; exit 1; }
	@grep '^FAIL' build/cst_bank_group/check_negative.log | grep -v '^FAIL pin/'
	@echo "$$(grep -c '^FAIL pin/' build/cst_bank_group/check_negative.log) table pins reported missing from the floorplan, which has no pins"
	@echo "floorplan check failed on the turned bank, as it must"
	@echo "floorplan check on $(FLOORPLAN_NEGATIVE_DEF) with $(FLOORPLAN_MOVED_PIN) moved by tests/cases/pin_moved.tcl, which must fail"
	@test -f $(FLOORPLAN_NEGATIVE_DEF) || { echo "floorplan check: no placed partition $(FLOORPLAN_NEGATIVE_DEF) to move a pin in"; exit 1; }
	@tclsh tests/cases/pin_moved.tcl $(FLOORPLAN_NEGATIVE_DEF) build/cst_bank_group/pin_moved.def $(FLOORPLAN_MOVED_PIN)
	@if $(call flow_env,cst_bank_group) FLOW_CHECK_DEF=build/cst_bank_group/pin_moved.def $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl > build/cst_bank_group/pin_moved.log 2>&1; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	fi
	@grep -q '^FAIL pin/$(FLOORPLAN_MOVED_PIN): moved ' build/cst_bank_group/pin_moved.log \
	  || { echo "floorplan check failed, but not on the moved pin"; tail -20 build/cst_bank_group/pin_moved.log; exit 1; }
	@grep '^FAIL' build/cst_bank_group/pin_moved.log
	@echo "floorplan check failed on the moved pin, as it must"

# Continuous integration: the partition through placement, held to its targets
flow-ci: build/cst_bank_group/3_place.odb
	@$(call flow_env,cst_bank_group) $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) checks/floorplan_check.tcl

# The top's setup paths in each build, nominal and under the coupling
# estimate, on a list of start and end pins: slack, clock arrivals, and
# each stage's cell, place, wire by layer and coupling
CENSUS_SETUP_BUILDS ?= $(CENSUS_BUILD)
CENSUS_SETUP_PATHS ?= build/census/cst_top_setup_paths.txt
census-setup-paths: FORCE
	@mkdir -p build/census
	@test -f $(CENSUS_SETUP_PATHS) || { echo "census: no $(CENSUS_SETUP_PATHS)"; exit 1; }
	@index=0; for build in $(CENSUS_SETUP_BUILDS); do \
	  index=$$((index + 1)); report=build/census/cst_top_setup_paths_$$index.rpt; \
	  for file in $$build/cst_top/6_final.odb $$build/signoff/cst_top/parasitics/SS.spef; do \
	    test -f $$file || { echo "census: no $$file"; exit 1; }; done; \
	  echo "census: setup paths of $$build in $$report"; \
	  $(call flow_env,cst_top) FLOW_RESULTS=$$build/cst_top FLOW_SDC=constraints/cst_top_func.sdc \
	    FLOW_CENSUS_DB=$$build/cst_top/6_final.odb FLOW_CENSUS_SPEF=$$build/signoff/cst_top/parasitics/SS.spef \
	    FLOW_CENSUS_MILLER=2 FLOW_CENSUS_PATHS=$(CENSUS_SETUP_PATHS) FLOW_CENSUS_REPORT=$$report \
	    $(PNR) $(PNR_FLAGS) $(PNR_THREAD_FLAGS) flow/cst_top/coupling_setup_paths.tcl > $${report%.rpt}.log 2>&1 \
	    || { tail -20 $${report%.rpt}.log; rm -f $$report; exit 1; }; \
	  grep -h '^census' $${report%.rpt}.log; \
	done
