Run R11: release 1.2.1 with the top's clock ECO and hold-cell trim, at 26e197e
=============================================================================

``make signoff`` (``scripts/signoff.sh``) in the working checkout at commit
26e197e, 8 threads, from 14:03 to 15:13. The build folder held the stages
of both levels whose inputs had not changed since R10: the slice (R8's and
R10's byte for byte) and the top up to ``5_5_eco_hold.odb`` (built beside
R10 at 7 threads, its ``6_final.odb`` R10's byte for byte). Each stage
reruns when the content of its inputs changes, so the run built the top's
new stages ``eco_clock`` and ``eco_trim`` (record of their trials:
``runs/T14.rst``), then ``final`` and the GDS, and ran every sign-off and
check step on the results. Neither the RTL, the constraints nor the slice
changed.

The top was built again from synthesis in a fresh clone of 1270612 (the
slice's views and GDS copied in, 8 threads, 15:16 to 16:59). Its
``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal R11's byte for
byte, and so do its ``5_5_eco_hold.odb`` and ``5_6_eco_clock.odb``; its
``6_final.spef`` differs only in the ``*DATE`` line, and its GDS differs
in 918 bytes, which were not traced.

Steps (``R11/steps.txt``)
-------------------------

- slice build: up to date (2 s); top build 1,666 s (``eco_clock``,
  ``eco_trim``, ``final``, GDS).
- ``ibc_slice``: SIGNOFF PASS, 29 checks passed (``R11/slice_signoff.txt``).
- ``ibc_top``: SIGNOFF PASS, 30 checks passed, ``levels``, ``routing`` and
  ``goals`` among them (``R11/top_signoff.txt``).
- Flat timing: setup and hold met in func, mbist and shift at SS and FF
  (``R11/flat_summary.txt``); its clock-slew check failed with 10 spine pins
  over 60 ps at TT (``R11/flat_clock_slew.txt``).
- The slices' budget check passed in func and mbist
  (``R11/slice_budgets.txt``, ``R11/slice_budgets_func.rst``).
- Own checks passed: four-state simulation, scan shift through every chain
  of both levels, collar proof, scan-input proof, BIST on both final
  netlists, hand-off views, test note, pin table. Failed: ``targets`` (four
  items, ``R11/targets.txt``) and the clock-slew part of ``flat_timing``.

What the ECO did
----------------

``eco_clock`` swapped nine LVT clock buffers to their SLVT twins, which
share outline and pins, so no wire moved:

- ``u_rec_bcast/delaybuf_12_clk`` (BUFx24), the last buffer ahead of
  ``u_slice_nw/clk``: that pin from 210.5 to 205.6 ps at SS;
- the drivers of the eight clock nets with a sink over 60 ps at SS, all
  BUFx24: the roots of ``u_pred_return``'s entry clocks ``g_entry[0]``,
  ``[1]``, ``[3]``, ``[4]``, ``[6]`` and ``[7]``, ``u_job_ctrl/job_clk``'s
  root and ``clkbuf_3_0__f_clk_regs``.

It listed the eight hold cells between ``u_rec_bcast``'s input registers
``rec_word_pin[1, 3, 4, 9, 13, 15, 16, 46]`` and its skid entries: 83.0 to
86.9 ps of hold slack at FF, 30.1 to 34.0 ps of their own delay, 51.7 to
56.1 ps left without them (at least 40 ps asked). ``eco_trim`` took them
out and routed the eight nets again; the router, stopped after two passes,
reads 325 markers of its own, and sign-off's routing check passed. None of
the top's hold cells is on a ``bist_sel`` path, so no figure below carries
hold cells for ``bist_sel``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R10
     - R8 (release 1.2)
   * - top setup, hold (sign-off)
     - +20.8 ps, +8.3 ps
     - +18.6 ps, +10.2 ps
     - +26.8 ps, +12.5 ps
   * - flat timing, worst setup at SS, hold at FF and SS
     - +11.2 ps, +6.6 ps, +7.9 ps
     - +11.2 ps, +6.6 ps, +9.6 ps
     - +8.9 ps, +4.5 ps, +12.5 ps
   * - hold cells, slice / top (``make targets``)
     - 1,408 / 1,904
     - 1,408 / 1,912
     - 1,408 / 1,908
   * - slice ``clk`` pins from the top's port, SS
     - 186.4 to 205.6 ps (``make targets``: 162.9 to 205.6 over the early and late arrivals)
     - 186.4 to 210.5 ps
     - 163.9 to 202.8 ps
   * - spine register clock, SS
     - 349.9 to 462.7 ps, spread 112.8 ps
     - the same
     - 332.4 to 489.5 ps, spread 157.1 ps
   * - spread across levels
     - 152.8 ps (349.9 to 502.7)
     - 157.7 ps
     - 167.5 ps
   * - clock slew at TT, every tree pin (flat)
     - 10 spine pins over 60 ps, at most 80.2 ps
     - 20 spine pins, at most 81.5 ps
     - 18 pins (14 in the spine), at most 83.1 ps
   * - clock slew at TT (sign-off, register pins), top
     - 28.6 ps
     - 28.6 ps
     - 31.3 ps
   * - power, top with the slices
     - 218.53 mW (goal at most 219.05)
     - 218.52 mW
     - 218.48 mW
   * - cell area, top; cells placed
     - 3,884.3 um2; 25,076
     - 3,885.1 um2; 25,084
     - 3,910.0 um2; 25,507
   * - SLVT share, top / all levels
     - 15.2% / 15.2%
     - 15.1% / 15.2%
     - 14.2% / 15.1%
   * - IR drop, top
     - 1.02%
     - 1.02%
     - 1.09%

Two figures end worse than R10's:

- Top hold at sign-off, +8.3 ps against +10.2 ps, on the same path
  (``cmd_data[21]`` into ``u_cmd_decode/cmd_data_pin[21]``, an input path).
  The data path and the pin register's clock are the same on both; the
  input delay counts from a reference register at the mean clock arrival
  (``at_mean_arrival`` in the SDC), which the swaps can move. A probe in the
  flow's frame read the reference move from a ``u_bv_pred`` above-entry
  register (378.8 ps) on R10 to ``u_bv_pred/second_valid`` (383.2 ps) on
  R11, and this path +9.9 and +14.2 ps; sign-off's own frame was not
  traced. Flat timing's hold
  at SS moved from +9.6 to +7.9 ps the same way; at FF it stays +6.6 ps.
- Power, 218.53 against 218.52 mW, from the nine SLVT buffers.

The remaining clock-slew pins sit on two nets that the swaps could not
mend: the root of ``g_entry[4]`` (7 pins, at most 80.2 ps), whose 16 loads
span about 38 x 21 um from one BUFx24, and ``job_clk``'s root (2 pins),
whose 8 loads span 81 um in y; the tenth, ``clkbuf_leaf_107_clk_regs/A``,
reads 60.0 ps.

DRC
---

Sign-off's DRC passed on its own draw (189 of 945 windows). Two more draws
on R11's databases (``--only drc --seed 1`` and ``--seed 2``, each with its
own ``--out``) passed. The seeds draw the same windows as on R10: 348
distinct windows of 945, and ``scripts/drc_windows.py --grid 35x27`` names
the 597 never drawn (``R11/drc_windows_top.txt``). The slice is R8's, whose
draws are in ``runs/E1/drc_windows_slice.txt``.
