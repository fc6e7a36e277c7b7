Run P2: slice power at the cause, dummy loads and power recovery
================================================================

Release run R3 missed the slice's power goal by 0.31 mW (51.69 against
release 1.1's 51.39 mW) and the top's by 0.97 mW, four slices and the spine.
Run P1's proxy gave every net 10% activity. Run P2 uses
``scripts/power_proxy.tcl`` instead: ``report_power`` at TT on placement
parasitics, with the per-pin activity of R3's sign-off workload
(``activity/activity.tcl``), its SDC and its port loads. On R3's databases it
read sequential 6.89, combinational 13.00 and clock 3.91 mW, where R3's
sign-off read 6.62, 13.21 and 3.87 mW. Its macro figure (12.30 mW) leaves out
what sign-off adds for the SRAMs (27.99 mW there), so the proxy ranks
variants and gives differences, not sign-off's total.

Where the clock power goes
--------------------------

R3's sign-off power per instance (``power/instances.tsv``) shows 268 dummy
loads from the tree builder (``clkload*``: inverters and buffers with no
load, hung on leaf nets to even out their capacitance). Their own power was
0.14 mW, and their input pins load the leaf nets, which toggle at the full
clock rate.

Variants on R3's global-route database
--------------------------------------

Each variant opened R3's ``5_1_grt.odb`` at SS and FF with placement
parasitics (2 to 4 threads), and the proxy read the result.

.. list-table::
   :header-rows: 1

   * - variant
     - clock (mW)
     - combinational (mW)
     - total (mW)
     - timing at SS, placement parasitics
   * - R3 as built
     - 3.91
     - 13.00
     - 36.10
     - setup WNS +9.1 ps
   * - ``repair_timing -recover_power 100``: 2,194 cells sized down
     - 3.91
     - 12.80
     - 35.90
     - setup WNS +4.6 ps: recovery keeps no setup margin
   * - the same, then setup repair to the 20 ps margin
     - 3.91
     - 12.80
     - 35.90
     - setup WNS +20.7 ps; hold at FF +1.9 ps before hold repair
   * - and the 268 dummy loads removed
     - 3.67
     - 12.80
     - 35.70
     - 
   * - and every clock buffer one size down where its loads stay within 40 ps
     - 2.68
     - 12.80
     - 34.70
     - latency 143 to 229 ps became 159 to 285 ps; skew 191 to 230 ps
   * - leaf buffers only, within 35 ps
     - 3.34
     - 12.80
     - 35.40
     - latency 191 to 296 ps
   * - leaf buffers only, one size, within 35 or 30 ps
     - 
     - 
     - 
     - latency 175 to 296 ps

Clock buffers sized down raise the insertion delay by 50 to 80 ps, past the
specification's insertion budget (320 ps; R3 293.7 ps), and were dropped.
``-slack_margin`` had no effect on the recovery.

Change
------

- The tree builder runs with ``-dont_use_dummy_load`` at both levels
  (``flow/slice/cts.tcl``, ``flow/top/cts.tcl``).
- The slice's global-route stage runs ``repair_timing -recover_power 100``
  after setup repair and then repairs setup to its margin again
  (``flow/slice/global_route.tcl``).

Dev run S12
-----------

S12 took release run R4's placed slice (``3_3_place.odb``, commit b7aa17d)
and ran the changed tree, repair, shift hold and global-route stages at 7
threads. After shift hold repair it had 1,339 hold buffers (R4 at the same
stage: 1,343). At global route, recovery sized 2,222 cells down, setup repair
ended at +20.4 ps at SS, and hold repair added 77 buffers. The proxy read R4's
``5_1_grt.odb`` at 36.11 mW (clock 3.91, combinational 13.00) and S12's at
35.67 mW (clock 3.66, combinational 12.82): 0.44 mW less.

Release run R4, at b7aa17d, was stopped during the slice's detailed route: it
could not meet the power goals, and the next release run carries its change
(a449b87) too.

At sign-off
-----------

S12 went on through detailed routing (7 threads) and the final stages, and
sign-off's power check alone (``signoff run --only power`` on a copy of the
slice's configuration pointing at S12's files) read 51.32 mW: clock 3.618,
sequential 6.632 and combinational 13.083 mW, against R3's 3.866, 6.620 and
13.210. That is 0.36 mW below R3, where the proxy had read 0.44 mW. Release
run R5 read the same 51.32 mW (``runs/R5.rst``), under the goal of 51.38 mW,
and showed that recovery had broken the slew limit on two nets: the stage
now repairs slew again after it (c662cf9, run S14).
