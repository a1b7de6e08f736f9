#!/usr/bin/env bash
# Fails when a tool that the build calls is missing from this machine
missing=0
for tool in make python3 signoff gatesyn laypnr poppy eqcheck openroad klayout verilator yosys sby; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
