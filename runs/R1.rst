Run R1: make signoff from a clean checkout (slice S08, top T06)
===============================================================

``make signoff`` ran in a fresh clone of this repository with an empty build
folder, 8 threads, on this machine. It builds both levels to GDS from the
committed files, runs the sign-off command at both levels, flat timing, the
project's own checks, the hand-off views, the slices' budgets and the
generated documents (``scripts/signoff.sh``).

The run was cut and resumed three times, each time between stages, after a
``git pull`` in the clone. Every stage reran only where the content of its
inputs had changed.

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - what ran, and why it was cut
   * - 13:40
     - d26db04
     - the slice from synthesis to GDS and its views (3,482 s). Cut after
       ``slice_build`` to take the bench's BIST fault runs, the hand-off
       targets and the top's ECO changes before their steps.
   * - 14:38
     - c40beac
     - the top's synthesis and floorplan. Cut to take the north band (commit
       18320fe), after the partial sign-off of run T05 showed the clock misses
       that it removes.
   * - 14:45
     - 18320fe
     - the top from its floorplan to GDS (3,981 s), and the slice's sign-off,
       which failed electrical only: three pins at 322.3 ps of slew at SS
       against Liberty's 320. Cut before the top's sign-off.
   * - 15:52
     - c257f78
     - the slice's ECO stage again with the slew swaps (c129862): one driver
       to SLVT, no pin over 300 ps, views byte for byte as before, so the top
       only merged the new slice GDS (19 s). Then the rest of the run.

Slice (S08)
-----------

Synthesis gave 46,965 cells (S07: 46,501), since the slice's RTL changed
with the armed checks. The flow: hold repair after the tree 403 cells,
global route setup +16.9 ps and hold +3.6 ps, detailed route 2,509 s, ECO 10
swaps (9 for setup, 1 for slew). Sign-off:

::

  SIGNOFF PASS ibc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=46965 die_area_um2=17806
    core_area_um2=17518 cell_area_um2=6958.9 wire_length_um=2.8299e+05 power_mw=51.549 period_ns=0.943
    setup_slack_ns=0.008276 hold_slack_ns=0.004539 timed_endpoints=38966 exceptions=5 excepted_endpoints=0

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it; the checkout that lands compares them (``make ci``).

Top (T06)
---------

12 leaf buffers moved to their registers, 528 stage-1 pass-through registers
and their 528 input buffers sat in the north band, and the power stage
checked 3,016 slice supply pin pieces. Hold repair after the tree added
4,568 cells. Global route: setup -1.2 ps, hold +9.7 ps, 31,483 cells,
4,308.2 um2. Detailed route 3,263 s, 0 violations. ECO: 54 cells to SLVT for
setup, 21 input and repair buffers to SLVT for slew; own extraction setup
-25.3 ps before and +7.9 ps after, hold +10.3 ps; no hold endpoint for delay
cells.

Sign-off at the top:

::

  SIGNOFF FAIL ibc_top (not signed off): 27 passed; failed: clocks; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, record
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=16851 die_area_um2=91300 core_area_um2=89987
    cell_area_um2=4219.4 wire_length_um=4.6327e+05 power_mw=219.67 period_ns=0.943 setup_slack_ns=0.014725
    hold_slack_ns=0.01028 timed_endpoints=34406 exceptions=7 excepted_endpoints=160

Slack, electrical, IR drop (1.12%, 7.8 mV, VDD and VSS over their 16 M9
straps), drc, lvs, routing and ``levels`` (the slice's PASS on the same RTL
and GDS) passed. Two items did not:

- clocks: 101.0 ps of slew at TT on six register clock pins, such as
  ``u_best_select/pick_valid[3]``. The tree builder had hung single
  registers on nets that drive clock buffers; one of them, a third-level net
  of the register tree, runs 110 um down the spine. The final database holds
  five such nets. Commit 1f7e17d moves these registers to the nearest leaf
  buffer after the tree (on T06's placed database: five moved, none left),
  after this run.
- gatesim, on the pending list: the slice collar's own check
  (``a_select_idle``) fires at 0 ns from every start, since it is the one
  slice check still gated by ``rst_n`` alone.

Flat timing and the project's checks
------------------------------------

Flat timing across both levels, with the slice port nets stitched into the
top's SPEF and the top's port budgets counted from its own reference
register, meets setup and hold in every mode at SS and FF (worst setup
+4.1 ps at SS, worst hold +4.5 ps at FF in shift; ``R1/flat_summary.txt``).
The pending row ``flat_timing`` leaves with this run.

Four-state simulation, scan shift through every chain of both levels, the
collar proof, the scan-input proof, targets, BIST on the final netlists (18
BIST results, 2,583 cycles each) and the hand-off (abstract, Liberty within
2 ps of the netlist on 60 figures at each corner, the mode SDCs read back
cleanly) passed; ``R1/own_checks.txt`` has their lines. The test note's
tables and the slice pin table were generated again from this run's
databases.

The slices' budgets failed (``R1/slice_budgets_func.txt``): the top uses
more than the 500 ps on every copy's ``scan_out`` pins (647.7 to 669.4 ps),
which are timed in func and mbist against the functional budget though they
carry chain data only in shift, and more than 650 ps on ``row_valid`` of two
copies (669.9 and 700.9 ps). The slices leave 82.9 and 76.9 ps on their side
of those paths, which is why flat timing meets. The row stands in
``signoff/pending``.

Not run in R1: the top's delay-cell ECO path (no endpoint needed it), and a
second draw of DRC windows (``--seed``).
