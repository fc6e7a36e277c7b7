Run T13: the top's tree drivers sized and its leaf parents moved
================================================================

Release run R6's flat timing read 67 spine clock-tree pins over 60 ps at TT
(81.4 ps at most). Read again on R6's routed top with its own SPEF (the
slices as their views), the pins over 60 ps are of three kinds:

- the level-4 buffer inputs of ``u_pred_return``'s entry clocks (up to
  81.4 ps), on nets where one BUFx12f drives 16 BUFx12f spread over about
  40 x 20 um; the tree stage's estimate read 54.9 ps at the worst of them;
- the leaf buffers of the free tree near the south-west corner of the spine
  (up to 68.4 ps), for example the 22 BUFx8 on
  ``clknet_3_0__leaf_clk_regs``, whose BUFx12f driver stands at (161.6,
  34.7) um, 30 um from the loads at 5 to 20 um;
- ``u_job_ctrl``'s gated tree (up to 78.5 ps), whose registers span the
  spine's height, since the job data go to the slices both north and south.

Variants
--------

Every variant starts from run B1's placed top (R6's synthesized top and
slice views, the budget frame of B1 in the flow), tree stage and its repair
at 3 threads. The reading is ``topslew``: every clock pin of the spine at TT
on placement parasitics after the tree stage, the slices as their views.

.. list-table::
   :header-rows: 1

   * - variant
     - pins over 60 / 55 / 50 / 45 ps
     - worst pins
     - hold buffers, tree repair
     - setup WNS, tree repair
   * - R6's ``4_1_cts.odb``, same reading
     - 7 / 79 / 151 / 219
     - ``u_job_ctrl`` level 1 (81.8), clock port net (66.5)
     - 1,869
     - +12.8 ps
   * - T12's driver sizing after the split, build slew 40 ps at SS
     - 4 / 4 / 19 / 77
     - ``u_job_ctrl`` levels 1 and 2 (78.5, 66.8, 64.2), clock port net (67.4)
     - 1,835
     - +27.7 ps
   * - the same at a build slew of 32 ps
     - 4 / 4 / 19 / 77
     - the same; 68 drivers sized instead of 51
     - 1,829
     - +28.4 ps
   * - sizing, with every leaf parent moved to its leaf buffers' centroid
     - 6 / 7 / 10 / 51
     - ``u_job_ctrl`` level 1 (86.5), ``clkbuf_3_4__f_clk_regs`` input (83.6)
     - 1,874
     - +23.9 ps
   * - sizing, with every leaf parent moved halfway from its driver to that
       centroid (in the flow)
     - 1 / 1 / 11 / 67
     - clock port net (67.4), then free-tree leaf buffers (53.9)
     - 1,831
     - +19.9 ps

Moving a leaf parent onto its loads took the most pins under 45 ps but put
the long wire on its input net, which then broke the limit one level up. Halfway, the input wire and the
output branches share the distance, and ``u_job_ctrl``'s levels left the
list. A tighter build slew sized more drivers and changed nothing in the
list, since those pins are limited by wire, not by their driver.

The remaining pin is the clock port's net to its first buffer: the SDC
drives every input, ``clk`` included, from a BUFx4, and that net's slew is
the BUFx4's. It read 66.5 ps on R6's tree stage and below 59.7 ps on R6's
routed top, so the estimate overstates it.

At global route the halfway variant read setup WNS +23.4 ps at SS, hold
+15.0 ps at FF after repair, 77 more hold buffers (R6 136), 28,552 cells
and 3,998.8 um2 (R6 28,596 and 4,001.0).

Power
-----

``scripts/power_proxy.tcl``, adapted for the top in a scratch copy that also
reads the slice's LEF and the two macro libraries of the run, with the
activity of a sign-off power run on R6's databases (``--only power``,
which read 13.103 mW for the top without the slices), on global-route
databases: R6 24.975 mW (clock group 12.897), B1 24.871, T13 24.896 mW
(clock group 12.603). The proxy's groups do not add up as sign-off's do, so
it ranks the variants and no more: sizing the drivers and moving the leaf
parents did not raise it.

Not done
--------

The detailed routes of the sizing-only variant and of the halfway variant
were stopped after their first iterations, to give the machine to release
run R8, which routes the same flow. No routed figure of T13 exists apart
from R8's.
