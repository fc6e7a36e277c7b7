# Doonerak-IBC

Doonerak-IBC is the intra template-matching and block-vector prediction unit
of a video decoder. For one block at a time it searches a 64 x 192 window of
reconstructed luma for the best template match (512 positions for a template
block, a 9 x 9 refinement around the decoded vector for a block-copy block),
predicts block vectors from its neighbors and a 16-entry history, and returns
the prediction one 16-sample row a cycle. It is four hardened slices
(`ibc_slice`, each with four 256x128 SRAMs and six SAD columns) around a
spine (`ibc_top`), in ASAP7 at 1.06 GHz, with memory BIST and scan.

![Top level after routing, release run R8](runs/pictures/R8_ibc_top_routed.png)

The specification is in `doc/spec.rst` and the ports, packets and registers
in `doc/interface.rst`. The review of the plan is `doc/design_review.rst`,
the verification record `doc/verification.rst`, the test note
`doc/test_note.rst` and the integration notes `doc/integration.rst`.

## Targets and results

Figures come from run R8, the release 1.2 run: one `make signoff` from a
clean checkout of commit 08abd61, 7 threads (record `runs/R8.rst`, excerpts
in `runs/R8/`). R8's slice is byte for byte that of runs R6 and R7, so its
slice figures are theirs too. Where a figure changed since release 1.1,
R2's is beside it. The commits after 08abd61 leave release 1.2's build as it
was: they add ECO 1 (`eco/`), its checks, records and documents.

| target | specification | measured (R8) | R2, release 1.1 |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 943 ps | setup met | slice +11.8 ps, top +26.8 ps (sign-off); flat across both levels +8.9 ps | slice +4.2, top +20.2, flat +7.7 ps |
| hold at FF (and SS) | met in every mode | slice +7.5 ps, top +12.5 ps (sign-off); flat +4.5 ps at FF, +12.5 ps at SS | slice +7.2, top +3.7, flat +3.7 and +15.3 ps |
| scan shift hold across slice boundaries at FF | met | flat, shift: +4.5 ps (register to register), +25.0 ps across slices | +3.7, +16.6 ps |
| 16x16 template block | at most 480 cycles | 479 (bench `test=workload`) | same |
| BIST result | within 3,000 cycles | 2,583, on RTL and on the final netlists of both levels | same |
| cells | about 26,000 a slice, 14,000 top | 47,017 a slice synthesized, 49,509 placed; top 16,851 synthesized, 25,507 placed | 52,213 and 28,324 placed |
| cell area | | slice 6,671.1 um2, top 3,910.0 um2 | 6,957.6 and 4,212.0 um2 |
| slice utilization | 53% | floorplan sized at 53%; routed 56.0% (`make targets`) | 58.4% |
| outline | about 1.3 : 1 | 346.7 x 263.5 um, 1.316; 91,357 um2 (goal at most 92,500); slice 17,819 um2 (goal at most 18,000) | same |
| channels between slices | at most 12 um | 10.78 um | same |
| SLVT share | at most 28% of cells | slice 15.3%, top 14.2%, all levels 15.1% | 17.3%, 12.9%, 16.8% |
| scan chains | at most 500 flops | slice 20 chains of 296 to 305; spine 16 chains of 293 to 352, three of them the pass-through's own | same |
| clock slew at TT | at most 60 ps | sign-off, register clock pins: slice 51.0 ps, top 31.3 ps; flat, every tree pin: 18 pins over 60 ps, 14 in the spine (at most 83.1 ps) and 2 each in `u_slice_nw` and `u_slice_ne` (77.6 and 65.0 ps) | slice 53.1 ps, top 33.9 ps; flat 179 pins over |
| static IR drop | 1.0% slice, 1.5% top, of 2.5% | slice 0.21%, top 1.09% | slice 0.16% |
| routing, DRC, LVS | clean | clean at both levels (DRC on the windows that the command drew: 105 of the slice's 195 over five draws, 345 of the top's 945 over three) | clean |
| power (workload) | below release 1.1 (goal) | slice 51.32 mW, top 218.48 mW with the slices | 51.39 and 219.06 mW |
| hold buffers | slice at most 2,000, top at most 1,500 | slice 1,408, top 1,908 | 4,018 and 4,655 |
| clock insertion at SS | slice registers at most 320 ps from its pin; slice pins at most 210 ps from the top's port | 297.1 ps; 202.8 ps | 322.7 and 221.4 ps |
| register clock spread at SS | slice 70, spine 90, both levels 110 ps | 101.2, 157.1, 167.5 ps (R6 and R7: 101.2, 120.3, 148.5 ps) | 137.0, 161.9, 189.5 ps |
| slice port budgets, both sides of every split | met | met; thinnest +1.4 ps (top's side of `row_valid`, `u_slice_nw`) | slice side of `row_data` -1.5 ps |

## Release 1.3 (ECO 1), not yet released

Release 1.3 is release 1.2 plus ECO 1, a change to the spine alone: a
`REG_WRITE` to `BLOCK_COUNT` sets it to 0, whatever its data, and `ID` reads
0x1BC106 (`doc/interface.rst`, Registers, and Ordering and shared resources).
The project's `rtl/`, `model/` and testbench stay release 1.2's, so `make`
still rebuilds release 1.2 exactly. `eco/eco1/` holds the change as patches
that `make eco1-src` applies to a copy in `build/eco1/src` (RTL, model,
testbench), and the ECO as scripts of plain OpenROAD commands on release
1.2's routed top, `build/top/6_final.odb` (`make eco1`):

- `eco.tcl` adds eleven gates by name, each placed in free sites beside the
  cells that it connects to with every start cell locked, and moves the reset
  input of the AND gate in front of each of the 24 `block_count` registers to
  the new reset-and-clear net. The clock tree's cells, the scan chains and
  the slices are untouched, and nothing is repaired but what the change
  needs (the long wires south to `block_count` and `rsp_data[8]` have sized
  drivers). One clock leaf net's wire is routed again (below).
- `route.sh` holds every other net as fixed special wiring, routes the
  touched nets alone in a session read from DEF, and routes again with them
  any held net on which the router leaves a marker. `splice.py` writes the
  new wires into the ECO database path by path. The plain incremental route
  stopped on untouched pins (DRT-1231) and, on an older top, changed 403 nets
  (`runs/E0.rst`, `runs/E1.rst`).
- `signoff/ibc_top_eco1.toml` includes the locked limits, freezes ports, pins,
  pin order, outline, clock tree and placement against release 1.2's top, and
  takes the resynthesised patched RTL (`make eco1-synth`) for `equiv`. Its
  rows in `runs/signoff.csv` come from run E1; the other rows are R8's.

**Status.** The release run of release 1.3 (one `make signoff` from a clean
checkout, ECO included) has not been made. Run E1 (`runs/E1.rst`) rebuilt
release 1.2 from a clean clone of f305da3 (both final databases byte for
byte R8's) and ran `make eco1`, the sign-off command and the project's own
checks on it, with the scripts of commit 922ee22. Its figures, with R8's
beside:

| item | E1, release 1.2 + ECO 1 | R8, release 1.2 |
|---|---|---|
| cells added, removed, resized, moved (sign-off's `frozen`) | 11, 0, 0, 0 | |
| nets routed again (sign-off's `nets_rerouted`) | 32 of 27,336, 0.12% (30 touched, 2 named by a marker of the route's first round) | |
| top setup at SS, sign-off | +25.7 ps | +26.8 ps |
| top hold at FF, sign-off | +12.2 ps | +12.5 ps |
| flat setup at SS, hold at FF and SS | +8.9, +4.5, +12.2 ps | +8.9, +4.5, +12.5 ps |
| paths through the new cells | setup +175.9 ps at SS, hold +20.8 ps at FF | |
| flat clock slew at TT | 18 pins over 60 ps (at most 83.1 ps) | the same |
| register spread across levels, latest slice pin | 167.6 ps, 202.9 ps | 167.5 ps, 202.8 ps |
| power (workload) | 218.49 mW (goal at most 218.70) | 218.48 mW |

**ECO 1 is not signed off.** Sign-off of E1: SIGNOFF FAIL, 27 checks passed
(`frozen`, `equiv`, `rtl`, `lvs`, `slack`, `electrical`, `levels` and the
power goal among them); `routing` failed on 9 corner-spacing markers and
`drc` on 7 at the same places, each between a wire of the ECO's route and
a held wire beside it. The router does not hold its corner-spacing rule
against the held special wiring; the fix (route the paired held nets again
in the next round) has not been run. Both items are open in
`signoff/pending`, with the release run itself.

The project's own checks on E1's database: four-state simulation of the
patched RTL, scan shift, BIST on the ECO netlist, the slices' budgets and
the release 1.3 hand-off views pass. `make targets` fails on R8's four
items, the spread across levels 0.1 ps wider; flat timing meets setup and
hold in every mode and fails on the clock slew as R8 did (`runs/E1/`,
routed picture `runs/pictures/E1_ibc_top_routed.png`). Sign-off's DRC on
release 1.2's slice, which release 1.3 keeps, passed on seeds 5 to 15 as
well; with R6's and R8's draws, 128 of its 195 windows have been drawn, and
the 67 never drawn, most of them over the SRAMs, are named in
`runs/E1/drc_windows_slice.txt` (`scripts/drc_windows.py --grid`). The
top's extra draws wait for a signed-off ECO database. The patched bench
passes its 12 runs on the ECO RTL and fails 8 of them on release 1.2's, and
sign-off's mutants on the ECO configuration pass (`doc/verification.rst`,
ECO 1).

## Release 1.2

Release 1.2 takes back hold buffers, clock insertion and power at both
levels without giving up margin. Its release run is R8 (`runs/R8.rst`):
`make signoff` in a fresh clone of 08abd61 with an empty build folder and
the locked files beside it, 7 threads, 13:43 to 16:44 (3 h 01 min), beside
release run R7 for its first two hours.

**Release 1.2 is signed off at both levels by that one run.** Verdicts of R8:

- `ibc_slice`: SIGNOFF PASS (29 checks passed).
- `ibc_top`: SIGNOFF PASS (30 checks passed, `levels` and the power goal
  among them).
- Flat timing across both levels: setup and hold met in func, mbist and
  shift at SS and FF (+8.9 ps setup at SS, +4.5 ps hold at FF).
- Power: slice 51.32 mW, top 218.48 mW with the slices, both below release
  1.1 (51.39 and 219.06 mW).
- The slices' budget check passes in func and mbist.

Release run R7 (`runs/R7.rst`), `make signoff` of a7d1898 (R6's flow with
the corrected fault script), started before R8, 12:45 to
15:35 at 8 threads, also signed off both levels in one run; its final
layouts are byte for byte R6's. Release run R6 (c662cf9) had signed off the
top only in a second sign-off, after our fault script failed in the run.

Two of the project's own checks fail in R8, and are listed below and in
`signoff/pending`: `make targets` (the top's hold buffers and the register
spreads) and the clock-slew part of `make flat-timing`.

What changed since release 1.1:

- The scan chains are reordered after the clock tree by clock arrival
  (`flow/common/scan_order.tcl`); scan shift hops were 3,122 of the
  slice's 3,581 and 2,861 of the top's 4,328 hold endpoints (run A1).
- Both tree stages balance the clock-gate branches against the free
  registers and split long nets of leaf buffers
  (`flow/common/clock_balance.tcl`); the slice's root buffers stand at its
  `clk` pin and its tree is built to 40 ps.
- The top's tree stage sizes each tree driver up while a pin that it drives
  is over 40 ps at SS, and moves each leaf parent halfway from its driver to
  its leaf buffers (runs T12, T13).
- The top's flow holds every slice input to its budget after the slice's
  clock pin and mean register arrival (flow only, run B1); R6 had missed it
  on `job_data` into `u_slice_nw` by 18.2 ps.
- The tree builder adds no dummy loads at either level; they drew 0.24 mW
  of the slice's clock power (run P2). The slice's global-route stage
  recovers power by sizing down cells with slack, then repairs slew and
  setup again (runs P2, R5, S14).
- The slice's stitching buffers every `scan_in` port and drives the
  `scan_en` and `test_mode` trees from a BUFx12f at their root (a449b87,
  after R3's electrical failures).
- The slice's SDC holds every output 35 ps inside its budget (specification,
  Port budgets of the slice).
- `make targets` judges the insertion budget, the register spread and the
  hold buffers; flat timing reads the clock slew at every tree pin at TT;
  the slices' budget check judges both sides of each split. Each failed on
  R2's databases.

Open, in `signoff/pending`, each with its cause and attempts:

- The top's hold buffers: 1,908 against a target of 1,500 (R6 2,005, R2
  4,655).
- Register spread at SS: 101.2, 157.1 and 167.5 ps against 70, 90 and 110
  ps. R6 and R7 read 101.2, 120.3 and 148.5 ps: T13's tree changes moved
  the spine's earliest register from 353.2 to 332.4 ps (R2: 137.0, 161.9,
  189.5).
- Flat clock slew: 18 tree pins over 60 ps at TT (R6 67, R2 179). 14 are in
  the spine, on `u_pred_return`'s entry clocks, whose routed nets read up to
  83.1 ps where the tree stage's estimate read 49 ps. Two each are in
  `u_slice_nw` and `u_slice_ne`, behind their `clk` pins, which the top's
  tree in R8 drives from buffers further away than in R6 (75 um on
  `u_slice_nw`).

Weaknesses read in R8 and left: the top's side of `row_valid` into the spine
has 1.4 ps of its budget, since the flow holds only the slices' inputs to
their budgets; the top's spine power rose by 0.11 mW with the tree changes.

The own checks that pass in R8: four-state simulation, scan shift through
every chain of both levels, collar proof, scan-input proof, BIST on both
final netlists, hand-off views, the slices' budgets, test note and pin
table. Sign-off's DRC passed on its own draw and on two more draws of each
level's R8 databases (`--only drc`, seeds 3 and 4 for the slice, whose
layout R6's seeds 1 and 2 had drawn already, and seeds 1 and 2 for the
top). CI passed 11 of 11 in a fresh clone with an empty HOME on 08abd61
(891 s, beside release run R8); the commits after it change records and
documents.

Release runs R4 (b7aa17d) and R5 (ebb5c58) were stopped: R4 carried no power
change, and R5's slice failed electrical on slews that power recovery had
left (`runs/R5.rst`). R3 (c40de15) was not signed off (`runs/R3.rst`).

## Release 1.1

Release 1.1, the release before 1.2, is commit 334aeae. Its figures all come from run R2: `make
signoff` in a fresh clone with an empty build folder, 8 threads, from 18:31
to 21:53 (3 h 22 min of wall time with the cuts). The run was cut twice to
take commits and resumed by content; `runs/R2.rst` lists each cut and what
reran.

**Both levels are signed off.** Verdicts of R2:

- `ibc_slice`: SIGNOFF PASS (28 checks passed).
- `ibc_top`: SIGNOFF PASS (29 checks passed, `levels` among them).
- Flat timing across both levels (`make flat-timing`): setup and hold met in
  func, mbist and shift at SS and FF.
- The project's own scripts passed: four-state simulation, scan shift
  through every chain of both levels, BIST collar proof, scan-input proof,
  targets, BIST on the final netlists of both levels, the hand-off views with
  their Liberty check, the slices' budgets, and the generated test note and
  pin table. Each result is in `runs/R2.rst` and `runs/R2/`.

The checks added since (targets' clock items, flat clock slew, both sides of
the slices' budgets) fail on R2's databases: R2's insertion was 2.7 ps over
the slice's budget and 11.4 ps over the slice pins' budget, flat timing
reads 179 clock tree pins over 60 ps at TT, and the slice side of `row_data`
on `u_slice_se` reads -1.5 ps. The top's ECO stage can put delay cells on
hold endpoints (`flow/top/eco_hold.tcl`), but its routing part has not been
seen to finish (run T04); R1, R2 and R3 needed none.

Release 1.0 (commit c257f78, run R1) was not signed off: the top failed its
clock slew and gate-level runs, and the slices' budgets failed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA
(`sta`), KLayout, Verilator and Icarus Verilog, all on the path. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the slice and the top through placement with their
constraint and floorplan checks, the command's early checks on both placed
databases, and the project's checks that read placed databases.

From a clean checkout:

    make final-slice views-slice   # the slice to GDS and its views for the top
    make gds-top                   # the top to GDS
    make signoff                   # both, then sign-off, flat timing and every own check (about 3 hours on 8 threads)
    make flat-timing               # flat timing across both levels on the final databases
    make eco1                      # ECO 1 on the routed top: patched copy, resynthesis, ECO database and GDS
    make eco1-checks               # the project's own checks on the ECO's database
    make handoff                   # hand-off views of release 1.3 (ECO 1); RELEASE=1.2 for release 1.2's

`make checks` runs the project's checks on built databases. Each stage reruns
only when the content of its inputs changes. `build/` is local and never
committed.
