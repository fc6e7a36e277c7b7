Doonerak-IBC integration notes
==============================

Doonerak-IBC is delivered as one hard block, ``ibc_top``, which contains four
copies of the hard slice ``ibc_slice``. The chip sees only ``ibc_top``.

Views
-----

``make handoff`` collects every view of ``ibc_top`` in one folder
(``HANDOFF_DIR``). The views of release 1.2.1 come from ``build/top`` and go
to ``build/handoff``. ECO 1 (release 1.3) is deferred; ``make handoff
RELEASE=1.3`` would build its views from ``build/eco1`` into
``build/handoff-1.3``, and ``make slice-budgets`` follows ``RELEASE`` in the
same way. The target reads the final databases of both levels in place and
never starts the flow, so a missing database or slice view fails it. The
flow must have run first: ``make gds-top`` and ``make flat-timing``.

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
static drop is 1.5% of the supply, measured so (1.09% on run R2), and the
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

The receivers of ``pred`` and ``bv`` must take a whole block's rows and its
vector without waiting for ``rec_ready``. ``rec_ready`` stays low until the
block ends, and the block ends only once all its rows and its vector have
been taken.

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
the wire that crosses the boundary counts as outside the slice. The split
point is the time that the budget gives the data there: the copy's mean
register arrival plus the budget at an input's loads inside the copy, and
the next edge at the mean, less the 28 ps setup uncertainty and the budget,
at an output's driver inside. The mean is taken over each copy's own flops,
midway between the early and late arrival of each.

Each side is judged against that point, each edge on its own: the top's
slack is the time its path leaves before the point, and the slice's slack
the time the copy's own path leaves after it. For an output, the top's
required time is taken at the loads outside, since some outputs also feed
logic inside the slice. The script writes one row for each pin group of each
copy to ``slice_budgets_func.txt`` and ``slice_budgets_mbist.txt`` in
``HANDOFF_DIR``. It fails where either side is negative, and where a group
other than the static test controls (``scan_en``, ``test_mode``, the scan
ports) is not timed.

The slice's own sign-off counts its port budgets from the register nearest
the mean, at that register's late arrival, and in the top the late derate of
the top's tree lands on the slice's launch too. The slice's SDC therefore
holds every output 35 ps inside its budget (specification, Port budgets of
the slice). On R2, built without that allowance, the slice's side of
``row_data`` read -1.5 ps on ``u_slice_se`` while the slice alone met.

The table gives each group in func with the worst copy on each side, from
run R11 (the release 1.2.1 run; ``runs/R11.rst``): the stitched
SPEF of the flat analysis, and the top's port budgets counted from its own
reference register. Mbist passes as well. ``scan_en`` and ``test_mode`` are
held by case analysis in these modes, the scan inputs are false paths in
them, and the ``scan_out`` pins end at the gates that hold the block's scan
outputs low while ``scan_en`` is low. ``bist_sel`` is timed like every other
input, since it changes at the start and end of every BIST run.

.. Generated by scripts/slice_budgets.tcl (make slice-budgets), func at SS, run R11

==============  ======  ======  ==========  =========  ==========  ===========  ==========
group           dir     budget  outside     top slack  top copy    slice slack  slice copy
==============  ======  ======  ==========  =========  ==========  ===========  ==========
``best_cost``   output  650     548.1       101.9      u_slice_nw  50.5         u_slice_se
``best_valid``  output  650     345.0       305.0      u_slice_nw  108.3        u_slice_ne
``best_vec``    output  650     492.4       157.6      u_slice_se  58.9         u_slice_ne
``bist_addr``   input   500     346.8       153.2      u_slice_ne  178.7        u_slice_nw
``bist_ce``     input   500     356.2       143.8      u_slice_ne  101.0        u_slice_nw
``bist_clear``  input   500     356.3       143.7      u_slice_ne  146.0        u_slice_nw
``bist_cmp``    input   500     344.8       155.2      u_slice_ne  79.0         u_slice_nw
``bist_exp``    input   500     348.0       152.0      u_slice_nw  194.8        u_slice_se
``bist_fail``   output  500     425.1       74.9       u_slice_nw  239.6        u_slice_se
``bist_sel``    input   500     316.3       183.7      u_slice_ne  163.4        u_slice_nw
``bist_wdata``  input   500     323.5       176.5      u_slice_ne  197.2        u_slice_se
``bist_we``     input   500     364.3       135.7      u_slice_nw  197.9        u_slice_se
``job_data``    input   500     400.0       100.0      u_slice_ne  138.1        u_slice_nw
``job_valid``   input   500     316.0       184.0      u_slice_ne  136.4        u_slice_nw
``map_data``    input   500     389.9       110.1      u_slice_ne  146.6        u_slice_nw
``map_valid``   input   500     351.0       149.0      u_slice_ne  133.7        u_slice_nw
``pick_data``   input   650     280.8       369.2      u_slice_ne  12.2         u_slice_ne
``pick_valid``  input   650     165.4       484.6      u_slice_se  44.4         u_slice_ne
``row_credit``  input   500     244.1       255.9      u_slice_se  164.2        u_slice_ne
``row_data``    output  650     445.6       204.4      u_slice_se  30.8         u_slice_se
``row_valid``   output  720     695.2       24.8       u_slice_nw  22.3         u_slice_nw
``rst_n``       input   500     251.1       248.9      u_slice_se  147.9        u_slice_sw
``scan_en``     input   500     not timed   -          -           -            -
``scan_in``     input   500     false path  -          -           -            -
``scan_out``    output  500     not timed   -          -           -            -
``test_mode``   input   500     not timed   -          -           -            -
``wr_addr``     input   500     335.8       164.2      u_slice_sw  183.4        u_slice_sw
``wr_data``     input   500     401.9       98.1       u_slice_sw  148.9        u_slice_se
``wr_valid``    input   500     296.1       203.9      u_slice_se  113.7        u_slice_nw
==============  ======  ======  ==========  =========  ==========  ===========  ==========

Every group meets on both sides. Release run R6 failed one, on the top's
side: ``job_data`` into ``u_slice_nw`` took 518.2 ps of its 500 ps
(-18.2 ps), while flat timing met it with 190.9 ps. The top's flow had timed
each slice input only against the slice's view, whose setup arcs come from
the slice's own paths and left 164.8 ps of room there, so placement and
repair saw no need: ``job_data[0]`` launched at 466.9 ps behind a padding
buffer in front of ``u_job_ctrl``'s clock gate and reached the pin through
four BUFx2 and BUFx3, 371 ps. Since 08abd61 the top's flow holds every slice
input to its budget after the slice's clock pin plus the slice's mean
register arrival (``flow/top/load.tcl``, flow only; run B1), and R11 reads
100.0 ps on the top's side of ``job_data``. The flow does not hold the
slices' outputs. The top's side of ``row_valid`` on ``u_slice_nw`` reads
+24.8 ps in R11 (R10 +20.2 ps, R8 +1.4 ps, R6 +22.2 ps). Release 1.1 (run R2) was built
without the 35 ps output allowance, and its slice side of ``row_data``
reads -1.5 ps on ``u_slice_se`` under this check.

Reset and test
--------------

``rst_n`` is synchronous to ``clk`` and must be low for at least 8 cycles.
While ``test_mode`` is high, the block's readies and output valids are low.
Before ``test_mode`` falls, ``rst_n`` must be held low for 8 cycles with
``scan_en`` low. Memory BIST is started by a packet, with no test pin, and
reports on ``rsp`` within 3,000 cycles. The test note gives the chains and
the BIST run.
