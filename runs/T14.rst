Run T14: clock ECO and hold-cell trim on R10's routed top
=========================================================

Release run R10 (release 1.2.1) put the latest slice ``clk`` pin at 210.5 ps
from the top's port at SS (budget 210 ps), ended with 1,912 hold cells in
the top (release 1.2: 1,908) and read 20 spine tree pins over 60 ps at TT in
flat timing (release 1.2: 18, at most 83.1 ps). T14 is the set of trials on
R10's routed top (the working ``build/top``, whose ``6_final.odb`` is R10's
byte for byte) that led to the stages ``eco_clock`` and ``eco_trim``
(commit 26e197e). Every trial ran at 8 threads, on copies in a scratch
folder unless named otherwise.

Causes, read on R10's top
-------------------------

- ``u_slice_nw/clk``: clock port, ``wire14265`` (BUFx12f SLVT),
  ``clkbuf_0_clk``, ``clkbuf_1_1_0_clk``, ``clkbuf_leaf_2_clk`` (BUFx8,
  fanout 1), ``u_rec_bcast/delaybuf_12_clk`` (BUFx24, 39.4 ps) and 11.5 ps
  of wire to the pin: 210.5 ps.
- Clock slew at TT on the top alone with its SPEF (the slices as their
  views) reads the same pins as flat timing, worst 81.5 ps. Every net over
  60 ps is driven by a BUFx24, the largest buffer: the roots of
  ``u_pred_return``'s entry clocks ``g_entry[4]``, ``[1]`` and ``[0]``
  (16 BUFx12f each over about 38 x 21 um), ``u_job_ctrl/job_clk``'s root
  (8 BUFx12f from 27 to 108 um in y) and ``clkbuf_3_0__f_clk_regs``
  (21 leaf buffers).
- Hold cells, read in func, mbist and shift at FF on R10's SPEF: eight cells
  between ``u_rec_bcast``'s input registers ``rec_word_pin`` and its skid
  entries have 83 to 87 ps of hold slack through a cell of about 31 ps
  (52 to 56 ps left without it). The next best cell would keep 32.2 ps.
  None of the 1,912 cells is on a ``bist_sel`` path.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - SLVT twins for ``delaybuf_12_clk`` and the five BUFx24 roots above, in
       a timing session (no wire moves)
     - ``u_slice_nw/clk`` 205.6 ps; the worst TT pin 81.5 to 80.2 ps, the
       roots of ``g_entry[1]``, ``g_entry[0]`` and ``clk_regs`` to 59.9, 59.3
       and 60.0 ps; setup WNS +21.1 ps and hold WNS +9.6 ps in func, hold
       +5.7 ps in shift (from +5.8), read on the stage's own extraction
   * - the eight cells out, nets rerouted in the database, router left to its
       own count of passes
     - stopped after two passes: 12 minutes a pass, 340 and then 325 router
       markers, mostly M2 metal spacing. The router's checker reads about 336
       markers on the untouched top too (run E1), most at its tiles' edges,
       and the router kept working on them
   * - the same trim at global route, before the route's hold repair, at a
       margin of 40, 30 and 20 ps (20 with scan paths and input-port paths
       left out)
     - two cells at every margin (``hold15749``, ``hold15752``, 46 to 47 ps
       left at global route); the other 42 cells with 20 ps or more left are
       on input-port or scan paths, and the six others of the eight read far
       less at global route than after routing. The route's hold repair then
       added its 108 cells as in R10: 1,910 in all
   * - the eight cells out, the router stopped after two passes
       (``-droute_end_iter 1``)
     - 20 minutes; the eight nets routed; the router reads 325 markers.
       Sign-off's routing check (``--only routing``, own ``--out``) on this
       database: PASS, 6 of 6 items. Wire length is the same on every net;
       186 nets, most of them gated clock nets, have a different number of
       wire entries

Guards seen to fail on a bad input
----------------------------------

- ``eco_trim`` with a cell list naming ``hold99999``, which the database
  lacks, on the ``5_6_eco_clock.odb`` of T14's trials: exit 1, ``eco_trim: no
  cell hold99999``.
- ``eco_clock`` on a copy of R10's ``5_5_eco_hold.odb``, from a scratch copy
  of the script with the slice clk pin budget set to 150 ps: it swapped the
  buffers on ``u_slice_ne/clk``'s path back to ``clkbuf_0_clk`` and stopped
  with exit 1, ``eco_clock: u_slice_ne/clk still at 173.1 ps``.
