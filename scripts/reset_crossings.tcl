# Netlist for check_reset_crossings.py, which passes its inputs in the environment
foreach library $::env(CROSSING_LIBERTY) {
    yosys read_liberty -lib $library
}

# elaboration
yosys read_slang {*}$::env(CROSSING_FILES) --top $::env(CROSSING_TOP)
yosys hierarchy -top $::env(CROSSING_TOP)
yosys proc
yosys flatten
yosys opt_clean

# Register arrays become one flop per word, so each is traced on its own.
yosys memory_collect
yosys memory_map

# opt_dff is left out because its slices lose the register names that read_slang gives the flops.
yosys opt -noff
yosys stat
yosys write_json $::env(CROSSING_JSON)
