# tipperary-cst build

SHELL := /bin/bash
export TMPDIR ?= /tmp

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
include flow/handoff.mk
-include model/model.mk
include checks/checks.mk
include flow/eco.mk

SIGNOFF_OUT := build/signoff-ci

.PHONY: all check check-function check-function-ci check-flow check-early signoff signoff-cst_bank_group signoff-cst_top

all: check

# Lock, design description and testbench of each level
check-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff lock
	signoff run signoff/cst_bank_group.toml --only lock,design,bench --out $(SIGNOFF_OUT)/cst_bank_group
	signoff run signoff/cst_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/cst_top

# The same with coverage and mutants, as continuous integration runs it
FUNCTION_CI_CHECKS := lock,design,bench,coverage,mutants
check-function-ci:
	@mkdir -p $(SIGNOFF_OUT)
	signoff lock
	signoff run signoff/cst_bank_group.toml -j $(THREADS) --only $(FUNCTION_CI_CHECKS) --out $(SIGNOFF_OUT)/cst_bank_group
	signoff run signoff/cst_top.toml -j $(THREADS) --only $(FUNCTION_CI_CHECKS) --out $(SIGNOFF_OUT)/cst_top

# The partition through global placement, its equivalence and its floorplan targets
check-flow: flow-ci equiv-cst_bank_group-scan check-floorplan-negative

# Constraints of every level before routing
check-early: early

# Everything that continuous integration runs
check: check-function-ci check-flow check-early
	@echo "check: every step passed"

# Every level from a clean checkout to GDS, the sign-off command on each,
# then the own checks and the checks of the hand-off views. A release run
# sets SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff: signoff-cst_bank_group signoff-cst_top
	$(MAKE) own-checks
	$(MAKE) handoff-check

signoff-cst_bank_group: handoff-cst_bank_group
	signoff run signoff/cst_bank_group.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cst_bank_group

signoff-cst_top: signoff-cst_bank_group handoff-cst_top
	signoff run signoff/cst_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/cst_top
