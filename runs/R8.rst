Run R8: release 1.2 at 08abd61
==============================

``make signoff`` in a fresh clone of 08abd61 with an empty build folder and
the locked files beside it, 7 threads, from 13:43 to 16:44 (3 h 01 min of
wall time). Release run R7 (8 threads) ran beside it until 15:35, then CI
(8 threads, 15 minutes) and sign-off's extra DRC draws. 08abd61 adds to R7's
flow the slices' input budgets in the top's flow (run B1), and the top's
tree-driver sizing and leaf-parent move (run T13). Nothing in the slice's
flow changed.

Steps (``R8/steps.txt``)
------------------------

- slice build 4,498 s, top build 4,239 s.
- ``ibc_slice``: SIGNOFF PASS, 29 checks passed (``R8/slice_signoff.txt``).
- ``ibc_top``: SIGNOFF PASS, 30 checks passed, ``levels`` and ``goals``
  among them (``R8/top_signoff.txt``).
- Flat timing: setup and hold met in func, mbist and shift at SS and FF
  (``R8/flat_summary.txt``); its clock-slew check failed with 18 pins over
  60 ps at TT (``R8/flat_clock_slew.txt``).
- The slices' budget check passed in func and mbist (``R8/slice_budgets.txt``,
  ``R8/slice_budgets_func.rst``).
- Own checks passed: four-state simulation, scan shift through every chain
  of both levels, collar proof, scan-input proof, BIST on both final
  netlists, hand-off views, slice budgets, test note, pin table. Failed:
  ``targets`` (top hold buffers and the three spreads, ``R8/targets.txt``)
  and the clock-slew part of ``flat_timing``.

The slice's final DEF is byte for byte R6's (and R7's): R8's slice at 7
threads came out as R6's at 8. Every slice figure below is therefore R6's
too. The top differs from R6's from global placement on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R6 and R7
     - R2 (release 1.1)
   * - slice setup, hold (sign-off)
     - +11.8 ps, +7.5 ps
     - same
     - +4.2 ps, +7.2 ps
   * - top setup, hold (sign-off)
     - +26.8 ps, +12.5 ps
     - +7.8 ps, +8.5 ps
     - +20.2 ps, +3.7 ps
   * - flat timing, worst setup at SS, hold at FF
     - +8.9 ps, +4.5 ps
     - +6.9 ps, +6.1 ps
     - +7.7 ps, +3.7 ps
   * - flat shift hold at FF, register to register, across slices
     - +4.5 ps, +25.0 ps
     - +6.1 ps, +35.8 ps
     - +3.7 ps, +16.6 ps
   * - hold buffers, slice / top (``make targets``)
     - 1,408 / 1,908
     - 1,408 / 2,005
     - 4,018 / 4,655
   * - placed cells, cell area: top
     - 25,507, 3,910.0 um2
     - 25,551, 3,912.2 um2
     - 28,324, 4,212.0 um2
   * - power, slice
     - 51.318 mW
     - same
     - 51.389 mW
   * - power, top with the slices
     - 218.48 mW (slices 205.27, spine 13.21)
     - 218.37 mW (spine 13.10)
     - 219.06 mW
   * - slice register clock, SS
     - 195.9 to 297.1 ps, spread 101.2 ps
     - same
     - 185.7 to 322.7 ps, spread 137.0 ps
   * - slice ``clk`` pins from the top's port
     - 163.9 to 202.8 ps
     - 164.0 to 204.6 ps
     - 175.9 to 221.4 ps
   * - spine register clock
     - 332.4 to 489.5 ps, spread 157.1 ps
     - 353.2 to 473.5 ps, spread 120.3 ps
     - 354.6 to 516.5 ps, spread 161.9 ps
   * - spread across levels
     - 167.5 ps
     - 148.5 ps
     - 189.5 ps
   * - clock slew at TT, every tree pin (flat)
     - 18 pins over 60 ps: 14 in the spine (at most 83.1 ps), 2 each in
       ``u_slice_nw`` and ``u_slice_ne`` (77.6 and 65.0 ps)
     - 67, all in the spine (at most 81.4 ps)
     - 179
   * - worst side of any slice budget (func, SS)
     - +1.4 ps (top side of ``row_valid``, ``u_slice_nw``)
     - -18.2 ps (top side of ``job_data``, ``u_slice_nw``)
     - -1.5 ps (slice side of ``row_data``)
   * - SLVT share, top / all levels
     - 14.2% / 15.1%
     - 13.9% / 15.1%
     - 12.9% / 16.8%
   * - clock slew at TT (sign-off, register pins), top
     - 31.3 ps
     - 32.5 ps
     - 33.9 ps
   * - IR drop, top
     - 1.09%
     - 1.09%
     - 1.09%

What the changes did
--------------------

- Budgets (run B1): every group of every copy meets both sides;
  ``job_data`` into ``u_slice_nw`` has 163.1 ps on the top's side (R6
  -18.2 ps). The thinnest side is now the top's side of ``row_valid``
  (+1.4 ps), an output of the slice, which the flow's new frame does not
  cover (it holds the slices' inputs only); R6 had +22.2 ps there.
- Spine clock slew (run T13): 14 spine pins over 60 ps instead of 67. All
  14 are level-4 buffer inputs of ``u_pred_return``'s entry clocks
  ``g_entry[1]`` and ``g_entry[4]``. On ``g_entry[1]``'s level-3 net, a
  BUFx24 after the sizing loop, the eastern loads read 40 to 45 ps after
  routing and the western ones 60 to 83 ps, where the tree stage's estimate
  read 44 to 49 ps for all of them: the routed net to the western loads is
  far slower than its estimate. The cause in the route was not read.
- Slice clock pins: the top's tree in R8 drives ``u_slice_nw/clk`` from
  ``delaybuf_17_clk`` (sized to BUFx24 by the loop) 75 um away, and
  ``u_slice_ne/clk`` from ``u_bv_pred/delaybuf_2_clk`` 17 um away; the pins
  read 77.0 and 64.4 ps at TT on the top's own SPEF, where R6 read 47.7 and
  27.6 ps from drivers 56 and 37 um away. The slice's first tree pins behind
  them carry that slew on (77.6 and 65.0 ps). The move of leaf parents does
  not touch these drivers, since a slice is not a leaf buffer; the tree
  builder placed them so.
- Spreads: the spine's earliest register moved from 353.2 to 332.4 ps and
  its latest from 473.5 to 489.5 ps, so the spine's spread grew from 120.3
  to 157.1 ps and the spread across levels from 148.5 to 167.5 ps. Which
  registers moved was not read.
- Top hold buffers 1,908 (R6 2,005); setup and hold margins at sign-off grew.
- Power: the spine's part rose by 0.11 mW (13.10 to 13.21 mW); the top's
  total stays below release 1.1's goal (218.48 against at most 219.05 mW).

DRC
---

Sign-off's DRC passed on its own draw at each level. Two more draws at each
level on R8's databases (``--only drc --seed N``, each with its own
``--out``): the slice with seeds 3 and 4, since seeds 1 and 2 had run on R6's
slice, whose DEF is R8's; the top, whose layout is new, with seeds 1 and 2.
Windows covered (``scripts/drc_windows.py``): the slice's five draws (R8's
own, R6's seeds 1 and 2, R8's seeds 3 and 4) 105 distinct windows of 195.
The top's three draws (R8's own, seeds 1 and 2, which took 4,277 and
4,193 s at 2 cores each beside other work): 345 distinct windows of 945. All
four extra draws passed.
