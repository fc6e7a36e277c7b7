Run T03: top to GDS, and T04: the same top after its ECO
=========================================================

Run T03 is run T02 again at commit cda6894, with the false path to the slices'
scan inputs in func and mbist (proved by `make scan-in-proof`), 8 threads, on
the views of slice run S06/S07. Run T04 is T03's routed database through the
top's ECO stage (commit 5349b94).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - repair after the clock tree
     - setup +0.5 ps, hold +14.4 ps (FF); 4,059 hold cells
   * - global route (227 s)
     - 0 overflow (M3 48%, M5 34%); setup +10.2 ps, hold +6.8 ps; 29,600 cells, 4,165.1 um2
   * - detailed route (3,643 s, beside other runs)
     - 0 violations after the 7th pass
   * - final, own extraction
     - setup +1.3 ps, hold -2.0 ps (FF)
   * - ECO (T04)
     - 19 cells to SLVT on the pred_ready paths; own setup +20.6 ps, hold -4.8 ps (2 endpoints, no gate to swap)

Sign-off on T03, stopped in drc to make way for T04 (abridged; the first of
the gate-level failures stands for all 24):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 31 s
  N/A   antenna      the kit has no antenna rules
  FAIL  structure    4 of 6 items passed, 49 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": rsp_data[31]
          fail unread_input: 62 unread inputs not listed under [[allow]] what = "unread_input": rec_data[130], rec_data[131], rec_data[132], rec_data[133], rec_data[134] and 57 more
  PASS  design       14 of 14 items passed, 51 s
  PASS  crossings    4 of 4 items passed, 128 s
  FAIL  equiv        5 of 6 items passed, 146 s
          fail registers: 28 of 4872 registers' next states differ from the synthesised netlist: u_bist_ctrl.bist_addr[0], u_bist_ctrl.bist_addr[1], u_bist_ctrl.bist_addr[2], u_bist_ctrl.bist_
  PASS  placement    4 of 4 items passed, 146 s
  PASS  grid         7 of 7 items passed, 147 s
  PASS  parasitics   3 of 3 items passed, 168 s
  PASS  electrical   19 of 19 items passed, 168 s
  FAIL  slack        40 of 45 items passed, 172 s
          fail setup/func/SS: -0.012318 ns (at least 0), pred_ready to u_pred_return/pred_data[155]$_DFF_P_/D; 16 of 10759 endpoints miss, by 0.1382 ns in all
          fail hold/func/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns in
          fail setup/mbist/SS: -0.012318 ns (at least 0), pred_ready to u_pred_return/pred_data[155]$_DFF_P_/D; 16 of 10759 endpoints miss, by 0.1382 ns in all
          fail hold/mbist/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns i
          fail hold/shift/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10841 endpoints miss, by 0.001287 ns i
  PASS  corners      14 of 14 items passed, 173 s
  PASS  macros       7 of 7 items passed, 206 s
  FAIL  gatesim      0 of 24 items passed, 444 s
  PASS  bench        15 of 15 items passed, 444 s
  PASS  power        3 of 3 items passed, 488 s
  FAIL  clocks       12 of 15 items passed, 497 s
          fail slew/func/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
          fail slew/mbist/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
          fail slew/shift/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
  PASS  exceptions   3 of 3 items passed, 498 s
  PASS  constrained  26 of 26 items passed, 498 s
  PASS  routing      6 of 6 items passed, 503 s
  PASS  coverage     3 of 3 items passed, 508 s
  PASS  sdc          29 of 29 items passed, 510 s
  PASS  lvs          7 of 7 items passed, 644 s
  FAIL  ir           0 of 2 items passed, 646 s
          fail drop/VDD: 2.3567 % (at most 1.5), 16.5 mV at u_slice_nw (72.084, 199.053)
          fail drop/VSS: 2.4836 % (at most 1.5), 17.4 mV at u_slice_nw (72.09, 198.669)
  FAIL  rtl          3 of 6 items passed, 663 s
          fail outputs: 1 of 765 outputs differ from the RTL: rsp_data[31]
          fail registers: 440 of 5030 registers' next states differ from the RTL: u_best_select.fallback_cx[0], u_best_select.fallback_cx[1], u_best_select.fallback_cx[2], u_best_select.fallba
          fail macros: 7 of 1080 macro inputs differ from the RTL: u_slice_sw/job_data[39], u_slice_sw/job_data[50], u_slice_se/job_data[39], u_slice_se/job_data[49], u_slice_se/job_data[50] a
  PASS  mutants      2 of 2 items passed, 1336 s
  PASS  drc          3 of 3 items passed, 2194 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s

Diagnosis, each read from the reports behind these lines:

- slack: the 16 setup misses all run from pred_ready into the pred_data
  select (commit 1ad50f5 made pred_ready drive the 168-bit select). Sign-off
  read them 14 ps worse than the flow's own extraction; the ECO, with a 20 ps
  margin, fixed them by 19 swaps. The hold miss is a scan path with no gate.
- structure, equiv, rtl: configuration. The reserved rec_data bits and the
  constant top bit of rsp_data are now allowed, test_mode is held at 0 for
  the clock gates that the layout moves to it, and 16 register bits that
  synthesis removes are listed as retimed.
- gatesim: the slices' RTL assertions fire at 0 ns from the random start (the
  slices are RTL in this bench). Arming them changes the synthesized slice,
  which a trial showed, so it is left for the next slice rebuild.
- clocks: the leaf buffer of u_job_ctrl's gated clock drives 15 sinks, 13 of
  them 50 um away, which gives 100 to 114 ps of slew at TT.
- ir: the top's grid is fed over its own supply pins, with no stated feed
  points, and drops 2.4% over u_slice_nw against the top's 1.5%.

Sign-off on T04 without drc, mutants and faults (abridged likewise):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  structure    7 of 7 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  grid         7 of 7 items passed, 325 s
  PASS  parasitics   3 of 3 items passed, 388 s
  PASS  placement    4 of 4 items passed, 413 s
  PASS  electrical   19 of 19 items passed, 413 s
  FAIL  slack        42 of 45 items passed, 414 s
          fail hold/func/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns in
          fail hold/mbist/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns i
          fail hold/shift/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10841 endpoints miss, by 0.001287 ns i
  PASS  corners      14 of 14 items passed, 414 s
  PASS  macros       7 of 7 items passed, 430 s
  PASS  bench        15 of 15 items passed, 488 s
  PASS  lvs          7 of 7 items passed, 574 s
  PASS  coverage     3 of 3 items passed, 613 s
  PASS  routing      6 of 6 items passed, 684 s
  FAIL  gatesim      0 of 24 items passed, 684 s
  PASS  crossings    4 of 4 items passed, 706 s
  PASS  rtl          6 of 6 items passed, 720 s
  PASS  power        3 of 3 items passed, 744 s
  FAIL  ir           0 of 2 items passed, 921 s
          fail drop/VDD: 2.3567 % (at most 1.5), 16.5 mV at u_slice_nw (72.084, 199.053)
          fail drop/VSS: 2.4836 % (at most 1.5), 17.4 mV at u_slice_nw (72.09, 198.669)
  PASS  exceptions   3 of 3 items passed, 959 s
  FAIL  clocks       12 of 15 items passed, 959 s
          fail slew/func/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
          fail slew/mbist/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
          fail slew/shift/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over
  PASS  constrained  26 of 26 items passed, 959 s
  PASS  sdc          29 of 29 items passed, 962 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 die_area_um2=91243 core_area_um2=89931 cell_area_um2=4076.3 wire_length_um=4.5264e+05 power_mw=218.66 period_ns=0.943 setup_slack_ns=
  SIGNOFF FAIL ibc_top (not signed off): 21 passed; failed: gatesim, ir, slack, clocks; not run: mutants, size, frozen, antenna, drc, rebuilt, goals, faults, record

The complete run on T04, `signoff run signoff/ibc_top.toml --record` at
commit 5349b94 with signoff/pending in place, took 45 minutes, most of them
in drc (abridged likewise):

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 26 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  placement    4 of 4 items passed, 128 s
  PASS  grid         7 of 7 items passed, 177 s
  PASS  crossings    4 of 4 items passed, 202 s
  PASS  parasitics   3 of 3 items passed, 402 s
  PASS  bench        15 of 15 items passed, 406 s
  PASS  electrical   19 of 19 items passed, 431 s
  OPEN  slack        42 of 45 items passed, 433 s
          fail hold/func/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns in all [open
          fail hold/mbist/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10759 endpoints miss, by 0.001287 ns in all [ope
          fail hold/shift/FF: -0.001287 ns (at least 0), u_best_select/pick_valid[3]$_SDFF_PP0_/QN to u_bv_pred/g_entry[6].left_entry[7]$_DFF_P_/SI; 1 of 10841 endpoints miss, by 0.001287 ns in all [ope
  PASS  corners      14 of 14 items passed, 437 s
  PASS  coverage     3 of 3 items passed, 438 s
  PASS  macros       7 of 7 items passed, 469 s
  PASS  routing      6 of 6 items passed, 629 s
  OPEN  gatesim      0 of 24 items passed, 629 s
  PASS  power        3 of 3 items passed, 681 s
  PASS  exceptions   3 of 3 items passed, 696 s
  OPEN  clocks       12 of 15 items passed, 696 s
          fail slew/func/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over [open: 114.0 ps at TT (limit 60) on 30 clock pins, run T04: the leaf buffer of u_job_ctrl'
          fail slew/mbist/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over [open: 114.0 ps at TT (limit 60) on 30 clock pins, run T04: the leaf buffer of u_job_ctrl
          fail slew/shift/TT: 114.01 ps (at most 60), u_job_ctrl/job_data[180]$_DFF_P_/CLK; 30 of 4872 pins over [open: 114.0 ps at TT (limit 60) on 30 clock pins, run T04: the leaf buffer of u_job_ctrl
  PASS  constrained  26 of 26 items passed, 696 s
  PASS  sdc          29 of 29 items passed, 700 s
  PASS  lvs          7 of 7 items passed, 745 s
  OPEN  ir           0 of 2 items passed, 844 s
          fail drop/VDD: 2.3567 % (at most 1.5), 16.5 mV at u_slice_nw (72.084, 199.053) [open: 2.36% (limit 1.5% at the top), 16.5 mV over u_slice_nw, run T04: the M8 and M9 grid is fed over the top's 
          fail drop/VSS: 2.4836 % (at most 1.5), 17.4 mV at u_slice_nw (72.09, 198.669) [open: 2.48% (limit 1.5% at the top), 17.4 mV over u_slice_nw, run T04: as for VDD]
  PASS  rtl          6 of 6 items passed, 1440 s
  PASS  mutants      2 of 2 items passed, 1606 s
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 124 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=16851 die_area_um2=91243 core_area_um2=89931 cell_area_um2=4076.3 wire_length_um=4.5264e+05 power_mw=218.66 period_ns=0.943 setup_s
  SIGNOFF OPEN ibc_top (not signed off): 26 passed; open: gatesim, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, record

Flat timing (scripts/flat_timing.tcl, both levels' netlists and SPEF) is
described in the verification record. Its hold across the slice boundary
misses by up to 32.9 ps at FF, which the top's own sign-off, timing the
slices through their Liberty view, does not see.
