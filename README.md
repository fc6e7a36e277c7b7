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

Figures come from run R2, one `make signoff` from a clean checkout (record
`runs/R2.rst`; slice layout S09, top layout T09; its last segment ran at
commit 334aeae), unless another run is named.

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

## Release 1.1

Release 1.1 is commit 334aeae. Its figures all come from run R2: `make
signoff` in a fresh clone with an empty build folder, 8 threads, from 18:31
to 21:53 (3 h 22 min of wall time with the cuts). The run was cut twice to
take commits and resumed by content; `runs/R2.rst` lists each cut and what
reran. The commits after 334aeae hold records, documents, pictures and the
emptied pending list; no flow, constraint or RTL file changed.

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

Nothing is open in `signoff/pending`. Closed with R2:

- The top's gate-level runs: the slice's checks (window, search control,
  BIST collar) are armed at the fourth consecutive low reset edge, since a
  random start can leave the spine's reset registers in front of the slices
  low for two edges (RTL change 0d18af7, reason in the commit).
- The top's clock slew (101.0 ps in R1): the tree stage splits a clock leaf
  whose registers span more than 40 um at the widest gap between them
  (c395bce), after three earlier attempts at other causes (runs T05, T06,
  T07). Dev build T08 and R2 pass.
- The slices' budgets: every `scan_out` port is held low while `scan_en` is
  low by a gate at the pin, so no path runs from a chain end to the west
  edge in func and mbist, and `row_valid` has 720 ps outside the slice
  (650 before), since it selects the spine's 168-bit row mux.

Known weaknesses, not open against a check:

- The specification's insertion budget is exceeded in R2 by 2.7 ps at the
  slice's latest register (322.7 of 320 ps) and by 11.4 ps at the latest
  slice clock pin of the top (221.4 of 210 ps). No script checks it; clock
  checks, port skew and flat timing pass.
- The slices' budget split reads -1.5 ps on the slice's side of `row_data`
  on `u_slice_nw` (the flat path through it has 218.6 ps); the budget script
  judges only the top's side.
- The top's ECO stage can put delay cells on hold endpoints that its
  threshold swaps leave (`flow/top/eco_hold.tcl`), but its routing part has
  not been seen to finish: on T04's one endpoint the detailed router was
  stopped in its second pass after 42 minutes. R1 and R2 needed no delay
  cell.
- Flat timing reads 104 to 110 ps of slew at each slice's root clock buffer,
  which sits 71 um from the slice's `clk` pin (run T05). No check reads that
  slew across the levels.
- Hold repair at the top adds about 4,500 cells, mostly between registers
  behind clock gates and registers on the free tree inside the spine units
  (run T05 record).
- Sign-off's DRC ran on the windows that the command drew (189 of 945 at the
  top, 39 of 195 in the slice); no other draw was run.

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
