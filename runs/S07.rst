Run S07: slice ECO and the first SIGNOFF PASS
=============================================

The routed database of run S06 (commit 663b99e) through the ECO stage of
commit cda6894: an extraction of the routed slice, then threshold-voltage
swaps on the data paths of every endpoint below 8 ps of setup slack, applied
to a fresh copy of the routed database. 8 threads.

::

  eco before: setup WNS -9.8 ps (1 endpoints below 0), hold WNS 7.8 ps (0 endpoints below 0)
  eco: round 1, 4 endpoints below the margin, 14 cells swapped
  eco: 14 cells swapped to their other threshold voltage, no cell added or moved
  eco after: setup WNS 9.1 ps (0 endpoints below 0), hold WNS 7.8 ps (0 endpoints below 0)

The 14 cells are ten buffers, a NAND2 and an inverter, most of them in the
row aligner, and two HB4xp67 hold cells that sat on the same setup paths.
The slice's timing views and abstract written after the ECO are byte for
byte those written before it, so the top runs built on them stand.

A first attempt of this run applied the swaps in the extraction's own
session and wrote that database. Sign-off then failed lvs (11 wires of the
database missing from the GDS) and routing (14,821 M2 minimum-area and some
3,300 corner-spacing markers, among others): extraction had rewritten the
router's patch shapes as path segments. It was stopped; the ECO now writes a
fresh copy of the routed database with only the masters changed, and its
DEF carries the same 80,253 patch rectangles as the routed one.

`signoff run signoff/ibc_slice.toml --record` on the final database, 26
minutes with 4 jobs beside two top-level routing runs:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 41 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  lvs          7 of 7 items passed, 144 s
  PASS  macros       7 of 7 items passed, 302 s
  PASS  parasitics   3 of 3 items passed, 664 s
  PASS  electrical   19 of 19 items passed, 664 s
  PASS  corners      14 of 14 items passed, 665 s
  PASS  slack        54 of 54 items passed, 666 s
  PASS  crossings    4 of 4 items passed, 702 s
  PASS  equiv        6 of 6 items passed, 714 s
  PASS  coverage     3 of 3 items passed, 720 s
  PASS  power        3 of 3 items passed, 807 s
  PASS  bench        15 of 15 items passed, 969 s
  PASS  routing      6 of 6 items passed, 1032 s
  PASS  ir           2 of 2 items passed, 1158 s
  PASS  rtl          7 of 7 items passed, 1222 s
  PASS  exceptions   3 of 3 items passed, 1413 s
  PASS  clocks       15 of 15 items passed, 1413 s
  PASS  constrained  26 of 26 items passed, 1413 s
  PASS  sdc          29 of 29 items passed, 1414 s
  PASS  gatesim      24 of 24 items passed, 1453 s
  PASS  drc          3 of 3 items passed, 1494 s
  PASS  mutants      2 of 2 items passed, 1586 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  PASS  faults       1 of 1 items passed, 11 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_block16_cycles=479 bench_bist_cycles=2583 synth_cells=46501 die_area_um2=17792 core_area_um2=17505 cell_area_um2=6982.8 wire_length_um=2.7773e+05 power_mw=51.462 period_ns=0.943 setup_s
  SIGNOFF PASS ibc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

What this run did not check: antenna rules (the kit has none), the drc
windows that the command did not draw (it ran 39 of 195), the BIST fail
path (see the verification record), and everything at the top level.
