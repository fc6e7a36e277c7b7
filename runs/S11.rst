Runs S10 and S11: the slice with balanced branches and ordered scan chains
==========================================================================

Both runs build the slice outside the release, 7 threads, from R2's
synthesis. S10 (commit c05f305's tree stage without the 40 ps build and
without the output allowance) started from R2's placement and stopped at
global route. S11 (the same stage, the slice built to 40 ps, and the slice
SDC's 35 ps output allowance of 3aa871a) ran from the floorplan to GDS.

Tree stage, S11 (``logs/cts.log``):

::

  cts: root buffer delaybuf_6_clk to the clk pin
  cts: root buffer clkbuf_0_clk to the clk pin
  split_long_branches: 18 branch nets split
  balance_clock_gates: 0 delay buffers removed, 7 gates moved up a delay buffer, 7 padding buffers
    added; branch means from -10.8 to +18.5 ps of the free registers' 273.8 ps
  scan_order: 20 chains, 6091 flops, 6065 moved; hops between clock nets 3923 before, 1117 after;
    hop wire 10954 um before, 33767 um after; 9 buffers left without load removed

.. list-table::
   :header-rows: 1

   * - stage
     - S10
     - S11
     - R2
   * - hold endpoints before repair (15 ps margin)
     - 874
     - 1,000
     - 3,581
   * - hold buffers added after the tree
     - 1,174
     - 1,343
     - 3,900
   * - global route
     - setup +2.3 ps, hold +8.4 ps, no overflow
     - setup +1.6 ps, hold +11.9 ps, no overflow
     - setup -1.1 ps, hold +11.3 ps
   * - after the ECO
     - 
     - setup +9.2 ps, hold +1.0 ps
     - 

Sign-off of S11 (``signoff run`` on a copy of the configuration with S11's
files, so ``faults`` and ``record`` could not run there), against R2:

.. list-table::
   :header-rows: 1

   * - figure
     - S11
     - R2
   * - setup, hold (worst mode and corner)
     - +11.2 ps, -4.2 ps
     - +4.2 ps, +7.2 ps
   * - clock latency, skew, slew (sign-off's figures)
     - 243.9 ps, 55.0 ps, 46.5 ps
     - 258.6 ps, 97.3 ps, 53.1 ps
   * - placed cells, cell area
     - 49,757, 6,715.8 um2
     - 52,213, 6,957.6 um2
   * - power
     - 51.72 mW (clock 3.87, switching 10.59, sequential 6.63)
     - 51.39 mW (clock 3.62, switching 10.42, sequential 6.52)

::

  FAIL  slack        51 of 54 items passed
          fail hold/func/SS: -0.004163 ns (at least 0), scan_in[0] to segment_q[32]$_DFF_P_/SI
  FAIL  goals        1 of 2 items passed
          fail power_mw: 51.718 (at most 51.38)

The hold miss is new with the scan order: every chain entered at its latest
flop, here ``segment_q[32]`` at 279.8 ps against the reference register's
224.5 ps at SS. An input's 0 ps hold budget stays fixed while the tree's
delays grow from FF to SS, so the flow's repair at FF left this hop 4.2 ps
short at SS. Commit c40de15 starts each chain at its first group at or below
the chain's mean and wraps from the earliest group to the latest; on S11's
tree the slice's input endpoints under the margin went from 262 (worst
-66.6 ps) to 259 (worst -58.1 ps), with the other groups unchanged.

The power goal is missed by 0.33 mW. The clock tree takes 0.25 mW more:
built to 40 ps, the resizing pass made 39 tree buffers BUFx24 (R2: 6).
Switching and the registers take 0.17 and 0.11 mW more, which the 22.8 mm of
added scan hop wire on the registers' QN nets accounts for in size (not
measured net by net). The 2,557 fewer hold buffers save no measurable power:
leakage is 0.638 mW in both, combinational power 0.03 mW less.

The 40 ps build did not bring every clock buffer input under 60 ps either.
Read in the slice alone at TT on sign-off's SPEF (the slice's ``clk`` driven
as its SDC drives it), S11 has 5 pins above 60 ps, the worst 64.5 ps at
``clkbuf_4_15_0_u_template/g_store[3].left_clk/A``; R2 had 21, the worst
82.3 ps on ``g_store[1]``'s tree. ``clkbuf_3_5_0_clk_regs_branch_0/A``
(64.2 ps) is the input of a split copy, whose placement at its leaves left a
long wire on the net above.
