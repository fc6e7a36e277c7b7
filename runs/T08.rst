Run T08: the top with split clock leaves and gated scan outputs
===============================================================

Run T08 builds the top from its scan stitching stage at commit c395bce, on
the views and GDS of R1's slice (S08), 7 threads, outside the release run. The
earlier stages' databases are T07's: nothing before the stitching changed.
Two changes run here for the first time:

- ``flow/top/cts.tcl`` cuts every clock leaf whose registers span more than
  40 um in two, at the widest gap along its longer side, with a copy of the
  leaf buffer on the same input net. It split 7 leaves, three of them on
  ``u_job_ctrl``'s gated clock (spans of 90.5, 89.4 and 46.1 um), the rest on
  the free tree (45.9 to 65.6 um).
- ``flow/top/scan_stitch.tcl`` drives each ``scan_out`` port through an AND
  with ``scan_en`` at the pin, so that no path runs from a chain end to the
  west edge in func and mbist.

.. list-table::
   :header-rows: 1

   * - stage
     - figure (own analysis)
   * - repair after the clock tree
     - setup +10.2 ps, hold +15.0 ps; 4,806 hold buffers; 31,464 cells
   * - global route
     - setup +18.5 ps, hold +15.0 ps; 31,587 cells, 4,324.4 um2
   * - detailed route
     - 0 violations (2,989 s)
   * - ECO
     - 30 cells swapped; final setup +43.8 ps, hold +8.6 ps

Sign-off in part (``--only gatesim,equiv,structure,crossings,placement,
routing,antenna,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``), with the RTL of commit 0d18af7 (slice checks armed
from the fourth low reset edge):

::

  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 96 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
  figures: setup_slack_ns=0.031381 hold_slack_ns=0.011007

The clock slew limit holds at every corner for the first time at the top,
and the gate-level runs pass from every start. The one failure is new: the
scan output gates drove their ports directly, because the placement stage's
``buffer_ports`` skips outputs that case analysis holds low. Commit 6a83b73
puts a BUFx4 between each gate and its port; on T08's placement the scan
shift simulation (which now also checks that every ``scan_out`` is low with
``scan_en`` low) and the floorplan check's chain trace pass with it. The same
check failed on R1's top netlist, which has no gates:

::

  scan: scan_out with scan_en low is 0111110110000010zzzz..., expected all low: FAIL

(the ``z`` bits are the slices' chains, which the top's scan simulation
leaves as stubs).

Not run on T08: lock, design, bench, coverage, mutants, size, rtl, frozen,
macros, grid, power, drc, lvs, rebuilt, levels, goals, faults, record, flat
timing and the own checks. The release run R2 builds the top again with the
port buffers.
