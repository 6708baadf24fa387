# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of release 1.4 (run T): the four row buffers in the west
column, the two alignment macros at the east edge, the logic between and
below them, with the spare clusters among it.

## Status

Release 1.4 is the current release and is **signed off**. It is commit
ab06ab2; the commits after it change only documents, figures, run records,
worst-path excerpts, `runs/signoff.csv` and the release's copy of the spare
plan. It mends three faults of release 1.3 and is laid out afresh from
its RTL, which now holds the functions of releases 1.1 and 1.3 in place:

- A start of frame in `WAIT` no longer loads the shadows while an abandoned
  frame's last beats are in the pipeline. A short start of frame that
  abandons a frame starts a 56-cycle drain, and a start of frame during it
  starts with the present shadows and leaves `UPDATE` set
  (`doc/specification.rst`, Frame state and errors).
- The blend weights round the smoothed energies half up (`sh = rnd(SH, 4)`,
  `sv = rnd(SV, 4)`), as every narrowing must (Blend weights).
- `frame_state_q` and `configured_q`, which reach the `cfg_clk` read data as
  `STATUS` bits 9 and 8, take the synchronized reset as data, so the path
  from the reset synchronizer to the read data is timed like any other
  (Clocks and resets). `make reset-crossings` checks every crossing
  register for this.

Each fault has a test that fails on the 1.3 RTL and passes now: the last
sequences of the bench runs `errors` and `random_b`, and the reset-crossing
check. Sign-off's `faults` check plants each fault again from
`tests/faults/` and passes 3 of 3. The register map, ports and
`INFO.REVISION` (2) are 1.3's, but every view of the layout changes
(`doc/integration.rst`, Changes from release 1.3).

Run T was one uninterrupted `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
from a clean clone of ab06ab2, with build linked to an empty folder, from
15:30 to 19:37 UTC (4 h 06 min). It ended with status 0 and

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, record

with the project's own scripts passing: spare check, clock-tree and routed
timing reports, floorplan and chains, four-state, reset crossings and scan
shift. `record` is not applicable because the run renewed
`runs/signoff.csv` for the new layout. `signoff run
signoff/pennon_hdr.toml --release` then ran in the same clone (19:48 to
19:59) and gave SIGNOFF PASS (31 passed, `record` 17 of 17 against the
renewed file), with `release` true and nothing left out; its DRC leaves out
the kit's extra rules, which run T ran. CI passed 7 of 7 in a clean clone of
1054352 with an empty HOME (19:52 to 20:03). The runs are in
`runs/16_release_1_4.rst`.

### Release 1.4 targets, against 1.3

| target | limit | 1.4 (run T) | 1.3 (run R) | source |
|---|---|---|---|---|
| pix_clk setup | slack 0 or more | +0.410 ns (func, slow); +1.899 typical, +2.640 fast | +0.421 ns | sign-off |
| hold | 0 ns or more | +0.093 ns (fast), +0.150 (typical), +0.183 (slow) | +0.101, +0.171, +0.280 | sign-off |
| `alias_recursion` path group, slow | positive slack | +0.562 ns | +1.241 ns | `make routed-timing-report` |
| skew across pix_clk flops | at most 0.6 ns | 0.488 ns (sign-off's 0.545 ns) | 0.588 ns (0.560 ns) | `make clock-tree-report` |
| clock insertion, slow | at most 2.7 ns | pix_clk 2.093 to 2.581 ns, cfg_clk 1.968 to 2.186 ns | | `make clock-tree-report` |
| port-register skew, clock-pin slew | sign-off's bars | 0.359 ns; 55.8 ps | | sign-off |
| power, leakage; static IR drop | 3% per rail | 39.48 mW, 11.2 uW; 0.087% | 39.61 mW, 11.41 uW; 0.167% | sign-off |
| DRC, LVS, antenna, routing | clean | 0 markers (8,373 s, extra rules included); clean | clean | sign-off |
| port registers | within 150 um of their pins | 74 um (`s_axis`), 120 um (`m_axis`), 139 um (`s_axil`) | | `scripts/check_floorplan.py` |
| scan | 8 chains within one flop, shift passes | 8 chains of 477 to 478, 3,820 flops, shift passes | 3,813 flops | `make scan-sim`, `check_floorplan.py` |
| spares | every cell within 150 um of each kind | 950 cells in 53 clusters, 69 sets, 2.07% of cell area; farthest 140.3 um (`xor2`) | 952 left of 966 | `make spare-check` |
| bench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; 100%; 29 of 30 and 18 of 20; lock mutants 14 of 14; faults 3 of 3 | 12 of 12 | sign-off, `make rtl-mutants` |
| die | 2,048.67 x 1,365.78 um | unchanged | unchanged | sign-off |
| cell area | | 630,800 um2, 41,234 cells from synthesis | 637,869 um2 | sign-off |

What 1.4 leaves open or weak:
- The `alias_recursion` margin fell from 1.241 to 0.562 ns at the slow
  corner, and hold at fast from 0.101 to 0.093 ns.
- Global routing needs 17 or more extra iterations at the east mouth of
  row-buffer channel B, with the Metal3 to Metal5 adjustments lowered to
  0.3, 0.1 and 0.05.
- The third fault has no cycle-level symptom, so its test is the structural
  `make reset-crossings`, not a bench run.
- `INFO.REVISION` stays 2, so software cannot tell 1.4 from 1.3 by reading
  it.
- The views were not compared with 1.3's, since 1.3's are not rebuilt here.
- 1.0's tool notes stand: no density check, no glitch power, static IR drop.

## Earlier releases

| release | commit | what it added | how it was built |
|---|---|---|---|
| 1.0 | 329dce0 | the block | the flow from RTL (run I, `runs/10_release.rst`) |
| 1.1 | 0150b1f | a black level for each Bayer phase (`PHASE_LEVELS0`, `PHASE_LEVELS1`) | ECO 1 on 1.0's final database (run N, `runs/12_release_1_1.rst`) |
| 1.2 | 18929cb | 700 spare cells in 56 clusters | ECO 2 on 1.1's final database (run P, `runs/14_release_1_2.rst`) |
| 1.3 | a4ba612 | `CONTROL.LOCK`, `INFO.REVISION` 2 | ECO 3 in metal alone on 1.2's final database (run R, `runs/15_eco3.rst`) |

Releases are named by commit, and the repository holds no tags. Release 1.4
holds every function of 1.1 and 1.3 in its RTL and is laid out afresh, with
its own spares, so it needs none of the three ECOs. Their scripts, patches
and sign-off configurations stay in the tree outside the build and CI:
`eco/` (with the makefiles `eco1.mk`, `eco2.mk` and `eco3.mk`, which the
top-level Makefile no longer includes), `signoff/pennon_hdr_eco1.toml` to
`pennon_hdr_eco3.toml`, `scripts/changed_paths.tcl` and
`runs/release_sha256.txt`. They run at commit a4ba612, where `make signoff`
builds 1.0 and the three ECOs and signs off all four releases. The spare
placement of ECO 2 moved into the flow as `flow/spares.tcl` and
`flow/spare_plan.py`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the
reset-crossing check (`make reset-crossings`), the lock mutants (`make
rtl-mutants`), the flow from synthesis through placement with its constraint
and floorplan checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds the layout from a clean checkout and signs it off:
the flow to the final database, then `signoff run signoff/pennon_hdr.toml`,
the spare check, the clock-tree and routed timing reports, the floorplan and
chain check, the four-state simulation and the scan shift simulation. It
fails if any of them fails, and `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

Other targets: `make model` regenerates the test cases from the reference
model; `make synth`, `floorplan`, `place`, `cts`, `route`, `spares` and
`finish` run the flow's stages (`NUM_CORES`, default 8); `make spare-plan`
copies the plan that the repaired routed database gives into
`flow/spare_plan.json`, the release's copy, and `make spare-check` checks the
spares of the final database against the plan; `make timing-report` and
`routed-timing-report` report timing with the recursion group on its own;
`make clock-tree-report` measures insertion and skew; `make scan-sim` flushes
the scan chains; `make views RUN=NAME` writes and checks the hand-off views
in `build/views`, and `make integration-tables` then regenerates the tables
of `doc/integration.rst`; and `make timing-excerpts` writes worst-path
reports. Flat timing across a hierarchy does not apply, since the block is
one level.

Two steps of the flow change a routed database. `make eco` (`flow/eco.tcl`)
runs three repair rounds with extracted parasitics on the routed database,
and `make spares` (`flow/spares.tcl`) then places the spare clusters in free
row space and routes only their tie nets.

## Tools

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), in `$FLOW_HOME`.
- The IHP SG13G2 kit in `$PDK_ROOT`.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with pytest (installed by `scripts/install_deps.sh`), and `patch`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pennon_hdr` |
| `tb/`, `tests/` | the top-level bench, its generated cases, the lock mutants and the planted faults |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC per mode, and the flow's SDC |
| `flow/` | flow settings, Tcl hooks by stage, the floorplan generator, the spare plan and its placement |
| `signoff/` | the sign-off configuration, the locked limits, open items, and the configurations of the three ECOs |
| `scripts/` | own checks: floorplan and scan, four-state, reset crossings, spares, CI; hand-off views and their checks |
| `eco/` | the ECOs of releases 1.1 to 1.3, which run at a4ba612 |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table, records and worst-path excerpts |
