Run A1: where R2's hold buffers come from
==========================================

Run A1 reads the hold endpoints of release 1.1 (run R2) by group, on R2's
databases after the clock tree (``4_1_cts.odb`` of each level), before hold
repair. ``scripts/hold_groups.tcl`` times each level as its repair stage does
(SS and FF in one session, placement parasitics, the flow mode) and sorts
every endpoint under the 15 ps repair margin by its start, its end and the
clock gate above each register:

::

  HOLD_LEVEL=slice HOLD_DB=build/slice/4_1_cts.odb SLICE_BUILD=build/slice \
    SLICE_SDC=constraints/ibc_slice.sdc openroad -exit scripts/hold_groups.tcl
  HOLD_LEVEL=top HOLD_DB=build/top/4_1_cts.odb TOP_BUILD=build/top \
    SLICE_VIEWS=build/slice/views openroad -exit scripts/hold_groups.tcl

Endpoints under the margin, with the worst slack of each group at FF:

.. list-table::
   :header-rows: 1

   * - group
     - slice
     - top
   * - register to a scan input (``SI``)
     - 3,122 (-54.6 ps)
     - 2,861 (-84.4 ps)
   * - input port to register
     - 265 (-80.0 ps)
     - 723 (-57.5 ps)
   * - register to register, across clock-gate branches
     - 138 (-12.6 ps)
     - 744 (-44.3 ps)
   * - register to register, same branch
     - 20 (+4.2 ps)
     - 0
   * - register to SRAM input
     - 36 (+5.9 ps)
     - 
   * - all
     - 3,581
     - 4,328

Repair then added 3,900 hold buffers in the slice and 4,541 at the top.

Causes
------

Scan shift. The chains were stitched in placement order before the tree
existed, so neighbours on different clock-gate branches follow each other. A
hop whose capture flop is clocked later than its launch flop has only the
flop's clock-to-QN to cover the difference, the ``SI`` hold time and the
8 ps uncertainty. In the slice, ``segment_q[13]`` (``u_segment_gate``
branch, clocked at 140.2 ps at FF) feeds ``g_column[1].u_column/diff_q[8]/SI``
(column 1's pipe branch, 185.2 ps): slack -23.7 ps. At the top,
``u_job_ctrl/job_data[25]`` (235.2 ps) feeds
``u_best_select/chosen_fallback/SI`` (318.9 ps): -58.8 ps. The ``SI`` pins
are timed in the flow mode too, since the kit's scan flops hold no
condition on their ``SI`` checks, and the shift stage then finds them
repaired.

Branch imbalance. The tree builder times each gate's branch by its own
estimate. At SS on placement parasitics, the slice's branch means ran from
270 ps (``u_search_ctrl/g_map[1,3,8,9]``) to 317 ps, against 310 ps for the
registers on no gate, which sit behind six delay buffers. The top's ran from
455 to 535 ps against 485 ps. Inside the slice's free tree, one branch buffer
(BUFx24, 85 um span) clocked its seven leaves 30 ps after the others, and
four registers hung on branch nets a level early.

Input ports. Each port's minimum delay is 0 from the register nearest the
mean arrival, and the timer takes that register's early arrival while the
capture register is taken late, with no common path between them. At the
top, ``ref_in[262]`` is launched at 260.5 ps (``u_cmd_decode/scratch[19]``,
early) and captured by ``u_passthru/north_stage[262]`` at 301.9 ps (late):
-45.5 ps. In the slice, ``pick_data[20]`` is captured at 193.3 ps behind the
free tree's delay buffers against a reference at 148.6 ps: -56.9 ps.

SRAM inputs are not a cause: 36 endpoints, none of them negative. The SRAMs'
10% derate and 50 ps hold leave 5.9 ps or more before repair.

Fixes tried on R2's databases
-----------------------------

Each fix was judged at the clock tree stage, on R2's placed databases, by
the same analysis (placement parasitics, before any route):

.. list-table::
   :header-rows: 1

   * - change
     - slice endpoints
     - top endpoints
   * - none (R2)
     - 3,581
     - 4,328
   * - scan chains reordered by clock arrival
     - 1,097
     - 1,829
   * - chains ordered branch by branch, then leaf by leaf
     - 890
     - 
   * - with branch balance, long branches split, registers off branch nets
     - 890 (register spread 292.5 to 338.5 ps at SS)
     - 1,678 (464.5 to 515.8 ps at SS)

``flow/common/scan_order.tcl`` reorders each chain after the tree: its
flops and ends stay, the clock-gate branches follow from the latest mean
arrival to the earliest and each branch's leaves the same way, and each leaf
is walked nearest neighbour first. Every hop between groups is then captured
no later than it is launched. Hop wire grows from 10.9 to 33.5 mm in the
slice and from 11.4 to 21.2 mm at the top.

``flow/common/clock_balance.tcl`` moves registers off branch nets, splits
branch nets over 60 um, removes the builder's delay buffers in front of late
branches while every branch below stays on time, and pads early gates with a
BUFx4 in front of their clock pin (about 25 ps at SS), to within 12 ps of the
free registers' mean. Moving a late gate one buffer up was tried as well: at
the top it put 38 loads on one delay buffer and ended further from the
target (+24.7 ps against +22.9 ps without it), so it is limited to nets of
fewer than 8 loads.

The input port group is left. Its figure comes from the budget's reference
register and the derates: with every register at the same nominal arrival,
an input still needs the 5% derate on both clock paths, about 28 ps at FF on
the top's tree, plus the hold time, the uncertainty and the margin. 528 of the
top's 706 input endpoints are ``ref_in`` into ``u_passthru/north_stage``,
which fill 34 leaves of their own in the north band. Clocking those leaves
early was tried on R2's top: moving the buffers above them one or two tree
levels up put them on long nets far from the north band, and their registers
came later (mean capture 275.5 and 278.4 ps at FF against 262.7 ps), so the
change was dropped.
