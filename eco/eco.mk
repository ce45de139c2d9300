# Release 1.2.1 on a copy of the frozen sources

ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv))

.PHONY: eco-sources eco-sim eco-sim-build

eco-sources: $(ECO_DIR)/applied

# Record the frozen sources and the patches by content, so that the copy is made again only
# when one of them has changed, whatever the files' dates
$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy rtl/ and tb/, then apply each patch. A hunk that needs an offset or fuzz stops the
# build as a failed one does, because the patches are made against the frozen files.
$(ECO_DIR)/applied: $(ECO_DIR)/inputs.sha
	@echo "eco: patching a copy of rtl/ and tb/ in $(ECO_DIR)"
	@rm -rf $(ECO_DIR)/copy $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	@mkdir -p $(ECO_DIR)/copy
	@cp -r rtl tb $(ECO_DIR)/copy/
	@for patch_file in $(ECO_PATCHES); do \
	  log=$(ECO_DIR)/$$(basename $$patch_file .patch).log; \
	  if ! patch -p1 -d $(ECO_DIR)/copy --batch --forward --fuzz=0 --no-backup-if-mismatch \
	      -r - < $$patch_file > $$log 2>&1 || grep -q '^Hunk' $$log; then \
	    cat $$log; echo "eco: $$patch_file does not apply cleanly"; exit 1; \
	  fi; \
	  echo "eco: $$patch_file applied"; \
	done
	@mv $(ECO_DIR)/copy/rtl $(ECO_DIR)/copy/tb $(ECO_DIR)/
	@rmdir $(ECO_DIR)/copy
	@touch $@

# Testbench runs on the patched copy: the released runs and the HOLD_OFF run
ECO_TB_BUILD := $(ECO_DIR)/sim
ECO_TB_SOURCES := $(ECO_DIR)/rtl/cst_pkg.sv \
  $(filter-out $(ECO_DIR)/rtl/cst_pkg.sv,$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))) \
  $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(sort $(wildcard rtl/models/*.v))) $(TB_CELLS) \
  $(ECO_DIR)/tb/cst_ref_model.sv $(ECO_DIR)/tb/cst_tb_pkg.sv $(ECO_DIR)/tb/cst_tb_probes.sv $(ECO_DIR)/tb/cst_tb.sv
ECO_TB_RUNS ?= $(TB_RUNS) test=hold_off

eco-sim-build: $(ECO_TB_BUILD)/verilator/Vcst_tb

$(ECO_TB_BUILD)/verilator/Vcst_tb: $(ECO_DIR)/applied eco/eco.mk
	@mkdir -p $(ECO_TB_BUILD)
	@echo "building the patched testbench, log in $(ECO_TB_BUILD)/build.log"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module cst_tb $(TB_DEFINES) \
	  -Mdir $(ECO_TB_BUILD)/verilator -o Vcst_tb $(ECO_TB_SOURCES) > $(ECO_TB_BUILD)/build.log 2>&1 \
	  || { tail -30 $(ECO_TB_BUILD)/build.log; exit 1; }

eco-sim: $(ECO_TB_BUILD)/verilator/Vcst_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(ECO_TB_RUNS); do \
	  log=$(ECO_TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_TB_BUILD)/verilator/Vcst_tb +$$(echo $$run | sed 's/,/ +/g') $(TB_START) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(tb_verdict); \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	exit $$failed
