#!/bin/bash
# Scan shift simulation of the pennon_hdr netlist in Verilator; optional argument: the netlist
set -euo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"
out=${SCAN_OUT:-build/scan}
threads=${SCAN_THREADS:-4}
limit=${SCAN_TIMEOUT:-900}
results=build/flow/results/ihp-sg13g2/pennon_hdr/base
sdc=constraints/pennon_hdr_shift.sdc
started=$SECONDS
mkdir -p "$out"

stop() {
    echo "scan shift FAIL: $*"
    exit 1
}

for tool in verilator yosys python3 timeout; do
    command -v "$tool" > /dev/null || stop "$tool is not installed"
done
[ -f "$sdc" ] || stop "$sdc not found"

# netlist: the argument, the routed one, or one written from the placed database
if [ $# -gt 0 ]; then
    netlist=$1
elif [ -f "$results/6_final.v" ]; then
    netlist=$results/6_final.v
else
    odb=$results/3_place.odb
    [ -f "$odb" ] || stop "neither 6_final.v nor 3_place.odb in $results"
    command -v openroad > /dev/null || stop "openroad is not installed"
    netlist=$out/pennon_hdr_place.v
    if [ ! -s "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
        ODB=$odb NETLIST=$netlist timeout "$limit" openroad -exit -no_init -threads "$threads" \
            scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || stop "writing $netlist failed, see $out/netlist.log"
    fi
fi
[ -s "$netlist" ] || stop "$netlist not found"
echo "netlist $netlist"

# cell models
# Yosys builds the standard cells from the kit's Liberty but leaves out the clock gate, which
# has a model of its own in tests/scan. The SRAMs are empty shells, since shift never reads them.
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || stop "$liberty not found"
models=("$out/sg13g2_cells.v" tests/scan/sg13g2_slgcp_1.v)
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_cells.v" \
    > "$out/models.log" 2>&1 || stop "cell models failed, see $out/models.log"
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
    view=$FLOW_HOME/platforms/ihp-sg13g2/lib/${macro}_typ_1p20V_25C.lib
    [ -f "$view" ] || stop "$view not found"
    yosys -q -p "read_liberty -lib $view; write_verilog -noattr -blackboxes $out/$macro.v" \
        >> "$out/models.log" 2>&1 || stop "shell of $macro failed, see $out/models.log"
    models+=("$out/$macro.v")
done

# chains and stimulus
run=$out/run
rm -rf "$run"
mkdir -p "$run"
settings=$(python3 scripts/scan_chains.py prepare --netlist "$netlist" --sdc "$sdc" --dir "$run") || {
    echo "$settings"
    stop "tracing the chains failed"
}
eval "$settings"
echo "$chains chains traced, $cycles shift cycles at $((half_period_ps / 500)) ns"

# Speed of the model hardly matters at a thousand cycles, so the C++ is built without optimization.
status=0
timeout "$limit" verilator --binary --timing --no-sched-zero-delay -j "$threads" --build-jobs "$threads" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module scan_shift_tb -Mdir "$out/obj" -I"$run" -o scan_shift_sim \
    tests/scan/scan_shift_tb.sv "$netlist" "${models[@]}" > "$out/verilator.log" 2>&1 || status=$?
[ "$status" -eq 124 ] && stop "Verilator build timed out after $limit s"
if [ "$status" -ne 0 ]; then
    grep -m 5 "%Error" "$out/verilator.log" || true
    stop "Verilator build failed, see $out/verilator.log"
fi
echo "model built after $((SECONDS - started)) s"

# shift
# Verilator has no X, so unknown state shows instead as a difference between runs that start
# from all zeros, all ones and random values.
responses=()
for start in 0 1 2; do
    response=$run/response_$start.txt
    status=0
    timeout "$limit" "$out/obj/scan_shift_sim" +verilator+rand+reset+$start +verilator+seed+11 \
        +stimulus="$run/stimulus.mem" +response="$response" +cycles="$cycles" \
        +half_period_ps="$half_period_ps" > "$run/sim_$start.log" 2>&1 || status=$?
    [ "$status" -eq 124 ] && stop "simulation timed out after $limit s"
    grep -q "^SCAN BENCH DONE" "$run/sim_$start.log" || stop "simulation did not finish, see $run/sim_$start.log"
    responses+=(--response "$response")
done

status=0
python3 scripts/scan_chains.py check --chains "$run/chains.json" "${responses[@]}" || status=$?
echo "scan shift simulation took $((SECONDS - started)) s"
exit "$status"
