# Release 1.2.1: the top's functional change as a metal-only ECO on the
# routed top of release 1.2, whose database the flow above rebuilds

ECO_LEVEL := cst_top_eco
ECO_RTL_DIR := build/eco/rtl
ECO_BASE := build/cst_top/6_final.odb
ECO_PARTITION_VIEWS := build/cst_bank_group/cst_bank_group.lef \
  $(foreach corner,ss tt ff,build/cst_bank_group/cst_bank_group_$(corner).lib)
FLOW_MACRO_LEFS_cst_top_eco := $(FLOW_MACRO_LEFS_cst_top)
FLOW_BLOCK_GDS_cst_top_eco := $(FLOW_BLOCK_GDS_cst_top)

.PHONY: eco-layout handoff-cst_top_eco handoff-check-cst_top_eco picture-cst_top_eco
.SECONDARY: build/cst_top_eco/6_final.inputs build/cst_top_eco/6_final.odb build/cst_top_eco/6_final_gds.inputs \
  build/cst_top_eco/6_final.gds $(foreach corner,ss tt ff,build/cst_top_eco/abstract_$(corner).inputs build/cst_top_eco/cst_top_$(corner).lib) \
  $(foreach mode,func shift,build/cst_top_eco/views_sdc_$(mode).inputs build/cst_top_eco/cst_top_$(mode).sdc)

# Rewire the spare cells of the routed top and route the changed nets
build/cst_top_eco/6_final.inputs: FORCE $(ECO_BASE) constraints/cst_top.sdc $(FLOW_COMMON) $(ECO_PARTITION_VIEWS) \
    flow/common/eco_metal.tcl flow/common/eco_edit.tcl flow/cst_top/setup.tcl flow/cst_top_eco/setup.tcl \
    flow/cst_top_eco/patch.tcl $(PNR_HOOKS)/eco_open.tcl $(PNR_HOOKS)/eco_route.tcl
	$(flow_record_inputs)

build/cst_top_eco/6_final.odb: build/cst_top_eco/6_final.inputs
	$(call flow_run,6_final,cst_top_eco,FLOW_CORNERS="ss ff" FLOW_ECO_BASE=$(ECO_BASE) FLOW_SDC=constraints/cst_top.sdc,flow/common/eco_metal.tcl)
	@cat build/cst_top_eco/eco.rpt

$(foreach view,v spef sdc,build/cst_top_eco/cst_top.$(view)): build/cst_top_eco/6_final.odb
	@test -f $@

# GDS of the changed top, its cell named as the design
build/cst_top_eco/6_final_gds.inputs: FORCE build/cst_top_eco/6_final.odb flow/common/gds.py
	@mkdir -p $(@D)
	@{ sha256sum build/cst_top_eco/6_final.def flow/common/gds.py $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_cst_top_eco) \
	  $(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_cst_top_eco); echo '$(GDS_TOOL) $(FLOW_GDS_ALLOW_EMPTY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/cst_top_eco/6_final.gds: build/cst_top_eco/6_final_gds.inputs
	@echo "gds: cst_top_eco, log in build/cst_top_eco/gds.log"
	@FLOW_DESIGN=cst_top FLOW_DEF=build/cst_top_eco/6_final.def FLOW_GDS=$@ FLOW_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  FLOW_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_cst_top_eco)" FLOW_CELL_GDS="$(FLOW_CELL_GDS)" \
	  FLOW_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' FLOW_BLOCK_GDS="$(FLOW_BLOCK_GDS_cst_top_eco)" $(GDS_TOOL) -zz -r flow/common/gds.py \
	  > build/cst_top_eco/gds.log 2>&1 || { tail -20 build/cst_top_eco/gds.log; rm -f $@; exit 1; }
	@grep -h '^gds: wrote' build/cst_top_eco/gds.log

eco-layout: build/cst_top_eco/6_final.gds

runs/cst_top_eco_route.png: build/cst_top_eco/6_final.def flow/common/picture.tcl
	$(call flow_picture,6_final,cst_top_eco)

picture-cst_top_eco: runs/cst_top_eco_route.png

# Hand-off views of the changed top, named as the design, in a folder of
# the release's own
ECO_HANDOFF := $(HANDOFF)/cst_top_eco
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/cst_top,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

build/cst_top_eco/abstract_%.inputs: FORCE build/cst_top_eco/6_final.odb constraints/cst_top.sdc $(FLOW_COMMON) \
    flow/common/abstract.tcl flow/common/views_abstract.tcl flow/cst_top/setup.tcl flow/cst_top_eco/setup.tcl \
    build/cst_bank_group/cst_bank_group.lef build/cst_bank_group/cst_bank_group_%.lib
	$(handoff_record_inputs)

build/cst_top_eco/cst_top_%.lib: build/cst_top_eco/abstract_%.inputs
	$(call handoff_run,abstract_$*,cst_top_eco,FLOW_CORNER=$* FLOW_SDC=constraints/cst_top.sdc,flow/common/views_abstract.tcl)

build/cst_top_eco/cst_top.lef: build/cst_top_eco/cst_top_ss.lib

build/cst_top_eco/views_sdc_%.inputs: FORCE build/cst_top_eco/6_final.odb constraints/cst_top.sdc constraints/cst_top_%.sdc \
    $(FLOW_COMMON) flow/common/views_sdc.tcl flow/cst_top/setup.tcl flow/cst_top_eco/setup.tcl $(HANDOFF_PARTITION_VIEWS_cst_top)
	$(handoff_record_inputs)

build/cst_top_eco/cst_top_%.sdc: build/cst_top_eco/views_sdc_%.inputs
	$(call handoff_run,views_sdc_$*,cst_top_eco,FLOW_SDC=constraints/cst_top_$*.sdc FLOW_VIEW=$@,flow/common/views_sdc.tcl)

$(ECO_HANDOFF)/cst_top.gds: build/cst_top_eco/6_final.gds
	$(handoff_copy)

$(ECO_HANDOFF)/cst_top.lef: build/cst_top_eco/cst_top.lef
	$(handoff_copy)

$(ECO_HANDOFF)/cst_top.v: build/cst_top_eco/cst_top.v
	$(handoff_copy)

$(ECO_HANDOFF)/cst_top_%.lib: build/cst_top_eco/cst_top_%.lib
	$(handoff_copy)

$(ECO_HANDOFF)/cst_top_%.sdc: build/cst_top_eco/cst_top_%.sdc
	$(handoff_copy)

$(ECO_HANDOFF)/cst_top_%.spef: build/cst_top_eco/cst_top.spef
	$(handoff_copy)

handoff-cst_top_eco: $(ECO_VIEWS)
	@cd $(ECO_HANDOFF) && sha256sum $(notdir $(ECO_VIEWS)) > SHA256SUMS
	@ls -l $(ECO_VIEWS)

# Checks of the changed top's views, as for the other levels; its netlist
# is proved against the changed RTL
ECO_VIEWS_CHECKS := $(VIEWS_CHECKS)/cst_top_eco
ECO_VIEWS_STAMPS := $(addprefix $(ECO_VIEWS_CHECKS)/,lef.pass netlist.pass \
  $(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).pass spef_$(corner).pass) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).pass))

$(ECO_VIEWS_CHECKS)/lef.pass: $(ECO_HANDOFF)/cst_top.lef $(ECO_HANDOFF)/cst_top.gds build/cst_top_eco/6_final.def checks/views_lef.py
	$(call views_check,lef cst_top_eco,VIEWS_DESIGN=cst_top VIEWS_LEF=$(ECO_HANDOFF)/cst_top.lef VIEWS_DEF=build/cst_top_eco/6_final.def \
	  VIEWS_GDS=$(ECO_HANDOFF)/cst_top.gds VIEWS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  VIEWS_LAYOUT_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_cst_top_eco)" $(VIEWS_PYTHON) checks/views_lef.py)

$(ECO_VIEWS_CHECKS)/liberty_%.pass: $(ECO_HANDOFF)/cst_top_%.lib $(ECO_HANDOFF)/cst_top.v $(ECO_HANDOFF)/cst_top_%.spef \
    constraints/cst_top.sdc checks/views_liberty.tcl checks/views_timing.tcl $(call views_macro_libs,cst_top,%)
	$(call views_check,liberty cst_top_eco $*,for step in netlist model; do \
	  VIEWS_DESIGN=cst_top VIEWS_CORNER=$* VIEWS_STEP=$$step PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_NETLIST=$(ECO_HANDOFF)/cst_top.v VIEWS_SPEF=$(ECO_HANDOFF)/cst_top_$*.spef VIEWS_LIB=$(ECO_HANDOFF)/cst_top_$*.lib \
	  VIEWS_SDC=constraints/cst_top.sdc VIEWS_MACRO_LIBS="$(call views_macro_libs,cst_top,$*)" \
	  VIEWS_SKIP_PORTS="$(VIEWS_LIBERTY_SKIP_cst_top)" VIEWS_FIGURES=$(@D)/liberty_$*.figures \
	  $(VIEWS_STA_RUN) checks/views_liberty.tcl || exit 1; done)

$(ECO_VIEWS_CHECKS)/spef_%.pass: $(ECO_HANDOFF)/cst_top_%.spef $(ECO_HANDOFF)/cst_top.v \
    checks/views_spef.tcl checks/views_timing.tcl $(call views_macro_libs,cst_top,%)
	$(call views_check,spef cst_top_eco $*,VIEWS_DESIGN=cst_top VIEWS_CORNER=$* PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_NETLIST=$(ECO_HANDOFF)/cst_top.v VIEWS_SPEF=$(ECO_HANDOFF)/cst_top_$*.spef VIEWS_REPORT=$(@:.pass=.rpt) \
	  VIEWS_MACRO_LIBS="$(call views_macro_libs,cst_top,$*)" $(VIEWS_STA_RUN) checks/views_spef.tcl)

$(ECO_VIEWS_CHECKS)/sdc_%.pass: $(ECO_HANDOFF)/cst_top_%.sdc $(ECO_HANDOFF)/cst_top.v $(ECO_HANDOFF)/cst_top_ss.spef \
    constraints/cst_top.sdc constraints/cst_top_%.sdc checks/views_sdc.tcl checks/views_timing.tcl $(call views_macro_libs,cst_top,ss)
	$(call views_check,sdc cst_top_eco $*,for step in source view; do \
	  VIEWS_DESIGN=cst_top VIEWS_MODE=$* VIEWS_STEP=$$step PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS_NETLIST=$(ECO_HANDOFF)/cst_top.v VIEWS_SPEF=$(ECO_HANDOFF)/cst_top_ss.spef VIEWS_SDC=$(ECO_HANDOFF)/cst_top_$*.sdc \
	  VIEWS_SOURCE_SDC=constraints/cst_top_$*.sdc VIEWS_MACRO_LIBS="$(call views_macro_libs,cst_top,ss)" \
	  VIEWS_FIGURES=$(@:.pass=.figures) $(VIEWS_STA_RUN) checks/views_sdc.tcl || exit 1; done)

$(ECO_VIEWS_CHECKS)/netlist.pass: $(ECO_HANDOFF)/cst_top.v $(ECO_DIR)/applied tools/equiv_final.sh
	$(call views_check,netlist cst_top_eco,EQUIV_RTL_DIR=$(ECO_RTL_DIR) tools/equiv_final.sh cst_top $(ECO_HANDOFF)/cst_top.v \
	  $(@D)/equiv $(SYN_DIR)/cst_top_eco/stages $(HANDOFF_THREADS))

handoff-check-cst_top_eco: handoff-cst_top_eco
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(ECO_VIEWS_STAMPS) || true
	@failed=0; \
	for stamp in $(ECO_VIEWS_STAMPS); do \
	  test -f $$stamp || failed=$$((failed + 1)); \
	done; \
	echo "views of cst_top_eco: $$(( $(words $(ECO_VIEWS_STAMPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Own checks with the changed top: its netlist through the scan chains, its
# routed layout and sign-off report in the targets, its sign-off netlist and
# parasitics in the flat timing, the changed RTL in the four-state run and
# the changed testbench's latency run
.PHONY: own-checks-eco
own-checks-eco: eco-sources
	@$(MAKE) --no-print-directory own-checks CHECKS_BUILD=build/checks/eco \
	  SCAN_NETLIST_cst_top=build/cst_top_eco/cst_top.v TARGET_DEF_cst_top=build/cst_top_eco/6_final.def \
	  SIGNOFF_REPORT_cst_top=build/signoff/cst_top_eco/report.json FLAT_SIGNOFF_cst_top=build/signoff/cst_top_eco \
	  RTL="$(ECO_RTL)" TB_SOURCES="$(ECO_TB_SOURCES)"

# Census of the changed top: spares in use, and repair buffers by the nets they drive
.PHONY: census-eco
build/census/cst_top_eco_6_final.rpt: build/census/cst_bank_group_2_floorplan.rpt FORCE
	$(call census_run,cst_top_eco,6_final,FLOW_CENSUS_PARTITION=$< FLOW_CENSUS_CUTS="$(CENSUS_CUTS)")

census-eco: build/census/cst_top_eco_6_final.rpt build/census/cst_top_eco_buffers.rpt
	@grep -h '^census' build/census/cst_top_eco_*.log || true
