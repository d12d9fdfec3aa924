#!/bin/sh
# The tools of the flow come with the machine; fail at once when one is missing.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout yosys-abc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
