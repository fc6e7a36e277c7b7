Run R6: release 1.2
===================

``make signoff`` in a fresh clone of c662cf9 with an empty build folder and
the locked files beside it (so the lock check ran), 8 threads, from 09:19 to
12:09 (2 h 50 min of wall time). Release runs R4 (b7aa17d) and R5 (ebb5c58)
were stopped before it; ``runs/R5.rst`` has R5's slice verdict.

The top's sign-off in that run failed one item, ``faults``: the build of our
fault ``scan_enable_cut`` found no flop on ``scan_in[7]``, because every
slice ``scan_in`` port drives a BUFx4 since a449b87. Commit 1c8b00f makes the
fault's script follow buffers. The clone was then brought to 1c8b00f, which
changes nothing that any build stage or other check reads, and the top's
sign-off (``signoff run signoff/ibc_top.toml --record``) ran again on the
same databases, from 12:10. Both top logs are kept (``top_signoff_c662cf9.txt``
and ``top_signoff.txt``).

Steps of ``make signoff`` (``steps.txt``)
------------------------------------------

- slice build 3,711 s, top build 3,864 s.
- ``ibc_slice``: SIGNOFF PASS, 29 checks passed (``slice_signoff.txt``).
- ``ibc_top`` at c662cf9: SIGNOFF FAIL on ``faults`` alone, 29 checks passed,
  ``levels`` and ``goals`` among them. At 1c8b00f, on the same databases,
  12:10 to 12:29: SIGNOFF PASS, 30 checks passed (``top_signoff.txt``).
- Flat timing: setup and hold met in func, mbist and shift at SS and FF
  (``flat_summary.txt``); its clock-slew check failed, with 67 spine pins
  over 60 ps at TT (``flat_clock_slew.txt``).
- Own checks passed: four-state simulation, scan shift through every chain
  of both levels, collar proof, scan-input proof, BIST on both final
  netlists, hand-off views, test note and pin table. Failed: ``targets``
  (top hold buffers and the three spreads, ``targets.txt``) and
  ``slice_budgets`` (``slice_budgets.txt``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R3
     - R2 (release 1.1)
   * - slice setup, hold (sign-off)
     - +11.8 ps, +7.5 ps
     - +7.6 ps, +3.8 ps
     - +4.2 ps, +7.2 ps
   * - top setup, hold (sign-off, c662cf9)
     - +7.8 ps, +8.5 ps
     - +31.0 ps, +5.2 ps
     - +20.2 ps, +3.7 ps
   * - flat timing, worst setup at SS, hold at FF
     - +6.9 ps, +6.1 ps
     - +15.6 ps, +3.8 ps
     - +7.7 ps, +3.7 ps
   * - flat shift hold at FF, register to register, across slices
     - +6.1 ps, +35.8 ps
     - 
     - +3.7 ps, +16.6 ps
   * - hold buffers, slice (``make targets``)
     - 1,408
     - 1,418
     - 4,018
   * - hold buffers, top
     - 2,005
     - 2,108
     - 4,655
   * - placed cells, cell area: slice
     - 49,509, 6,671.1 um2
     - 49,744, 6,714.6 um2
     - 52,213, 6,957.6 um2
   * - placed cells, cell area: top
     - 25,551, 3,912.2 um2
     - 25,884, 3,952.3 um2
     - 28,324, 4,212.0 um2
   * - power, slice
     - 51.318 mW (clock 3.620, sequential 6.629, combinational 13.081)
     - 51.685 mW (clock 3.866)
     - 51.389 mW (clock 3.62)
   * - power, top with the slices
     - 218.37 mW (slices 205.27, spine 13.10)
     - 220.02 mW
     - 219.06 mW
   * - slice register clock, SS
     - 195.9 to 297.1 ps, spread 101.2 ps
     - 200.2 to 293.7 ps, spread 93.5 ps
     - 185.7 to 322.7 ps, spread 137.0 ps
   * - slice ``clk`` pins from the top's port
     - 164.0 to 204.6 ps
     - 166.6 to 215.9 ps
     - 175.9 to 221.4 ps
   * - spine register clock
     - 353.2 to 473.5 ps, spread 120.3 ps
     - 356.8 to 480.5 ps, spread 123.7 ps
     - 354.6 to 516.5 ps, spread 161.9 ps
   * - spread across levels
     - 148.5 ps
     - 152.8 ps
     - 189.5 ps
   * - clock slew at TT, every tree pin (flat)
     - 67 pins over 60 ps, all in the spine (at most 81.4 ps); slices at most 56.1 ps
     - 94 (4 in each slice copy, 78 in the spine)
     - 179
   * - SLVT share, slice / top / all levels
     - 15.3% / 13.9% / 15.1%
     - 18.3% / 14.2% / 17.8%
     - 17.3% / 12.9% / 16.8%
   * - clock slew at TT (sign-off, register pins), slice / top
     - 51.0 / 32.5 ps
     - 44.4 / 48.8 ps
     - 53.1 / 33.9 ps
   * - IR drop, slice / top
     - 0.21% / 1.09%
     - 0.22% / 1.08%
     - 0.16% / 1.09%

Targets of release 1.2
----------------------

Met: sign-off power below R2 at both levels (goals in both sign-off
configurations), the slice's hold buffers (1,408 of at most 2,000), the
slice's insertion budget (297.1 of 320 ps), the latest slice ``clk`` pin
(204.6 of 210 ps), the clock slew of every slice tree pin at TT.

Missed, in ``signoff/pending``:

- The top's hold buffers, 2,005 against 1,500.
- Register spread at SS: 101.2 ps in the slice (70), 120.3 ps in the
  spine (90), 148.5 ps across levels (110).
- Flat clock slew: 67 spine pins over 60 ps at TT, the worst on the
  level-4 buffer inputs of ``u_pred_return``'s entry clocks. Run T12 tried
  the slice's driver sizing at the top; it was not routed.
- The slices' budget check: the top's side of ``job_data`` into
  ``u_slice_nw`` is 18.2 ps over its share; flat timing meets that group
  with 190.9 ps. On R6's top at SS, the balance stage's padding buffer in
  front of ``u_job_ctrl``'s gate (34.9 ps) launches ``job_data[0]`` at
  466.9 ps, and four placement buffers (BUFx2, BUFx3) carry it 371 ps to
  the pin.

DRC
---

Sign-off's DRC passed on its own draw at each level, and on two more draws
each on R6's databases (``--only drc --seed 1`` and ``--seed 2``, each with
its own ``--out``). Windows covered (``scripts/drc_windows.py``): the
slice's three draws 83 distinct windows of 195, the top's 349 of 945.
The top's own draw is that of its second sign-off, at 1c8b00f.

Release 1.2
-----------

Release 1.2 is signed off at both levels: the slice by R6 at c662cf9, the
top by R6's databases signed off again at 1c8b00f, whose only change that
any check reads is the fault script. Top sign-off figures: clock slew at TT
32.5 ps on register pins, IR drop 1.09%. ``runs/signoff.csv`` holds the
figures that the command recorded (slice at c662cf9, top at 1c8b00f).
