#!/usr/bin/env bash
# Fails when a tool that the build needs is missing.
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout; do
    if command -v "$tool" >/dev/null; then
        echo "found $tool"
    else
        echo "missing $tool"
        status=1
    fi
done
exit $status
