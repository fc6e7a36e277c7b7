Doonerak-IBC interface
======================

Doonerak-IBC is one clock domain (``clk``) with a synchronous, active-low
reset (``rst_n``). Every interface is valid/ready: a beat transfers at the
rising edge of ``clk`` where valid and ready are both high. A sender holds
valid and data stable until the beat transfers. Every input is registered
next to its pin, and every ready output comes from a register. The ``rec``
interface has a two-entry skid buffer behind its pin register. The ``cmd``
interface needs none, because ``cmd_ready`` is high for one cycle at a time.
``scan_en`` and ``test_mode`` are static test controls and are not
registered.

Ports
-----

Inputs are on the north edge, outputs on the south edge, clock and scan on
the west edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 943 ps in ``func`` and ``mbist``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 8 cycles
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - command and configuration packets
   * - ``cmd_data``
     - in
     - 64
     - packet, see below
   * - ``rec_valid``, ``rec_ready``
     - in, out
     - 1, 1
     - reconstructed window words
   * - ``rec_data``
     - in
     - 192
     - one window word, see below
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1, 1
     - predicted rows
   * - ``pred_data``
     - out
     - 168
     - one predicted row
   * - ``bv_valid``, ``bv_ready``
     - out, in
     - 1, 1
     - final block vectors
   * - ``bv_data``
     - out
     - 32
     - one final vector
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - register read data, BIST results and errors
   * - ``rsp_data``
     - out
     - 32
     - one response
   * - ``ref_in``
     - in
     - 528
     - reference-return bus of the inter-prediction block, north
   * - ``ref_out``
     - out
     - 528
     - ``ref_in`` delayed by exactly two cycles, south
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 96, 96
     - scan chains (``TOP_SCAN_CHAINS``); ``scan_out`` is low while
       ``scan_en`` is low

Window words (``rec_data``)
---------------------------

The window is 64 rows by 192 columns of 10-bit luma samples. A word holds
12 horizontally adjacent samples of one row, so a row has 16 words.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [119:0]
     - samples, sample k in [10k+9:10k], k = 0 leftmost
   * - [123:120]
     - word column w (0 to 15), first sample at window column 12w
   * - [129:124]
     - window row (0 to 63)
   * - [191:130]
     - reserved for a 12-bit-sample derivative, ignored (unread)

A word overwrites the whole word. Words may arrive in any order and may
repeat. A word does not make its samples usable for a search: only the
availability map does (see ``MAP_SET``).

Command packets (``cmd_data``)
------------------------------

Bits [63:60] hold the opcode. Fields not listed are ignored. Signed fields
are two's complement.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - response
   * - 0x1
     - ``TM_BLOCK``, template-matching block
     - one ``bv`` beat and H ``pred`` beats
   * - 0x2
     - ``BC_BLOCK``, block-copy block
     - one ``bv`` beat and H ``pred`` beats
   * - 0x3
     - ``NON_IBC``, extent of a block that is not IBC-coded
     - none
   * - 0x4
     - ``CTU_START``
     - none
   * - 0x5
     - ``MAP_SET``, mark units reconstructed
     - none
   * - 0x6
     - ``MAP_CLEAR``, mark units free
     - none
   * - 0x8
     - ``REG_WRITE``
     - none
   * - 0x9
     - ``REG_READ``
     - one ``rsp`` beat, code 0x9
   * - 0xA
     - ``BIST_START``
     - one ``rsp`` beat, code 0xA
   * - 0x0, 0x7, 0xB to 0xF
     - undefined
     - one ``rsp`` beat, code 0xE

Block packets (``TM_BLOCK`` and ``BC_BLOCK``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [59:56]
     - tag, returned on every row and on the vector
   * - [55:54]
     - width code: 0 gives W = 4, 1 gives 8, 2 and 3 give 16
   * - [53:52]
     - height code, coded as the width
   * - [51:46]
     - block column in 4-sample units, ``x_u`` (0 to 47); bx = 4 x_u
   * - [45:42]
     - block row in 4-sample units, ``y_u`` (0 to 15); by = 4 y_u
   * - [41:32]
     - ``TM_BLOCK``: search start ``sx``, signed, 10 bits
   * - [31:24]
     - ``TM_BLOCK``: search start ``sy``, signed, 8 bits
   * - [41]
     - ``BC_BLOCK``: predictor index ``mvp_idx``
   * - [40:32]
     - ``BC_BLOCK``: vector difference ``mvd_x``, signed, 9 bits
   * - [31:25]
     - ``BC_BLOCK``: vector difference ``mvd_y``, signed, 7 bits

``NON_IBC``, ``MAP_SET`` and ``MAP_CLEAR`` name a rectangle of 4x4 units:

.. list-table::
   :header-rows: 1

   * - bits
     - ``NON_IBC``
     - ``MAP_SET``, ``MAP_CLEAR``
   * - [51:46]
     - x_u
     - x_u
   * - [45:42]
     - y_u
     - y_u
   * - [41:38] / [41:36]
     - width in units minus 1 (4 bits, 1 to 16)
     - width in units minus 1 (6 bits, 1 to 64)
   * - [37:34] / [35:32]
     - height in units minus 1 (4 bits, 1 to 16)
     - height in units minus 1 (4 bits, 1 to 16)

Units of a rectangle that fall outside the map (column 48 and up) or outside
a store (index 16 and up) are ignored. The map's column limit does not apply
to ``NON_IBC``, which takes every x_u from 0 to 63 and indexes the above
store by x_u mod 16.

``CTU_START`` bit [0] (``row_start``) also clears the history.

``REG_WRITE`` and ``REG_READ``: address in [55:48], write data in [23:0].

Registers
---------

Registers are 24 bits wide. A write to a read-only or unmapped address is
ignored. A read of an unmapped address returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x1BC006 (releases 1.2 and 1.2.1), 0x1BC106 (ECO 1)
     - 0x1BC0 in [23:8] in releases 1.2 and 1.2.1, 0x1BC1 with ECO 1; ``NUM_COLUMNS`` in [7:0]
   * - 0x01
     - ``TM_DEFAULT``
     - RW
     - 0x0001F0
     - fallback vector of a template search: x in [8:0], y in [15:9], signed; [23:16] read 0
   * - 0x02
     - ``BLOCK_COUNT``
     - RO (releases 1.2 and 1.2.1), RW (ECO 1)
     - 0
     - blocks completed since reset, modulo 2^24; with ECO 1, since reset or
       the last write to it, whichever is later
   * - 0x03
     - ``BIST_RESULT``
     - RO
     - 0
     - fail bit of each macro in [15:0], any fail in [16], done in [17]
   * - 0x04
     - ``SCRATCH``
     - RW
     - 0
     - free for software

**ECO 1** (release 1.3, deferred) changes two registers and nothing else. A
``REG_WRITE`` to ``BLOCK_COUNT`` sets it to 0, whatever its write data, so
that software can count the blocks of one frame without a reset. ``ID`` reads
0x1BC106, so that software can tell a design with ECO 1 from one without it.
In releases 1.2 and 1.2.1 a write to ``BLOCK_COUNT`` is ignored, as for every read-only
register, and ``ID`` reads 0x1BC006. The order of a clearing write against
blocks, reset and BIST is in `Ordering and shared resources`_.

The macro index is 4k + m, for slice k (0 ``u_slice_nw``, 1 ``u_slice_ne``,
2 ``u_slice_sw``, 3 ``u_slice_se``) and SRAM m (0 to 3) of that slice.

Outputs
-------

``pred_data``, one row of a block's prediction:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [159:0]
     - 16 samples, sample k in [10k+9:10k]; samples k >= W are 0
   * - [163:160]
     - row index, 0 to H-1, sent in order
   * - [167:164]
     - tag of the block

``bv_data``, one per block:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - vector x, signed
   * - [15:9]
     - vector y, signed
   * - [19:16]
     - tag
   * - [20]
     - kind, 1 for ``BC_BLOCK``
   * - [21]
     - fallback: no search position was usable
   * - [31:22]
     - cost bits [17:8]; all ones on a fallback

``rsp_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - code: 0x9 read data, 0xA BIST result, 0xE undefined opcode
   * - [27:24]
     - register address bits [3:0] for code 0x9, else 0
   * - [23:0]
     - register value (0x9), ``BIST_RESULT`` (0xA), or the opcode in [3:0] (0xE)

Ordering and shared resources
-----------------------------

Commands are executed one at a time in the order they are accepted.
``cmd_ready`` is high for at most one cycle at a time, falls after every
accepted packet and stays low until that packet has been decoded. It then
stays low:

- after a block packet, until the block's last row and its vector have been
  transferred and the window words held back during the block have entered
  the window write pipeline, ahead of any later search;
- after ``BIST_START``, until the BIST result has been transferred;
- after ``REG_READ`` or an undefined opcode, until the response register is
  free again.

So no command waits behind another inside the block.

**Rates.** Outside a barrier ``rec_ready`` is high in every cycle, so a
window word can transfer at every edge. After a packet that holds no work
back (``NON_IBC``, ``CTU_START``, ``MAP_SET``, ``MAP_CLEAR``, ``REG_WRITE``)
the next packet can transfer at the second edge after its own, and after a
block with no words held, at the third edge after the block's last transfer.

**Window words against searches.** An accepted block packet or
``BIST_START`` is a barrier for window words. A search sees exactly the words
accepted at edges before the edge at which its packet was accepted. Words
accepted at that edge or later are held and written, in order, after the
block ends or after BIST ends. ``rec_ready`` is low from the edge after the
one at which the barrier packet is accepted, so at most the two words
accepted at those two edges are held. A block ends when its last row and its
vector have been transferred. ``rec_ready`` rises again once the block has
ended, or once the BIST result is in the ``rsp`` register, whether or not it
has been taken, and once the held words have entered the window write
pipeline.

**Availability map against words.** The map is changed only by ``MAP_SET``,
``MAP_CLEAR``, BIST and reset, in command order. A search uses the map as
left by every packet accepted before its block packet. The sender marks a
region reconstructed after its words have been accepted.

**Configuration writes against reads.** A read returns the value written by
the last ``REG_WRITE`` accepted before it.

**Writes to BLOCK_COUNT against blocks (ECO 1).** The count counts a
block at the edge after its last row and its vector have been transferred.
A write to ``BLOCK_COUNT`` sets the count to 0 at the edge after the write's
packet was decoded. The two cannot fall in one cycle: after a block packet,
``cmd_ready`` stays low until that block has been counted, and the earliest
packet accepted after it is decoded at least two edges after the count
changed. So a write accepted after a block packet clears a count that
includes that block. A read accepted after the write and before any later
block packet returns 0, and the first block whose packet is accepted after
the write makes the count 1. (Were both to
arrive in one cycle, the write would win and the count would read 0.)

**Writes to BLOCK_COUNT after reset and BIST (ECO 1).** Reset sets the count
to 0, and a packet transferred while ``rst_n`` is low, or at the first edge
at which it is low, is discarded. A write accepted in the first cycle in
which ``cmd_ready`` is high after reset leaves the count at 0, and counting
starts from 0 with the next block. BIST neither counts nor clears: the
count keeps the blocks before ``BIST_START``. ``cmd_ready`` stays low after
``BIST_START`` until the BIST result has been transferred, so a write
accepted after ``BIST_START`` clears the count after BIST has ended, and a
write accepted before it has cleared the count before BIST starts.

**BIST against commands and words.** ``BIST_START`` starts only when the
broadcast pipeline and the ``pred``, ``bv`` and ``rsp`` output registers are
empty. It overwrites every window SRAM, leaving every window sample 0, and
clears the availability map, so a search after BIST has no usable position
until ``MAP_SET``. BIST changes nothing else but ``BIST_RESULT``: the
neighbor stores, the history, ``TM_DEFAULT`` and ``SCRATCH`` keep their
values. While BIST runs,
``pred_valid``, ``bv_valid`` and ``rsp_valid`` are low and ``ref_out`` keeps
passing ``ref_in``.

**Outputs.** Each output holds its beat until it is taken, and its data
keeps the last beat sent while valid is low (undefined before the first beat
after reset). For one block, the
order between its ``bv`` beat and its ``pred`` rows is free, and neither
waits for the other to be taken. Rows of one block are sent in order.

**The pred and bv receivers must not wait for rec_ready.** ``rec_ready``
stays low until the block has ended, and the block ends only once all its
rows and its vector have been taken. A receiver of either output that waits
to send words before taking its next beat deadlocks.

Reset
-----

``rst_n`` must be low for at least 8 consecutive cycles. It is registered
at the north edge and reaches the slices through two more register stages.
From the cycle after the first edge at which ``rst_n`` is low, ``cmd_ready``,
``rec_ready`` and every output valid are low, so a beat can still transfer at
that first low edge but at none after it.

Reset discards every packet in flight, including one transferred at the
first low edge. Of the window words, the one accepted at the first low edge
and the one accepted at the edge before it are lost, and every word accepted
earlier is written. The first word held behind a block or BIST is lost
unless that block or BIST ended at least 2 edges before the first low edge,
and the second unless it ended at least 3 edges before. For this count a block ends at the edge at which it is counted, and BIST at the edge
at which ``rsp_valid`` rises with its result.

Reset returns every control register, the availability map (all units
free), the neighbor stores, the history and the configuration registers to
their reset values, and empties every pipeline and output register. It does
not clear the window SRAMs or ``ref_out``'s two stages. Both readies rise at
the fifth edge at which ``rst_n`` is high, so the first transfer can be made
at the sixth.

Test
----

While ``test_mode`` is high, ``cmd_ready``, ``rec_ready``, ``pred_valid``,
``bv_valid`` and ``rsp_valid`` are forced low after their registers and
``ref_out`` is forced to 0, so scan never drives a live interface. Before
``test_mode`` falls, ``rst_n`` must be held low for at least 8 cycles with
``scan_en`` low, which clears whatever the shift left in the registers.
Every ``scan_out`` port is low while ``scan_en`` is low: an AND with
``scan_en`` beside the pin follows the chain's last flop, so the ports are
quiet in functional operation and in BIST, and no path runs from a chain end
to the west edge in ``func`` and ``mbist``. In ``shift`` the port follows its
chain, including the first bit of an unload as soon as ``scan_en`` rises.
