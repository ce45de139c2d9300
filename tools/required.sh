#!/usr/bin/env bash
# Required commands

set -u
missing=0
for command_name in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout; do
  if command -v "$command_name" >/dev/null; then
    echo "found $command_name"
  else
    echo "missing tool: $command_name"
    missing=1
  fi
done
exit $missing
