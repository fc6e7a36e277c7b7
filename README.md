# Doonerak-IBC

Doonerak-IBC is the intra template-matching and block-vector prediction unit
of a video decoder. For one block at a time it searches a 64 x 192 window of
reconstructed luma for the best template match (512 positions for a template
block, a 9 x 9 refinement around the decoded vector for a block-copy block),
predicts block vectors from its neighbors and a 16-entry history, and returns
the prediction one 16-sample row a cycle. It is four hardened slices
(`ibc_slice`, each with four 256x128 SRAMs and six SAD columns) around a
spine (`ibc_top`), in ASAP7 at 1.06 GHz, with memory BIST and scan.

![Top level after routing, run R2 (T09)](runs/pictures/ibc_top_routed.png)

The specification is in `doc/spec.rst` and the ports, packets and registers
in `doc/interface.rst`. The review of the plan is `doc/design_review.rst`,
the verification record `doc/verification.rst`, the test note
`doc/test_note.rst` and the integration notes `doc/integration.rst`.

## Targets and results

Figures come from run R2, release 1.1, one `make signoff` from a clean
checkout (record `runs/R2.rst`; slice layout S09, top layout T09; its last
segment ran at commit 334aeae), unless another run is named. The release 1.2
run R3 is below; it was not signed off.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 943 ps | setup met | slice +4.2 ps, top +20.2 ps (sign-off); flat across both levels +7.7 ps | R2 |
| hold at FF (and SS) | met in every mode | slice +7.2 ps, top +3.7 ps (sign-off); flat +3.7 ps at FF, +15.3 ps at SS | R2 |
| scan shift hold across slice boundaries at FF | met | flat, shift: +3.7 ps (register to register), +16.6 ps across slices | R2 |
| 16x16 template block | at most 480 cycles | 479 | R2, bench `test=workload` |
| BIST result | within 3,000 cycles | 2,583, on RTL and on the final netlists of both levels | R2, bench and `make bist-netlist` |
| cells | about 26,000 a slice, 14,000 top | 47,017 a slice synthesized, 52,213 placed; top 16,851 synthesized, 28,324 placed | R2 |
| slice utilization | 53% | floorplan sized at 53%; routed 58.4% (see below) | R2 |
| outline | about 1.3 : 1 | 346.7 x 263.5 um, 1.316; 91,357 um2 (goal at most 92,500); slice 17,819 um2 (goal at most 18,000) | R2 |
| channels between slices | at most 12 um | 10.78 um | R2 |
| SLVT share | at most 28% of cells | slice 17.3%, top 12.9%, all levels 16.8% | R2 |
| scan chains | at most 500 flops | slice 20 chains of 296 to 305; spine 16 chains of 293 to 352, three of them the pass-through's own | R2 |
| clock slew at TT | at most 60 ps | slice 53.1 ps, top 33.9 ps | R2 |
| static IR drop | 1.0% slice, 1.5% top, of 2.5% | slice 0.16%, top 1.09% (7.7 mV) | R2 |
| routing, DRC, LVS | clean | clean at both levels (DRC on the windows that the command drew: 39 of 195 in the slice, 189 of 945 at the top) | R2 |
| power (workload) | | slice 51.4 mW, top 219.1 mW with the slices | R2 |

Slice utilization: the specification sets 53%, and the floorplan sizes the
core so that the synthesized cells with their scan flops fill 53% of it
(less the SRAMs and their halos). On the routed slice of R2 the cells fill
58.4%: the netlist's own cells 53.2% (resized by repair), hold cells 3.4%,
other repair buffers 1.2% and the clock tree 0.6% (`make targets`, from the
final database).

## Release 1.2, in progress

Release 1.2 is to take back hold buffers, clock insertion and power at both
levels without giving up margin. Its release run R3 (`runs/R3.rst`; `make
signoff` in a fresh clone, 8 threads, 02:51 to 06:05 with one cut at commit
c40de15) was **not signed off**: the slice failed two electrical items and
its power goal, and the top its power goal and, through the slice, `levels`.
Release 1.1 stays the signed-off release.

What changed since release 1.1:

- The scan chains are reordered after the clock tree by clock arrival
  (`flow/common/scan_order.tcl`). Before it, scan shift hops were 3,122 of
  the slice's 3,581 and 2,861 of the top's 4,328 hold endpoints (run A1).
- Both tree stages balance the clock-gate branches against the free
  registers and split long nets of leaf buffers
  (`flow/common/clock_balance.tcl`); the slice's root buffers stand at its
  `clk` pin and its tree is built to 40 ps.
- The slice's SDC holds every output 35 ps inside its budget, so that the
  slice side of the budget split is met (specification, Port budgets of the
  slice).
- `make targets` judges the insertion budget, the register spread and the
  hold buffers; flat timing reads the clock slew at every tree pin at TT;
  the slices' budget check judges both sides of each split. Each failed on
  R2's databases.

| figure | R3 | R2 |
|---|---|---|
| hold buffers, slice / top | 1,418 / 2,108 (targets 2,000 / 1,500) | 4,018 / 4,655 |
| placed cells, slice / top | 49,744 / 25,884 | 52,213 / 28,324 |
| cell area, slice / top | 6,714.6 / 3,952.3 um2 | 6,957.6 / 4,212.0 um2 |
| power, slice / top with slices | 51.69 / 220.02 mW (goal: below R2) | 51.39 / 219.06 mW |
| setup, hold at sign-off, slice | +7.6 / +3.8 ps | +4.2 / +7.2 ps |
| setup, hold at sign-off, top | +31.0 / +5.2 ps | +20.2 / +3.7 ps |
| flat timing, setup at SS / hold at FF | +15.6 / +3.8 ps | +7.7 / +3.7 ps |
| slice latest register from its pin (budget 320 ps) | 293.7 ps | 322.7 ps |
| latest slice pin from the top's port (budget 210 ps) | 215.9 ps | 221.4 ps |
| register spread at SS, slice / spine / both (targets 70 / 90 / 110) | 93.5 / 123.7 / 152.8 ps | 137.0 / 161.9 / 189.5 ps |
| clock tree pins over 60 ps at TT (flat) | 94 (slices 65.7 ps, spine 98.3 ps at most) | 179 |

Open in `signoff/pending`, each with its cause:

- Slice electrical: `scan_in[4]` met a flop with no buffer, and one
  `scan_en` buffer saw 321.3 ps of slew. Commit a449b87 fixes both in the
  slice's scan stitching; no release run has built it yet.
- Power at both levels (goals): each slice spends 0.30 mW more. The tree
  stage's clock buffers and the longer scan hops cost more than the removed
  hold buffers saved; run P1 tried three other variants of the stage, all
  above R2.
- The top's `levels` follows the slice's verdict.
- Targets: the top's hold buffers (706 of its hold endpoints are input
  ports, bound by the budget's reference register and the derates, run A1),
  the latest slice pin, and the register spreads.
- Flat timing's clock slew: 4 leaf buffer inputs in each slice copy and 78
  in the spine above 60 ps at TT; setup and hold are met.

The slices' budgets now pass on both sides (the -1.5 ps of R2 is gone) and
the slice meets its insertion budget. Sign-off's DRC passed on three draws
of each level's R3 databases, together 83 of the slice's 195 windows and 344
of the top's 945. CI passed 11 of 11 in fresh clones with an empty HOME, of
32cd1ba (993 s) and of de93b0b (1,564 s), both beside other runs; the
commits after de93b0b change records and documents only.

## Release 1.1

Release 1.1 is commit 334aeae. Its figures all come from run R2: `make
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
    make handoff                   # hand-off views of ibc_top, after the two above

`make checks` runs the project's checks on built databases. Each stage reruns
only when the content of its inputs changes. `build/` is local and never
committed.
