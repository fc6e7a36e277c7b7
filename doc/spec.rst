Doonerak-IBC specification
==========================

Doonerak-IBC finds the block vector of one intra block at a time, for
template-matching (TM) blocks and block-copy (BC) blocks, and returns the
block's prediction. It serves one of the two decoder cores of a camera and
video SoC and is sized for 4Kp60 screen content. It runs at 1.06 GHz
(943 ps) in ASAP7, with memory BIST and scan.

The design is four identical hardened slices (``ibc_slice``) around a spine
(``ibc_top``). Every slice keeps its own copy of the 64 x 192 reconstructed
luma window in four 256x128 SRAMs and runs ``NUM_COLUMNS`` SAD columns. The
spine decodes packets, predicts block vectors, picks the best slice,
broadcasts reconstructed words into all four windows and runs BIST. Ports,
packets and registers are in the interface document.

Window
------

Word w (0 to 15) of window row r (0 to 63) is kept in SRAM (w + r) mod 4 at
address 4r + floor(w/4). Bits [119:0] of the SRAM word hold the samples and
[127:120] are written 0. Four consecutive words of one row lie in four
different SRAMs, so one cycle reads 48 contiguous samples of a row. The same
word column of four consecutive rows also lies in four different SRAMs.

Availability map
----------------

We keep one bit for each 4x4 unit of the window (16 unit rows by 48 unit
columns, 768 bits). A unit is usable by a search only while its bit is set.
``MAP_SET`` sets a rectangle of units, ``MAP_CLEAR`` clears one, and reset and
BIST clear the whole map. Every slice keeps its own copy of the map in
``ibc_search_ctrl``, written through its ``map`` port, and checks each position
against it.

Search
------

A block has width W and height H, each 4, 8 or 16, at window position
(bx, by) = (4 x_u, 4 y_u). Its template is the L of 4 rows above and 4
columns left:

- above rows: window rows by-4 to by-1, columns bx-4 to bx+W-1 (W+4 samples);
- left rows: window rows by to by+H-1, columns bx-4 to bx-1 (4 samples).

The template has 4 + H rows and 4(W+4) + 4H samples (144 for 16x16). A
candidate position (cx, cy) has the template at the same offsets from
(cx, cy). Its cost is the sum over all template samples of the absolute
difference between the block's template and the candidate's, an 18-bit
value (at most 144 x 1023).

**Positions.** A TM block searches 64 x 8 positions, (cx, cy) =
(bx + sx + i, by + sy + j) for i = 0 to 63 and j = 0 to 7, with scan index
64 j + i. A BC block searches the 9 x 9 square around its decoded vector d,
(cx, cy) = (bx + d.x + i - 4, by + d.y + j - 4) for i, j = 0 to 8, with scan
index 9 j + i.

**Usable positions.** A position is usable when the rectangle of columns
cx-4 to cx+W-1 and rows cy-4 to cy+H-1 (the candidate and its template) lies
inside the window and every unit that it touches is set in the map. A search
has no usable position at all when the block's own template is not usable:
bx < 4, by < 4, bx + W > 192, by + H > 64, or a unit of the template clear in
the map. Note that the current block's own units are normally clear, so a
candidate that overlaps the block is never usable.

**Best position.** The best position has the lowest cost, and among equal
costs the lowest scan index. The same rule applies in a column's running
best, across columns and across slices, so the result does not depend on how
positions are split.

**Fallback.** When no position is usable, the vector is the decoded vector d
for a BC block and the ``TM_DEFAULT`` register for a TM block, ``bv_data``
bit 21 is set and the cost field is all ones.

**Prediction.** The prediction is the W x H block of window samples at
(cx, cy) = (bx + v.x, by + v.y) for the final vector v. A fallback vector
may point outside the window, so the block position is clamped to
0 <= cx <= 192 - W and 0 <= cy <= 64 - H before the rows are read. The
vector on ``bv`` is not clamped. Rows are sent with the row index 0 to H-1 and
samples past W as 0.

Block-vector prediction
-----------------------

``ibc_bv_pred`` holds a left store and an above store of 16 entries each, and
a 16-entry history. An entry holds a vector (x 9 bits, y 7 bits) and a valid
bit. Positions in a 64 x 64 CTU are in units: row y_u and column
xc = x_u mod 16.

After every IBC block (TM or BC, fallback too), with final vector v:

- left entries y_u to y_u + H/4 - 1 and above entries xc to xc + W/4 - 1
  are set to v, valid (indexes past 15 ignored);
- the history: an entry equal to v is removed; v is appended as the newest;
  when 16 entries were already held and none was removed, the oldest drops.

``NON_IBC`` sets the left and above entries of its extent invalid.
``CTU_START`` invalidates both stores, and with ``row_start`` the history too.
Reset clears all three.

For a BC block the predictor list has two entries, built from this sequence
of candidates: the left entry at y_u + H/4 - 1 (A1), the above entry at
xc + W/4 - 1 (B1), each unusable when its index is past 15, then the history from newest to oldest.
Entry 0 is the first valid candidate. Entry 1 is the first valid candidate
after it whose vector differs from entry 0. A missing entry is (0, 0). The
decoded vector is d = list[mvp_idx] + mvd, wrapped to 9 and 7 bits.

BIST
----

``BIST_START`` runs March C- on all 16 macros at once:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with a
solid background of all zeros or all ones on all 128 bits, one operation a
cycle, 10 x 256 = 2,560 cycles. Each collar compares its read register with
the expected background and keeps a sticky fail bit. The result is written to
``BIST_RESULT`` and sent on ``rsp`` within 3,000 cycles of the packet's
acceptance. BIST starts only when the broadcast pipeline and the three output
registers are empty; in an idle design that is at once. The last element
writes zeros, so every window sample is 0 after BIST. BIST changes nothing
but the SRAMs, the availability map and ``BIST_RESULT``.

Slice ports
-----------

Every slice port is registered at the slice's pin, except ``clk``,
``scan_*`` and ``test_mode``. All pins lie on the slice's spine edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rst_n``
     - in
     - 1
     - reset from the spine's reset pipeline
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - in
     - 1, 10, 120
     - window write: address {row[5:0], word column[3:0]}
   * - ``map_valid``, ``map_data``
     - in
     - 1, 21
     - map write: set/clear [0], x_u [6:1], y_u [10:7], width-1 [16:11], height-1 [20:17]
   * - ``job_valid``, ``job_data``
     - in
     - 1, 51
     - search job, see below
   * - ``best_valid``, ``best_cost``, ``best_vec``
     - out
     - 1, 18, 23
     - slice result: cost (all ones for none), {scan index[8:0], cy[5:0], cx[7:0]}
   * - ``pick_valid``, ``pick_data``
     - in
     - 1, 22
     - return request: cx [7:0], cy [13:8], width code [15:14], height code [17:16], tag [21:18]
   * - ``row_valid``, ``row_data``
     - out
     - 1, 168
     - predicted rows, formatted as ``pred_data``
   * - ``row_credit``
     - in
     - 1
     - one pulse per row slot freed in the spine's row FIFO (8 credits at reset)
   * - ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_wdata``
     - in
     - 1, 1, 1, 8, 1
     - collar select and the March operation for all four SRAMs
   * - ``bist_cmp``, ``bist_exp``, ``bist_clear``
     - in
     - 1, 1, 1
     - compare this read, its expected background, clear the fail bits
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit of each SRAM
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan enable, test mode (clock-gate test enable)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains (``SLICE_SCAN_CHAINS``)

``job_data`` fields: kind [0] (1 for BC), width code [2:1], height code
[4:3], x_u [10:5], y_u [14:11], first candidate cx0 [24:15] (signed, 10 bits),
first candidate cy0 [32:25] (signed, 8 bits), positions per row [39:33]
(64 or 9), rows [41:40] (1 to 3), scan index of the first position [50:42].
Position (i, j) of the slice is (cx0 + i, cy0 + j), with scan index
base + span j + i.

Slice k (0 to 3) takes TM rows j = 2k and 2k+1, and BC rows 0 to 2, 3 and
4, 5 and 6, 7 and 8. Every slice reports once for each job, with a cost of
all ones when it has no usable position, and holds ``best_cost`` and
``best_vec`` from its ``best_valid`` until its next job, since the spine's
best select reads the slice pins directly. A TM region that starts past the
window is saturated by the spine so that the 10-bit and 8-bit fields never
wrap. The last window write reaches the slice pins at least one cycle before
the job, and a map write no later than the job.

Search schedule in a slice
--------------------------

The slice first loads the block's template from its own window: the 4 above
rows in 4 cycles, then 4 left rows a cycle through the four SRAMs (H/4
cycles). It then runs groups of ``NUM_COLUMNS`` consecutive positions of one
row j. For each template row t (0 to H+3) the slice reads one window row
(cy - 4 + t) as four words, aligns the segment from cx - 4 onwards, and each
column adds the absolute differences of that template row into its
accumulator. A group takes H + 4 cycles. A position whose column lies past
the end of the row is not usable.

After the SRAM read and the read register, the aligned segment is
registered once for all columns, and each column then registers the absolute
differences and the sums of four lanes. A left row is accumulated from its
group sum, an above row one cycle later from the total of its groups. The
segment register keeps the aligner's wide select fanout and the first adders
in separate cycles, at the cost of one cycle of drain.

Cycle budget of a 16x16 TM block
--------------------------------

Counted from the command's acceptance to the acceptance of its last row,
with ``pred_ready`` held high.

.. list-table::
   :header-rows: 1

   * - step
     - cycles at 6 columns
   * - decode and dispatch into the slice's job registers
     - 3
   * - template load
     - 8
   * - search: 22 groups of 20 template rows
     - 440
   * - SAD pipeline drain, from the last read to the last accumulate
     - 5
   * - loop, from the last accumulate to the first row in ``pred``
     - 7
   * - remaining 15 rows and the last transfer
     - 16
   * - total (limit 480)
     - 479

At 4 and 5 columns the same count gives 679 and 559 cycles, so
``NUM_COLUMNS`` may be raised from 6, never lowered.

The loop from the last accumulation to the first predicted row has 8 stages
at most: local best of the columns into the slice's ``best`` registers, the
cross-slice minimum into the spine's pick registers, the slice's ``pick``
registers, the SRAM read, the read register, alignment into the slice's
``row`` registers, and the spine's ``pred`` output register. An RTL assertion
bounds it at 8 cycles.

Reset
-----

``rst_n`` is registered at the north edge and reaches each slice through two
more registers, so a reset must be held for at least 8 cycles: 3 to reach
the slices and enough for every pipeline and handshake behind them to clear.
Datapath registers have no reset.

Floorplan
---------

The die holds the four slices as two rows of two, with the spine between
the columns and a channel between the rows. Slices are placed as NE R0,
NW MY, SE MX and SW R180, so every slice has its pins on the edge that faces
the spine. In the slice's own frame the spine edge is west, the north edge
faces the die boundary and the south edge faces the die centre.

The sizes below are those of runs S06 and T03 (commit cda6894).

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derived from
   * - slice
     - 142.0 x 125.3 um (core 140.9 x 124.2 um)
     - 6,222 um2 of cells with scan flops at 53% of the core less the four
       16.72 x 84 um SRAMs, with 12 um SRAM channels
   * - spine
     - 60.0 um
     - 790 input pins over the spine on every second track of M5 (0.048 um)
       and M7 (0.064 um), 18.2 pins per um, so 43.3 um, plus margins. At
       50 um the placed top overflowed global routing by about 11,000
       tracks in the south 40 um, where the pass-through, the output
       registers and the south pins meet; at 60 um it routes.
   * - channel between north and south slices
     - 10.8 um, at most 12
     - 195 clock, scan and test pins on the west edge on every M4 and M6
       track
   * - die
     - 346.2 x 263.5 um, 1.314 to 1
     - two slices and the spine across, two slices and the channel down

The floorplan stage computes the slice's core from the synthesized cell
area each time, so its size follows synthesis: 142.236 x 125.280 um in run
R2 (47,017 cells). Scan flops, repair and hold buffers and the clock tree come after
the floorplan is sized, so the slice's floorplan check accepts a placed
utilization from 51% to 59% of the core less the SRAMs: 2 points under the
53% target for a netlist that repair shrinks, and 6 over for what the later
stages add (5.2 points in run R2: hold 3.4, repair 1.2, clock tree 0.6).

Inside the slice the four SRAMs sit flush with the north-east corner as two
mirrored pairs, MY and R0, whose pin edges face a 12 um channel that holds
the collars and the read registers. Logic fills the L between the SRAMs and
the spine edge. The loop pins (``best``, ``pick``, ``row``) sit at the south
end of the spine edge, next to the best select and the row return in the
centre of the spine, and the window write pins in the middle.

The spine has a north band (input registers, pass-through stage 1, broadcast
stage 1), a centre (job control, predictor, best select, row return, BIST)
and a south band (output registers and pass-through stage 2). A 20 um region
along the south edge holds stage 2 and the output registers, which the
placer otherwise spreads over the whole spine, together with the buffers on
the south output ports. A 20 um region along the north edge holds stage 1 and
the buffers on ``ref_in``: without it, once stage 2 sat in the south band,
the placer left some stage-1 registers in the middle of the spine (run T05).
The other input registers find the north edge by themselves.

Slices route on M1 to M6 and have their supply pins on M6. The top routes
signals up to M7, over the slices on M7 only, and uses M8 and M9 for power.
The IR drop limit of 2.5% is shared as 1.0% inside a slice and 1.5% at the
top, with 4 mW assumed for each SRAM.

The top's 16 M9 straps of each supply (1.6 um wide, 21.6 um pitch) are its
supply pins over their whole length, and the chip's grid feeds them along
that length (integration notes). M7 straps cross the slices and meet their
M6 supply straps. The grid analysis draws a block's current at the middle of
each of its supply pin shapes, so the slice's abstract gives each M6 strap in
pieces one M7 pitch (10.8 um) long, cut between the top's M7 straps in every
orientation; whole straps put each slice's 74 mA on 29 points and read 2.36%
(run T04), the pieces read 0.98% (run T05).

Clocking
--------

There is one clock, ``clk``. It enters on the west edge, runs in the channel
to the centre of the spine, and the top's tree drives the four slices' clock
pins and the spine's registers. Each slice has its own tree, built to 40 ps
of slew at the slow corner on placement parasitics, so that its routed clock
pins and buffer inputs stay under the 60 ps limit.

The slice's port budgets count from the mean clock arrival at its
registers, so the spine's registers are clocked at a slice pin's arrival
plus that mean. The tree builder balances against a block's
``max_clock_tree_path`` arc, which is the slice's latest register, so the top
reads a copy of the slice's slow view whose clock-tree arcs give the mean.
Balanced to the latest register, the spine was clocked 65 to 100 ps after the
point that the budgets assume, and the slices' row registers missed hold into
the spine.

Insertion budget at SS, with the figures of run R2 (extracted parasitics,
``make targets``; the slice's mean from its view session, the spine's from
sign-off's clock arrival figure):

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - measured
   * - slice ``clk`` pin to the slice's registers
     - at most 320 ps, mean about 235 ps
     - 185.7 to 322.7 ps, mean 232.9 ps (the latest 2.7 ps over)
   * - top ``clk`` port to the slice ``clk`` pins
     - at most 210 ps
     - 175.9 to 221.4 ps (11.4 ps over)
   * - top ``clk`` port to the spine's registers
     - a slice pin's arrival plus the slice's mean, within the port skew
       limit at the port registers
     - 354.6 to 516.5 ps, mean 431.6 ps

Run R2 exceeds two of these budgets, the latest slice register by 2.7 ps and
the latest slice pin by 11.4 ps. ``make targets`` checks them since, and
fails on R2. Run R3, with the slice's root buffers at its pin and the
branches balanced, read 200.2 to 293.7 ps in the slice (met), 166.6 to
215.9 ps at the slice pins (5.9 ps over) and 356.8 to 480.5 ps at the spine's
registers. Release run R6 meets both: 195.9 to 297.1 ps in the slice, 164.0
to 204.6 ps at the slice pins, and 353.2 to 473.5 ps at the spine's
registers. Release run R11 (release 1.2.1) meets both: 195.9 to 297.1 ps in
the slice, 186.4 to 205.6 ps at the slice pins, the latest on
``u_slice_nw``, and 349.9 to 462.7 ps at the spine's registers. The pins'
budget is kept: the chip's tree balances against the
top's port.

Every picosecond outside the common path is derated by 5% in opposite
directions for launch and capture, so the tree is kept as short as this
balance allows: its only delay buffers are the chain that brings the spine's
registers to the slices' mean.

After the tree builder, the top's tree stage (``flow/top/cts.tcl``) moves
every register that hangs on a net driving clock buffers to the nearest leaf
buffer of that net, cuts every leaf whose registers span more than 40 um in
two at the widest gap (the job data registers behind ``u_job_ctrl``'s clock
gate sit beside the slices that they feed, north and south), and moves each
leaf buffer to the middle of its registers, so that no clock pin is far from
its driver. The top's clock pins read 33.9 ps of slew at TT on run R2.

The slice's tree stage (``flow/slice/cts.tcl``) moves the two buffers that
the ``clk`` pin drives to the pin. The tree builder left them at the tree's
centre, 70 um away, and the top's driver reached them over that wire with
143 to 147 ps of slew at TT in the flat analysis of R2.

Both tree stages then balance the clock-gate branches
(``flow/common/clock_balance.tcl``). The tree builder times each gate's
branch by its own estimate, and on R2 the branch means ran from 270 to 317
ps in the slice and from 455 to 535 ps at the top, at SS, against 310 and
485 ps for the registers on no gate (run A1). The stage moves registers off
nets that also drive clock buffers, cuts a net of leaf buffers that spans
more than 60 um in two with a copy of its driver, removes the builder's delay
buffers in front of late branches while every branch below stays on time,
and puts a BUFx4 in front of the clock pin of each gate whose branch is more
than 12 ps early. The free registers set the target, since the port budgets
count from their mean. A net that a clock gate drives is not cut, because
the gate's weak output would slow its whole branch. Nets above the leaf
buffers are not cut either: cut near the root, the top's free registers came
31 ps later and left the slices' mean.

The scan chains are stitched in placement order before the tree exists and
reordered after it (``flow/common/scan_order.tcl``). Each chain keeps its
flops and its ends. Its clock-gate branches follow from the latest mean
arrival to the earliest, each branch's leaves the same way, and each leaf is
walked nearest neighbour first, so every shift hop between groups is
captured no later than it is launched. In placement order, 3,122 of the
slice's 3,581 hold endpoints and 2,861 of the top's 4,328 were scan inputs
(run A1).

The top repairs hold to a 15 ps margin at FF. Its analysis times the slices
through their Liberty views, which read a boundary register's clock-to-output
4 to 8 ps later than flat timing does (run T05), since the view takes the
clock edge at its pin without slew; the rest of the margin covers the
difference between the global route's estimate and extraction. Flat timing
across both levels is run on every release.

Port budgets of the slice
-------------------------

Every slice port is registered at its pin, so the spine gets most of each
period. The slice's budgets, at SS with 28 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the slice
     - spent outside the slice
   * - ``best_*`` out
     - 650 ps
     - wire, then the four-way {cost, index} compare and select into the
       pick registers, about 460 ps
   * - ``row_data`` out
     - 650 ps
     - row mux from four slices, FIFO or ``pred`` register write, about
       240 ps, with room for the wire across the spine
   * - ``row_valid`` out
     - 720 ps
     - the OR of the four slices' valids and the wire across the spine to
       the select of the 168-bit row mux, a buffer tree of about 170 loads:
       670 to 701 ps in the flat analysis of run R1, against 188 ps or
       less inside the slice
   * - ``pick_*`` in
     - 650 ps
     - pick register and the wire to four slices, about 150 ps
   * - other inputs and outputs
     - 500 ps
     - a register and up to 150 um of buffered wire
   * - every port in ``shift``
     - 3.0 ns of 10 ns
     - as the top's shift budget

The budgets count from the mean register arrival, and the slices' budget
check (``make slice-budgets``) splits every flat path there. The slice's
sign-off counts from the register nearest the mean instead, and takes it at
its late arrival, 22.2 ps after the mean on run R2. In the top, the late
derate of the top's tree also lands on the slice's launch, another 11.5 ps
on ``u_slice_se`` in R2's flat analysis. The slice's SDC therefore holds
every output to its budget plus 35 ps, so that the slice side of the split
is met when the slice's own timing is. R2, built without this allowance,
read -1.5 ps on the slice side of ``row_data`` on ``u_slice_se`` while the
flat path had 353.9 ps to spare.
