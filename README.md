# Doonerak-IBC

Doonerak-IBC is the intra template-matching and block-vector prediction unit
of a video decoder. For one block at a time it searches a 64 x 192 window of
reconstructed luma for the best template match (512 positions for a template
block, a 9 x 9 refinement around the decoded vector for a block-copy block),
predicts block vectors from its neighbors and a 16-entry history, and returns
the prediction one 16-sample row a cycle. It is four hardened slices
(`ibc_slice`, each with four 256x128 SRAMs and six SAD columns) around a
spine (`ibc_top`), in ASAP7 at 1.06 GHz, with memory BIST and scan.

![Top level after routing, release run R11](runs/pictures/R11_ibc_top_routed.png)

The specification is in `doc/spec.rst` and the ports, packets and registers
in `doc/interface.rst`. The review of the plan is `doc/design_review.rst`,
the verification record `doc/verification.rst`, the test note
`doc/test_note.rst` and the integration notes `doc/integration.rst`.

## Targets and results

Figures come from run R11, the release 1.2.1 run: `make signoff` in the
working checkout at commit 26e197e, 8 threads, with the build folder holding
every stage whose inputs had not changed since run R10 (record
`runs/R11.rst`, excerpts in `runs/R11/`). R10 (`runs/R10.rst`) built both
levels from a clean checkout of ce4b644; R11 adds the top's clock ECO and
hold-cell trim on R10's routed top. The slice is byte for byte release 1.2's
(run R8), so its figures are R8's. R10's and R8's top figures are beside
them. The commits after 26e197e change records and documents only.

| target | specification | measured (R11) | R10 | R8, release 1.2 |
|---|---|---|---|---|
| clock, SS 0.63 V 100 C, 943 ps | setup met | slice +11.8 ps, top +20.8 ps (sign-off); flat across both levels +11.2 ps | top +18.6, flat +11.2 ps | top +26.8, flat +8.9 ps |
| hold at FF (and SS) | met in every mode | slice +7.5 ps, top +8.3 ps (sign-off); flat +6.6 ps at FF, +7.9 ps at SS | top +10.2, flat +6.6 and +9.6 ps | top +12.5, flat +4.5 and +12.5 ps |
| scan shift hold across slice boundaries at FF | met | flat, shift: +6.6 ps (register to register), +34.4 ps across slices | same | +4.5, +25.0 ps |
| 16x16 template block | at most 480 cycles | 479 (bench `test=workload`) | same | same |
| BIST result | within 3,000 cycles | 2,583, on RTL and on the final netlists of both levels | same | same |
| cells | about 26,000 a slice, 14,000 top | 47,017 a slice synthesized, 49,509 placed; top 16,480 synthesized, 25,076 placed | top 25,084 placed | top 16,851 and 25,507 |
| cell area | | slice 6,671.1 um2, top 3,884.3 um2 | top 3,885.1 um2 | top 3,910.0 um2 |
| slice utilization | 53% | floorplan sized at 53%; routed 56.0% (`make targets`) | same | same |
| outline | about 1.3 : 1 | 346.7 x 263.5 um, 1.316; 91,357 um2 (goal at most 92,500); slice 17,819 um2 (goal at most 18,000) | same | same |
| channels between slices | at most 12 um | 10.78 um | same | same |
| SLVT share | at most 28% of cells | slice 15.3%, top 15.2%, all levels 15.2% | top 15.1%, all 15.2% | top 14.2%, all 15.1% |
| scan chains | at most 500 flops | slice 20 chains of 296 to 305; spine 16 chains of 293 to 352, three of them the pass-through's own | same | same |
| clock slew at TT | at most 60 ps | sign-off, register clock pins: slice 51.0 ps, top 28.6 ps; flat, every tree pin: 10 spine pins over 60 ps (at most 80.2 ps), none in the slices | flat 20 spine pins over (at most 81.5 ps) | top 31.3 ps; flat 18 pins over (at most 83.1 ps), 4 of them in two slices |
| static IR drop | 1.0% slice, 1.5% top, of 2.5% | slice 0.21%, top 1.02% | top 1.02% | top 1.09% |
| routing, DRC, LVS | clean | clean at both levels (DRC on the windows that the command drew: 348 of the top's 945 over R11's draw and two more; the slice's 128 of 195 over its draws since R6) | clean | clean |
| power (workload) | below release 1.1 (goal) | slice 51.32 mW, top 218.53 mW with the slices (goal at most 219.05) | top 218.52 mW | top 218.48 mW |
| hold buffers | slice at most 2,000, top at most 1,500 | slice 1,408, top 1,904 | top 1,912 | top 1,908 |
| clock insertion at SS | slice registers at most 320 ps from its pin; slice pins at most 210 ps from the top's port | 297.1 ps; 205.6 ps (`u_slice_nw`) | 297.1 ps; 210.5 ps | 297.1 ps; 202.8 ps |
| register clock spread at SS | slice 70, spine 90, both levels 110 ps | 101.2, 112.8, 152.8 ps | 101.2, 112.8, 157.7 ps | 101.2, 157.1, 167.5 ps |
| slice port budgets, both sides of every split | met, every input timed but the test controls | met; thinnest +12.2 ps (slice's side of `pick_data`, `u_slice_ne`); `bist_sel` +183.7 ps on the top's side | met; `bist_sel` +183.8 ps | `bist_sel` not timed; thinnest +1.4 ps |

## Release 1.2.1

Release 1.2.1 is release 1.2 with the following changes. The slices are
unchanged, and the top was laid out once from all of them.

- Reset entry. `cmd_ready`, `rec_ready`, `pred_valid`, `bv_valid` and
  `rsp_valid` had stayed high in the cycle after the first edge that samples
  `rst_n` low, so a word, a packet, a row or a vector could transfer at the
  second low edge. They are now gated with the pin register of `rst_n`, as
  `test_mode` gates them. The bench judges every ready and valid from the
  cycle after the first low edge and offers traffic into the second one at
  every reset. It fails 11 of its 12 runs on release 1.2's RTL and passes
  all of them on this one (`doc/verification.rst`).
- `bist_sel` into the slices is timed at full clock in func and mbist at the
  top and in flat timing. Only the collar select registers inside the slices
  are held by case analysis. It meets with 183.7 ps or more on the top's side
  and 163.4 ps on the slice's (R11).
- The slices' budget check fails on a pin group that is not timed, unless it
  is a static test control (`scan_en`, `test_mode`, the scan ports). Run with
  release 1.2's top SDC it fails on `bist_sel` in each copy.
- CI's constraint check of the placed slice and top fails on any of its
  three modes. Before, only the shift pass decided.
- The slice's sign-off lists only bits 0 and 1 of `return_last_q` as
  retimed, and gives `row_valid` 720 ps outside the slice, as the
  specification does.
- The interface document states which words a reset loses, when the
  readies rise after reset, the rates, the barrier's edge, the receivers
  that must not wait for `rec_ready`, and what BIST leaves.

- The top's layout ends with two ECO stages on the routed database
  (`flow/top/eco_clock.tcl`, `flow/top/eco_trim.tcl`). Nine clock buffers
  go to their SLVT twins, which moves no wire: the one ahead of
  `u_slice_nw/clk`, which R10 put 0.5 ps over its 210 ps, and the drivers
  of the eight clock nets with a sink over 60 ps at SS. Eight hold cells
  that the routed timing no longer needs (over 50 ps to spare each) come
  out and their nets are routed again.

**Is the design signed off?** Not in the requirements' sense, which asks
for SIGNOFF PASS at every level from one run and every project script
passing. Run R11 gives SIGNOFF PASS at both levels, but two of the
project's own scripts fail.

Verdicts of R11:

- `ibc_slice`: SIGNOFF PASS (29 checks passed).
- `ibc_top`: SIGNOFF PASS (30 checks passed, `levels`, `routing` and the
  power goal among them).
- Flat timing across both levels: setup and hold met in func, mbist and
  shift at SS and FF (+11.2 ps setup at SS, +6.6 ps hold at FF).
- The project's own checks that pass: four-state simulation, scan shift
  through every chain of both levels, collar proof, scan-input proof, BIST
  on both final netlists, hand-off views, the slices' budgets, test note and
  pin table.

The misses, each listed in `signoff/pending`:

- `make targets` fails on four items:
  - top hold cells: 1,904, against at most 1,500 (R10 1,912, R8 1,908);
  - slice register spread at SS: 101.2 ps, against at most 70 ps;
  - spine register spread at SS: 112.8 ps, against at most 90 ps;
  - spread across levels: 152.8 ps, against at most 110 ps (R10 157.7).
- The clock-slew part of `make flat-timing` fails: 10 spine pins over 60
  ps at TT, at most 80.2 ps (R10 20 pins and 81.5 ps, R8 18 pins and 83.1
  ps). Seven are on the root net of `u_pred_return`'s entry clock
  `g_entry[4]`, two on `u_job_ctrl/job_clk`'s root net, and one,
  `clkbuf_leaf_107_clk_regs/A`, reads 60.0 ps.

The latest slice `clk` pin is back within its budget: 205.6 ps (R10 210.5).
Two figures end slightly worse than R10's: the top's hold at sign-off,
+8.3 ps against +10.2 ps on the same input path, whose reference register
at the mean clock arrival moved with the swaps, and power, 218.53 against
218.52 mW. None of the top's hold cells is on a `bist_sel` path.

Run R10 (`runs/R10.rst`, ce4b644, clean checkout, 8 threads) laid out both
levels of release 1.2.1 before the ECO stages and signed off both, with
five target items and 20 flat clock-slew pins failing. Run R9, the same
commit at 7 threads, was stopped: at 7 threads the slice came out different
from R8's from detailed placement on, and missed hold by 1.2 ps at FF on
one scan path (`runs/R9.rst`). At 8 threads the slice is R8's byte for
byte. CI passed 12 of 12 in a fresh clone with an empty HOME on 26e197e
(1,528 s, beside R11, over the 20-minute aim) and on 092b278 (1,040 s). A
rebuild of the top from synthesis in a fresh clone gives R11's final
database, netlist and DEF byte for byte (`runs/R11.rst`).

## ECO 1 (release 1.3), deferred

ECO 1 makes a `REG_WRITE` to `BLOCK_COUNT` set it to 0 and has `ID` read
0x1BC106 (`doc/interface.rst`, Registers). It is deferred and is not part
of `make signoff`. `eco/eco1/` keeps its RTL, model and testbench patches,
which `make eco1-src` applies to a copy in `build/eco1/src`, and CI runs the
ECO configuration's lock, design and bench on that copy. Its layout scripts
(`make eco1`: eleven gates placed by name on the routed top, the touched nets
routed against the others held, `signoff/ibc_top_eco1.toml` with its
`[frozen]` table) run on release 1.2's top with the scripts of commit
f459fd2. They were not run on release 1.2.1's top, whose cells and nets
have other names.

ECO 1 is not signed off. Run E1 (`runs/E1.rst`) made it on release 1.2's
top: SIGNOFF FAIL with 27 checks passed, 11 cells added and 32 nets routed
again; `routing` and `drc` failed on 9 corner-spacing markers between new
wires and held ones, whose fix has not been run. These items stay open in
`signoff/pending`.

## Release 1.2

Release 1.2 takes back hold buffers, clock insertion and power at both
levels without giving up margin. Its release run is R8 (`runs/R8.rst`):
`make signoff` in a fresh clone of 08abd61 with an empty build folder and
the locked files beside it, 7 threads, 13:43 to 16:44 (3 h 01 min), beside
release run R7 for its first two hours.

Both levels reach SIGNOFF PASS in that one run, but two of the project's
own checks fail (below), so release 1.2 is not signed off in the
requirements' sense. Verdicts of R8:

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

Two of the project's own checks fail in R8, and are listed below:
`make targets` (the top's hold buffers and the register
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

Open at release 1.2, each with its cause and attempts (the rows in
`signoff/pending` now give R10's figures):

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
    make handoff                   # hand-off views of release 1.2.1 into build/handoff

`make checks` runs the project's checks on built databases. Each stage reruns
only when the content of its inputs changes. `build/` is local and never
committed.
