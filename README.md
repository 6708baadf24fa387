# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of run H, which run I, the release run, rebuilt bit for bit:
the four row buffers in the west column, the two alignment macros at the
east edge, the logic between and below them. `doc/figures/placement.png`
shows the placement of the same database.

## Status

Release 1.0 is commit 329dce0, tagged `v1.0`, and it is **signed off**.
Run I built it from a clean checkout with `make signoff NUM_CORES=8`. The
run was uninterrupted and ended with

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the project's own scripts all passed in it: insertion and skew, the
`alias_recursion` slack, the floorplan checks, four-state simulation and scan
shift. `signoff run signoff/pennon_hdr.toml --release` on the same build
gave the same verdict, with `release = true` and no check left out.
`signoff/pending` is empty. Run I rebuilt run H's database (commit d41610b)
bit for bit, and its `record` check matched `runs/signoff.csv` from run H.
Every figure below comes from run I (`runs/10_release.rst`). Later commits
change only documents and records.

Closed: every target in the table below; no item is open. The weaknesses
that remain, and what sign-off did not judge, are stated in
`runs/10_release.rst` and `doc/integration.rst`:
- The margins are small in two places. Skew is 0.579 ns against 0.6 ns.
  The farthest `m_axis` port register is 147 um from its pin, against the
  project's own 150 um bar.
- The GDS has no metal fill, and density was not checked. The chip's fill
  and DRC must cover the block.
- The `--release` DRC leaves out the kit's extra rules, since the block has
  over 10,000 cells. The `make signoff` run ran them with no marker.
- One of 13,021 compare points in the RTL-to-netlist check
  (`u_merge.scale_short_chroma1_q[24]`) was compared on 20,000 random
  cycles, not proved.
- The hand-off SDC matches sign-off to within 2.8 ps, not exactly. The
  Liberty models have no OCV derates. The abstract LEF also blocks
  TopMetal1 between the supply stripes.
- The 4-edge minimum reset length is argued from the synchronizer design,
  not demonstrated.
- Three mutants survive. `tests/README.md` explains why no port shows them.

| target | limit | run I (v1.0, 329dce0) | source |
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
