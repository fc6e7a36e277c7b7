Runs T10 and T11: the top with balanced branches and ordered scan chains
========================================================================

Both runs build the top from R2's placement (``3_4_place.odb``) on R2's slice
views, 7 threads, outside the release. T10 ran the tree stage of commit
c05f305 before two changes: it moved late clock gates up one buffer on any
net and split no nets. T11 ran the committed stage: long nets of leaf buffers
split, and a late gate moved up only onto a net of fewer than 8 loads.

.. list-table::
   :header-rows: 1

   * - figure
     - T10
     - T11
     - R2
   * - tree stage (``logs/cts.log``)
     - 12 delay buffers removed, 32 gates moved up, 16 padded; branch means
       -10.8 to +28.8 ps of 485.2 ps
     - 11 nets split; 12 delay buffers removed, 4 gates moved up, 18 padded;
       -10.1 to +23.0 ps of 484.8 ps
     - 
   * - scan hop wire
     - 11.4 to 21.1 mm
     - 11.4 to 18.8 mm
     - 
   * - hold endpoints before repair
     - 1,687
     - 1,631
     - 4,328
   * - hold buffers added after the tree
     - 1,992
     - 2,041
     - 4,541
   * - global route
     - setup +40.0 ps, hold +15.0 ps, no overflow; 28,910 cells, 4,046.9 um2
     - setup +19.4 ps, hold +15.0 ps, no overflow; 28,873 cells, 4,046.3 um2
     - setup +15.3 ps, hold +15.1 ps; 31,369 cells, 4,300.8 um2

T10 was stopped in detailed routing once T11 was ready. T11's detailed router
was killed by the kernel for memory in its third pass, with two other
detailed routes running beside it (about 16 GB each); it was not run again,
since the release run builds the same stage on its own slices.

Endpoints of T11 under the margin before repair (``scripts/hold_groups.tcl``):

::

  input port to register                 706 endpoints, worst -67.4 ps
  register to register, free to gated    374 endpoints, worst -30.5 ps
  register to register, gated to free     51 endpoints, worst -15.4 ps
  register to register, gated to gated   234 endpoints, worst -10.6 ps
  register to scan input                 257 endpoints, worst -34.9 ps

Both runs miss the 1,500 hold buffer target at the top. The input ports are
now the largest group, 528 of them ``ref_in`` into the pass-through's first
stage; their cause and the attempt to clock that stage early are in run A1.
The gated branches still late after the stage (+23.0 ps, ``u_best_select``'s
fire gate and ``u_job_ctrl``'s gates) hang on a delay buffer that on-time
branches share, with 38 loads once gates moved up onto it in T10, which is
why moving gates up is now limited to small nets.
