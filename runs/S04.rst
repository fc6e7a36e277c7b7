Run S04: slice clock tree and routing with delay cells for hold
==============================================================

The detailed route of run S03 stalled near 180 violations, all along the
spine edge, where hold repair had strung chains of BUFx2 (11 ps each) on the
port registers' inputs, which need about 70 ps of hold at FF. This run lets
hold repair use the kit's HB4xp67 delay cell (about 30 ps in 1.4 times the
area), which the platform bars with the other weak cells, and rebuilds the
slice from the scan stitching stage (the scan enable names changed there).
Commit a85280c, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - S03
     - S04
   * - repair after the clock tree, setup at SS
     - +6.7 ps
     - +23.2 ps
   * - repair after the clock tree, hold at FF
     - +13.3 ps
     - +1.2 ps
   * - global route, overflow
     - 0
     - 0
   * - global route, M2 and M3 use
     - 42%, 44%
     - 41%, 41%
   * - global route, setup at SS
     - -15.1 ps
     - -7.9 ps (TNS -15.9 ps)
   * - global route, hold at FF
     - +11.1 ps
     - -1.3 ps
   * - detailed route
     - 179 violations after six passes, stalled
     - 13,312 after the first pass, still running when this record was
       written

After this record was first written, the run went on to the end: detailed
routing took 2,899 s and ended clean, then the final database, GDS and views
were written, and `signoff run signoff/ibc_slice.toml` ran on them. Its
lines, as printed (abridged):

::

  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  FAIL  electrical   9 of 19 items passed
        fail slew/func/SS: 57 pins over; worst u_template/g_store[0].u_left_gate/u_icg/SE 0.6696 ns (at most 0.32)
        fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[10], ...
  FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.014261 ns (at least 0), u_search_ctrl/align_rotate[1]$_DFF_P_/QN to row_data[125]$_SDFF_PN0_/D
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ibc_job_ctrl.sv:275: Assertion failed ... row outside a block
  FAIL  rtl          5 of 6 items passed
        fail registers: 122 of 6103 registers' next states differ from the RTL: u_search_ctrl.base_q[0], ...

Diagnosis, each read from the reports named in the lines:

- The clock gates' test enables hang straight on the test_mode port, which
  the resizer leaves alone, so 41 SE pins saw 0.67 ns of slew. Run S05 gives
  test_mode a placed buffer tree as scan_en has.
- The last flop of each chain drove scan_out and logic on one net. Run S05
  gives every scan_out its own buffer.
- The rtl check compared registers behind the synthesized clock gates with
  test_mode free; the gates' test enable is on test_mode from synthesis
  on, so the configuration now holds test_mode at 0 for that comparison
  (an [[inserted]] entry at the synthesis stage).
- The gate-level failures were the spine's RTL assertions firing from a
  random start before the first reset; see run S06.
