# Doonerak-IBC

Doonerak-IBC is the intra template-matching and block-vector prediction unit
of a video decoder. For one block at a time it searches a 64 x 192 window of
reconstructed luma for the best template match (512 positions for a template
block, a 9 x 9 refinement around the decoded vector for a block-copy block),
predicts block vectors from its neighbors and a 16-entry history, and returns
the prediction one 16-sample row a cycle. It is four hardened slices
(`ibc_slice`, each with four 256x128 SRAMs and six SAD columns) around a
spine (`ibc_top`), in ASAP7 at 1.06 GHz, with memory BIST and scan.

![Top level after routing, run T04](runs/pictures/ibc_top_routed.png)

The specification is in `doc/spec.rst` and the ports, packets and registers
in `doc/interface.rst`. The review of the plan is `doc/design_review.rst`,
the verification record `doc/verification.rst`, the test note
`doc/test_note.rst` and the integration notes `doc/integration.rst`.

## Status

The slice is signed off: `signoff run signoff/ibc_slice.toml` gave SIGNOFF
PASS on run S07. The top is not signed off: `signoff run
signoff/ibc_top.toml` gave SIGNOFF OPEN on run T04 (26 checks passed; open:
gatesim, ir, slack, clocks), and flat timing across both levels misses hold.
Both levels are routed to GDS at full size. The RTL is frozen at commit
9853d9c. Figures below come from the runs named beside them, at commit
5349b94 (slice layout of cda6894, top layout of 5349b94); `runs/runs.rst`
lists every run with its record.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS 0.63 V 100 C | 943 ps | slice setup +12.7 ps; top setup +22.5 ps; flat, across both levels, -4.0 ps on one scan_out path | S07, T04 |
| hold at FF | met | slice +4.1 ps; top -1.3 ps on one scan endpoint; flat -32.9 ps on 1,246 endpoints from the slices into the spine | S07, T04 |
| 16x16 template block | at most 480 cycles | 479 | bench `test=workload` |
| BIST result | within 3,000 cycles | 2,583 | bench `test=bist` |
| cells | about 26,000 a slice, 14,000 top | 46,501 a slice (synthesized), 52,213 placed; top 16,851 synthesized, slices aside | S07, T04 |
| slice utilization | 53% | 58.7% routed (band 51 to 59%) | S07 |
| outline | about 1.3 : 1 | 346.2 x 263.5 um, 1.314 | T04 |
| channels between slices | at most 12 um | 10.78 um | T04 |
| SLVT share | at most 28% of cells | 17.6% slice, 12.3% top, 17.0% of all | S07, T04 |
| scan chains | at most 500 flops | slice 20 chains of 296 to 305; spine 16 chains of 293 to 352 | S07, T04 |
| clock slew at TT | at most 60 ps | slice 53.7 ps; top 114.0 ps on 30 pins of one gated clock | S07, T04 |
| static IR drop | 1.0% slice, 1.5% top | slice 0.27%; top 2.36% (VDD), 2.48% (VSS) | S07, T04 |
| routing, DRC, LVS | clean | clean at both levels (DRC on the windows that the command drew: 39 of 195 in the slice, 189 of 945 at the top; the top's LVS traced to the slices' pins) | S07, T04 |
| power (workload) | | slice 51.5 mW, top 218.7 mW with the slices | S07, T04 |
| coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | S07 |

Closed: the specification, interface and review table; the RTL (frozen);
the reference model and testbench (12 runs pass at both levels); constraints
for the three modes; the slice from synthesis to GDS and its views, signed
off; the top from synthesis to GDS; the project's own checks on the final
databases (four-state simulation, scan shift through every chain of both
levels, BIST collar proof on the routed slice, scan-input proof, targets),
each seen to fail on a deliberate fault; `make signoff`.

Open, each in `signoff/pending` with its figure and cause:

- the top's gate-level runs, which stop at 0 ns on the slices' own RTL
  assertions from a random start (the spine's are armed by reset; arming the
  slice's changes the synthesized slice, so it waits for a slice rebuild);
- clock slew at TT on one gated clock of the top (a leaf buffer 50 um from
  its sinks);
- the top's IR drop, with its grid fed over its own pins only;
- one top hold endpoint at -1.3 ps, a scan path;
- flat timing: hold from the slices' row registers into the spine misses by
  up to 32.9 ps at FF, where the top's own sign-off, through the slice's
  Liberty view, reads -1.3 ps at worst.

The slice has 1.8 times the planned cells (run S01 says why). Mutant
survivors that stay, with the reasons, are in `doc/verification.rst`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA
(`sta`), KLayout, Verilator and Icarus Verilog, all on the path. The ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the slice and the top through placement with their
constraint and floorplan checks, the command's early checks on both placed
databases, and the project's checks that read placed databases.

`make final-slice views-slice` builds the slice to GDS and its views for the
top, `make gds-top` the top to GDS, and `make signoff` does both from a
clean checkout, then runs the command at both levels, flat timing and the
project's checks (several hours). It has not been run whole yet: runs S07
and T04 ran its steps one at a time. `make checks` runs the project's checks on
built databases. Each stage reruns only when the content of its inputs
changes. `build/` is local and never committed.
