Run T07: the top of R1 again with registers moved off branch nets
=================================================================

Run T07 builds the top from synthesis at commit 1f7e17d on the views and GDS
of R1's slice (S08), 8 threads, outside the release run. Its clock tree stage
moves every register that the tree builder hung on a net driving clock
buffers to the nearest leaf buffer of that net (5 registers), and moves only
true leaf buffers to their registers (3).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - repair after the clock tree
     - setup +0.2 ps, hold +14.9 ps; 31,434 cells
   * - global route
     - setup +0.5 ps, hold +15.0 ps; 31,563 cells, 4,316.6 um2
   * - detailed route
     - 0 violations
   * - ECO, own extraction
     - 65 cells to SLVT for setup, 18 drivers for slew; setup -27.6 ps before, +3.2 ps after; hold +4.3 ps

Sign-off in part (``--only clocks,slack,electrical``):

::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        43 of 45 items passed
          fail output_setup/func/SS: -0.000305 ns (at least 0), u_slice_sw/scan_out[0] to scan_out[40]; 1 of 860 endpoints miss
  FAIL  clocks       12 of 15 items passed
          fail slew/func/TT: 75.529 ps (at most 60), u_job_ctrl/job_data[4]$_DFF_P_/CLK; 8 of 4872 pins over

No register hangs on a branch net any more, and the worst clock slew fell
from 101.0 to 75.5 ps, but the gated clock of ``u_job_ctrl`` is back: one of
its leaf nets serves 7 ``job_data`` registers near the south edge
(y = 27 to 33 um) and 7 in the middle of the spine (y = 92 to 116 um), from a
buffer between them. The job data registers sit beside the slices that they
feed, north and south, and the tree builder clusters the 57 registers behind
that one gate without regard to the spread. Setup misses by 0.3 ps on one
slice chain end to its ``scan_out`` port, which func mode times against the
output budget.

Three attempts at the top's clock slew have now missed, each at a
different cause: leaf buffers moved to their registers (T05: the gated clock
passed, registers on branch nets and stray pass-through registers failed),
the north band (T06: the stray registers gone, branch registers at 101 ps),
and registers moved off branch nets (T07: 75.5 ps on the gated clock's
spread leaves). The next step is to split a leaf whose registers lie far
apart into one buffer for each group, or to give the job data registers one
clock gate per destination.

Not run on T07: the rest of sign-off, flat timing and the own checks. R1's
figures do not include this run.
