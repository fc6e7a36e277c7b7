Run R3: release run at c40de15, not signed off
==============================================

Run R3 is ``make signoff`` in a fresh clone with an empty build folder, the
locked files beside it, 8 threads. It started at 02:51 at commit cf564d6 and
was cut once, at 03:37, to take commit c40de15 (each scan chain enters at
its mean clock arrival; the cause is in run S11). The make run started again
in the same clone and resumed by content: synthesis, floorplan and placement
were kept, and the slice reran from its tree stage. It ended at 06:05, 3 h
14 min of wall time in all, of which 2 h 28 min after the cut. During the
first segment two dev detailed routes ran beside it. Excerpts are in
``runs/R3/``.

Verdicts
--------

::

  SIGNOFF FAIL ibc_slice (not signed off): 27 passed; failed: electrical, goals
    fail slew/func/SS: 1 pins over; worst scan_en_buffer_2_2/A 0.3213 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
    fail power_mw: 51.685 (at most 51.38)
  SIGNOFF FAIL ibc_top (not signed off): 28 passed; failed: levels, goals
    fail ibc_slice: build/signoff/ibc_slice/report.json says FAIL
    fail power_mw: 220.02 (at most 219.05)
  signoff: failed: slice_signoff top_signoff flat_timing targets

Every other step passed: the slices' budgets (both sides of every split,
func and mbist), scan shift through every chain, the collar proof, the
scan-input proof, the four-state simulation, BIST on the final netlists, the
hand-off views and the generated tables. Flat timing met setup and hold in
every mode at SS and FF and failed only its clock slew check.

Causes and fixes
----------------

- ``port_buffers``: the slice's scan stitching joins each ``scan_in`` port
  to its first flop directly. R2 passed because hold repair had put a
  buffer on every such port; entered at the mean, chain 4 needed none.
  Commit a449b87 gives every ``scan_in`` port a BUFx4 at the pin.
- ``slew``: the top level of the slice's ``scan_en`` tree hung on the port's
  net across the slice, 321.3 ps at one buffer (limit 320). Commit a449b87
  drives that level from a BUFx12f in the middle of its loads (122 ps at SS
  on S11's placement).
- ``levels`` at the top follows the slice's verdict.
- ``goals``: power, below.

Neither fix has been through a release run.

Figures against R2
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R2
   * - slice setup, hold (sign-off)
     - +7.6 ps, +3.8 ps
     - +4.2 ps, +7.2 ps
   * - top setup, hold (sign-off)
     - +31.0 ps, +5.2 ps
     - +20.2 ps, +3.7 ps
   * - flat timing, worst setup at SS, hold at FF
     - +15.6 ps, +3.8 ps
     - +7.7 ps, +3.7 ps
   * - hold buffers, slice (``make targets``)
     - 1,418
     - 4,018
   * - hold buffers, top
     - 2,108
     - 4,655
   * - placed cells, cell area: slice
     - 49,744, 6,714.6 um2
     - 52,213, 6,957.6 um2
   * - placed cells, cell area: top
     - 25,884, 3,952.3 um2
     - 28,324, 4,212.0 um2
   * - power, slice
     - 51.685 mW (clock 3.87)
     - 51.389 mW (clock 3.62)
   * - power, top with the slices
     - 220.02 mW (spine's clock 2.57, slices 206.74)
     - 219.06 mW (2.79, 205.55)
   * - slice register clock, SS (``make targets``)
     - 200.2 to 293.7 ps, spread 93.5 ps
     - 185.7 to 322.7 ps, spread 137.0 ps
   * - slice ``clk`` pins from the top's port
     - 166.6 to 215.9 ps
     - 175.9 to 221.4 ps
   * - spine register clock
     - 356.8 to 480.5 ps, spread 123.7 ps
     - 354.6 to 516.5 ps, spread 161.9 ps
   * - spread across levels
     - 152.8 ps
     - 189.5 ps
   * - clock slew at TT (sign-off, register pins)
     - slice 44.4 ps, top 48.8 ps
     - slice 53.1 ps, top 33.9 ps
   * - clock slew at TT, every tree pin (flat)
     - 94 pins over 60 ps: 4 in each slice copy (at most 65.7 ps), 78 in
       the spine (at most 98.3 ps)
     - 179 pins over 60 ps: slices' root buffers 142.8 and 147.2 ps, 23 in
       each copy, 88 in the spine (at most 108.3 ps)
   * - IR drop
     - slice 0.22%, top 1.08%
     - slice 0.16%, top 1.09%

Targets of release 1.2
----------------------

Met: the slice's hold buffers (1,418 of at most 2,000), the insertion budget
inside the slice (293.7 of 320 ps), the slices' budgets on both sides.

Missed:

- The top's hold buffers, 2,108 against 1,500. 706 of the top's hold
  endpoints before repair are input ports (run T11), whose need comes from
  the reference register and the derates (run A1).
- Power at both levels. The spine's own power fell (clock 2.57 against
  2.79 mW), and each slice rose by 0.30 mW. Run P1 found no variant of the
  slice's tree stage below R2.
- The slice pins' latest arrival from the top's port, 215.9 against 210 ps.
- Register spread: 93.5 ps in the slice (70), 123.7 ps in the spine (90),
  152.8 ps across levels (110).
- Clock slew at every tree pin at TT. In each slice copy, the four worst
  pins are leaf buffer inputs on ``u_template``'s ``g_store[0]`` left-column
  clock: its gate drives one BUFx24 that drives 16 leaf buffers over 38 by
  18 um. The tree stage splits no net that a gate drives, and this one is
  under the 60 um span at which it splits. In the spine the worst are leaf
  buffer inputs of ``u_pred_return``'s entry clocks.

DRC
---

Sign-off's DRC ran on its own draw in each sign-off run and passed, and
with two more draws on R3's databases (``--only drc --seed 1`` and
``--seed 2``, each with its own ``--out``, after the run). Every draw passed.
``scripts/drc_windows.py`` counts the distinct windows over the three draws
of each level:

::

  slice: 39 windows in each draw, 83 distinct of the die's 195
  top:   189 windows in each draw, 344 distinct of the die's 945

The other 112 windows of the slice and 601 of the top were not checked.
