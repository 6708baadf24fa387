# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of run H: the four row buffers in the west column, the
two alignment macros at the east edge, the logic between and below them.
`doc/figures/placement.png` shows the placement of the same run.

## Status

The design is **signed off**. Run H, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout of commit d41610b, ran
uninterrupted and ended with

    SIGNOFF PASS pennon_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own scripts (insertion and skew, `alias_recursion`
slack, floorplan checks, four-state simulation, scan shift) all passed in
it. `signoff/pending` is empty. Every figure below comes from run H
(`runs/09_closing_run.rst`, `runs/signoff.csv`); later commits change only
documents and records. This commit is release 1.0 and carries the tag
`v1.0`; its own clean `make signoff` and `signoff run --release` are recorded
in `runs/` in the commits that follow it, and the README there gives their
verdicts. `doc/integration.rst` quotes run H's views and figures.

| target | limit | run H | source |
|---|---|---|---|
| pix_clk setup | slack 0 or more | +0.363 ns (func, slow) | sign-off |
| `alias_recursion` path group, slow corner | positive slack | +1.238 ns | `make routed-timing-report` |
| hold | 0 ns or more | +0.098 ns (fast), +0.247 ns (slow) | sign-off |
| clock insertion, slow corner | at most 2.7 ns | 1.919 to 2.498 ns (fast corner 0.849 to 1.218 ns) | `make clock-tree-report` |
| skew across pix_clk flops | at most 0.6 ns | 0.579 ns (sign-off's own figure 0.551 ns) | `make clock-tree-report` |
| port-register skew, clock-pin slew | sign-off's bars | 0.207 ns; 73.2 ps at typical | sign-off |
| slew, capacitance, fan-out | Liberty, and 8 | pass | sign-off |
| routing, antenna, DRC, LVS | clean | clean, 0 markers | sign-off |
| static IR drop | 3% per rail | 0.167% (2.00 mV) at 39.35 mW | sign-off |
| RTL and netlist | equal | rtl, equiv, structure, crossings and gate simulation pass on the final netlist | sign-off |
| throughput | 1.0 pixel per cycle while short rows stream | 1.0 (`FIGURE pixels_per_cycle`) | bench `workload` |
| cells as placed | about 39,000 (locked ceiling 62,000 after synthesis) | 40,888 after synthesis, 40,067 routed; `FILTERS = 2` | sign-off |
| die | frozen 2,048.67 x 1,365.78 um (at most 2,798,100 um2) | 2,798,033 um2, 52.05% starting utilization | `scripts/check_floorplan.py` |
| port registers | within 150 um of their pins | farthest 147 um (`m_axis`), 132 um (`s_axil`), 102 um (`s_axis`) | `scripts/check_floorplan.py` |
| scan | 8 chains balanced within one flop | 8 chains of 464 to 465 flops, 16 lockup latches, shift passes on the routed netlist | `make scan-sim` |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% (2 exclusions); 29 of 30 and 18 of 20 | sign-off |

The RTL was frozen at a289092 (its RTL is that of 2d76f3c), and the
outline with it. Run records are in `runs/`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the flow from
synthesis through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database.

Other targets: `make model` regenerates the test cases from the reference
model; `make synth`, `floorplan`, `place`, `cts`, `route` (which ends with three repair rounds on the routed database, `make eco`) and `finish` run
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
