Doonerak-IBC verification
=========================

The testbench (``tb/ibc_tb.sv`` with ``tb/ibc_traffic.sv``) drives every
interface of ``ibc_top`` and checks every beat against the reference model
(``model/ibc_model.sv``), which was written from the specification alone. The
model keeps the window, the availability map, the neighbor stores, the
history and the registers, and predicts each vector, row and response. Both
were written apart from the RTL.

Besides each beat, the bench checks in every cycle that a valid is never
withdrawn before its beat is taken, that data holds while valid is low, that
readies and valids follow the reset and test rules, and that ``ref_out`` is
``ref_in`` of two cycles before (0 in test mode). It also checks that no
SRAM is accessed once 16 cycles have passed since the last transfer, twice
the reset length in which the specification has every pipeline clear. A
watchdog ends a run that hangs.

Readies and output valids are judged from the cycle after the first edge at
which ``rst_n`` is low. A beat may still transfer at that first edge and is
discarded (interface document, Reset), but none may transfer at the second,
although the registers behind the pin register of ``rst_n`` clear only there.
At both edges of every reset the bench holds ``cmd_valid`` and ``rec_valid``
high, and its receivers take nothing at the first edge and everything at the
second. Any packet, word, row, vector or response that transfers at the
second edge fails the run (for example "row ... handed out at the second low
edge of a reset"), so every reset of every run is judged, whatever its length
and phase. The ``reset`` run also fails if none of its resets met a waiting
row, vector and response. Because the receivers take nothing at the first
low edge, an output beat handed out and discarded there is not exercised.
Whether a reset meets a due ``cmd_ready`` pulse rests on the four phases
swept after a pulse, since the ports do not show that a pulse was due.

The SRAMs are simulated by our own model of the kit's macro
(``tests/fakeram_256x128.v``), which writes plainly where the kit's model ORs
the new word into the old one. Its package ``ibc_sram_sim`` lets the bench
plant faults in a chosen macro and read each macro's access and write counts.
The bench talks to the model only through that package and never through the
design's hierarchy. Each model instance finds its macro number from its own
instance path (``u_slice_nw`` and ``u_sram2`` give 2), so the same file
serves the RTL, the synthesized and the routed netlists. Sign-off builds
every bench with it through the ``model`` key of the fakeram ``[[macro]]``
entry of both configurations.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - template and block-copy blocks of every size with window and map
       updates; prints ``block16_cycles`` and gives the activity for power
   * - ``bist_fail``
     - the steps of ``bist``, then the SRAM numbering and access counts, and
       BIST with failing macros (see below)
   * - ``stalls`` (two seeds)
     - random back-pressure on ``pred``, ``bv`` and ``rsp``
   * - ``reset`` (two seeds)
     - reset at 8 cycles in a search, a row return, BIST and a word burst,
       from a random start, with an access in the first cycle after; resets
       from idle in four cycles after a ``cmd_ready`` pulse, in four phases of
       a stream of register writes, and with rows, a vector and a response
       waiting; the map after a reset that followed a map write over every
       unit
   * - ``regs``
     - register reads and writes, read-only and unmapped addresses,
       undefined opcodes
   * - ``edges``
     - window edges, skipped positions, both fallbacks, planted ties, and a
       sweep that ties every position over every SAD lane bit
   * - ``barrier``
     - ``rec_valid`` held high across block packets and BIST, back-to-back
       commands, BIST behind a block and during a stalled return
   * - ``bvpred``
     - CTU boundaries, ``NON_IBC``, ``CTU_START`` with and without
       ``row_start``, history wrap with duplicates
   * - ``testmode``
     - test mode in mid-traffic with ``scan_en`` toggling, then the
       documented exit
   * - ``map``
     - sweeps that put a clear or set unit under every position slot and
       every unit row and column of every slice

The ``bist`` run (BIST from idle, prints ``bist_cycles``, the map is clear
afterwards, also behind a map write over every unit, ``ref_out`` keeps
passing during BIST) is no longer listed on its own, because sign-off takes
twelve runs at most. It still runs as ``+test=bist``. The design review
table names the run that covers each finding.

SRAM faults and access counts
-----------------------------

A fault sits in one macro, numbered 4k + m for SRAM m of slice k as
``BIST_RESULT`` numbers them (interface document, Registers). The model
applies it on every access.

.. list-table::
   :header-rows: 1

   * - kind
     - what the macro does
   * - ``stuck0``, ``stuck1``
     - the chosen bit reads as 0 or 1, at one address or at every address
   * - ``coupling``
     - a write that takes the chosen bit of one word from 0 to 1 inverts the
       same bit of the next word (an inversion coupling fault)

For a BIST, the bench expects ``BIST_RESULT`` as the interface document gives
it: bit 4k + m set for each macro that holds a fault, bit 16 when any is set,
bit 17 for done. It expects the same value in the ``rsp`` beat and in a
``REG_READ`` of ``BIST_RESULT`` afterwards, and the beat within 3,000 cycles
of the packet's acceptance (specification, BIST). After a reset the register
reads 0.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``bist_fail_each``
     - every one of the 16 macros failing alone, the three kinds in turn,
       at a random bit and address
   * - ``bist_fail_pairs``
     - three pairs of macros in one slice and three in two slices, then all
       16 at once, then a clean BIST, which must clear the fail bits
   * - ``bist_fail_reset``
     - a failing BIST and then a reset at 8 cycles, and a reset in the last
       third of a failing BIST; each time ``BIST_RESULT`` must read 0 and the
       next BIST, with the faults removed, must be clean
   * - ``bist_once``
     - one BIST from idle and a read of ``BIST_RESULT``, with the fault given
       by plusargs, if any
   * - ``bist_fail``
     - the ``bist`` steps, the numbering and access counts below, then
       ``bist_fail_each``, ``bist_fail_pairs`` and ``bist_fail_reset``, and a
       search on a republished window

A fault can also be set for a whole run by plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - values
   * - ``+fail_slice``
     - ``nw``, ``ne``, ``sw``, ``se`` or 0 to 3
   * - ``+fail_sram``
     - 0 to 3 (default 0)
   * - ``+fail_bit``
     - 0 to 127 (default 0)
   * - ``+fail_kind``
     - ``stuck0``, ``stuck1`` (default) or ``coupling``
   * - ``+fail_address``
     - 0 to 255; without it a stuck bit is stuck at every address and a
       coupling fault starts at word 0
   * - ``+bist_expect_flip``
     - a hex mask that is XORed into every expected ``BIST_RESULT``; only
       for showing that the runs fail on a wrong expectation

The access counts come from the specification's operations. The
specification states a count only for BIST (10 x 256 = 2,560 operations) and,
for a 16x16 TM block, the cycles of the template load (8) and of the search
(440). The rest we derive from the same sections.

.. list-table::
   :header-rows: 1

   * - operation
     - expected accesses
     - derived from
   * - one window word of row r and word column w
     - one write in SRAM (w + r) mod 4 of every slice, at address 4r + w/4,
       and none in the other SRAMs
     - specification, Window
   * - one block of height H, in each SRAM of slice k
     - 4 + H/4 template reads, then (H + 4) reads for each group of
       ``NUM_COLUMNS`` positions of each of the slice's rows (2 rows of 11
       groups for TM, 3 or 2 rows of 2 groups for BC), plus H in the slice
       that returns the rows; 448 and 464 for a 16x16 TM block
     - specification, Search schedule in a slice and Cycle budget of a
       16x16 TM block; every read cycle reads one word in each SRAM
       (Window)
   * - one BIST from idle
     - 2,560 in every macro
     - specification, BIST
   * - an idle design, 16 cycles after the last transfer
     - none
     - the operations above are the only ones that use the SRAMs

``bist_fail`` checks the first two on eight words and four blocks (TM 16x16
and 4x8, BC 8x8 and 16x4), every BIST checks the third, and every run checks
the fourth.

Results
-------

On commit 4f22ce8, ``signoff run signoff/ibc_top.toml --only
design,bench,coverage,mutants``: all 12 runs pass in about 5 s,
``block16_cycles`` 479 and ``bist_cycles`` 2,583. Coverage is 99.69% of lines
and 99.52% of branches. The lines not reached are the collar's fail path and
the BIST controller's fail branch, which need a failing SRAM. Mutants: 30 of
30 caught over all modules, 16 of 20 in control logic. At the slice level
(``signoff/ibc_slice.toml``, the same bench through ``dut.u_slice_nw``) 27 of
30 and 16 of 20.

With the fault runs, on commit c62d269 with this bench and the SRAM model
named in both configurations:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``ibc_top``, ``--only bench``
     - 12 of 12 runs pass, ``bench_block16_cycles`` 479,
       ``bench_bist_cycles`` 2,583; ``bist_fail`` takes 88,773 cycles and
       every one of its 31 BIST results arrives after 2,583 cycles
   * - ``ibc_top``, ``--only coverage``
     - 99.90% of lines (1,025 of 1,026) and 99.78% of branches (444 of
       445); the one item not reached is the ``default`` arm of the BIST
       controller's state ``case``, which no state code reaches
   * - ``ibc_top``, ``--only mutants``
     - 30 of 30 caught over all modules, 16 of 20 in control logic, with the
       four survivors below
   * - ``ibc_slice``, ``--only mutants``
     - 29 of 30 caught over all modules (one more proved equivalent), 17 of
       20 in control logic
   * - ``ibc_slice``, ``--only gatesim``
     - 24 of 24: all 12 runs, ``bist_fail`` among them, on the synthesized
       and the routed slice netlist from three random starts and all ones
   * - ``make bist-netlist``
     - passes, see BIST on the netlist

We showed that the new runs fail on a wrong expectation: with
``+bist_expect_flip=000004``, ``010000``, ``000100`` and ``020000``,
``bist_fail``, ``bist_fail_each``, ``bist_fail_pairs`` and
``bist_fail_reset`` each end in BENCH FAIL at their first BIST
(for example "rsp: got a0030001, expected a0020001").

The reset entry check was run on release 1.2's RTL, in which the five
handshake outputs came straight from registers that clear at the second low
edge, and on the current RTL, which gates them with the pin register of
``rst_n``. On release 1.2's RTL 11 of the 12 runs fail. The ``reset`` runs
fail at 27 (seed 1) and 26 (seed 3) of their 30 resets, counted with the
error limit raised, since a run stops at its tenth error. Only the resets in
a search and in BIST pass there, because the block or BIST keeps both readies
low and no beat is due. The other runs fail at their first reset, where the
random start had left ``rec_ready`` high, and ``bist_fail`` also at the reset
after its failing BIST. ``stalls`` with seed 2 passes, because its random
start left nothing high. On the current RTL all 12 runs pass at both levels
(``--only lock,design,bench``), and so does the ECO 1 bench on its patched
copy.

Surviving mutants
-----------------

Four survivors at the top stay. For the first three, every output port was
compared cycle by cycle in all 12 runs with and without the mutant and was
the same. No formal proof was run.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - template row clock gate enable stuck at 1 (slice SW)
     - the row register then also loads outside search reads, but a column
       only accumulates terms whose pipeline flags come from a search read,
       and for those the register holds the same row as without the mutant
   * - job ``base_q`` loads while not accepting (slice SE), ``y_unit_q`` loads
       every cycle (slice NE)
     - the job pin register changes only in the cycle a job is accepted,
       and no new job comes before the block ends, so both registers equal
       the originals whenever they are read
   * - ``broadcast_empty`` stuck at 1 in the BIST controller
     - BIST starts one cycle earlier. The barrier leaves at most one word in
       the broadcast stages, it still reaches its SRAM before the collar
       select changes, and BIST overwrites it. The response comes one cycle
       sooner, which the specification leaves free within 3,000 cycles

The seven survivors of the earlier slice-level run now stand as follows.
The evidence for the four that survive is a comparison of every output port
of ``ibc_top`` and of each slice, cycle by cycle, in all 12 runs of the
slice's list, with and without the mutant. It used the mutated slice of the
mutant run and a copy of the bench, kept out of the project, that prints a
checksum of the ports in every cycle. No formal proof was run.

.. list-table::
   :header-rows: 1

   * - mutant
     - now
     - why, and the evidence
   * - collar 1's ``clear_q`` inverted, so its fail bit never stays set
     - caught by ``bist_fail``
     - a fault in SRAM 1 of any slice must set its bit in ``BIST_RESULT``
   * - chip enable of SRAM 0 stuck at 1
     - caught by ``regs``
     - the SRAM is accessed in idle cycles; ``bist_fail``'s block and BIST
       counts see it too
   * - map row 10's write enable on ``!map_valid`` (a map write lands a
       cycle late)
     - caught by ``reset``
     - the row also reloads the last map write after a reset or BIST has
       cleared the map, so a search whose positions all touch row 10 finds
       some where it must fall back
   * - read gate of SRAM 2 with its test enable inverted
     - survives
     - In functional mode the read register is then clocked in every cycle
       instead of after an access, and in test mode only after an access.
       Its value is used only in the cycle after an access (the tag pipeline
       loads template, segment and row from a read two cycles earlier, the
       collar compares two cycles after a BIST read), so the extra loads
       change nothing; test mode shows only in what scan would capture, and
       sign-off holds ``test_mode`` at 0 for the slice. The comparison shows
       no difference in any port in any run.
   * - read gate enable (``access_q``) of SRAM 0 stuck at 1
     - survives
     - The same extra loads in functional mode. The comparison shows the
       same ports, except the slices' ``row_data`` in two cycles of
       ``testmode`` with ``test_mode`` high, when the row register takes
       what the read register loaded after an idle cycle. ``ibc_top``'s
       ports do not change.
   * - a job accepted while the slice is busy
     - survives
     - The spine dispatches a job only for a block packet, and takes the
       next packet only after the block's rows and vector are transferred
       (interface document, Ordering and shared resources), while the
       slice's busy flag falls with its ``best_valid``. No input of
       ``ibc_top`` can send a job to a busy slice, and the slice's
       ``a_job_idle`` assertion checks this in every RTL run. The comparison
       shows the same ports from the first reset on. Before it, in the
       random start, the slices' outputs differ in cycles 1 and 5, and in
       ``stalls`` with seed 2 a data output of ``ibc_top`` keeps that
       difference until its first beat, a value the interface document
       leaves undefined.
   * - ``width_code_q`` loads in every cycle
     - survives
     - It then follows the job pin register, which changes only when the
       spine dispatches a job (its ``job_data`` sits behind a clock gate
       enabled by the dispatch, and ``job_valid`` rises at the same edge),
       and every dispatched job is accepted. The register is read only
       while a job runs. The comparison shows no difference in any port in
       any run.

For the clock gate and chip enable mutants we count what the specification
lets us derive (see SRAM faults and access counts). It states no count of
read register loads; from Search schedule in a slice ("after the SRAM read
and the read register") we would expect one load for each access. The bench
does not count them, because the read clock reaches no port and no model
that the bench can read: sign-off builds the kit's clock gate from its
Liberty and takes models of our own only for our own cells.

Not checked
-----------

Faults are stuck bits and one coupling kind, one bit per macro. Address
decoder faults, faults on the read data wires and faults in a collar itself
are not planted. The idle access check takes 16 cycles after the last
transfer as the time in which every pipeline has written its last word.

Gate-level simulation
---------------------

Sign-off's gatesim runs the bench with the slice as its synthesized and its
routed netlist, from random and all-ones starts. On run S04 every test failed
at about 3 ns: the spine's RTL assertions, gated only by the registered
reset, judged state that no reset had cleared yet; on the routed slice of
run S06, test=testmode also fired "rows from two slices at once" during scan
shift, when the slices' row_valid registers carry scan data. Since commit
9853d9c the spine's checks are armed by a reset seen at two edges and turned
off by test mode until the next reset; the flags feed only the assertions,
so synthesis removes them. Gatesim then passed 24 of 24 on the slice (runs
S06 and S07). At the top, where the slices are simulated as RTL, the
slice's own checks fired at 0 ns too (runs T03, T04 and R1). Commits c6faf8f
and d26db04 armed the window's and the search control's checks, and 0d18af7
the BIST collar's; since the slice's reset passes the spine's reset
registers, which a random start can leave low for two edges before the real
reset arrives, the slice's checks arm at the fourth consecutive low reset
edge. With them, sign-off's gatesim at the top passed 24 of 24 on the dev
build T08 and in run R2.

BIST on the netlist
-------------------

``scripts/bist_netlist.sh`` (``make bist-netlist``) runs the bench's BIST on
the final netlists of both levels together: ``build/top/6_final.v`` for the
spine and the routed slice, written from ``build/slice/6_final.odb`` without
its physical-only cells, as all four slice copies. Cell models come from the
kit's Liberty as in the scan simulation, with our clock gate and SRAM models.
It runs ``bist_once`` clean and with a stuck-at-0 bit in SRAM 1 of
``u_slice_sw`` (both set by ``BIST_NETLIST_*`` variables), and
``bist_fail_each``. It fails unless every run ends in BENCH PASS, every
``BIST_RESULT`` equals the value that the script works out from the fault
itself (0x020000 clean, 0x030000 with bit 4k + m otherwise) and every result
arrives within 3,000 cycles. Outputs go to ``build/checks/bist_netlist`` or
``BIST_NETLIST_OUT``.

On runs S07 and T04 it passed in about five minutes, four of them spent
building the bench: 18 BISTs, each result after 2,583 cycles. On runs R1
and R2 it passed the same way (264 s and 240 s). With ``BIST_NETLIST_CLEAN_ARGS="+fail_slice=ne +fail_sram=3
+fail_bit=5 +fail_kind=stuck1"`` the clean run carries a failing macro, and
the script fails with "clean: BIST 1: result 030080, expected 020000".

Where a fault can be planted:

.. list-table::
   :header-rows: 1

   * - run
     - faults
   * - RTL: sign-off's bench, coverage and mutants at both levels
     - yes
   * - sign-off's gatesim of ``ibc_slice`` (the slice as its synthesized or
       routed netlist)
     - yes, the macro instances keep ``u_sram<m>`` in their names
   * - sign-off's gatesim of ``ibc_top`` (the slices as RTL)
     - yes by the same instance names; in run R1 every run stopped at 0 ns
       on the collar's own check, and in run R2 all 24 runs pass, the
       failing-macro run ``test=bist_fail`` among them
   * - ``make bist-netlist`` (both final netlists)
     - yes
   * - ``make xcheck`` and ``make scan-sim`` (Icarus)
     - the model counts accesses there too, but these benches plant no fault

Flat timing
-----------

The top's sign-off times each slice by its Liberty view, so it sees neither
the paths inside a slice nor how the view differs from the slice's own
netlist. ``scripts/flat_timing.tcl`` (``make flat-timing``) reads both
levels' final netlists and each slice copy's SPEF under its instance path,
the top's SDC in each mode with the clock propagated through both trees, and
reports every mode at SS and FF, with the paths that cross a slice boundary
apart. The SDC's false path to the slices' scan inputs in func and mbist is
named there through the slices' hierarchical pins.

On run T04 the analysis read hold -32.9 ps at FF on 1,246 endpoints from the
slices' row registers into the spine, where the top's own sign-off read
-1.3 ps. Run T05 measured the difference pin by pin (``runs/T05.rst``): the
flat analysis had lost every boundary net's wire, because the top's SPEF,
read last, replaced the slice part of each net that crosses a slice edge, and
the slice's views had been written after a timing query, which left their
output arcs 8 to 39 ps too long at FF. The flat analysis now reads the slice
port nets stitched into the top's SPEF (``scripts/stitch_spef.py``), fails on
any partially annotated driver, and checks a sample of boundary nets on each
copy for wire from their own driver (it fails on the plain top SPEF: 32 of 32
sampled nets without wire). The top's port budgets count from the register
that the top's own analysis chooses (``scripts/flat_reference.tcl``), not
from the mean over the slices' registers too. Each mode and corner ends in a
PASS or FAIL line, and ``make flat-timing`` fails on a miss.

On run R2 flat timing meets setup and hold in every mode at SS and FF: worst
setup +7.7 ps at SS, worst hold +3.7 ps at FF, +16.6 ps across the slice
boundary at FF (``runs/R2/flat_summary.txt``; R1: +4.1, +4.5 and +22.3 ps). With the corrected
views, the top's analysis and the flat one agree within 4.4 to 7.9 ps on the
boundary clock-to-output (run T05), which the top's 15 ps hold margin covers.

The same sessions read the slew at every pin that the clock reaches in each
slice copy and in the spine: buffer and inverter inputs and outputs, clock
gates and every register and SRAM clock pin. Sign-off reads the register
clock pins only. A TT session in each mode reads nothing else, and the check
fails if any pin is above the specification's 60 ps at TT; SS and FF print
their worst pin. It also fails if a register clock pin lies outside the
clock's fanout, or if a part has no clock pin. On R2's databases it fails:
179 buffer inputs above 60 ps at TT in every mode, the slices' root buffers
at 142.8 and 147.2 ps (``u_slice_nw``, ``u_slice_ne``, where the top's net
reaches them over 70 um), 82.3 ps inside every slice copy and 108.3 ps on
``u_job_ctrl``'s gated tree in the spine. No register clock pin was over.
On release run R6 it still fails, with 67 pins above 60 ps at TT, all in the
spine (81.4 ps at most, on ``u_pred_return``'s entry clocks); the slice
copies read 56.1 ps at most (``runs/R6/flat_clock_slew.txt``). Setup and
hold are met there in every mode: +6.9 ps at SS and +6.1 ps at FF
(``runs/R6/flat_summary.txt``). On release run R8, with the top's tree
drivers sized and its leaf parents moved (run T13), it fails with 18 pins:
14 in the spine (83.1 ps at most, ``u_pred_return``'s entry clocks
``g_entry[1]`` and ``g_entry[4]``) and two each in ``u_slice_nw`` and
``u_slice_ne`` (77.6 and 65.0 ps), the first tree pins behind their
``clk`` pins, which the top's tree reaches over a longer net than in R6
(``runs/R8/flat_clock_slew.txt``). Setup and hold are met in every mode:
+8.9 ps at SS and +4.5 ps at FF (``runs/R8/flat_summary.txt``).

ECO 1
-----

ECO 1 (a write to ``BLOCK_COUNT`` clears it, ``ID`` reads 0x1BC106) is a
patch to the testbench, ``eco/eco1/tb.patch``, applied with the RTL and model
patches to the copy in ``build/eco1/src``. The bench file of the project
stays release 1.2's. The patched bench checks every accepted packet against
the interface document as well as against the patched model, so a shared
misreading of ECO 1 in model and RTL would still fail. It keeps its own
block count, which rises with each accepted block and returns to 0 on reset
or on a write to address 0x02, and compares every ``BLOCK_COUNT`` read with
it. Every ``ID`` read is compared with 0x1BC106. Where a case needs a write in
a given cycle, such as the first ``cmd_ready`` pulse after a block, the bench
records where the write was accepted and fails if it landed elsewhere.

The new cases run inside the existing runs, since sign-off takes twelve runs
at most.

.. list-table::
   :header-rows: 1

   * - case
     - runs
     - what is checked
   * - clear in mid-traffic
     - ``workload``, ``stalls`` (two seeds)
     - a read after block 12 returns 12, a write of 0x5A5A5A, a read returns
       0, then more blocks with a read every 8 blocks; ``stalls`` adds two
       writes and a read under back-pressure around its BIST
   * - clear right after reset
     - ``reset`` (two seeds)
     - a write with nonzero data in the first ``cmd_ready`` cycle after a
       reset in a search, with a window word beside it, then 0, one block, 1
   * - clear in the first ``cmd_ready`` cycle after a block
     - ``barrier``
     - four rounds of template and block-copy blocks with ``pred`` or ``bv``
       stalled and words held, ending on the last row (three rounds) or on
       the vector (one), then 0, one block, 1
   * - BIST and write data
     - ``barrier``, ``regs``
     - BIST neither counts nor clears (2 before, 2 after); a write just
       before ``BIST_START`` and one in the first ``cmd_ready`` cycle after a
       BIST result each give 0, then 1; write data 0xFFFFFF among others
   * - address and opcode decode
     - ``regs``
     - writes to the eight addresses one bit away from 0x02, and eleven other
       opcodes with 0x02 in [55:48], leave the count alone
   * - ``ID``
     - every run that reads it, and ``tests/xcheck_tb.sv``
     - 0x1BC106

Two existing checks change with ECO 1, each with its reason in the patch. The
``regs`` run wrote ``BLOCK_COUNT`` as a read-only register and expected the
write to be ignored; it now runs a block first and expects the write to clear
the count. The four-state simulation expected ID 0x1BC006; it now expects
0x1BC106, and it also writes ``BLOCK_COUNT`` with unknown data and reads 0.

On release 1.2's RTL the patched bench and model fail 8 of the 12 runs (for
example ``regs``: got 0x901BC006, expected 0x901BC106, and ``workload``: got
0x9200000C, expected 0x92000000), and the patched four-state simulation fails
on both the ID and the count. Sign-off's mutants on the ECO configuration
(``--only mutants``) killed 30 of 30; one fell in the changed logic
(``packet_write`` inverted in the clear) and was caught by ``regs``. Hand
mutants of the changed logic were run on scratch copies: a clear on any write,
on any packet to 0x02, with address bit 7 or bit 0 ignored, a clear that loads
1, a lost reset of the count, and the old ID were all caught. One survives:
``block_done`` taking priority over the clear. The two cannot fall in one
cycle (interface, Ordering and shared resources), so no port can tell the
priorities apart, and the bench has no test for it.

Not checked for ECO 1: a clearing write at the first edge of a reset (reset
clears the count anyway, so no port shows whether the write was dropped), and
coverage of the patched RTL.
