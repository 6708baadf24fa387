#!/bin/bash
# Cell count of a plain flat synthesis for one FILTERS value, used to choose FILTERS
set -euo pipefail
: "${FLOW_HOME:=/opt/orfs/flow}"
filters=${1:?usage: trial_synth.sh FILTERS}
out=build/trial_synth
mkdir -p $out
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
files=$(grep -v '^\s*$' rtl/files.f | tr '\n' ' ')

TMPDIR=/tmp yosys -q -l $out/filters$filters.log -p "
read_liberty -lib $lib
read_liberty -lib $sram
read_slang -G FILTERS=$filters $files
hierarchy -top pennon_hdr
synth -top pennon_hdr -flatten
dfflibmap -liberty $lib
abc -liberty $lib -D 8000
opt_clean
tee -o $out/filters$filters.stat stat -liberty $lib
"
grep -E "^ +[0-9]+ +[0-9.E+]+ cells$|Chip area" $out/filters$filters.stat
