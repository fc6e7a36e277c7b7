Run B1: the slices' input budgets in the top's own flow
======================================================

Release run R6 failed ``make slice-budgets`` on one group: the top's side
of ``job_data`` into ``u_slice_nw`` took 518.2 ps of its 500 ps (-18.2 ps),
while the slice's side and flat timing met. The top's flow timed each slice
input only against the slice's Liberty view, whose setup arcs come from the
slice's own paths and leave it 164.8 ps of room on that group, so placement
and repair saw 218.5 ps of setup slack where the budget left none.

On R6's routed top, ``u_job_ctrl/job_data[0]`` sits at the south edge of
the spine (185.7, 32.9 um) and feeds the job inputs of both northern slices
at 229 to 240 um, through a BUFx3, two BUFx2 and a BUFx3 that placement's
repair put in (slews 83 to 112 ps at SS).

Change
------

``flow/top/load.tcl`` gives every slice input (``clk`` and ``scan_in``
left out) an output delay in func and mbist, flow only, against the slice's
clock pin: the input must arrive by its budget (``pick_*`` 650 ps, the rest
500 ps, as in ``constraints/ibc_slice.sdc``) after the clock pin plus the
slice's mean register arrival, which the tree builder's view carries
(``ibc_slice_cts_ss.lib``, 229.7 ps on R6's slice). Before the tree the
clocks are ideal and the budget counts from the edge. The setup uncertainty
is given back, less 10 ps of margin. Sign-off's SDC is not touched.

Calibration on R6's routed top (its SPEF, SS): this frame gave
``u_slice_nw/job_data[40]`` -16.1 ps against the budget check's -18.2 ps on
the same pin group, so without the 10 ps margin it would have required the
data 1.9 ps later than the check.

Setup: R6's synthesized top and R6's slice views, top stages from the
floorplan on, 4 threads, placement parasitics at SS (``bchk`` reading:
worst slack of each slice input group under the new frame).

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - job_data u_slice_nw
     - job_data u_slice_ne
     - worst group, all slices
     - setup WNS at global route
     - hold buffers (tree repair + global route)
   * - R6 ``5_1_grt.odb``, new frame read after the fact
     - -7.2 ps
     - -2.5 ps
     - -7.2 ps
     - +9.7 ps
     - 1,869 + 136
   * - B1 ``5_1_grt.odb``
     - +136.0 ps
     - +103.4 ps
     - +89.1 ps (``bist_addr`` into ``u_slice_nw``)
     - +54.5 ps
     - 1,834 + 82

The 988 budgeted pins met their frame after the tree's repair and at global route (setup WNS +32.4 and +54.5 ps there, all endpoints). B1's placement
differs from R6's from global placement on, since the budget is one more set
of endpoints for the timing-driven placer; ``job_data[0]`` still sits at
the south edge (160.5, 27.3 um), and no padding buffer stands in front of
``u_job_ctrl``'s gate in B1's balance stage.

B1 was not routed on its own: the change went on with the tree changes of
run T13, which was routed, and into the next release run.
