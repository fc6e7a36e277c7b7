Runs
====

One row for each run that decided something. Timing is setup at SS with
5% derates and 28 ps uncertainty, ideal clocks before the clock tree. Hold is
not judged before the clock tree. Overflow and DRC count are empty until
global and detailed routing run. Area is standard-cell area without SRAMs or
slices. Commits are this repository's. Each run has a short record under its own
name in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - S01
     - slice
     - RTL before ca6ba0f
     - placement, three synthesis variants
     - -97.0 (C), -207.6 (A), -262.7 (B)
     - -44.8 (C)
     - 
     - 
     - 
     - 11,293 with SRAMs (C)
   * - S02
     - slice
     - 479ab93
     - detailed placement
     - -0.8
     - -0.0014
     - not run
     - 0 (trial global route, not in the flow)
     - not run
     - 6,401
   * - T01
     - top
     - 479ab93
     - detailed placement, on placed slice views
     - +2.1
     - 0
     - not run
     - not run
     - not run
     - 3,251
   * - S03
     - slice
     - a596851 (RTL 749ee54)
     - detailed route, not finished
     - -15.1 at global route
     - -0.015
     - +11.1 at FF
     - 0
     - 179 after six passes, stalled
     - not measured
   * - S04
     - slice
     - a85280c (RTL 749ee54)
     - final and GDS, then sign-off
     - -14.3 at sign-off
     - -0.026
     - passed at sign-off
     - 0
     - 0
     - 6,962.3
   * - S05
     - slice
     - between a85280c and 663b99e, not committed
     - final and GDS, sign-off cut short
     - passed at sign-off
     - 0
     - passed at sign-off
     - 0
     - 0
     - not recorded
   * - S06
     - slice
     - 663b99e (RTL 749ee54)
     - final, GDS and a full sign-off run
     - -9.8 at sign-off (one endpoint)
     - -0.010
     - +4.1 at sign-off
     - 0
     - 0
     - 6,982.8
   * - S07
     - slice
     - cda6894 (S06 with the ECO stage)
     - SIGNOFF PASS
     - +12.7 at sign-off
     - 0
     - +4.1 at sign-off
     - 0
     - 0
     - 6,982.8
   * - T02
     - top
     - 835b049 (RTL 9853d9c)
     - global route, stopped in detailed route
     - -52.8 at global route
     - -0.232
     - +9.3 at FF, global route
     - 0
     - not measured
     - 4,148.9
   * - T03
     - top
     - cda6894 (RTL 9853d9c)
     - final and GDS, full sign-off run
     - -12.3 at sign-off
     - -0.138
     - -1.3 at sign-off
     - 0
     - 0
     - 4,165.1
   * - T04
     - top
     - 5349b94 (T03 with the ECO stage)
     - SIGNOFF OPEN (gatesim, ir, slack, clocks pending)
     - +22.5 at sign-off
     - 0
     - -1.3 at sign-off (one endpoint)
     - 0
     - 0
     - 4,076.3 (sign-off's count)
   * - T05
     - top
     - b9f24cb (RTL c6faf8f), slice views of S07 written again
     - final; sign-off in part, flat timing
     - +19.1 own extraction; sign-off slack passed
     - 0
     - +4.5 own extraction; sign-off slack passed
     - 0
     - 0
     - 4,120.3 at global route
   * - R1 (S08)
     - slice
     - c257f78, make signoff from a clean checkout
     - SIGNOFF PASS
     - +8.3 at sign-off
     - 0
     - +4.5 at sign-off
     - 0
     - 0
     - 6,958.9
   * - R1 (T06)
     - top
     - c257f78, make signoff from a clean checkout
     - SIGNOFF FAIL (clocks; gatesim pending); flat timing met
     - +14.7 at sign-off; flat +4.1
     - 0
     - +10.3 at sign-off; flat +4.5
     - 0
     - 0
     - 4,219.4
   * - T07
     - top
     - 1f7e17d, on the slice views of R1
     - final; sign-off in part
     - -0.3 at sign-off (one scan_out path)
     - -0.0003
     - +4.3 own extraction
     - 0
     - 0
     - 4,316.6 at global route
   * - T08
     - top
     - c395bce, on the slice views of R1
     - final; sign-off in part: electrical failed (scan_out port buffers)
     - +31.4 at sign-off
     - 0
     - +11.0 at sign-off
     - 0
     - 0
     - 4,324.4 at global route
   * - R2 (S09)
     - slice
     - 334aeae (built at c395bce), make signoff from a clean checkout
     - SIGNOFF PASS
     - +4.2 at sign-off
     - 0
     - +7.2 at sign-off
     - 0
     - 0
     - 6,957.6
   * - R2 (T09)
     - top
     - 334aeae (built at 6a83b73), make signoff from a clean checkout
     - SIGNOFF PASS; flat timing met; own checks passed
     - +20.2 at sign-off; flat +7.7
     - 0
     - +3.7 at sign-off; flat +3.7
     - 0
     - 0
     - 4,212.0
   * - A1
     - both
     - a42a6b1, on R2's databases after the tree
     - hold endpoints by group; fixes judged at the tree stage
     - 
     - 
     - 
     - 
     - 
     - 
   * - S10
     - slice
     - c05f305 stage without the 40 ps build, from R2's placement
     - global route
     - +2.3
     - 0
     - +8.4
     - 0
     - 
     - 
   * - S11
     - slice
     - 3aa871a
     - GDS and sign-off in part: hold -4.2 at SS on a scan input, power goal missed (51.72 mW)
     - +11.2 at sign-off
     - 0
     - -4.2 at sign-off
     - 0
     - 0
     - 6,715.8
   * - T10
     - top
     - c05f305 stage with moved gates and no splits, R2's placement and slice views
     - global route; stopped in detailed routing
     - +40.0
     - 0
     - +15.0
     - 0
     - 
     - 4,046.9
   * - T11
     - top
     - c05f305, R2's placement and slice views
     - global route; detailed routing killed for memory
     - +19.4
     - 0
     - +15.0
     - 0
     - 
     - 4,046.3
   * - R3 (slice)
     - slice
     - c40de15 (cut once), make signoff from a clean checkout
     - SIGNOFF FAIL: electrical (scan_in[4] unbuffered, scan_en 321.3 ps), power goal 51.69 mW
     - +7.6 at sign-off
     - 0
     - +3.8 at sign-off
     - 0
     - 0
     - 6,714.6
   * - R3 (top)
     - top
     - c40de15, make signoff from a clean checkout
     - SIGNOFF FAIL: power goal 220.02 mW, levels; flat timing met, its clock slew check failed
     - +31.0 at sign-off; flat +15.6
     - 0
     - +5.2 at sign-off; flat +3.8
     - 0
     - 0
     - 3,952.3
   * - R4
     - slice
     - b7aa17d, make signoff from a clean checkout
     - stopped during the slice's detailed route: it carried no power change and could not meet the power goals (run P2)
     - 
     - 
     - 
     - 
     - 
     - 
   * - P2
     - slice
     - R3's global-route database, then ebb5c58
     - power proxy on R3's workload activity; variants at global route
     - +20.7 after recovery and repair (placement parasitics)
     - 0
     - +1.9 before hold repair
     - 
     - 
     - 
   * - S12
     - slice
     - ebb5c58 on R4's placement (b7aa17d)
     - global route; proxy 35.67 mW against R4's 36.11 at the same stage
     - +20.4
     - 0
     - +15.0
     - 0
     - 
     - 
   * - R5 (slice)
     - slice
     - ebb5c58, make signoff from a clean checkout; stopped after the slice
     - SIGNOFF FAIL: electrical (10 data pins over 320 ps at SS after power recovery; two stale pending rows), goals (stale pending row); power 51.32 mW met
     - +12.2 at sign-off
     - 0
     - +5.6 at sign-off
     - 0
     - 0
     - 6,665.2
   * - S14
     - slice
     - c662cf9 on R5's 4_3_shift.odb
     - global route: repair_design after recovery, 32 buffers on 22 nets; 44 pins over 256 ps on placement parasitics (R5 163)
     - +4.2
     - 0
     - +9.2
     - 0
     - 
     - 
   * - T12
     - top
     - c662cf9 with runs/T12.patch, on R3's placement and slice views
     - global route; detailed route stopped for the release runs. Tree stage: 4 clock pins over 60 ps at TT on placement parasitics (R3: 22)
     - +23.2
     - 0
     - +15.0
     - 0
     - 
     - 3,999.5
   * - R6 (slice)
     - slice
     - c662cf9, make signoff from a clean checkout (release 1.2)
     - SIGNOFF PASS; power 51.32 mW
     - +11.8 at sign-off
     - 0
     - +7.5 at sign-off
     - 0
     - 0
     - 6,671.1
   * - R6 (top)
     - top
     - c662cf9, then its sign-off again at 1c8b00f
     - c662cf9: SIGNOFF FAIL on faults alone (our fault script); 1c8b00f: SIGNOFF PASS (30 checks); power 218.37 mW; flat timing met, its clock slew check failed (67 spine pins)
     - +7.8 at sign-off; flat +6.9
     - 0
     - +8.5 at sign-off; flat +6.1
     - 0
     - 0
     - 3,912.2
   * - R7
     - slice and top
     - a7d1898
     - one make signoff: SIGNOFF PASS at both levels (29 and 30 checks); final DEFs byte for byte R6's; flat timing met, its clock slew check failed (67 spine pins); targets and slice budgets failed as in R6
     - as R6
     - 0
     - as R6
     - 0
     - 0
     - as R6
   * - B1
     - top
     - a7d1898 with the slices' input budgets in the flow (committed after)
     - global route, on R6's synthesized top and slice views
     - +54.5
     - 0
     - +15.0 at FF
     - 0
     - not run
     - 3,994.1
   * - T13
     - top
     - B1 with the tree drivers sized and the leaf parents moved (committed after)
     - global route; detailed route stopped
     - +23.4
     - 0
     - +15.0 at FF
     - 0
     - not run
     - 3,998.8
   * - R8 (slice)
     - slice
     - 08abd61
     - one make signoff, 7 threads: SIGNOFF PASS (29 checks); final DEF byte for byte R6's
     - +11.8 at sign-off
     - 0
     - +7.5 at sign-off
     - 0
     - 0
     - 6,671.1
   * - R8 (top)
     - top
     - 08abd61
     - the same run: SIGNOFF PASS (30 checks); power 218.48 mW; flat timing met, its clock slew check failed (18 pins); slice budgets passed; targets failed (top hold buffers 1,908, spreads)
     - +26.8 at sign-off; flat +8.9
     - 0
     - +12.5 at sign-off; flat +4.5
     - 0
     - 0
     - 3,910.0
   * - E0
     - top
     - 57682ed to 849e0fa
     - ECO 1 tried on an older routed top (T10's): frozen, equiv and structure pass unrouted; the plain incremental route reaches 0 markers in 51 min at 4 threads but changes 403 nets
     -
     -
     -
     -
     - 0
     -
   * - E1
     - top
     - 922ee22 (release 1.2 rebuilt at f305da3)
     - ECO 1 on release 1.2's top, byte for byte R8's: held route in two rounds, 32 nets; SIGNOFF FAIL (27 passed, routing and drc failed on 9 corner-spacing markers); flat timing met
     - +25.7 at sign-off; flat +8.9
     - 0
     - +12.2 at sign-off; flat +4.5
     - 0
     - 9 (corner spacing)
     - 3,911.3
   * - R9 (slice)
     - slice
     - ce4b644
     - make signoff at 7 threads, stopped in the top's global route: the slice differs from R8's from detailed placement on, SIGNOFF FAIL (28 passed, slack: one scan path)
     -
     -
     - -1.2 at FF (sign-off)
     - 0
     - 0
     -
   * - R10 (slice)
     - slice
     - ce4b644
     - one make signoff, 8 threads: SIGNOFF PASS (29 checks); 6_final.odb byte for byte R8's
     - +11.8 at sign-off
     - 0
     - +7.5 at sign-off
     - 0
     - 0
     - 6,671.1
   * - R10 (top)
     - top
     - ce4b644
     - the same run (release 1.2.1): SIGNOFF PASS (30 checks); power 218.52 mW; flat timing met, its clock slew check failed (20 spine pins); slice budgets passed with bist_sel timed; targets failed (five items, slice clk pin 210.5 ps among them)
     - +18.6 at sign-off; flat +11.2
     - 0
     - +10.2 at sign-off; flat +6.6
     - 0
     - 0
     - 3,885.1
   * - T14
     - top
     - R10's routed top; trials for the clock ECO and the hold-cell trim (26e197e after)
     - ECO on the routed top; sign-off's routing check only
     - +21.1 (stage's extraction)
     - 0
     - +9.6 at FF (stage's extraction)
     - 0
     - routing check passed
     - 
   * - R11 (slice)
     - slice
     - 26e197e
     - make signoff in the working checkout, 8 threads, R10's slice stages unchanged: SIGNOFF PASS (29 checks)
     - +11.8 at sign-off
     - 0
     - +7.5 at sign-off
     - 0
     - 0
     - 6,671.1
   * - R11 (top)
     - top
     - 26e197e
     - the same run (release 1.2.1, top laid out by R10's stages and the clock ECO and hold-cell trim): SIGNOFF PASS (30 checks); power 218.53 mW; flat timing met, its clock slew check failed (10 spine pins); slice budgets passed; targets failed (four items); slice clk pins at most 205.6 ps; top hold cells 1,904
     - +20.8 at sign-off; flat +11.2
     - 0
     - +8.3 at sign-off; flat +6.6
     - 0
     - 0
     - 3,884.3

RTL freeze
----------

The RTL is frozen at commit 9853d9c, the RTL of runs S07, T03 and T04. From
there on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. Two followed. c6faf8f and d26db04 arm the
slice's own assertions (window and search control) by reset and disarm them
by test mode, as the spine's are, since they fired at 0 ns in the top's
gate-level runs (T03, T04), where the slices are simulated as RTL. The first
form kept the flags behind an ifdef, which sign-off's design check refuses;
the second has them in plain RTL. Synthesis reruns byte for byte on the same
RTL, but any edit of these files changed the mapped slice netlist, so the
slice was rebuilt in the release run. A third, 0d18af7, arms the collar's
check (``a_select_idle``) the same way and makes all three slice modules
count a reset from its fourth consecutive low edge: sign-off's gate-level
runs on R1's top netlists fired the collar's check at 0 ns, and once it was
armed, the window's and the search control's at 5 to 8 ns, because the
slice's reset passes the spine's reset registers, which a random start can
leave low for two edges before the real reset arrives.
