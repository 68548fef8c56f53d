Deinterleaver
=============

The deinterleaver undoes the convolutional interleaver of ITU-T J.83, Annex B ("Interleaving") for each of the 16
channels and hands complete 128-symbol RS blocks to the RS decoder. Channel 4p+k has its own bank 4p+k, a
fakeram7_2048x39 behind the ``sram_2048x39`` wrapper. The bank holds the branch delay lines of the channel, their
pointers, four output blocks and the 48-word MPEG ring. The mode (I, J) is one of (128, 1), (64, 2), (32, 4), (16, 8)
and (8, 16), taken from ``sym_mode`` at each frame start.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``deinterleaver``
     - slot counter, clearing sweep, block read sequencer, ring request port, read mux control, ``hold_request``
   * - ``bank_slice``
     - one per channel: symbol register, commutator state, visit schedule, output block counts, address and write
       data selection, the ``sram_2048x39`` wrapper
   * - ``bank_planner``
     - one per partition: restart decision and next commutator state, pointer arithmetic for the next branch
   * - ``bank_read_mux``
     - 16:1 and-or mux of the banks' read registers with one register at the root


Operation
---------

Branch b holds L = (I - 1 - b) x J symbols as a circular buffer with a 7-bit pointer. When the commutator reaches
branch b, the symbol at the pointer position leaves as the next deinterleaved symbol, the new symbol takes its place
and the pointer advances modulo L. Branch I - 1 has no storage, so its symbol goes straight to the output. The
addressing follows the single-port scheme of "Design and Implementation of Channel Decoder for DVB-T Receiver (II)",
with one pointer per branch, a base address per branch and one wrap comparison shared by all branches. Here the
pointers are kept in the bank and the base address is formed from the branch number.

A word holds five symbols and the SRAM has no write mask, so every write replaces a whole word. A symbol write is
therefore a read-modify-write: the branch word is read ahead of the symbol (the prefetch) and the symbol is merged
into it in the write slot. The old symbol of that lane is the deinterleaved output.

The commutator of a channel starts at branch 0 with a frame start. A frame holds a whole number of RS blocks, so every
frame start and every RS block begins at branch 0. The end-to-end delay is (I - 1) x 128 symbols, a whole number of
blocks, so the output is cut into 128-symbol blocks counted from the frame start at which the channel started, and
each block is one RS block of the transmitter.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``, ``scan_en``
     - in
     - 1
     - core clock, synchronous active-high reset, clock-gate test enable
   * - ``sym_valid``, ``sym_frame_start``
     - in
     - 4
     - per partition, from the arrival register at the top
   * - ``sym_channel``, ``sym_data``, ``sym_mode``
     - in
     - 4 x 2, 4 x 7, 4 x 4
     - local channel, RS symbol and mode code of partition p, for channel 4p + ``sym_channel[p]``
   * - ``channel_enable``
     - in
     - 16
     - a disabled channel drops its symbols and its blocks
   * - ``block_ready``
     - out
     - 16
     - the channel holds at least one complete, unread, valid block
   * - ``block_read_start``, ``block_read_channel``
     - in
     - 1, 4
     - start reading the oldest unread block of the channel
   * - ``block_word_valid``, ``block_word``, ``block_word_last``
     - out
     - 1, 35, 1
     - 26 words of a block in order, symbol k of a word in bits 7k+6 to 7k, ``block_word_last`` with the 26th
   * - ``ring_request_valid``, ``ring_request_channel``, ``ring_request_write``, ``ring_request_addr``,
       ``ring_request_data``
     - in
     - 1, 4, 1, 6, 35
     - MPEG ring access, address 0 to 47
   * - ``ring_request_ready``
     - out
     - 1
     - the request is taken in this cycle
   * - ``ring_response_valid``, ``ring_response_data``
     - out
     - 1, 35
     - read data, in request order
   * - ``hold_request``
     - out
     - 1
     - registered, high while any channel has more than two of its four blocks unread
   * - ``channel_mode``
     - out
     - 16 x 4
     - current mode code of each channel
   * - ``bank_write_symbol``
     - out
     - 16
     - one-cycle strobe in the symbol slot that takes a symbol of the channel


Bank memory map
---------------

A bank is used as 64 rows of 32 words, address = row x 32 + column. Branch b and branch I - 1 - b (b < I/2) share
row b. The lower branch fills columns upwards from 0 and the upper branch fills columns downwards from 26. Their
lengths add up to (I - 1) x J, at most 127 symbols, so a row needs at most 27 words. Position p of a branch is in
column p/5 (lower) or 26 - p/5 (upper), lane p mod 5. Every address is a concatenation of fields. The only
arithmetic, 26 - p/5, is done by the planner a visit step ahead and held in the bank.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 12 24

   * - Region
     - Rows
     - Columns
     - Words
     - Word of index n
   * - branch symbols
     - 0 to I/2 - 1
     - 0 to 26
     - see below
     - as above
   * - branch pointers
     - 0 to 25
     - 27
     - 26
     - branch b in row b/5, lane b mod 5
   * - MPEG ring
     - 0 to 11
     - 28 to 31
     - 48
     - ring address a in row a/4, column 28 + a mod 4
   * - output blocks
     - 32 to 63
     - 28 to 31
     - 4 x 26
     - block s, word w in row 32 + 8s + w/4, column 28 + w mod 4

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 20 20 20

   * - Mode
     - I
     - J
     - Branch symbols
     - Branch words
     - Pointer words used
   * - ``MODE_128_1``
     - 128
     - 1
     - 8,128
     - 1,677
     - 26
   * - ``MODE_64_2``
     - 64
     - 2
     - 4,032
     - 832
     - 13
   * - ``MODE_32_4``
     - 32
     - 4
     - 1,984
     - 409
     - 7
   * - ``MODE_16_8``
     - 16
     - 8
     - 960
     - 198
     - 4
   * - ``MODE_8_16``
     - 8
     - 16
     - 448
     - 93
     - 2

At (128, 1) the bank uses 1,677 + 26 + 104 + 48 = 1,855 of its 2,048 words. Bits 38 to 35 of every word are written
as zero and never read.


Slot frame
----------

Each bank runs a fixed frame of four cycles. Bank k of every partition runs k cycles ahead of bank 0, so the four
banks of a partition are always in four different slots and one ``bank_planner`` serves all four.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Phase
     - Slot
     - Use
   * - 0
     - symbol
     - symbol write, or the pointer word write-back of a visit
   * - 1
     - prefetch
     - pointer word read, or branch word read
   * - 2
     - update
     - output word write, else a ring write
   * - 3
     - read
     - output word read, else a block read, else a ring read

Symbols of one channel arrive at least 8 cycles apart, so each accepted symbol starts a visit of eight cycles that
prepares the next branch before its symbol can arrive.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Step
     - Slot
     - Action
   * - 0
     - symbol
     - symbol merged into its branch word and written, old symbol taken for the output
   * - 1
     - prefetch
     - pointer word of the next branch read
   * - 3
     - read
     - planner takes the pointer from the read register and divides it by 5, and the output word is read unless
       the symbol is the first of its word
   * - 4
     - symbol
     - planner gives word address and lane of the next branch, and the pointer word is written back with the next
       pointer
   * - 5
     - prefetch
     - branch word of the next branch read
   * - 6
     - update
     - old symbol merged into the output word and written
   * - 7
     - read
     - branch word in the read register, and the restart decision for the next symbol slot is registered

Steps 1, 4 and 5 are skipped in the first pass after a restart and step 5 is skipped for branch I - 1. The restart
decision is made in the read slot before each symbol slot. A symbol that arrives in that cycle is taken from the
partition's inputs, so the symbol slot itself works from registers only.


Symbol write
------------

A symbol is registered in its bank in the cycle after ``sym_valid`` and written in the bank's next symbol slot, 1 to
4 cycles after ``sym_valid``. ``bank_write_symbol`` is asserted in that cycle, also for a symbol that is dropped or
that belongs to branch I - 1. With the arrival register at the top, a symbol is written at most 5 cycles after it
leaves the partition, against a limit of 6.

The prefetched branch word stays in the wrapper's read register until the symbol slot. A block, ring or output word
read on the same bank replaces it. The bank then reads the branch word again in its next prefetch slot, two cycles
before the next symbol slot. The word is therefore in the read register in every symbol slot, and no holding
register is needed.


Branch pointers
---------------

The pointer of branch b is a 7-bit position from 0 to L - 1, five to a word. After a restart the pointer words still
hold the old positions, so the first pass uses position 0 and the second pass uses position 1 (0 when L = 1)
without reading them. The second pass writes every pointer of the mode. From the third pass on, the stored pointer is
read at step 1 and written back at step 4, advanced by one, or 0 when it reaches L.


Output blocks
-------------

Symbol k of a block goes to word k/5, lane k mod 5. Word 25 carries symbols 125 to 127 and zero in lanes 3 and 4. The
first symbol of a word is written with the other lanes zero. Each further symbol is merged into the word read at step
3.

The first I - 1 blocks after a restart hold no valid data and are discarded without being written. Block
I - 1 starts when branch 0 comes back to position 0, and it and every later block are counted. A counted block becomes
unread when its last symbol is written and is released when its 26th word has been read. ``block_ready`` is high while
the channel has an unread block, and ``hold_request`` is registered while any channel has three or more. A block that
begins while four blocks are unread is discarded. After ``hold_request`` rises, every channel can therefore take at least
128 more symbols before a block is lost.


Block reads and the read mux
----------------------------

``block_read_start`` is taken while no block is being read. The sequencer then reads the 26 words of the oldest unread
block of ``block_read_channel``, one in each read slot of that bank, skipping a slot that the bank keeps for an output
word read. The bank's read register is the first register of the mux. The banks are combined by a 16:1 and-or mux
with a one-hot select, and one register at the root drives ``block_word`` and ``ring_response_data``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Cycles
   * - block read to ``block_word_valid``
     - 3
   * - ``block_read_start`` to the first word
     - 5 to 12
   * - between words of a block
     - 4, or 8 after a skipped slot
   * - taken ring read to ``ring_response_valid``
     - 4, or 5 when a block word is read in the same cycle


MPEG ring
---------

``ring_request_ready`` depends on the addressed bank, and a taken request is carried out in the next cycle. A write is
taken in the cycle before the bank's update slot, unless the bank writes an output word in that slot. A read is taken
in the cycle before the bank's read slot. It is not taken if the block read sequencer is reading that bank, if the
bank reads an output word in that slot, or if a ring read was taken in the previous cycle. Responses come in request
order. A ring read and a block read of different banks can be in the same cycle, and the ring word is then taken from
its bank's read register one cycle later. The sweep after reset clears the ring as well, but the MPEG sync reads no
ring word that it has not written since the reset (finding F1 of :doc:`design_review`).


Restart
-------

The restart decision of a channel is made for each of its symbol slots.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Outcome
   * - reset
     - every word of every bank is written with zero, one word a cycle for 2,048 cycles, while symbols are dropped,
       no ring request is taken and no block is ready, after which every channel waits for a frame start
   * - ``channel_enable`` low
     - the channel stops at its next symbol slot, at most 5 cycles later, drops its symbols and unread blocks, and
       waits for a frame start once it is enabled again
   * - constellation change of an enabled channel
     - the top holds the channel's ``channel_enable`` low for 16 cycles after the change, or longer when another
       channel's constellation changes within them, so the channel stops as above, restarts at the first frame start
       after those cycles and discards its first I - 1 blocks
   * - frame start with the current mode, commutator at branch 0
     - normal operation
   * - frame start with another supported mode, or with the commutator not at branch 0
     - the channel restarts with this symbol at branch 0 and drops its unread blocks
   * - frame start with an unsupported mode code
     - the channel stops and drops symbols up to the next frame start with a supported mode
   * - symbol of a stopped channel that is not a frame start
     - dropped

A block read that is in progress when its channel restarts or stops is completed with the data of that block. The
block is not counted again, and the new blocks of the channel are only written once the delay lines have filled. The
RS arbiter grants from the ready flags as they were two cycles earlier, so a read can also start up to two cycles
after the restart or stop. It then reads the block that was the oldest before it in the same way, and that block
leaves as the last of the old stream.


Requests that meet on one bank
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - partition symbol and any other access
     - the symbol waits for its own symbol slot, at most 4 cycles
   * - output word read and block read
     - the output word is read first and the block read takes the next read slot
   * - output word read and ring read
     - the ring read is not taken in that slot
   * - block read and ring read
     - the ring read is not taken while the sequencer is on that bank
   * - output word write and ring write
     - the ring write is not taken in that slot
   * - prefetch and block, ring or output read
     - different slots, and the later read replaces the branch word, which is read again in the next prefetch slot
   * - block completed and block released
     - different slots, so both are counted
   * - restart and block read in progress
     - the read completes with the old block's data

Writes from the partition and pointer write-backs use the symbol slot, output words and ring writes the update slot,
so a partition write never meets a ring access or an RS read.
