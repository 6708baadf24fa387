# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of run A on the designed floorplan: the four row buffers
in the west column, the two alignment macros at the east edge, the logic
between and below them. `doc/figures/placement.png` shows the placement.

## Status

The design is **not signed off**. It is placed, routed and streamed to GDS,
and the first whole sign-off run on that layout (run A, see
`runs/03_first_routed.rst`) misses setup, hold, slew, capacitance, clock
skew and the RTL comparison. Placement figures come from commit 83c65b5,
routed figures from run A, and the bench, coverage and mutant figures from
commit 0079c16.

| target | limit | measured | source |
|---|---|---|---|
| pix_clk setup, slow corner | 8.695 ns, slack 0 or more | placed +0.185 ns; routed -1.348 ns (11 endpoints) | `make timing-report`; sign-off run A |
| `alias_recursion` path group, slow corner | positive slack | placed +0.893 ns; routed +0.887 ns | `make routed-timing-report` |
| hold, slow and fast corners | 0 ns or more | routed -0.205 ns (slow), -0.117 ns (fast), sensor inputs | sign-off run A |
| clock insertion, slow corner | at most 2.7 ns | 1.596 to 2.504 ns | `make clock-tree-report`, run A |
| skew across pix_clk flops | at most 0.6 ns | 0.908 ns (fails) | `make clock-tree-report`, run A |
| port-register skew | sign-off's 0.5 ns | 0.516 ns (fails) | sign-off run A |
| slew, capacitance, fan-out | Liberty and 8 | 40, 77 and 4 pins over | sign-off run A |
| static IR drop | 3% per rail | passes | sign-off run A |
| DRC, LVS | clean | LVS passes; DRC not finished | sign-off run A |
| throughput | 1.0 pixel per cycle while short rows stream | 1.0 (`FIGURE pixels_per_cycle`) | bench `workload` |
| cells as placed | about 31,000 (locked ceiling 62,000) | 36,714 placed, 39,467 routed; `FILTERS = 2` | `make place`, run A |
| die | 3:2, 52% starting utilization | 2,048.04 x 1,365.36 um (2,796,312 um2), 52.03% | `scripts/check_floorplan.py` |
| scan | 8 chains balanced within one flop | 8 chains of 464 to 465 flops; shift simulation passes on the placed netlist | `make scan-sim` |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 11 of 11 runs on RTL, synthesized and final netlists; 100% (2 exclusions); 29 of 30 and 18 of 20 | sign-off |

The die outline proposed for RTL freeze is the one above, from commit
899f476. Open items and their figures stand in `signoff/pending`, and run
records in `runs/`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the flow from
synthesis through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database.

Other targets: `make model` regenerates the test cases from the reference
model; `make synth`, `floorplan`, `place`, `cts`, `route` and `finish` run
the flow stages (`NUM_CORES`, default 8); `make timing-report` and
`routed-timing-report` report timing with the recursion group on its own;
`make clock-tree-report` measures insertion and skew; `make scan-sim`
flushes the scan chains; `make views` writes the hand-off views; and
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
| `scripts/` | own checks: floorplan and scan, four-state, CI |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table and records |
