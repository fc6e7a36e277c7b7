Run S06: slice to GDS and the first complete sign-off run
==========================================================

Commit 663b99e (RTL of 749ee54 for the slice; the spine's RTL of 9853d9c in
the bench), 8 threads, from the floorplan on. The flow changes against S04
are those of S05 plus the fanout limit of 24, 20% slew and capacitance
margins in repair, the via resistances before extraction, and the names of
the scan_out nets.

Stages (the flow's own figures; setup at SS, hold at FF, flow mode):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - other
   * - clock tree and repair
     - +17.3 ps
     - +5.5 ps
     - 4,276 hold buffers
   * - scan shift hold repair
     - 
     - +15.0 ps (shift)
     - 5 hold buffers
   * - global route (208 s)
     - +4.8 ps
     - +9.7 ps
     - 0 overflow; M2 41%, M3 42%
   * - detailed route (2,377 s)
     - 
     - 
     - 0 violations, 277,732 um of wire, no antenna violation
   * - final, own extraction
     - -9.8 ps (one endpoint)
     - +7.3 ps
     - 52,213 cells, 6,982.8 um2, 58.7% of the core less SRAMs, SLVT 17.6%

`signoff run signoff/ibc_slice.toml` on this database took 17 minutes:

::

  SIGNOFF FAIL ibc_slice (not signed off): 26 passed; failed: rtl, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals
  FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.009777 ns (at least 0), u_search_ctrl/align_offset[3]$_DFF_P_/QN to segment_q[117]$_DFF_P_/D; 1 of 12731 endpoints miss
        fail setup/mbist/SS: -0.009777 ns (at least 0), (the same path)
  FAIL  rtl          5 of 6 items passed
        fail registers: 1 of 6103 registers' next states differ from the RTL: u_search_ctrl.return_active_q
        note: 2 registers of the RTL have no partner: u_search_ctrl.return_last_q[1], u_search_ctrl.return_last_q[0]
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for ibc_slice: run once with --record, and commit it
  figures: synth_cells=46501 die_area_um2=17792 core_area_um2=17505 cell_area_um2=6982.8 wire_length_um=2.7773e+05 power_mw=51.461 period_ns=0.943 setup_slack_ns=-0.009777 hold_slack_ns=0.004074

Everything else passed: lock, placement, size, grid, structure, design,
lvs, equiv, crossings, macros, power, parasitics, electrical (19 of 19,
after S05's slew misses), corners, routing, coverage, bench, ir, drc (on 39
of 195 windows, as the command draws them), constrained, exceptions,
clocks, sdc, gatesim (24 of 24, after the RTL checks were armed by reset in
commit 9853d9c) and mutants.

Diagnosis and what followed:

- The setup miss matches the flow's own extraction to 0.1 ps, so the flow's
  final figure can be trusted at this level. Commit 2a0e3b1 adds an ECO
  stage on the routed database: threshold-voltage swaps only, which leave
  every wire in place. Its first two versions failed: a reroute of the
  touched nets made the router take up every net again (933,656 violations
  in its first pass, stopped), and the resizer's own swaps crashed in the
  global router's database callback once, and removed the wires of 17
  nets the next time. The third, swapping in the database itself, changed
  14 cells and gave +9.1 ps.
- return_last_q[1:0] is tied to 1 by synthesis, since every load writes 3, 7
  or 15; the RTL's registers start free in the comparison, so the register
  they feed differs. The bits are listed under [[retimed]].
- record: the run was not made with --record; runs/signoff.csv is written by
  the recorded run at the end of the pass.

The slice with the ECO is run S07.
