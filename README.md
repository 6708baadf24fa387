# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of run E: the four row buffers in the west column, the
two alignment macros at the east edge, the logic between and below them.
`doc/figures/placement.png` shows the placement of the same run.

## Status

The design is **not signed off**. The last `make signoff` (run E, see
`runs/07_clean_signoff.rst`) started from a clean checkout and reached GDS
and a whole sign-off verdict, `SIGNOFF FAIL pennon_hdr (not signed off): 14 passed`. Setup and hold pass in both
modes at every corner. It misses routing, LVS and DRC (two trunk nets opened by
the repair round on the routed database), two antenna nets, 12 slew and 2
capacitance pins, and the clock-pin slew at typical on 5 pins. Seven checks
(rtl, equiv, structure, crossings, power, IR and the final gate simulation)
could not read the final netlist, where 112 clock delay buffers share their
names with their output nets, and the same clash left 91 nets without full
parasitics. On a copy of the database with only those nets renamed, all
seven pass. Of the project's own scripts, the `alias_recursion` slack, the floorplan checks and the four-state simulation pass, and the pix_clk skew misses (0.647 ns against 0.6). All figures below come from run E, commit a289092,
unless the row says otherwise, and `runs/signoff.csv` holds its main figures. Later commits change the flow only where
`runs/07_clean_signoff.rst` says.

| target | limit | run E | source |
|---|---|---|---|
| pix_clk setup | slack 0 or more | +0.080 ns (func, slow) | sign-off |
| `alias_recursion` path group, slow corner | positive slack | +1.373 ns | `make routed-timing-report` |
| hold | 0 ns or more | +0.001 ns (func, fast), +0.268 ns (slow) | sign-off |
| clock insertion, slow corner | at most 2.7 ns | 1.771 to 2.417 ns (fast corner 0.820 to 1.286 ns) | `make clock-tree-report` |
| skew across pix_clk flops | at most 0.6 ns | 0.647 ns (fails) | `make clock-tree-report` |
| port-register skew, clock-pin slew | sign-off's bars | port skew passes; 507.63 ps at typical on 5 pins (fails) | sign-off |
| slew, capacitance, fan-out | Liberty, and 8 | 12 slew and 2 capacitance pins over, fan-out passes | sign-off |
| routing, antenna | clean | 2 open trunk nets, 3 Metal5 minimum-area markers; 2 antenna nets | sign-off |
| DRC, LVS | clean | 3 M5.d markers at the trunk breaks, nothing else; LVS fails on the 2 open nets | sign-off |
| static IR drop | 3% per rail | not run on run E (netlist unreadable); 0.061% on a copy with the delay nets renamed | sign-off |
| RTL and netlist | equal | rtl, equiv, structure, crossings and the final gate simulation could not read the netlist; all pass on a copy with the delay nets renamed | sign-off |
| throughput | 1.0 pixel per cycle while short rows stream | 1.0 (`FIGURE pixels_per_cycle`) | bench `workload` |
| cells as placed | about 31,000 (locked ceiling 62,000) | 40,894 after synthesis, 39,274 routed (5,624 buffers and delay cells, 805 ties); `FILTERS = 2` | synthesis report, final netlist |
| die | 3:2, 52% starting utilization | 2,048.67 x 1,365.78 um (2,798,033 um2), 52.05% | `scripts/check_floorplan.py` |
| scan | 8 chains balanced within one flop | 8 chains of 464 to 465 flops, 16 lockup latches; routed netlist shifts on a copy with the delay nets renamed | `make scan-sim` |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11 runs; 100% (2 exclusions); 29 of 30 and 18 of 20 | sign-off |

The commit proposed as RTL freeze is a289092 (its RTL is that of
2d76f3c), with the die outline above. Open items and their figures stand
in `signoff/pending`, and run records in `runs/`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the flow from
synthesis through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database.

Other targets: `make model` regenerates the test cases from the reference
model; `make synth`, `floorplan`, `place`, `cts`, `route` (which ends with one round of repair on the routed database, `make eco`) and `finish` run
the flow stages (`NUM_CORES`, default 8); `make timing-report` and
`routed-timing-report` report timing with the recursion group on its own;
`make clock-tree-report` measures insertion and skew; `make scan-sim`
flushes the scan chains; `make views RUN=NAME` writes and checks the hand-off views in
`build/views`, and `make integration-tables` then regenerates the tables of
`doc/integration.rst` from them; and
`make signoff` runs the whole sign-off and the project's own scripts. Flat
timing across a hierarchy does not apply, since the block is one level.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), in `$FLOW_HOME`.
- The IHP SG13G2 kit in `$PDK_ROOT`.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with pytest (installed by `scripts/install_deps.sh`).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pennon_hdr` |
| `tb/`, `tests/` | the top-level bench and its generated cases |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC per mode, and the flow's SDC |
| `flow/` | flow settings, Tcl hooks by stage, the floorplan generator |
| `signoff/` | the sign-off configuration, the locked limits, open items |
| `scripts/` | own checks: floorplan and scan, four-state, CI; hand-off views and their checks |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table and records |
