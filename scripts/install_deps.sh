#!/bin/bash
# Installs the packages that the checks use and stops on any tool that is missing
set -euo pipefail
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"

# pytest from the registry, or from the distribution where pip may not install system-wide
if ! python3 -c "import pytest" 2>/dev/null; then
    python3 -m pip install --quiet pytest || { apt-get update -qq && apt-get install -y -qq python3-pytest >/dev/null; }
    python3 -c "import pytest" || { echo "missing: pytest for $(command -v python3)" >&2; exit 1; }
fi

if ! command -v patch >/dev/null; then
    apt-get update -qq && apt-get install -y -qq patch >/dev/null
fi

missing=0
for tool in signoff verilator iverilog yosys openroad sta make python3 patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
for path in "$FLOW_HOME/Makefile" "$PDK_ROOT/ihp-sg13g2"; do
    if [ ! -e "$path" ]; then
        echo "missing: $path" >&2
        missing=1
    fi
done
exit $missing
