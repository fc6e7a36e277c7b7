Run R10: release 1.2.1 at ce4b644
=================================

``make signoff`` in a fresh clone of ce4b644 with an empty build folder and
the locked files beside it, 8 threads, from 07:38 to 10:36 (2 h 58 min of wall time). Release
1.2.1 is release 1.2 with three changes that reach the layout of the top:
the five handshake outputs are gated with the pin register of ``rst_n``
(e8d40cf), ``bist_sel`` into the slices is timed in func and mbist
(0d253d6), and the bench judges the ports from the cycle after the first
low reset edge (ce4b644). The slices do not change. Run R9, the same commit
at 7 threads, had been stopped on the slice's hold (``runs/R9.rst``).

Steps (``R10/steps.txt``)
-------------------------

- slice build 3,856 s, top build 4,138 s.
- ``ibc_slice``: SIGNOFF PASS, 29 checks passed (``R10/slice_signoff.txt``).
  Its ``6_final.odb`` is R8's byte for byte, so every slice figure is R8's.
- ``ibc_top``: SIGNOFF PASS, 30 checks passed, ``levels`` and ``goals``
  among them (``R10/top_signoff.txt``).
- Flat timing: setup and hold met in func, mbist and shift at SS and FF
  (``R10/flat_summary.txt``); its clock-slew check failed with 20 spine pins
  over 60 ps at TT (``R10/flat_clock_slew.txt``).
- The slices' budget check passed in func and mbist, ``bist_sel`` timed in
  every copy (``R10/slice_budgets.txt``, ``R10/slice_budgets_func.rst``).
- Own checks passed: four-state simulation, scan shift through every chain
  of both levels, collar proof, scan-input proof, BIST on both final
  netlists, hand-off views, test note, pin table. Failed: ``targets`` (five
  items, ``R10/targets.txt``) and the clock-slew part of ``flat_timing``.

A top built beside R10 from the same commit at 7 threads, on a slice built
at 8 threads, has R10's ``6_final.odb`` byte for byte. The checks below that
were run on it therefore hold for R10's databases too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R10
     - R8 (release 1.2)
   * - top setup, hold (sign-off)
     - +18.6 ps, +10.2 ps
     - +26.8 ps, +12.5 ps
   * - worst output setup at SS (sign-off)
     - +103.0 ps, ``rst_pin`` to ``pred_valid``
     -
   * - flat timing, worst setup at SS, hold at FF
     - +11.2 ps, +6.6 ps
     - +8.9 ps, +4.5 ps
   * - flat shift hold at FF, register to register, across slices
     - +6.6 ps, +34.4 ps
     - +4.5 ps, +25.0 ps
   * - ``bist_sel`` into the slices, func at SS (``make slice-budgets``)
     - top side at least 183.8 ps (``u_slice_ne``), slice side at least 163.1 ps
     - not timed
   * - hold buffers, slice / top (``make targets``)
     - 1,408 / 1,912
     - 1,408 / 1,908
   * - synthesized cells, cell area: top
     - 16,480, 3,885.1 um2
     - 16,851, 3,910.0 um2
   * - power, top with the slices
     - 218.52 mW (goal at most 219.05)
     - 218.48 mW
   * - slice ``clk`` pins from the top's port, SS
     - 186.4 to 210.5 ps
     - 163.9 to 202.8 ps
   * - spine register clock, SS
     - 349.9 to 462.7 ps, spread 112.8 ps
     - 332.4 to 489.5 ps, spread 157.1 ps
   * - spread across levels
     - 157.7 ps
     - 167.5 ps
   * - clock slew at TT, every tree pin (flat)
     - 20 pins over 60 ps, all in the spine (at most 81.5 ps)
     - 18 pins: 14 in the spine (at most 83.1 ps), 4 in two slices
   * - clock slew at TT (sign-off, register pins), top
     - 28.6 ps
     - 31.3 ps
   * - SLVT share, top / all levels
     - 15.1% / 15.2%
     - 14.2% / 15.1%
   * - IR drop, top
     - 1.02%
     - 1.09%

What the changes did
--------------------

- Reset entry: the five outputs now pass an AND with ``rst_pin`` on their
  way to the port. The worst output path at SS is ``rst_pin`` to
  ``pred_valid`` with +103.0 ps, so the gating costs no margin that binds.
  The bench's reset check fails 11 of 12 runs on release 1.2's RTL and
  passes all 12 on this one (``doc/verification.rst``).
- ``bist_sel``: timed in func and mbist at the top, in flat timing and in the
  flow's frame of the slice inputs, it meets with more than 160 ps on both
  sides of every copy. Nothing in the layout had to be repaired for it.
- The top's tree came out with other drivers. The spine's spread fell from
  157.1 to 112.8 ps, the top's setup margin from +26.8 to +18.6 ps, and the
  latest slice ``clk`` pin (``u_slice_nw``, behind
  ``u_rec_bcast/delaybuf_12_clk`` and ``clkbuf_leaf_2_clk``) rose from 202.8
  to 210.5 ps, 0.5 ps over its target. The top was laid out once for these
  changes, so the miss is listed in ``signoff/pending``.

Checks seen to fail on a bad input
----------------------------------

- ``make slice-budgets``, now failing on a pin group that is not timed unless
  it is a static test control: run with release 1.2's top SDC (case analysis
  on ``u_slice_*/bist_sel``) on these databases it failed with
  ``slice_budgets: FAIL u_slice_nw bist_sel input, not timed`` for each of the
  four copies; with the current SDC it passes in func and mbist.
- ``ci-flow`` and ``ci-flow-top``: their loop, with the same shell, flags and
  body, run on canned logs, exits 2 on a func log with ``ci: FAIL``, an
  mbist log with STA-0351 and an empty shift log, and 0 on three clean logs.
  The loop of release 1.2 exits 0 with ``ci: FAIL`` in the func log.

DRC
---

Sign-off's DRC passed on its own draw at each level (top: 189 of 945
windows). Two more draws of the top (``--only drc --seed 1`` and ``--seed 2``,
each with its own ``--out``) ran on the top built beside R10, whose
``6_final.odb`` is R10's byte for byte, and passed. The three draws cover 348
distinct windows of 945; ``scripts/drc_windows.py --grid 35x27`` names the
597 never drawn (``R10/drc_windows_top.txt``). The slice is R8's, whose draws
are in ``runs/E1/drc_windows_slice.txt`` (128 of 195 windows).
