Run T12: the top's tree drivers sized to the build slew (not in the flow)
=========================================================================

Flat timing of release run R3 read 78 spine clock-tree pins over 60 ps at
TT (98.3 ps at most, the level-4 buffer inputs of ``u_pred_return``'s entry
clocks). The slice's tree stage sizes each tree driver up while a pin that it
drives is over its build slew at SS on placement parasitics; the top's stage
did not. T12 tried the same loop at the top, after the long branch nets are
split and before the gate branches are balanced (``runs/T12.patch``, against
c662cf9's ``flow/top/cts.tcl``).

Setup: R3's placed top (``3_4_place.odb``, c40de15, whose top stages up to
placement are those of c662cf9) with R3's slice views, tree stage and later
at 3 to 4 threads. T12a is the same with the committed tree stage (no dummy
loads), as control.

Calibration of the reading
--------------------------

Clock pins' slew at TT on the top alone (slices as their views), read the
same way on R3's databases: placement parasitics after the tree stage gave
22 pins over 60 ps (90.1 ps at most, on ``u_job_ctrl``'s gated clock); the
routed top with its own extraction gave 78 pins over 60 ps and 98.3 ps at
most, the figures of R3's flat timing for the spine. On the gated subtrees
the routed slew was up to 35 ps above the estimate.

Result at the tree stage
------------------------

- T12a: 22 pins over 60 ps at TT, as R3.
- T12 with the loop before the split: 50 drivers sized up in two passes,
  6 pins over 60 ps. The split copies then hung on their parents' nets
  unsized, so the loop moved after the split.
- T12 with the loop after the split: 52 drivers sized up, 4 pins over
  60 ps: ``u_job_ctrl``'s gated clock, whose first BUFx24 drives 6 buffers
  spread over 32 x 164 um (83.0 ps at the farthest), and the clock port's
  own net to its first repeater (66.1 ps, set by the port's driver).
  ``u_pred_return``'s entry clocks left the list.
- Hold buffers after the tree's repair and at global route: 1,908 and 94
  (R3 at the same stages: 2,014 and 93; release run R6, with its own slice
  views: 1,869 and 136). Setup at global route +23.2 ps at SS.

Not done
--------

The detailed route was stopped twice, for memory beside release run R5 and
then to give release run R6 the machine. No routed or flat figure exists, so
the loop is not in the flow. A gated clock spread over 164 um needs a
repeater on its first net, which neither this loop nor the split of leaf
parents (``split_long_branches``, which leaves nets that a clock gate feeds
alone) provides.

Since 08abd61 the loop is in the flow, after run T13's move of leaf parents,
and release run R8 routes it.
