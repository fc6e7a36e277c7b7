Run P1: slice power against release 1.1
=======================================

Dev run S11 missed the power goal by 0.33 mW at sign-off (51.72 against R2's
51.39 mW, run S11). Run P1 compares variants of the slice's tree stage on
S11's placement, each through the tree, repair after it and shift hold repair
(the flow's own stages, 2 threads), by a power proxy: ``report_power`` at TT
on placement parasitics with every net at 10% activity and the clock
propagated. The proxy read R2 and S11 0.4 mW apart, the same way as
sign-off's workload power, so it ranks variants but does not predict
sign-off's figure.

.. list-table::
   :header-rows: 1

   * - variant
     - clock (mW)
     - registers (mW)
     - total (mW)
     - hold buffers
     - scan hop wire
   * - R2 (release 1.1)
     - 8.38
     - 8.97
     - 35.1
     - 3,902
     - 10.9 mm
   * - committed stage, tree built to 40 ps (S11, R3)
     - 8.80
     - 9.05
     - 35.5
     - 1,350
     - 34.0 mm
   * - tree built to 60 ps
     - 8.58
     - 9.05
     - 35.2
     - 1,360
     - 33.2 mm
   * - tree built to 50 ps
     - 8.62
     - 9.05
     - 35.3
     - 1,202
     - 33.2 mm
   * - chains ordered by branch only, nearest neighbour inside it
     - 8.80
     - 9.03
     - 35.5
     - 1,870
     - 26.0 mm
   * - clusters of 24 registers, 40 ps
     - 8.73
     - 9.06
     - 35.4
     - 1,699; setup -2.8 ps after repair
     - 
   * - clusters of 24 registers, 60 ps
     - 8.57
     - 9.06
     - 35.3
     - 1,634
     - 

(Hold buffers: instances named ``hold<N>`` in the database after shift hold
repair.)

No variant comes below R2. The tree stage itself costs clock power: the
split copies of long leaf nets, the padding buffers and, at 40 ps, 39
buffers upsized to BUFx24. The scan order costs register power on the QN
nets that the longer hops load. The hold buffers that the stage saves sat on
quiet data paths: removing 2,557 of them left leakage unchanged and
combinational power 0.03 mW lower at sign-off.

The 40 ps build stays, because it brings the slice's clock buffer inputs
closest to the 60 ps limit at TT (S11: 5 pins over, at most 64.5 ps; R2: 21
pins, at most 82.3 ps), and the power goal is listed as missed.
