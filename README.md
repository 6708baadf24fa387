# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Placement of pennon_hdr](doc/figures/placement.png)

Placement on the designed floorplan: the four row buffers in the west
column, the two alignment macros at the east edge, the logic between them.

## Status

The figures below come from commit 83c65b5 (placement) and 0079c16 (bench, coverage and mutants). The design is **not
signed off**: it has been placed, and clock tree, routing, GDS and the whole
sign-off run have not been made yet.

| target | limit | measured | source |
|---|---|---|---|
| pix_clk setup at the slow corner, placed | 8.695 ns, WNS no worse than -0.43 ns at this stage | worst slack +0.185 ns, TNS 0 | `make timing-report` |
| `alias_recursion` path group, slow corner, placed | positive slack | +0.893 ns | `make timing-report` |
| hold at the fast corner, placed | 0 ns | -0.264 ns on SRAM inputs (repaired after the clock tree) | `make timing-report` |
| throughput | 1.0 pixel per cycle while short rows stream | 1.0 (`FIGURE pixels_per_cycle`) | bench `workload` |
| cells as placed | about 31,000 (ceiling 62,000) | 36,714 (32,531 without buffers and ties); `FILTERS = 2` | `make place` |
| die | 3:2, 52% starting utilization | 2,048.04 x 1,365.36 um die (2,796,312 um2), core 2,011.68 x 1,341.90 um, 52.03% | `scripts/check_floorplan.py` |
| scan | 8 chains balanced within one flop | 8 chains of 464 to 465 flops, 3,716 scan flops | `scripts/check_floorplan.py` |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% lines and branches (2 exclusions), 29 of 30 and 18 of 20 | `signoff run --only bench,coverage,mutants` |
| clock insertion, skew | 2.7 ns, 0.6 ns | not measured yet (no clock tree) | |
| setup and hold in both modes, routed, 5% OCV | met | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| DRC, LVS | clean | not run yet | |

Open items and their figures stand in `signoff/pending`. Run records are in
`runs/`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the flow from
synthesis through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database.

Other targets: `make model` regenerates the test cases from the reference
model, `make synth`, `make floorplan` and `make place` run the flow stages
(`NUM_CORES`, default 8), `make timing-report` reports placed timing with the
recursion group on its own, and `make placement-figure` redraws the picture.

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
