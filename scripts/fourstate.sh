#!/bin/bash
# Four-state reset check in Icarus; optional argument: a folder holding a copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"
rtl=${1:-rtl}
out=${FOURSTATE_OUT:-build/verif/fourstate}
mkdir -p "$out"

sources=()
while read -r file; do
    [ -n "$file" ] && sources+=("$rtl/${file#rtl/}")
done < rtl/files.f

# Icarus rejects the specify blocks of the cell library, so the cells the RTL uses are copied
# into the build folder without them
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
: > "$out/cells.v"
for cell in $(grep -ohE 'sg13g2_[a-z0-9_]+' "${sources[@]}" | sort -u); do
    # the timing checks drive the delayed_ copies of the pins, so they are tied to the pins
    awk -v name="$cell" '
        $1 == "module" && $2 == name { keep = 1 }
        keep && /^[ \t]*specify/ { skip = 1 }
        keep && /^endmodule/ {
            for (pin in delayed) print "\tassign delayed_" pin " = " pin ";"
            delete delayed
            keep = 0
            print
            next
        }
        keep && /wire.*delayed_/ {
            line = $0
            while (match(line, /delayed_[A-Za-z0-9_]+/)) {
                delayed[substr(line, RSTART + 8, RLENGTH - 8)] = 1
                line = substr(line, RSTART + RLENGTH)
            }
        }
        keep && !skip { print }
        keep && /endspecify/ { skip = 0 }
    ' "$cells/sg13g2_stdcell.v" >> "$out/cells.v"
done

iverilog -g2012 -DFUNCTIONAL -s pennon_hdr_fourstate_tb -o "$out/fourstate.vvp" \
    "${sources[@]}" tests/fourstate/pennon_hdr_fourstate_tb.sv \
    "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$out/cells.v"

# $finish(1) does not set the exit code, so the verdict line decides
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
