# Pennon-HDR

Pennon-HDR is the dual-exposure HDR merge and frequency-domain demosaic front
end of an automotive camera ISP. It takes the raw Bayer stream of a
dual-exposure sensor (AXI4-Stream, each row long exposure then short),
separates luma and chroma with a bank of 5x5 luma filters blended by an
aliasing estimate, and merges the two exposures of every row into one linear
HDR pixel (20-bit luma, two 14-bit chroma). It is hardened flat on IHP
SG13G2 as one level, `pennon_hdr`, at 115 MHz, with six 512x64 SRAM macros.

![Routed layout of pennon_hdr](doc/figures/layout.png)

The routed layout of release 1.0 (run H, rebuilt bit for bit by run I and
again for the 1.1 runs): the four row buffers in the west column, the two alignment macros at
the east edge, the logic between and below them. Release 1.1 changes it only
around the configuration registers. `doc/figures/placement.png` shows the
placement of the 1.0 database.

## Status

Release 1.3 is the current release, and releases 1.0 to 1.3 are **signed
off**. Release 1.3 is commit a4ba612. It adds `CONTROL.LOCK`, which refuses
every configuration write from the write that sets it until `cfg_rst_n`,
and `INFO.REVISION` 2 (`doc/specification.rst`, Configuration lock). It is
made in metal alone on release 1.2's final database: fourteen of 1.2's
spares take the new logic, and every cell, filler and pin stays (`make
eco3`, `eco/eco3_changes.txt`, `runs/15_eco3.rst`). The change routes 56
nets on Metal1 to Metal4, so the masks Metal1 to Metal4 and Via1 to Via3
change, and Metal5, Via4 and the top metals stay 1.2's.

One uninterrupted `make signoff NUM_CORES=8` from a clean clone of a4ba612
(run R, `runs/15_eco3.rst`, 4 h 04 min) built 1.0, then ECO 1, ECO 2 and
ECO 3, and gave

    SIGNOFF PASS pennon_hdr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pennon_hdr_eco3: 31 passed; not applicable: rebuilt, levels, faults

with the project's own scripts passing on all four databases, `record`
matching `runs/signoff.csv` 17 of 17 on each, and no DRC marker. The 1.0,
1.1 and 1.2 databases have the SHA-256 of their releases
(`runs/release_sha256.txt`), and 1.3's is run Q6's. `signoff run signoff/pennon_hdr_eco3.toml --release`
then gave SIGNOFF PASS (31 passed).
`make signoff` builds and signs off all four releases from one checkout;
`make signoff-1.0` to `signoff-1.3` sign off one release each on a built
folder.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | 329dce0 | I (`runs/10_release.rst`) | SIGNOFF PASS in `make signoff` and in `signoff run --release` |
| 1.1 | 0150b1f | N (`runs/12_release_1_1.rst`) | SIGNOFF PASS for `pennon_hdr` and `pennon_hdr_eco1` in one `make signoff`, and in `signoff run --release` on both |
| 1.2 | 18929cb | P (`runs/14_release_1_2.rst`) | SIGNOFF PASS for `pennon_hdr`, `pennon_hdr_eco1` and `pennon_hdr_eco2` in one `make signoff`, and in `signoff run --release` on `pennon_hdr_eco2` |
| 1.3 | a4ba612 | R (`runs/15_eco3.rst`) | SIGNOFF PASS for all four configurations in one `make signoff`, and in `signoff run --release` on `pennon_hdr_eco3` |

Releases are named by commit. The repository holds no tags. Commits after
a4ba612 change only documents, run records, CI and the changed-path report.

Release 1.2 adds 700 spare cells in 56 clusters, with their own tie cells,
to release 1.1's final database (`make eco2`, `runs/13_eco2.rst`). Release
1.1 adds a black level for each Bayer phase (`PHASE_LEVELS0`,
`PHASE_LEVELS1` and `INFO.REVISION`, see `doc/interface.rst`), made as an
ECO on release 1.0's final database (`make eco1`, `runs/11_eco1.rst`).
Release 1.1 is commit 0150b1f (run N, `runs/12_release_1_1.rst`), and
release 1.0 is commit 329dce0 (run I, `runs/10_release.rst`).

### Release 1.3 targets, against 1.2

Figures of run Q6 against run P's 1.2; run R rebuilt Q6's database bit for
bit and matched its sign-off figures (`record`). Sign-off figures come from
`signoff run signoff/pennon_hdr_eco3.toml` (29 checks, then `drc` alone), the changed-path
figures from `make changed-paths` (`runs/excerpts/1.3`).

| target | limit | 1.3 (run Q6) | 1.2 (run P) | source |
|---|---|---|---|---|
| metal-only change | same cells and fillers, pins, outline | pass; 0 added, removed, resized or moved | | sign-off `frozen` |
| masks | fewest, aiming at Metal1 to Metal3 | Metal1 to Metal4, Via1 to Via3 change; Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged | | sign-off `frozen` (`layers`), `runs/15_eco3.rst` |
| nets rerouted | the plan's figure | 54 (goal 56: 42 planned, 14 that gave way) | | sign-off `frozen` |
| pix_clk setup | slack 0 or more | +0.421 ns (func, slow) | +0.422 ns | sign-off |
| changed paths, setup | slack 0 or more, every mode and corner | worst +2.354 ns (func, slow, `rdata_q[9]`) | +2.790 ns | `make changed-paths` |
| hold | 0 ns or more | +0.101 ns (fast), +0.280 ns (slow); changed paths +0.207 ns (`LOCK/SCD`, fast) | +0.101, +0.280; +0.204 ns | sign-off, `make changed-paths` |
| `alias_recursion` path group, slow | positive slack | +1.241 ns | +1.241 ns | `make routed-timing-report` |
| skew across pix_clk flops | at most 0.6 ns | 0.588 ns (sign-off's 0.560 ns) | 0.588 ns (0.560 ns) | `make clock-tree-report` |
| cfg_clk insertion, slow | at most 2.7 ns | 406 registers, 1.661 to 2.222 ns | 405, the same | `make clock-tree-report` |
| power, leakage; static IR drop | 3% per rail | 39.61 mW, 11.41 uW; 0.167% | the same | sign-off |
| LVS, routing, antenna | clean | clean | clean | sign-off |
| DRC | clean | 0 markers (862 rules; run R too) | 0 markers | sign-off |
| scan | 8 chains within one flop, shift passes | 8 chains of 476 to 477, 3,813 flops, shift passes | 3,812 flops | `make scan-sim`, `check_floorplan.py` |
| spares left | a figure | 952 of 966; farthest `nor2` 301.6 um, other kinds 134 to 182 um | 966; 132.6 to 139.3 um | `make spare-check` |
| bench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs (`lock` new); 100%; 29 of 30 and 18 of 20; lock mutants 14 of 14 | 12 of 12 | sign-off, `make lock-mutants` |

![Release 1.3 with the spares in use and the routed nets highlighted](doc/figures/layout_1_3_lock.png)

Release 1.3's layout (run Q6) with the fourteen spares in use and the 56
nets that ECO 3 routed highlighted, all in the configuration registers'
area at the south of the die.

What 1.3 leaves open or weak (`runs/15_eco3.rst`):
- Metal4 and Via3 change as well as Metal1 to Metal3, because two nets of
  1.1's `PHASE_LEVELS` logic that the lock joins carry Metal4.
- ECO 3 routes in rounds with the router's checker between them, since the
  router applies fewer spacing rules against held special wiring. It needs
  six rounds, which run R repeated bit for bit.
- Around the write decode, the nearest spare `nor2` is now 301.6 um away.

### Release 1.2 targets

Figures of run P against 1.1's (run N). Run P's 1.2 database is run O8's
bit for bit, and every figure equals O8's. Sign-off figures come from
`signoff run signoff/pennon_hdr_eco2.toml` in run P's `make signoff`, spare
figures from `make spare-check` in the same target.

| target | limit | 1.2 (run P) | 1.1 (run N) | source |
|---|---|---|---|---|
| spare area | 1.5 to 2.5% of 1.1's cell area | 12,980 um2 (2.08%) in 56 clusters | none | `make spare-check` |
| reach | every cell within 150 um of each kind | farthest 139.3 um (`buf_2`) | | `make spare-check` |
| ties, outputs, clock tree, chains | inputs on own ties (8 loads at most), outputs open, off tree and chains | pass | | `make spare-check`, `check_floorplan.py` |
| pix_clk setup | slack 0 or more | +0.422 ns (func, slow) | +0.422 ns | sign-off |
| `alias_recursion` path group, slow | positive slack | +1.241 ns | +1.231 ns | `make routed-timing-report` |
| hold | 0 ns or more | +0.101 ns (fast), +0.280 ns (slow) | the same | sign-off |
| skew across pix_clk flops | at most 0.6 ns | 0.588 ns (sign-off's 0.560 ns) | 0.587 ns (0.559 ns) | `make clock-tree-report` |
| port-register skew, clock-pin slew | sign-off's bars | 0.335 ns; 83.7 ps | the same | sign-off |
| power, leakage | | 39.61 mW, 11.41 uW | 39.60 mW, 11.27 uW | sign-off |
| static IR drop | 3% per rail | 0.167% | 0.167% | sign-off |
| DRC, LVS, antenna | clean | 0 markers (extra rules), clean, clean | the same | sign-off |
| ECO frozen | no 1.1 cell or connection changes | pass; 966 added, 0 removed, 0 resized, 0 moved, 481 nets rerouted | | sign-off `frozen`, goals |
| scan | 8 chains, shift passes | 8 chains of 476 to 477, shift passes | the same | `make scan-sim` |

![Release 1.2 with its spare clusters highlighted](doc/figures/layout_1_2_spares.png)

Release 1.2's layout with the spare clusters highlighted.
`doc/figures/layout_1_1_eco1.png` shows release 1.1 with the 721 cells that
ECO 1 added to 1.0 highlighted (653 logic cells and 68 antenna diodes).

What 1.2 leaves open (`runs/14_release_1_2.rst`):
- The skew margin on the project's own report shrinks from 13 to 12 ps.
- No spare has been wired yet, so the timing of a metal-only change is not
  judged.
- `frozen` does not compare filler cells. ECO 2 takes out the fillers under
  its clusters and fills again under `ECO2_FILLER_` names.
- 1.1's weaknesses below stand.

### Release 1.1 targets

Figures of run N against 1.0's (run I). Sign-off figures come from
`signoff run signoff/pennon_hdr_eco1.toml` in run N's `make signoff`.

| target | limit | 1.1 (run N) | 1.0 (run I) | source |
|---|---|---|---|---|
| pix_clk setup | slack 0 or more | +0.422 ns (func, slow) | +0.363 ns | sign-off |
| `alias_recursion` path group, slow corner | positive slack | +1.231 ns | +1.238 ns | `make routed-timing-report` |
| hold | 0 ns or more | +0.101 ns (fast), +0.280 ns (slow) | +0.098, +0.247 ns | sign-off |
| clock insertion, slow corner | at most 2.7 ns | 1.963 to 2.550 ns | 1.919 to 2.498 ns | `make clock-tree-report` |
| skew across pix_clk flops | at most 0.6 ns | 0.587 ns (sign-off's own figure 0.559 ns) | 0.579 ns (0.551 ns) | `make clock-tree-report` |
| port-register skew, clock-pin slew | sign-off's bars | 0.335 ns; 83.7 ps at typical | 0.207 ns; 73.2 ps | sign-off |
| slew, capacitance, fan-out | Liberty, and 8 | pass | pass | sign-off |
| routing, antenna, LVS | clean | clean | clean | sign-off |
| DRC | clean | 0 markers | 0 markers | sign-off |
| static IR drop | 3% per rail | 0.167% (2.00 mV) at 39.60 mW | 0.167% at 39.35 mW | sign-off |
| RTL and netlist | equal | rtl (against the 1.1 RTL), equiv (against its synthesis), structure, crossings and gate simulation pass on the ECO's netlist | pass | sign-off |
| ECO: outline, pins, pin order, placement | unchanged but for listed cells | pass; 653 cells added, 0 removed, 16 resized, 10 moved, 1,453 nets rerouted | | sign-off `frozen`, goals |
| throughput | 1.0 pixel per cycle while short rows stream | 1.0 | 1.0 | bench `workload` |
| die | frozen 2,048.67 x 1,365.78 um | unchanged | 2,798,033 um2 | sign-off |
| port registers | within 150 um of their pins | farthest 147 um (`m_axis`) | 147 um | `scripts/check_floorplan.py` |
| scan | 8 chains balanced within one flop | 8 chains of 476 to 477 flops, shift passes on the ECO's netlist | 464 to 465 | `make scan-sim` |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% (2 exclusions); 29 of 30 and 18 of 20 | the same | sign-off |

The margins stay small in three places: skew is 13 ps under its limit on the
project's own report, the farthest `m_axis` port register is 147 um
from its pin against the project's 150 um bar, and the ECO moved 10 1.0
cells against its goal of at most 10. The ECO also widened cfg_clk's
insertion spread at slow from 356 to 561 ps (its new registers' leaf buffers
hang one level above 1.0's leaves); sign-off's skew check passes at 0.559 ns.

The weaknesses of 1.0 that 1.1 keeps, and what sign-off did not judge, are
stated in `runs/10_release.rst`, `runs/11_eco1.rst` and `doc/integration.rst`:
- The GDS has no metal fill, and density was not checked. The chip's fill
  and DRC must cover the block.
- The `--release` DRC leaves out the kit's extra rules, since the block has
  over 10,000 cells.
- One of 13,315 compare points in the RTL-to-netlist check
  (`u_merge.scale_short_chroma1_q[24]`) was compared on 20,000 random
  cycles, not proved.
- The hand-off SDC matches sign-off to within a few picoseconds, not
  exactly. The Liberty models have no OCV derates. The abstract LEF also
  blocks TopMetal1 between the supply stripes.
- The 4-edge minimum reset length is argued from the synchronizer design,
  not demonstrated.
- Three mutants survive, in 1.0 and in 1.1. `tests/README.md` explains why no
  port shows them.
- The 1.0 `regmap` vectors read `INFO` whole, so in 1.1 that run's sequence
  moves into the `black_phase` run with the new `INFO` value. The other
  eleven 1.0 runs pass on the 1.1 RTL with unchanged vectors.

The RTL of 1.0 was frozen at a289092 (its RTL is that of 2d76f3c), and the
outline with it. The 1.1 RTL is 1.0's with `eco/1.1/rtl.patch`. Run records
are in `runs/`, with worst-path excerpts of each release in `runs/excerpts/`.

## Using it

The test command, which CI runs:

    make ci

It runs the model's own tests, `signoff run signoff/pennon_hdr.toml --only
lock,design,bench,coverage,mutants`, a four-state simulation, the flow from
synthesis through placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database. For 1.1 it then builds the
patched copy of the sources (`make eco1-source`), and runs its model tests,
`signoff run signoff/pennon_hdr_eco1.toml --only
lock,design,bench,coverage,mutants` and the four-state simulation on the 1.1
RTL. For 1.2 it runs `signoff run signoff/pennon_hdr_eco2.toml --only lock`.
For 1.3 it builds the patched sources (`make eco3-source`), runs their model
tests, `signoff run signoff/pennon_hdr_eco3.toml --only lock,design,bench`
and `make lock-mutants`, which requires each of 14 hand-placed mutants of the
lock to fail a bench run.

Other targets: `make model` regenerates the 1.0 test cases from the
reference model; `make synth`, `floorplan`, `place`, `cts`, `route` and
`finish` run 1.0's flow stages (`NUM_CORES`, default 8); `make timing-report`
and `routed-timing-report` report timing with the recursion group on its
own; `make clock-tree-report` measures insertion and skew; `make scan-sim`
flushes the scan chains; `make views RUN=NAME` writes and checks the hand-off
views of the three releases in `build/views`, `build/views-1.1` and
`build/views-1.2`, and `make integration-tables`, `make release-changes` and
`make release-changes-1.2` then regenerate the tables of
`doc/integration.rst`; `make timing-excerpts` writes worst-path reports; and
`make signoff` builds 1.0, signs it off beside ECO 1, signs off 1.1
beside ECO 2 and signs off 1.2, running the project's own scripts on all
three databases. Flat timing across a hierarchy does
not apply, since the block is one level.

Three steps are called ECO, and they are different:

| target | what it is | script |
|---|---|---|
| `make eco` | the three repair rounds on 1.0's routed database, part of 1.0's own flow | `flow/eco.tcl` |
| `make eco1` | ECO 1, the functional change of release 1.1 on 1.0's final database, followed by the same repair rounds | `eco/eco1.tcl` |
| `make eco2` | ECO 2, release 1.2's spare cells on 1.1's final database, with no repair round | `eco/eco2.tcl` |
| `make eco3` | ECO 3, release 1.3's lock in metal alone on 1.2's final database, with no repair round | `eco/eco3.py`, `eco/eco3_changes.txt` |

`make eco1-source` applies the patches in `eco/1.1/` to a copy of the RTL,
model and bench in `build/eco1/src` and regenerates the cases there;
`make eco1-synth` synthesizes the 1.1 RTL (the reference of the equivalence
check); `make eco1` maps the gate-level patch `eco/eco1_patch.sv` and runs
the ECO; `make eco1-finish` writes its GDS; and `make signoff-1.1` signs it
off with `signoff/pennon_hdr_eco1.toml`. `make signoff-1.0` is 1.0's part.
`make eco2-plan` writes the spare plan `eco/eco2_plan.json` from 1.1's
database (`make eco2` writes it again and stops if it differs), `make eco2`
and `make eco2-finish` build 1.2, `make spare-check` checks its spares
against the plan, `make signoff-1.2` signs it off with
`signoff/pennon_hdr_eco2.toml`, and `make eco-figures` draws the two layout
pictures with ECO 1's cells and 1.2's spares highlighted. For 1.3, `make
eco3-source` and `eco3-synth` build the patched sources (`eco/1.3/`) and
their synthesis, `make eco3` and `eco3-finish` build the layout, `make
signoff-1.3` signs it off with `signoff/pennon_hdr_eco3.toml` and runs the
own scripts (`make spare-check` with `SPARE_ARGS="--used
eco/eco3_changes.txt"` among them), `make changed-paths` reports setup and
hold at the changed endpoints of 1.2 and 1.3, `make views-1.3` and
`release-changes-1.3` write and compare its views, and `make
doc/figures/layout_1_3_lock.png` draws its picture.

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
| `rtl/` | SystemVerilog of release 1.0, one module per file, top `pennon_hdr` |
| `tb/`, `tests/` | the top-level bench and its generated cases |
| `model/` | the bit-exact reference model and the case generator |
| `eco/` | release 1.1: source patches, the gate-level patch and the ECO scripts; release 1.2: the spare plan and its ECO |
| `constraints/` | one SDC per mode, and the flow's SDC |
| `flow/` | flow settings, Tcl hooks by stage, the floorplan generator |
| `signoff/` | the sign-off configurations of the three releases, the locked limits, open items |
| `scripts/` | own checks: floorplan and scan, four-state, CI; hand-off views and their checks |
| `doc/` | specification, interface, integration notes, plan review |
| `runs/` | run table, records and worst-path excerpts |
