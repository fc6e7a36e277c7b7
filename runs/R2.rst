Run R2: make signoff from a clean checkout, both levels signed off
==================================================================

``make signoff`` ran in a fresh clone of this repository with an empty build
folder, 8 threads, on this machine. It builds both levels to GDS from the
committed files, runs the sign-off command at both levels, flat timing, the
project's own checks, the hand-off views, the slices' budgets and the
generated documents (``scripts/signoff.sh``).

The run was cut and resumed twice, each time between stages or steps, after
a ``git pull`` in the clone. Every stage reran only where the content of its
inputs had changed; the sign-off and check steps of ``scripts/signoff.sh``
rerun on every call.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what ran, and why it was cut
   * - 18:31
     - c395bce
     - the slice from synthesis to GDS and its views (2,963 s), its sign-off
       (SIGNOFF PASS), and the top up to its clock tree stage. Cut at 19:52
       to take commit 6a83b73 (a port buffer after each scan output gate),
       after the partial sign-off of the dev build T08 failed electrical on
       the scan_out ports.
   * - 19:52
     - 6a83b73
     - the top from its scan stitching stage to GDS (3,164 s), the slice's
       sign-off again (PASS), the top's sign-off (below), flat timing and the
       first own checks. Cut at 21:09, since the top failed only on its two
       pending rows, under which nothing failed any more.
   * - 21:11
     - 334aeae
     - the two pending rows removed; every sign-off and check step again on
       the same databases (the build stages were up to date by content).
       Ended at 21:53 with "every step passed".

Wall time from the first start to the end: 3 h 22 min, with the two cuts.

Slice (S09)
-----------

The RTL of commit 0d18af7: the slice's checks (window, search control,
BIST collar) arm at the fourth consecutive low reset edge, and the slice's
``row_valid`` has 720 ps outside it. Synthesis gave 47,017 cells (R1:
46,965). Hold repair after the tree inserted 3,900 hold buffers; detailed
route 2,080 s, 0 violations; the ECO swapped 12 cells to their other
threshold voltage. Sign-off (``R2/slice_signoff.txt``):

::

  SIGNOFF PASS ibc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=47017 die_area_um2=17819
    core_area_um2=17532 cell_area_um2=6957.6 wire_length_um=2.7692e+05 power_mw=51.389 period_ns=0.943
    setup_slack_ns=0.004219 hold_slack_ns=0.007187 timed_endpoints=38966 exceptions=5 excepted_endpoints=0

Clock slew at TT 53.1 ps (limit 60), static IR drop 0.16% (1.1 mV), 52,213
placed cells. ``lock`` is not applicable in the clone, which has no copy of
the locked limits beside it; the checkout that lands compares them (``make
ci``).

Top (T09)
---------

The tree stage moved 4 registers off branch nets and split 7 leaves whose
registers spanned more than 40 um (three on ``u_job_ctrl``'s gated clock, of
95.0, 88.3 and 43.5 um, one of them split again), then moved 6 leaf buffers
to their registers. The scan stitching stage gated all 96 ``scan_out`` ports
with ``scan_en``, each through a port buffer. Hold repair after the tree
inserted 4,541 hold buffers. Global route: setup +15.3 ps, hold +15.1 ps,
31,369 cells, 4,300.8 um2. Detailed route 2,634 s, 0 violations. ECO: 37
cells swapped, no cell added; own extraction setup +20.2 ps, hold +3.7 ps.

Sign-off at the top, last call (``R2/top_signoff.txt``):

::

  SIGNOFF PASS ibc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=16851 die_area_um2=91357
    core_area_um2=90044 cell_area_um2=4212 wire_length_um=4.6195e+05 power_mw=219.06 period_ns=0.943
    setup_slack_ns=0.020181 hold_slack_ns=0.003713 timed_endpoints=34214 exceptions=7 excepted_endpoints=160

Clock slew at TT 33.9 ps (R1: 101.0 ps), port skew 48.5 ps, static IR drop
1.09% (7.7 mV), gatesim 24 of 24, ``levels`` passed on the slice's PASS with
the same RTL and GDS. In the second segment the same databases had read
SIGNOFF FAIL only on the pending rows, with everything under them passing:

::

  fail pending/*: nothing fails under the pending row ibc_top:gatesim: remove the row
  fail pending/slew/*/TT: nothing fails under the pending row ibc_top:clocks:slew/*/TT: remove the row

The sign-off's drc ran on 189 of the top's 945 windows and 39 of the
slice's 195, the command's own draw; no other draw (``--seed``) was run.

Flat timing and the project's checks
------------------------------------

Flat timing across both levels meets setup and hold in every mode at SS and
FF: worst setup +7.7 ps at SS (func and mbist), worst hold +3.7 ps at FF,
+16.6 ps on paths that cross a slice boundary at FF, in shift too
(``R2/flat_summary.txt``).

Four-state simulation, scan shift through every chain of both levels (with
every ``scan_out`` low while ``scan_en`` is low at the top), the collar
proof, the scan-input proof, targets, BIST on the final netlists (18 BIST
results, 2,583 cycles each), the hand-off views and the slices' budgets
passed; ``R2/own_checks.txt`` has their lines. The slices' budgets pass in
func and mbist (``R2/slice_budgets_func.txt``): the slices' ``scan_out``
pins are no longer timed in these modes, and ``row_valid`` uses 693.3 ps of
its 720 ps. The pending row ``slice_budgets`` leaves with this run. The
slice's side of ``row_data`` reads -1.5 ps in that split on ``u_slice_nw``
while the flat path through it has 218.6 ps (see the integration notes).

The targets script reads the slice's register insertion at 185.7 to
322.7 ps and the top's slice pins at 175.9 to 221.4 ps; both exceed the
specification's insertion budget (320 and 210 ps), which no script checks.
The slice pin table was generated again from this run's databases; the
test note's tables came out unchanged.

Not run in R2: the top's delay-cell ECO path (no endpoint needed it), a
second draw of DRC windows, and the four-state simulation on the netlists.
