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
``ref_in`` of two cycles before (0 in test mode). A watchdog ends a run that
hangs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - template and block-copy blocks of every size with window and map
       updates; prints ``block16_cycles`` and gives the activity for power
   * - ``bist``
     - BIST from idle; prints ``bist_cycles``; the map is clear afterwards;
       ``ref_out`` keeps passing during BIST
   * - ``stalls`` (two seeds)
     - random back-pressure on ``pred``, ``bv`` and ``rsp``
   * - ``reset`` (two seeds)
     - reset at 8 cycles in a search, a row return, BIST and a word burst,
       from a random start, with an access in the first cycle after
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

The design review table names the run that covers each finding.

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

Seven slice-level survivors have only a first judgement and no checked
argument: the collar fail bit (needs a failing SRAM), three read clock gate
or chip enable mutants that look like power only, a job accepted while busy
(which the spine never sends), ``width_code_q`` loading early, and a map
write to one row landing a cycle late.

Not checked
-----------

The BIST fail path is not reached, because the bench cannot make an SRAM
fail without reaching inside the design.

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
S06 and S07). The slice's own modules (window, search control) keep their
assertions gated by reset alone, since a change there rebuilds the slice;
they are not in any gate-level run, where the slice is a netlist.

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

On runs S07 and T04 (``runs/flat_T04`` holds the summary and worst paths),
setup is met inside both levels and, at SS, missed by
4.0 ps across the boundary on one path, from a slice's last scan flop to a
scan_out port, which func mode times against its output budget. Hold at FF misses by up to 32.9 ps on
1,246 endpoints in func and mbist and 1,123 in shift, all on paths from the
slices' row registers (and the scan chains that leave the slices) into the
spine's row FIFO. The top's own sign-off, which times the same paths
through the slice's FF view (204.6 ps from ``clk`` to ``row_data`` at its
lightest load), reads at worst -1.3 ps of hold. So the view reads the
slice's clock-to-output some 30 ps longer than the flat netlist does, and
the top's hold repair, which also times the view, left these paths short.
Where the difference comes from (the derates inside the view, or the clock
arrival it assumes) has not been measured pin by pin yet. This is listed in
``signoff/pending``.
