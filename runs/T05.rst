Run T05: views against flat timing, and the top rebuilt on corrected views
=========================================================================

Run T04 passed hold at the top through the slice's Liberty view (-1.3 ps on
one scan endpoint) while our flat timing missed by 32.9 ps at FF on 1,246
endpoints from the slices' row registers into the spine. This record
measures where the two analyses part, then rebuilds the top from synthesis
(commit b9f24cb, 8 threads) on views of the routed slice of run S07 written
again by the corrected script.

Where the view and the flat netlist part
----------------------------------------

Two faults added up. Both were measured on T04's netlists, FF, func, on the
worst boundary path of two copies, with OpenSTA's JSON path reports.

The flat analysis lost the wire of every boundary net. OpenSTA files a
parasitic network under the highest net, so the top's SPEF, read after the
slices', replaced the slice part of each net that crosses a slice edge, and
the slice's output driver saw its load pins alone (0.41 fF instead of
7.05 fF on ``u_slice_se/row_data[72]``). ``scripts/stitch_spef.py`` now joins
the slices' port nets into the top's SPEF (commit 9939fa7).

The views were too long. ``write_timing_model`` ran after a timing query in
``flow/slice/views.tcl`` (the mean clock arrival), and every output arc came
out longer than the slice times the same path. Written again before any
query, from the same database and SPEF, the arcs moved as follows (235
rising-edge arcs, first table entry):

.. list-table::
   :header-rows: 1

   * - corner
     - old view minus new view
   * - SS
     - 15.7 to 85.8 ps, mean 43.6 ps
   * - TT
     - 10.6 to 56.8 ps, mean 28.7 ps
   * - FF
     - 7.6 to 39.0 ps, mean 20.5 ps

``u_slice_se/row_data[72]`` to ``u_pred_return/g_entry[1].entry[72]``, FF,
hold (ps):

.. list-table::
   :header-rows: 1

   * - point
     - old view
     - new view
     - flat, stitched
   * - top clock leaf output (``clkbuf_leaf_15_clk/Y``)
     - 115.5
     - 115.5
     - 113.9
   * - slice ``clk`` pin (views) or the slice's first clock buffer (flat)
     - 119.4
     - 119.4
     - 124.9
   * - launch register clock pin (flat only)
     -
     -
     - 243.6
   * - slice output pin (views) or the slice's output driver (flat)
     - 322.7
     - 300.6
     - 291.5
   * - first spine pin (``u_pred_return/_4635_/A2``)
     - 324.7
     - 302.6
     - 294.6
   * - data arrival at the endpoint
     - 366.8
     - 344.7
     - 336.8
   * - capture clock at the endpoint
     - 335.4
     - 335.4
     - 335.4
   * - clock reconvergence pessimism
     - -11.3
     - -11.3
     - -11.3
   * - slack
     - 32.6
     - 10.6
     - 2.7

The same for ``u_slice_nw/row_data[38]``: slack 44.7 ps on the old view,
33.4 ps on the new one, 29.0 ps flat. The capture clock and the pessimism
removal agree to the picosecond, and so does the top's tree up to the slice
pin. The derates agree too: the view's arcs are underated and the top
derates them as one cell, as the flat analysis derates every cell inside.
What remains between the new view and the flat netlist is 4.4 to 7.9 ps on
the clock-to-output arc, which the view models from a clock edge without
slew at its pin, where the top's leaf delivers 24 ps and the slice's own
71 um of wire from the pin to its root buffer adds more. The top's hold
margin of 15 ps covers this gap (specification, clocking).

The old flat figure of -32.9 ps was the sum of both faults: the stitched
flat analysis on T04 reads -3.2 ps at FF and -3.3 ps at SS (func), and the
top's own analysis with the old view read +32.6 ps on the path above.

Port budgets in flat timing
---------------------------

The top's SDC counts its port budgets from the register nearest the mean
clock arrival. In the flat analysis that mean took in the slices' 24,000
registers as well, so the port paths were judged from another reference. A
first session now finds the top's own reference register as sign-off does
(``scripts/flat_reference.tcl``), and the flat sessions pass it to the SDC.
On T04 (func, SS) the worst setup moved from -8.2 ps on four slice chain
ends into ``scan_out`` to +10.4 ps.

The top rebuilt
---------------

Changes in the rebuilt top, besides the views:

- The tree builder balances the spine against the slice's mean register
  arrival (236.4 ps at SS), from a copy of the slow view whose clock-tree
  arcs give that mean. With the latest register (the view's own
  ``max_clock_tree_path``) the spine was clocked 65 to 100 ps after the point
  that the slice's port budgets count from.
- The abstract's M6 supply straps are written in pieces one M7 pitch long,
  since the grid analysis draws a block's current at the middle of each pin
  shape (see the IR figures below). The power stage checks that an M7 strap
  of the same net crosses every piece away from its ends: 3,016 pieces.
- Clock leaf buffers more than 15 um from the centre of their registers move
  there before legalisation (11 in this run).

Hold cells: after the tree, 1,314 endpoints missed hold at FF with the
placement estimate, and repair added 3,561 hold cells. By the unit that
they feed: ``u_pred_return`` 1,333, ``u_bv_pred`` 724, ``u_rec_bcast`` 653,
``u_job_ctrl`` 145, ``u_passthru`` 116, ``u_cmd_decode`` 89,
``u_best_select`` 55, ``u_bist_ctrl`` 28, and 36 on the input ports. So they
do not sit on the north input registers. They sit inside the spine units,
between registers behind a clock gate and registers on the free tree: the
builder clocks the gated branches up to 85 ps before the free ones at FF (for
example ``u_bv_pred/update_left[1]`` at 259 ps, behind its gate, against
``u_bv_pred/left_valid[1]`` at 345 ps on a free leaf of 75 ps). The boundary
paths from the slices' row registers, which needed the cells before, now meet
hold with about 30 ps before repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - repair after the clock tree
     - setup +4.4 ps, hold +14.6 ps (FF); 3,561 hold cells; 28,882 cells
   * - global route
     - setup +1.0 ps, hold +10.5 ps; 29,159 cells, 4,120.3 um2
   * - detailed route (3,805 s, beside two other runs)
     - 0 violations
   * - ECO, own extraction
     - 66 cells to SLVT; setup -12.8 ps before, +19.1 ps after; hold +4.5 ps; no hold endpoint left for delay cells

Sign-off on T05 was run in part (``--only``), on the database as routed, on a
configuration that points at this run's files:

::

  PASS  corners      14 of 14 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        45 of 46 items passed
          fail pending/hold/*/FF: nothing fails under the pending row ibc_top:slack:hold/*/FF: remove the row
  FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst u_passthru/north_stage[468]$_DFF_P_/D 0.3281 ns (at most 0.32)
  PASS  power        3 of 3 items passed
  FAIL  ir           2 of 4 items passed
          fail pending/drop/VDD: nothing fails under the pending row ibc_top:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row ibc_top:ir:drop/VSS: remove the row
  FAIL  clocks       6 of 15 items passed
          fail port_skew/func/SS/clk: 0.059547 ns (at most 0.04715), u_passthru/north_stage[346]$_DFF_P_/CLK at 0.4938, mean 0.4342
          fail slew/func/TT: 127.17 ps (at most 60), u_passthru/north_stage[510]$_DFF_P_/CLK; 4 of 4872 pins over
  figures: power_mw=218.38 ir_drop_pct=0.976 clock_slew_ps=127.17 clock_skew_ns=0.0869

Every slack item passed: the top's own hold miss of T04 is gone. The IR drop
is 0.98% (6.8 mV) against 2.36% on T04, with the same grid: the slices' supply
pins in pieces spread the draw that the solver had put at one point of each
strap. The clock slew of ``u_job_ctrl``'s gated clock is gone with the leaf
buffers that moved (11).

The new clock and slew misses have one cause. Some of the first pass-through
stage's registers sat as far as 126 um below their input buffers, in the
middle of the spine. One of them hung on a branch net of the tree that spans
the spine (127 ps of slew at TT), another sat on a leaf 60 ps from the port
registers' mean, and two of their input nets read 328 and 326 ps of slew.
Commit 18320fe holds that stage in a band along the north edge with its input
buffers, and c40beac lets the ECO stage swap the drivers of pins over the slew
limit to SLVT. Neither ran on T05; the release run builds with both.

Flat timing on T05 (stitched SPEF, the top's own reference register, slice
netlist of S07), every mode at SS and FF:

::

  flat func SS: setup WNS 7.3 ps TNS 0.000 ns (0 endpoints), hold WNS 4.3 ps (0 endpoints); register to register setup 14.2 ps hold 15.5 ps; across slices setup 7.3 ps hold 40.0 ps
  flat mbist SS: setup WNS 7.3 ps TNS 0.000 ns (0 endpoints), hold WNS 4.3 ps (0 endpoints); register to register setup 14.2 ps hold 15.5 ps; across slices setup 7.3 ps hold 40.0 ps
  flat shift SS: setup WNS 3511.6 ps TNS 0.000 ns (0 endpoints), hold WNS 1.7 ps (0 endpoints); register to register setup 9071.2 ps hold 15.5 ps; across slices setup 6238.0 ps hold 40.0 ps
  flat func FF: setup WNS 148.3 ps TNS 0.000 ns (0 endpoints), hold WNS 3.7 ps (0 endpoints); register to register setup 325.8 ps hold 7.6 ps; across slices setup 148.3 ps hold 25.1 ps
  flat mbist FF: setup WNS 148.3 ps TNS 0.000 ns (0 endpoints), hold WNS 3.7 ps (0 endpoints); register to register setup 325.8 ps hold 7.6 ps; across slices setup 148.3 ps hold 25.1 ps
  flat shift FF: setup WNS 3639.3 ps TNS 0.000 ns (0 endpoints), hold WNS 4.7 ps (0 endpoints); register to register setup 9382.8 ps hold 7.6 ps; across slices setup 6452.2 ps hold 25.1 ps

All six pass. The stitched flat analysis also reads 104 to 110 ps of slew at
the input of each slice's root clock buffer, which sits 71 um from the slice's
``clk`` pin on a net that the pin feeds directly; the slice's own sign-off,
with a BUFx4 at the pin, passes its clock slew limit. No sign-off check reads
that slew across the levels, and it was not changed here.

Not run on T05: drc, lvs, gate-level simulation, the rest of sign-off, and the
project's own checks.
