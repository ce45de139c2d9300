# tipperary-cst build

SHELL := /bin/bash
export TMPDIR ?= /tmp

include tools/tools.mk
include tb/tb.mk
include flow/flow.mk
-include model/model.mk
include checks/checks.mk

SIGNOFF_OUT := build/signoff-ci

.PHONY: all check check-function check-flow check-early signoff

all: check

# Lock, design description and testbench of each level
check-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff lock
	signoff run signoff/cst_bank_group.toml --only lock,design,bench --out $(SIGNOFF_OUT)/cst_bank_group
	signoff run signoff/cst_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/cst_top

# The partition through global placement, its equivalence and its floorplan targets
check-flow: flow-ci equiv-cst_bank_group-scan check-floorplan-negative

# Constraints of every level before routing
check-early: early

# Everything that continuous integration runs
check: check-function check-flow check-early
	@echo "check: every step passed"

# Every level from a clean checkout to layout, then the sign-off command and the own checks
signoff: synth place-cst_bank_group place-cst_top
	@echo "signoff: routing, GDS and the full sign-off are not part of the flow yet"
	@exit 1
