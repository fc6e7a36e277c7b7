Doonerak-IBC integration notes
==============================

Doonerak-IBC is delivered as one hard block, ``ibc_top``, which contains four
copies of the hard slice ``ibc_slice``. The chip sees only ``ibc_top``.

Views
-----

``make handoff`` collects every view of ``ibc_top`` in one folder
(``HANDOFF_DIR``, by default ``build/handoff``). It reads the final databases
of both levels in place and never starts the flow, so a missing database or
slice view fails it. The flow must have run first: ``make gds-top`` for the
top and ``make flat-timing`` for the slice netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``ibc_top.gds``
     - GDS of the top with the four slices merged
     - ``make gds-top``, copied by ``make handoff-files``
   * - ``ibc_top.lef``
     - LEF abstract, pins on M4 to M7, obstructions over the core on
       M1 to M9, supply pins on M9
     - ``make handoff-lef`` (``scripts/handoff_lef.tcl``)
   * - ``ibc_top_ss.lib``, ``ibc_top_tt.lib``, ``ibc_top_ff.lib``
     - Liberty timing model at each corner
     - ``make handoff-lib`` (``scripts/handoff_timing.tcl``)
   * - ``ibc_top.v``, ``ibc_slice.v``
     - final netlists of both levels, without filler and tap cells
     - ``make final-top`` and ``make flat-timing``, copied by ``make handoff-files``
   * - ``ibc_top.spef``, ``ibc_slice.spef``
     - extracted parasitics of both levels
     - the same
   * - ``ibc_top_func.sdc``, ``ibc_top_mbist.sdc``, ``ibc_top_shift.sdc``
     - constraints of each mode, resolved
     - ``make handoff-sdc`` (``scripts/handoff_timing.tcl``)
   * - ``slice_budgets_func.txt``, ``slice_budgets_mbist.txt``
     - port budgets of every slice copy in the flat analysis
     - ``make slice-budgets`` (``scripts/slice_budgets.tcl``), run on its own
   * - ``logs/``
     - the checks below, one log for each session
     - ``make handoff``

The kit has one set of extraction rules, so each level's one SPEF serves SS,
TT and FF. The slice's SPEF is read once under each copy's instance path
(``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``).

The SDC of each mode is ``constraints/ibc_top.sdc`` read with ``MODE`` set,
in an OpenROAD session on the final database and its SPEF at SS, and written
back with ``write_sdc``. The port budgets there count from a named register
near the mean clock arrival (``-reference_pin``), which the session resolves.
``make handoff-sdc`` reads each file back on ``ibc_top.v`` in OpenSTA and fails
on any warning, for example an object that is not found.

The slice's own views, which the top level reads, come from ``make
views-slice``: its abstract ``build/slice/views/ibc_slice.lef`` and its
Liberty at SS, TT and FF.

Timing models
-------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
that loads exactly one corner: the kit's cells and the slice's view at that
corner, the final database and ``ibc_top.spef``. The session never runs
extraction. The constraints are ``constraints/ibc_top.sdc`` in its ``view``
mode, which has no case analysis, so the test controls keep their arcs, and no
driving cell, because the model would count the driver's delay into every
input arc. The model is written before any timing query that follows the
SPEF. On the database of run T04, a query in between left the 10 fF output
load in every output arc twice, 22 to 27 ps too long at SS.

Three properties of these models need care at the chip level:

- The arcs carry no derating. ``write_timing_model`` sets the SDC's derates
  aside, so the chip's own 5% OCV applies to the block's arcs as to any cell.
- Each output has one clock-to-output table, the late one, which also serves
  as the early delay. Measured on the netlist, the early delay is 18.5 (FF) to
  33.7 ps (SS) shorter, so hold at the chip's registers behind ``ibc_top`` is
  timed optimistically by up to that much with the views alone. Hold on these
  paths should be closed with the netlist and SPEF.
- ``test_mode`` has a combinational arc to every output that it forces low.

``make check-top-lib`` (``scripts/check_top_lib.tcl``) times the same ports
twice in OpenSTA at each corner: on ``ibc_top.v`` with ``ibc_top.spef``, and on
the view alone inside a wrapper. Both sides use a propagated clock, no
derating and a 10 fF load on each output. It compares the setup and hold
margins of ``cmd_valid``, ``cmd_data[0]``, ``cmd_data[63]``, ``rec_valid``,
``rec_data[0]``, ``rec_data[129]``, ``pred_ready``, ``ref_in[0]`` and
``ref_in[527]``, and the late clock-to-output delay of ``cmd_ready``,
``pred_valid``, ``pred_data[0]``, ``pred_data[167]``, the same bits of ``bv``
and ``rsp`` and ``ref_out[0]``, ``ref_out[527]``, rise and fall. It fails when
any of the 60 figures differs by more than 2.0 ps. On the database of run T04
all 60 agree within 1.2 ps at SS, TT and FF. A copy of the SS view with one
setup value raised by 5 ps failed, and so did a view written after a timing
query, by up to 27 ps on the outputs.

Placement on the chip
---------------------

Inputs are on the north edge, outputs on the south edge, and clock, scan and
test pins on the west edge. The block's signals use M1 to M7, and M8 and M9
carry power only. Supply pins are on M9.

Each supply has 16 M9 straps, 1.6 um wide at a 21.6 um pitch, and each strap
is a supply pin over its whole length. The chip's grid must feed every strap
along its length, as the sign-off analysis does: the block's share of the
static drop is 1.5% of the supply, measured so (1.12% on run R1), and the
chip's own grid and bumps come on top of it.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins in order
   * - north, west to east
     - M5, M7
     - ``ref_in[0:263]``, ``cmd_valid``, ``cmd_data[0:63]``, ``rst_n``,
       ``pred_ready``, ``bv_ready``, ``rsp_ready``, ``rec_valid``,
       ``rec_data[0:191]``, ``ref_in[264:527]``
   * - south, west to east
     - M5, M7
     - ``ref_out[0:263]``, ``cmd_ready``, ``rec_ready``, ``pred_valid``,
       ``pred_data[0:167]``, ``bv_valid``, ``bv_data[0:31]``, ``rsp_valid``,
       ``rsp_data[0:31]``, ``ref_out[264:527]``
   * - west, south to north
     - M4, M6
     - ``scan_in[40:59]``, ``scan_out[40:59]``, ``scan_in[60:79]``,
       ``scan_out[60:79]``, ``scan_in[80:87]``, ``scan_out[80:87]``,
       ``scan_en``, ``clk``, ``test_mode``, ``scan_in[88:95]``,
       ``scan_out[88:95]``, ``scan_in[0:19]``, ``scan_out[0:19]``,
       ``scan_in[20:39]``, ``scan_out[20:39]``

The pass-through enters north and leaves south, with each ``ref_in`` bit
within 0.7 um in x of its ``ref_out`` bit. ``make handoff-lef`` reads the
written abstract back and fails unless its size is the die's, every signal
pin lies on the north, south or west edge in the order above on M7 or below,
every layer from M1 to M7 is obstructed over the whole core, and the two
supply pins are on M9 alone. On the database of run T04 it found 790 pins
north, 765 south and 195 west, all in order. On a database with the clock pin
moved to the north edge it failed on the north and west order.

Interfaces
----------

Every interface is valid/ready and registered at the pin. The budgets
outside the block are the specification's: 380 ps for commands, vectors,
responses and ``rst_n``, 425 ps for samples, 470 ps for rows, 510 ps into
and 470 ps out of the pass-through, 3.0 ns for every port in scan shift.
They count from the mean clock arrival at the block's port registers.

The receiver of ``pred`` must take a whole block's rows without waiting for
``rec_ready``. ``rec_ready`` stays low until the block ends, and the block
ends only when its rows have been taken.

The pass-through is exactly two register stages with no enable and no
reset. ``ref_out`` is forced to 0 while ``test_mode`` is high, and keeps
passing ``ref_in`` while memory BIST runs.

Slice abstract and pin order
----------------------------

The slice keeps every signal pin on its spine edge, which is its west edge in
its own frame. ``make pin-table`` (``scripts/pin_table.py``) writes the table
below from the slice's abstract and the top's final DEF.

CI holds part of this on the placed top (``scripts/check_floorplan_top.tcl``):
each copy has its orientation (``u_slice_ne`` R0, ``u_slice_nw`` MY,
``u_slice_se`` MX, ``u_slice_sw`` R180) and is fixed, and every signal pin of
every copy lies within 1 um of the spine edge. The order of the pins along the
edge and their heights in each copy are not checked in CI. They follow from
the one abstract and the orientations, and the table gives them.

.. include:: slice_pins.inc

Slice port budgets
------------------

Each slice is signed off with 500 ps outside it on every port, 650 ps on
the loop pins ``pick_*`` in, and ``best_*`` and ``row_data`` out, and 720 ps
on ``row_valid``, which selects the spine's row mux
(``constraints/ibc_slice.sdc``). ``row_credit`` is an input and has 500 ps.
The budgets count from the slice's mean register arrival.

``make slice-budgets`` (``scripts/slice_budgets.tcl``) reads the flat analysis
of the routed top at SS in func and mbist, with both netlists and SPEFs loaded
in OpenSTA as flat timing loads them. The SPEF files are make variables
(``BUDGET_TOP_SPEF``, ``BUDGET_SLICE_SPEF``). For every pin of every copy the
script splits the flat path through the pin at the leaf cells next to it, so
the wire that crosses the boundary counts as outside the slice:

- for an input, the delay outside is the latest arrival at its loads in the
  slice, less the copy's mean register arrival;
- for an output, it is the clock period less the 28 ps setup uncertainty,
  plus the copy's mean register arrival, less the latest time the data may
  leave the slice's driver for the loads outside.

The mean is taken over each copy's own flops, midway between the early and
late arrival of each, as the sign-off's budgets take it. The top's slack is
the budget less the delay outside, and the slice's slack is the rest of the
flat slack through the pin. The two add up to the flat slack exactly, but the
split charges the derating of the top's clock tree half to each side, so the
slice's share can read a few ps below its own sign-off. The script writes one
row for each pin group of each copy to ``slice_budgets_func.txt`` and
``slice_budgets_mbist.txt`` in ``HANDOFF_DIR``, and fails where the top's
slack is negative.

The table gives each group in func at the copy where the top's slack is
least, with the least slice slack of the four copies, from run R1: the
stitched SPEF of the flat analysis, and the top's port budgets counted from
its own reference register. Mbist gave the same figures. The groups that are
not timed are held by case analysis in these modes, and the scan inputs are
false paths in them.

.. Generated by scripts/slice_budgets.tcl (make slice-budgets), func at SS, run R1

==============  ======  ======  ==========  =======  =========  ===========
group           dir     budget  worst copy  outside  top slack  slice slack
==============  ======  ======  ==========  =======  =========  ===========
``best_cost``   output  650     u_slice_nw  550.5    99.5       25.2
``best_valid``  output  650     u_slice_ne  320.2    329.8      51.4
``best_vec``    output  650     u_slice_ne  493.7    156.3      50.1
``bist_addr``   input   500     u_slice_ne  456.5    43.5       126.9
``bist_ce``     input   500     u_slice_ne  398.6    101.4      72.1
``bist_clear``  input   500     u_slice_ne  423.6    76.4       164.4
``bist_cmp``    input   500     u_slice_ne  384.8    115.2      92.8
``bist_exp``    input   500     u_slice_ne  331.0    169.0      113.7
``bist_fail``   output  500     u_slice_ne  420.9    79.1       220.7
``bist_sel``    input   500     not timed   -        -          -
``bist_wdata``  input   500     u_slice_ne  385.9    114.1      126.5
``bist_we``     input   500     u_slice_ne  351.5    148.5      119.4
``job_data``    input   500     u_slice_nw  443.8    56.2       31.4
``job_valid``   input   500     u_slice_ne  319.3    180.7      145.0
``map_data``    input   500     u_slice_ne  369.8    130.2      46.7
``map_valid``   input   500     u_slice_ne  387.9    112.1      91.7
``pick_data``   input   650     u_slice_ne  336.7    313.3      21.5
``pick_valid``  input   650     u_slice_nw  238.2    411.8      45.7
``row_credit``  input   500     u_slice_se  296.0    204.0      182.4
``row_data``    output  650     u_slice_nw  456.3    193.7      18.7
``row_valid``   output  650     u_slice_ne  700.9    -50.9      102.8
``rst_n``       input   500     u_slice_se  381.5    118.5      130.6
``scan_en``     input   500     not timed   -        -          -
``scan_in``     input   500     false path  -        -          -
``scan_out``    output  500     u_slice_ne  669.4    -169.4     120.6
``test_mode``   input   500     not timed   -        -          -
``wr_addr``     input   500     u_slice_se  461.9    38.1       102.0
``wr_data``     input   500     u_slice_se  453.6    46.4       41.9
``wr_valid``    input   500     u_slice_se  392.7    107.3      117.4
==============  ======  ======  ==========  =======  =========  ===========

Two groups fail. The slices' ``scan_out`` pins: the top uses 647.7 to
669.4 ps of their 500 ps, because each chain runs from the slice's edge
through buffers to the block's west edge, where ``constraints/ibc_top.sdc``
leaves 380 ps outside in func and mbist. These paths carry data only in scan
shift, where every port has 3.0 ns. And ``row_valid`` of ``u_slice_nw`` and
``u_slice_ne``: the top uses 669.9 and 700.9 ps of 650 ps, for the OR of the
four slices' row valids and the wire across the spine. In both the slices
leave 77 to 121 ps on their side, so flat timing meets (run R1), but the
split is broken and stands in ``signoff/pending``. ``row_data`` has the least
left on the slice's side (18.7 ps), and ``wr_addr`` the least on the top's
among the groups that pass (38.1 ps on ``u_slice_se``).

Reset and test
--------------

``rst_n`` is synchronous to ``clk`` and must be low for at least 8 cycles.
While ``test_mode`` is high, the block's readies and output valids are low.
Before ``test_mode`` falls, ``rst_n`` must be held low for 8 cycles with
``scan_en`` low. Memory BIST is started by a packet, with no test pin, and
reports on ``rsp`` within 3,000 cycles. The test note gives the chains and
the BIST run.
