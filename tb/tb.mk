# Testbench runs

ifndef SIM
include tools/tools.mk
endif

TB_BUILD := build/tb
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES := rtl/cst_pkg.sv $(filter-out rtl/cst_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/models/*.v)) $(TB_CELLS) tb/cst_ref_model.sv tb/cst_tb_pkg.sv tb/cst_tb_probes.sv tb/cst_tb.sv
TB_PERIOD_NS := 1.111

# Probes inside the design: the bank backdoor and the partition pins, which stand as their
# own modules here
TB_DEFINES := +define+CST_TB_BANKS +define+CST_TB_PARTITION

# Start every Verilator run from random register contents, as the gate-level runs do.
TB_START := +verilator+rand+reset+2 +verilator+seed+1

# One run per entry, named as the sign-off configuration names them. Commas separate
# the plusargs of one run.
TB_RUNS := test=workload test=latency test=random,seed=1 test=random,seed=2 test=errors \
  test=resets test=ownership test=split test=reconverge test=stalls test=overwrite test=hold_off test=ecc

# Check a run's log: its last BENCH line must be BENCH PASS, and none may be BENCH FAIL.
define tb_verdict
if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
  && ! grep -q '^BENCH FAIL' $$log; then \
  echo "PASS $$run ($$seconds s)"; \
else \
  echo "FAIL $$run ($$seconds s, log $$log)"; failed=1; \
fi
endef

.PHONY: sim sim-build sim-four-state

sim-build: $(TB_BUILD)/verilator/Vcst_tb

$(TB_BUILD)/verilator/Vcst_tb: $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@echo "building the testbench, log in $(TB_BUILD)/build.log"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --top-module cst_tb $(TB_DEFINES) \
	  -Mdir $(TB_BUILD)/verilator -o Vcst_tb $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/build.log; exit 1; }

sim: $(TB_BUILD)/verilator/Vcst_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/verilator/Vcst_tb +$$(echo $$run | sed 's/,/ +/g') $(TB_START) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(tb_verdict); \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	exit $$failed

sim-four-state:
	@mkdir -p $(TB_BUILD)/four_state
	@failed=0; \
	for run in $(TB_RUNS); do \
	  log=$(TB_BUILD)/four_state/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM) $(SIM_FLAGS) --top cst_tb --timescale 1ns/1ps $(TB_DEFINES) $(TB_SOURCES) \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  $(tb_verdict); \
	done; \
	exit $$failed
