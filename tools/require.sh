#!/bin/bash
# Fails when a command that the flow calls is not installed.
missing=()
for command in python3 make verilator yosys openroad klayout signoff gatesyn laypnr poppy eqcheck; do
  command -v "$command" > /dev/null || missing+=("$command")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "missing tools: ${missing[*]}"
  exit 1
fi
