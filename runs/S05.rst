Run S05: slice with scan_out buffers, a test_mode tree and a fanout limit
========================================================================

Built from an uncommitted working state between commits a85280c and 663b99e
(RTL of 749ee54), 8 threads, after the sign-off run of S04. It added the
scan_out port buffers and the placed test_mode buffer tree that S04's
electrical check called for. Its flow files differ from 663b99e only in the
names of the new scan_out nets and in the fanout limit, which came after.

Detailed routing took 2,542 s and ended clean. `signoff run
signoff/ibc_slice.toml` then ran on the final database and GDS; it was cut
short during the drc check, which had not printed a line. Its lines, as
printed (abridged):

::

  ERROR rtl          0 of 1 items passed
        error run: yosys exited with 1: .../layout/final.v:224098: ERROR: Failed to detect width for identifier \scan_out_buffer_0!
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  FAIL  parasitics   0 of 3 items passed
        fail SS: 20 of 52371 loaded nets have no or partial parasitics (unrouted or open?): scan_out_buffer_0, ...
  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 24 pins over; worst u_row_align/_09230_/B 0.3414 ns (at most 0.32)
  PASS  slack        54 of 54 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed

Diagnosis:

- The stitch stage gave each new scan_out buffer and its output net the same
  name, which the written netlist cannot carry (the net became a wire of no
  width to Yosys). The nets are now named scan_out_net_N (commit 663b99e).
- The 24 slew misses are the 63 select inputs of the row aligner on one
  BUFx10 (363 ps at FF). Repair now has a fanout limit of 24 and 20% slew
  and capacitance margins (commit 663b99e).
- Setup and hold passed at every corner and mode, with the test_mode tree
  in place.

Not run: drc, gatesim, equiv, power, ir, mutants and the checks after them.
