Run T02: top through global route on the routed slice's views
==============================================================

Commit 835b049, 8 threads, on the slice views of run S06 (which S07 left
unchanged), from synthesis on. The flow against the top-level trial that the
previous records mention (a scratch run on early slice views, never
recorded): the spine is 60 um wide (at 50 um global routing overflowed in the
south band), pred_data has no clock gate (commit 1ad50f5), hold repair may use
HB4xp67 delay cells at a 15 ps margin, the flow puts a 250 ps slew limit on
every pin with 20% repair margins and a fanout limit of 24, and the clock tree
is built to 45 ps.

An attempt just before this run, on the same flow without the south band fix
and with BUFx2 hold repair at a 20 ps margin, stopped at global route:
8,987 hold buffers, 34,062 cells, and 764 tracks of overflow (896 in a second
attempt with delay cells), all in the spine between 20 and 40 um from the
south edge. Reading the placed database showed why: the 764 buffers that
buffer_ports puts on the south output ports were not in the south band's
group, so detailed placement had pushed every one of them out above the band,
and each output wire ran up from its register and back down to its pin. They
now join the band (commit 835b049).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - slice 142.02 x 125.28 um, spine 60.05 um, channel 10.80 um, die 346.25 x 263.52 um, 1.314
   * - placement
     - 2,303 cells in the south band, and the 764 port buffers after buffer_ports
   * - clock tree
     - 615 buffers; at SS on placement estimates, slice clock pins from
       205.6 ps and spine registers up to 594.8 ps (report_clock_latency):
       the tree holds the spine back by the slices' insertion delay
   * - repair after the tree
     - setup -55.5 ps (TNS -0.659 ns), hold +14.1 ps; 3,846 hold cells
   * - global route (194 s)
     - 0 overflow (M3 47%, M5 34%); setup -52.8 ps (TNS -0.232 ns), hold +9.3 ps; 29,320 cells, 4,148.9 um2

Every one of the eight worst setup paths at global route ended on a slice's
scan_in pin (-112 to -26 ps): a top-level scan input, 380 ps of input budget,
a wire across the die, and a slice whose clock pin is reached 350 ps before
the spine's registers. In func and mbist these paths are false (the slice's
scan flops ignore SI while scan_en is 0), but the slice's Liberty view keeps
the SI setup arc, since it is written without case analysis. Commit cda6894
declares them false in those modes, with a proof script, and run T03 repeats
this run with it.

The run was stopped during detailed routing, once T03 had reached the same
stage; nothing after global route exists for T02.
