# Metal-only ECO on the routed top. A change is written as a patch script
# that rewires spare cells through the procedures of eco_edit.tcl, and the
# stage routes what changed and proves that no cell moved:
#   make eco-metal ECO_PATCH=path/to/patch.tcl
# The result goes to build/cst_top_eco. Release 1.2.1 was built so, and its
# patch script stands in that release's commit.

ECO_PATCH ?=
ECO_BASE := build/cst_top/6_final.odb
ECO_PARTITION_VIEWS := build/cst_bank_group/cst_bank_group.lef \
  $(foreach corner,ss tt ff,build/cst_bank_group/cst_bank_group_$(corner).lib)

.PHONY: eco-metal
.SECONDARY: build/cst_top_eco/6_final.inputs build/cst_top_eco/6_final.odb build/cst_top_eco/6_final_gds.inputs build/cst_top_eco/6_final.gds

# Rewire the spare cells of the routed top and route the changed nets. The
# stamp keeps the thread count, because no run has compared the ECO's result
# at two thread counts, and the scripts take theirs from FLOW_THREADS.
build/cst_top_eco/6_final.inputs: FORCE $(ECO_BASE) constraints/cst_top.sdc $(FLOW_COMMON) $(ECO_PARTITION_VIEWS) \
    flow/common/eco_metal.tcl flow/common/eco_edit.tcl flow/cst_top/setup.tcl $(ECO_PATCH) \
    $(PNR_HOOKS)/eco_open.tcl $(PNR_HOOKS)/eco_route.tcl
	@test -n "$(ECO_PATCH)" || { echo "eco: name the patch script as ECO_PATCH"; exit 1; }
	$(call flow_record_inputs,$(PNR_THREAD_FLAGS) FLOW_THREADS=$(FLOW_THREADS))

build/cst_top_eco/6_final.odb: build/cst_top_eco/6_final.inputs
	$(call flow_run,6_final,cst_top_eco,FLOW_LEVEL=cst_top FLOW_CORNERS="ss ff" FLOW_ECO_BASE=$(ECO_BASE) \
	  FLOW_ECO_PATCH=$(ECO_PATCH) FLOW_SDC=constraints/cst_top.sdc,flow/common/eco_metal.tcl)
	@cat build/cst_top_eco/eco.rpt

# GDS of the changed top, its cell named as the design
build/cst_top_eco/6_final_gds.inputs: FORCE build/cst_top_eco/6_final.odb flow/common/gds.py
	@mkdir -p $(@D)
	@{ sha256sum build/cst_top_eco/6_final.def flow/common/gds.py $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_cst_top) \
	  $(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_cst_top); echo '$(GDS_TOOL) $(FLOW_GDS_ALLOW_EMPTY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/cst_top_eco/6_final.gds: build/cst_top_eco/6_final_gds.inputs
	@echo "gds: cst_top_eco, log in build/cst_top_eco/gds.log"
	@FLOW_DESIGN=cst_top FLOW_DEF=build/cst_top_eco/6_final.def FLOW_GDS=$@ FLOW_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  FLOW_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS_cst_top)" FLOW_CELL_GDS="$(FLOW_CELL_GDS)" \
	  FLOW_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' FLOW_BLOCK_GDS="$(FLOW_BLOCK_GDS_cst_top)" $(GDS_TOOL) -zz -r flow/common/gds.py \
	  > build/cst_top_eco/gds.log 2>&1 || { tail -20 build/cst_top_eco/gds.log; rm -f $@; exit 1; }
	@grep -h '^gds: wrote' build/cst_top_eco/gds.log

eco-metal: build/cst_top_eco/6_final.gds
