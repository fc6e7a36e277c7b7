# Doonerak-IBC

Doonerak-IBC is the intra template-matching and block-vector prediction unit
of a video decoder. For one block at a time it searches a 64 x 192 window of
reconstructed luma for the best template match (512 positions for a template
block, a 9 x 9 refinement around the decoded vector for a block-copy block),
predicts block vectors from its neighbors and a 16-entry history, and returns
the prediction one 16-sample row a cycle. It is four hardened slices
(`ibc_slice`, each with four 256x128 SRAMs and six SAD columns) around a
spine (`ibc_top`), in ASAP7 at 1.06 GHz, with memory BIST and scan.

![Top level after routing, run R1 (T06)](runs/pictures/ibc_top_routed.png)

The specification is in `doc/spec.rst` and the ports, packets and registers
in `doc/interface.rst`. The review of the plan is `doc/design_review.rst`,
the verification record `doc/verification.rst`, the test note
`doc/test_note.rst` and the integration notes `doc/integration.rst`.

## Targets and results

Figures come from run R1, one `make signoff` from a clean checkout (record
`runs/R1.rst`; slice layout S08, top layout T06, commit c257f78), unless
another run is named.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C, 943 ps | setup met | slice +8.3 ps, top +14.7 ps (sign-off); flat across both levels +4.1 ps | R1 |
| hold at FF (and SS) | met in every mode | slice +4.5 ps, top +10.3 ps (sign-off); flat +4.5 ps at FF, +15.9 ps at SS | R1 |
| scan shift hold across slice boundaries at FF | met | flat, shift: +4.5 ps (register to register), +22.3 ps across slices | R1 |
| 16x16 template block | at most 480 cycles | 479 | R1, bench `test=workload` |
| BIST result | within 3,000 cycles | 2,583, on RTL and on the final netlists of both levels | R1, bench and `make bist-netlist` |
| cells | about 26,000 a slice, 14,000 top | 46,965 a slice synthesized, 52,294 placed; top 16,851 synthesized, 28,438 placed | R1 |
| slice utilization | 53% | floorplan sized at 53%; routed 58.5% (see below) | R1 |
| outline | about 1.3 : 1 | 346.5 x 263.5 um, 1.315; 91,300 um2 (goal at most 92,500) | R1 |
| channels between slices | at most 12 um | 10.78 um | R1 |
| SLVT share | at most 28% of cells | slice 17.1%, top 13.1%, all levels 16.6% | R1 |
| scan chains | at most 500 flops | slice 20 chains of 296 to 305; spine 16 chains of 293 to 352, three of them the pass-through's own | R1 |
| clock slew at TT | at most 60 ps | slice 45.3 ps; top 101.0 ps on 6 register pins (open) | R1 |
| static IR drop | 1.0% slice, 1.5% top, of 2.5% | slice 0.27%, top 1.12% (7.8 mV) | R1 |
| routing, DRC, LVS | clean | clean at both levels (DRC on the windows that the command drew: 39 of 195 in the slice, 189 of 945 at the top) | R1 |
| power (workload) | | slice 51.5 mW, top 219.7 mW with the slices | R1 |

Slice utilization: the specification sets 53%, and the floorplan sizes the
core so that the synthesized cells with their scan flops fill 53% of it
(less the SRAMs and their halos). On the routed slice of R1 the cells fill
58.5%: the netlist's own cells 53.2% (resized by repair), hold cells 3.5%,
other repair buffers 1.2% and the clock tree 0.6% (`make targets`, from the
final database).

## Release 1.0

Release 1.0 is commit c257f78. Its figures all come from run R1: `make
signoff` in a fresh clone with an empty build folder, 8 threads, from 13:40
to 16:45 (3 h 5 min of wall time with the cuts). The run was cut three times
between stages to take commits and resumed by content; `runs/R1.rst` lists
each cut and what reran. The commits after c257f78 hold records and
documents, the pending list, and one flow change that R1 did not run:
1f7e17d, in the top's clock tree stage (see the open items).

**The design is not signed off.** Verdicts of R1:

- `ibc_slice`: SIGNOFF PASS (28 checks passed).
- `ibc_top`: SIGNOFF FAIL. 27 checks passed; failed: clocks (slew at TT on
  six registers); open: gatesim.
- Flat timing across both levels (`make flat-timing`): setup and hold met in
  func, mbist and shift at SS and FF.
- The project's own scripts passed: four-state simulation, scan shift
  through every chain of both levels, BIST collar proof, scan-input proof,
  targets, BIST on the final netlists of both levels, the hand-off views with
  their Liberty check, and the generated test note and pin table. The slices'
  budgets failed (below). Each result is in `runs/R1.rst` and `runs/R1/`.

Open, each in `signoff/pending` with its figure and cause:

- `ibc_top:gatesim`: the top's gate-level runs stop at 0 ns on the slice
  collar's own check (`a_select_idle`), which is not yet armed by reset as the
  other slice checks now are. Arming it changes the slice netlist, so it waits
  for the next slice rebuild.
- `ibc_top:clocks:slew/*/TT`: 101.0 ps on six register clock pins that the
  tree builder hung on nets driving clock buffers. Commit 1f7e17d moves such
  registers to the nearest leaf buffer after the tree. Run T07, outside R1,
  built the top with it: no register on a branch net, but 75.5 ps on 8 pins
  where one leaf of `u_job_ctrl`'s gated clock serves registers 90 um apart,
  and setup -0.3 ps on one `scan_out` path (`runs/T07.rst`). Three attempts
  at this item have now missed, each at another cause.
- `slice_budgets` (own script): the top uses 647.7 to 669.4 ps of the
  slice's 500 ps on the `scan_out` pins, which are timed in func and mbist
  though they carry chain data only in shift, and 669.9 and 700.9 ps of
  650 ps on `row_valid` of two copies. The slices leave 77 to 83 ps on their
  side, so flat timing meets, but the split of the budget is broken.

Closed with R1: flat timing across both levels (the views were 8 to 86 ps
long and the flat analysis lost every boundary wire; both fixed, run T05),
the top's IR drop (2.36% on T04, 1.12% now), the top's scan hold endpoint,
the slow gated clock of `u_job_ctrl`, the BIST fail path (bench runs with
failing macros), the seven slice mutant survivors (three caught by new
tests, four with written arguments in the verification record), and `make
signoff` run whole from a clean checkout.

Known weaknesses, not open against a check:

- The top's ECO stage can put delay cells on hold endpoints that its
  threshold swaps leave (`flow/top/eco_hold.tcl`), but its routing part has
  not been seen to finish: on T04's one endpoint the detailed router was
  stopped in its second pass after 42 minutes. R1 needed no delay cell.
- Flat timing reads 104 to 110 ps of slew at each slice's root clock buffer,
  which sits 71 um from the slice's `clk` pin (run T05). No check reads that
  slew across the levels.
- Hold repair at the top adds about 4,500 cells, mostly between registers
  behind clock gates and registers on the free tree inside the spine units
  (run T05 record).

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
