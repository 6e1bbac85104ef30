#!/usr/bin/env bash
# The design tools are part of the machine, not installed by CI. This script stops
# a run early, naming the first one that is missing from PATH; CI calls it before
# the test command. Run it as tools/check_present.sh from the project's root.
set -u

# sign-off, synthesis, place and route, simulation, equivalence, and the open
# tools that the checks and the pictures use
tools="signoff gatesyn laypnr poppy eqcheck verilator yosys openroad klayout"

missing=0
for tool in $tools; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done

if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "tools present: $tools"
