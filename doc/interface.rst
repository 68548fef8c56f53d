Interface
=========

Gunnel-FEC has two clock domains and three functional interfaces. The ingress and egress ports and every unit of the
decoding chain run on ``clk``. The AHB-Lite register port runs on ``hclk``, which is asynchronous to ``clk``, and holds
the master copy of every setting and an ``hclk`` copy of every status value and counter, so no register access waits
for the core. The coding facts behind the data are in :doc:`annexb`.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - register port clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a soft symbol is offered
   * - ``in_soft_i``, ``in_soft_q``
     - in
     - 10, 10
     - ``clk``
     - soft values of the in-phase and quadrature axes, two's complement
   * - ``in_channel``
     - in
     - 4
     - ``clk``
     - channel of the symbol, 0 to 15
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - registered, the offered symbol is taken
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - registered, a transport-stream byte is offered
   * - ``out_data``
     - out
     - 8
     - ``clk``
     - registered, the byte
   * - ``out_channel``
     - out
     - 4
     - ``clk``
     - registered, channel of the byte
   * - ``out_sop``
     - out
     - 1
     - ``clk``
     - registered, first byte of a packet (always 0x47)
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the offered byte is taken
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains: 4p to 4p+3 in partition p, 16 to 18 the top's ``clk`` chains, 19 the ``hclk`` chain

The ingress and egress outputs come from registers and are gated only by the register ``port_open`` (see below).
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are decoded in the data phase from registers of the register port.


Clocks and resets
-----------------

Each reset input may change at any time. It passes a two-flop synchronizer and one register in its own domain, so the
internal reset of a domain rises at the third rising edge of the domain's clock after the input falls. The internal AHB
reset falls at the third ``hclk`` edge after ``hresetn`` rises. The internal core reset stays high 13 ``clk`` cycles
longer and falls at the 16th ``clk`` edge after ``rst_n`` rises, so it lasts at least 16 cycles. A settings or status
transfer that is in flight between the two domains when it begins therefore arrives while it lasts, and the register
port, which samples the core reset in ``hclk``, always sees it. A pulse of ``hresetn`` must last at
least four ``hclk`` cycles. A pulse of ``rst_n`` must last at least four ``clk`` cycles, and long enough that the
internal core reset lasts six ``hclk`` cycles, which any pulse of four ``clk`` cycles does with ``hclk`` at 400 MHz.
A pulse of ``rst_n`` that begins before the 14th ``clk`` edge after the previous one rose extends the internal core
reset of the previous one, and a later one starts a new one.
Every register resets synchronously, except the address phase registers of the register port. The two resets are
independent. The register port works while the core is in reset or ``clk`` is stopped.

While the core is in reset, every settings request from ``hclk`` is acknowledged without a load. Once its reset has
ended, the core asks ``hclk`` for its settings, and only the load that ``hclk`` sends in answer, with the master copy
of that moment, marks the settings loaded and lets ``in_ready`` rise. Settings written while the core is in reset are
therefore in that load. A load sent before the reset ended can still reach the core after it and be applied, but
``in_ready`` waits for the answer. With ``hclk`` stopped, ``in_ready`` stays low after a core reset until ``hclk`` runs
again.

A reset of one domain alone has these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core (``clk``)
     - Register port (``hclk``)
   * - ``rst_n`` alone
     - The partitions, the deinterleaver, the RS decoder, the MPEG sync and the egress FIFO restart. Symbols and bytes
       inside are lost. The shadow copies of the settings return to their defaults (every channel disabled) and are
       loaded from the master copy once the core reset has ended.
     - The port keeps working with zero wait states and the settings keep their values. STATUS.CORE_RESET is high while
       the core is in reset, STATUS.SETTINGS_PENDING stays high until the core has loaded the settings again, and the
       counters read zero from the core reset on.
   * - ``hresetn`` alone
     - The core keeps running. Once the register port is out of reset, it pushes the default settings to the core.
       Every channel is then disabled, so its partition state and deinterleaver bank restart and its symbols are
       dropped from then on. Bytes already past the RS decoder still leave on the egress.
     - Every register returns to its reset value and the counters are cleared. STATUS.STATUS_VALID is low until every
       channel's status has been copied again.

The ingress and egress ports are closed while the logic behind them is in reset. ``port_open`` is a register that falls
at the first rising ``clk`` edge after the internal core reset rises and rises at the fourth edge after it falls.
``in_ready`` and ``out_valid`` are low while ``port_open`` is low, so a transfer completed at up to four edges after
``rst_n`` falls is taken and then lost with the reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - ``clk`` edges after ``rst_n`` changes
   * - internal core reset rises
     - 3
   * - last transfer that a port can take
     - 4
   * - internal core reset falls
     - 16
   * - ``port_open`` rises
     - 20
   * - ``in_ready`` can rise (settings loaded, ``hclk`` at 400 MHz)
     - 27 to 29

A symbol offered in the first cycle after ``rst_n`` rises is held by the source until ``in_ready`` is high and is then
taken once. A register access whose address phase comes in the first cycle after ``hresetn`` rises is taken. Its data
phase waits with ``ahb_hreadyout`` low until the synchronized reset has ended, at most three ``hclk`` cycles, and then
completes as it would at any other time. A transfer whose data phase is under way when ``hresetn`` falls is abandoned,
and what it wrote is replaced by the reset values.


Ingress
-------

A symbol is transferred at a rising ``clk`` edge where ``in_valid`` and ``in_ready`` are both high. A symbol held while
``in_ready`` is low is taken exactly once, at the first edge where ``in_ready`` is high. ``in_ready`` does not depend on
``in_valid`` or ``in_channel``. It is low while the ports are closed, after a core reset until the settings load that
answers the core's request has completed, while any channel has more than two of its four deinterleaver output blocks
unread, and while any partition's input FIFO lacks room for the symbols still in flight (see :doc:`specification`).

The soft values are 10-bit two's complement numbers. A constellation level L (an odd integer) is ideally L x 32 for
256-QAM and L x 64 for 64-QAM, and values saturate at -512 and 511. Symbols of a channel must be offered in the order in
which the channel was received. The symbols of different channels can be offered in any order and interleaved freely.

A symbol of a disabled channel is taken like any other and then dropped. Enabling a channel, or changing its
constellation, restarts the channel. Its partition searches for the trellis phase and the frame again, its
deinterleaver bank fills again and its MPEG sync acquires again.


Egress
------

A byte is transferred at a rising ``clk`` edge where ``out_valid`` and ``out_ready`` are both high. ``out_valid``,
``out_data``, ``out_channel`` and ``out_sop`` hold their values until the byte is taken, except at a core reset, which
withdraws the byte. ``out_ready`` can stay low as long as needed, because the MPEG sync, the RS decoder and the
deinterleaver then stop in turn and ``in_ready`` falls.

Each packet is 188 bytes. Its first byte is 0x47 with ``out_sop`` high, followed by the 187 bytes that were sent with
the packet. The bytes of one channel come out in order and without gaps while the channel's MPEG sync is locked. Bytes
of different channels interleave, so the consumer separates them by ``out_channel``. The sync restores 0x47 and sets the
transport_error_indicator (bit 7 of the second byte) as given in `MPEG sync`_. Every other bit is passed as decoded.
A packet can end early in three cases only: when its channel is disabled or its constellation changes, and at a core
reset.


MPEG sync
---------

The MPEG sync finds the packets of each channel in the stream of corrected RS data symbols, which it reads as a bit
stream with bit 6 of each symbol first. It keeps the sliding checksum of the last 1,504 bits ("MPEG-2 transport
framing" in :doc:`annexb`) and needs for it the bits 1,497 to 1,504 positions back, which it keeps in the channel's ring
in its deinterleaver bank. A packet's bytes are read back from the same delay line, so a packet leaves one packet
period (1,504 bits of its channel) after its first bit arrived. The last packet of a channel whose symbols stop stays
inside, possibly begun on the output, until further symbols of the channel arrive. When the channel is restarted
instead, by a disable or a change of its constellation, the packet still inside is dropped, and its bytes not yet out
never come.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State
     - Rule
   * - hunting
     - A bit position where the checksum equals 0x67 becomes a candidate, one per RS symbol and up to four at a time
       per channel. Of the matches in one RS symbol the first in time becomes the candidate, and an RS symbol in
       which a candidate passes its check starts none. Further matches are ignored. A candidate is checked again
       1,504 bits later and dropped if the checksum does not match there. No bytes are output.
   * - locked
     - Entered where a candidate has matched at three consecutive packet boundaries. The packet that ends there is the
       first one output, and from then on every packet is output.
   * - loss
     - A packet whose checksum fails although no bit of its span came from an uncorrectable RS block counts as an
       unexplained failure. Lock is lost at the third unexplained failure in a row, and that packet is not output.
       A packet that passes resets the count, and a failure explained by an uncorrectable block leaves it unchanged.

The transport_error_indicator of an output packet is set when any bit of its span (its 187 bytes and the checksum that
follows them) came from an uncorrectable RS block, or when the checksum over the span is not 0x67. After a break in a
channel's stream, such as a deinterleaver restart, packets with the indicator set are output until lock is lost. They
carry bits of both sides of the break and match no packet that was sent. Where the break also leaves uncorrectable
RS blocks, their failures are explained and do not count toward the loss, so many flagged packets can follow (91 in
the testbench run ``sync_loss``). The channel then acquires again.
Once a channel has 1,504 bits of history, acquisition takes about three packet periods on average and at most about
seven in simulation of random packets. When a channel is enabled, its MPEG sync starts afresh, and the status bit
MPEG_LOCKED is low while a channel is disabled. A change of constellation restarts an enabled channel's MPEG sync and
deinterleaver bank exactly as enabling the channel does, since both see the channel's enable low for 16 cycles after
the change, or longer when another channel's constellation changes within them. The MPEG sync then starts afresh, and
the bank restarts at the first frame start after those cycles (see "Restart" in :doc:`deinterleaver`).

The MPEG sync serves one RS block at a time and takes one symbol every two cycles. Between blocks it reads and writes
the channel's state, which it keeps in the last three words (45 to 47) of the channel's 48-word ring, while words 0 to
44 hold the last 225 symbols of the channel. At full rate a block takes about 370 cycles in simulation, against one
block every 1,375 cycles that all channels together need. The MPEG sync stalls the RS decoder with ``rs_ready`` while
the egress or the ring is busy.


Register port
-------------

The port is an AHB-Lite slave for 32-bit word accesses. Every word read of a mapped address and every word write of
a read-write or write-only register completes with zero wait states, outside the reset case above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - ``ahb_htrans`` IDLE or BUSY, or ``ahb_hsel`` low
     - no transfer, OKAY
   * - word read of a mapped address
     - OKAY, data in the data phase
   * - word write of a read-write register
     - OKAY, the register takes ``ahb_hwdata`` at the end of the data phase
   * - word write of a read-only register
     - ERROR, nothing is written
   * - word write of a write-only register
     - OKAY, the register acts at the end of the data phase and reads as zero
   * - ``ahb_hsize`` other than 32 bits, or ``ahb_haddr[1:0]`` not zero
     - ERROR, nothing is written
   * - unmapped address
     - ERROR, nothing is written

An ERROR takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. ``ahb_hrdata`` is zero outside
the data phase of an OKAY read. A read in the cycle after a write to the same read-write register returns the written value.

The read-only registers are ID, STATUS, FRAME_LOCKED, MPEG_LOCKED, and CHANNEL_STATUS and the six counters of each
channel. The address phase of the transfer behind an ERROR is held through the ERROR's first cycle and taken at the
end of its second, so that transfer starts its data phase in the next cycle and completes as it would after an OKAY.
A refused write changes no register, no setting and no counter, and sets no pending flag of the counter clear.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Word write of a read-only register
     - Outcome
   * - address phase in the first ``hclk`` cycle after ``hresetn`` rises
     - taken, with wait states (``ahb_hreadyout`` and ``ahb_hresp`` low) until the synchronized reset has ended, at
       most three cycles as for any access there, then the two ERROR cycles
   * - address phase in the first ``hclk`` cycle after ``rst_n`` rises, ``hresetn`` high
     - ERROR in two cycles without wait states, since a core reset alone does not hold the register port
   * - directly followed by a read of the same register
     - the read completes with OKAY and zero wait states and returns the register's value, which the write has not
       changed
   * - directly followed by a write of a read-write register
     - the write completes with OKAY and zero wait states and the register takes its value, so a read right behind
       it returns that value and SETTINGS_PENDING reads high if a setting changed
   * - directly followed by a write of COUNTER_CLEAR
     - the clear completes with OKAY and acts as at any other time
   * - directly followed by another word write of a read-only register
     - each answers ERROR in two cycles
   * - with ``ahb_hsize`` other than 32 bits or ``ahb_haddr[1:0]`` not zero
     - ERROR in two cycles, as in release 1.2, nothing is written
   * - ``rst_n`` falls during its two ERROR cycles, ``hresetn`` high
     - the ERROR completes in its two cycles, nothing is written, and the transfer behind it completes as usual
   * - on the bus without a transfer (``ahb_htrans`` IDLE or BUSY, or ``ahb_hsel`` low), also in the ERROR's second
       cycle
     - no transfer, OKAY


Register map
------------

Addresses are byte offsets. The channel registers of channel n start at 0x200 + 0x20 n. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4746_4543
     - fixed identifier
   * - 0x004
     - STATUS
     - RO
     - see below
     - bit 0 SETTINGS_PENDING, bit 1 CORE_RESET, bit 2 STATUS_VALID
   * - 0x008
     - CHANNEL_ENABLE
     - RW
     - 0x0000_0000
     - bits 15:0, enable of channels 15 to 0
   * - 0x00C
     - CHANNEL_QAM256
     - RW
     - 0x0000_FFFF
     - bits 15:0, 256-QAM (1) or 64-QAM (0) of channels 15 to 0
   * - 0x010
     - FRAME_LOCKED
     - RO
     - 0
     - bits 15:0, frame sync locked, per channel
   * - 0x014
     - MPEG_LOCKED
     - RO
     - 0
     - bits 15:0, MPEG sync locked, per channel
   * - 0x018
     - COUNTER_CLEAR
     - WO
     - 0
     - bits 15:0, a one in bit n clears the counters of channel n, see "Counter clear"
   * - 0x200 + 0x20 n
     - CONTROL
     - RW
     - 0x0000_0002
     - bit 0 ENABLE, bit 1 QAM256 of channel n
   * - 0x204 + 0x20 n
     - CHANNEL_STATUS
     - RO
     - 0
     - bit 0 FRAME_LOCKED, bit 1 MPEG_LOCKED, bits 7:4 MODE
   * - 0x208 + 0x20 n
     - FRAMES
     - RO
     - 0
     - bits 15:0, frames whose sync trailer was found at its expected place
   * - 0x20C + 0x20 n
     - SLIPS
     - RO
     - 0
     - bits 15:0, puncturing phase slips
   * - 0x210 + 0x20 n
     - CORRECTED
     - RO
     - 0
     - bits 15:0, RS symbols corrected, the extension symbol included
   * - 0x214 + 0x20 n
     - FAILED_BLOCKS
     - RO
     - 0
     - bits 15:0, uncorrectable RS blocks
   * - 0x218 + 0x20 n
     - PACKETS
     - RO
     - 0
     - bits 15:0, packets output, each counted when the MPEG sync emits its first byte, ahead of the egress FIFO
   * - 0x21C + 0x20 n
     - PACKET_ERRORS
     - RO
     - 0
     - bits 15:0, packets output with the transport_error_indicator set by the decoder

CHANNEL_ENABLE and CHANNEL_QAM256 hold the same bits as the CONTROL registers, so a write to either view changes what
the other reads. MODE is the interleave mode code of the channel's deinterleaver (0 for (128, 1), 1 for (64, 2), 2 for
(32, 4), 3 for (16, 8) and 4 for (8, 16), see :doc:`deinterleaver`). A channel that has run and is then disabled, also
by an AHB reset, keeps its last MODE, and a core reset sets MODE to 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - STATUS bit
     - Meaning
   * - SETTINGS_PENDING
     - High from a write that changes a setting until the core has loaded the new values, from an AHB reset until the
       defaults are loaded, and from a core reset until the core has loaded the settings again.
   * - CORE_RESET
     - The core reset as seen through a two-flop synchronizer in ``hclk``. STATUS_VALID falls and SETTINGS_PENDING
       rises up to two ``hclk`` cycles after CORE_RESET rises, so a read can show CORE_RESET high with STATUS_VALID
       still high and SETTINGS_PENDING still low.
   * - STATUS_VALID
     - Low from a reset of either domain until every channel's status and counters have been copied to ``hclk`` once.
       While it is low, FRAME_LOCKED, MPEG_LOCKED, CHANNEL_STATUS and the counters read zero.


Settings
--------

The master copy of the settings lives in the register port. A write that changes it is sent to the core through a
holding register and a toggle handshake. The holding register changes only while no handshake is outstanding. A write
made while one is outstanding is remembered, and the latest values are sent once the acknowledge has returned, so the
last value written always reaches the core and no write waits. The core loads its shadow copies from the holding
register in one ``clk`` cycle, about 8 ns after the write at 400 MHz, and the port sees the acknowledge about 10 ns
later. The core never takes a mix of two writes. After each core reset the shadow copies are loaded once more from the
master copy, and ``in_ready`` stays low until then.


Status and counters
-------------------

The core sends the status of one channel at a time through a holding register and a toggle handshake, in channel
order and without pause. Each transfer carries the channel's frame lock, MPEG lock and mode, and the number of each
kind of counted event since the channel's previous transfer. The register port adds these to its 16-bit counters, so
each channel is brought up to date every 160 ns at 1.0 GHz and 400 MHz, and within 0.25 us at most at these clocks. A
read returns values of one transfer and never a mix of two.

The counters wrap at 65,536. Reads do not clear them. A reset of either domain clears them, and after an AHB reset
alone they count from the end of the reset, give or take the events of the last 0.25 us before it. Between two
transfers of a channel the core holds at most one frame, one slip, one packet with its error flag, three failed blocks
and 15 corrected symbols, and further events of the channel are not counted. Packets come closest. The starts of two
packets of a channel are 1,504 bits apart, and the MPEG sync takes at least two cycles for each RS symbol, so they are
at least 428 cycles apart. A transfer takes at most three ``hclk`` cycles and three ``clk`` cycles, and each channel
has its turn every 16 transfers, so the counters are exact with ``hclk`` at 133 MHz or faster (a period of 7.5 ns or
less). The other events stay further apart. A slower ``hclk`` can lose counted events, for example packets that the
egress releases back to back after a stall. While ``hclk`` is stopped, the core keeps at most one transfer's events for
each channel, and later events are not counted.

A transfer arrives in the ``hclk`` cycle at whose end its values are written into the channel's copy. A read returns
the values held during its data phase, so a read in the cycle of an arrival returns the old values.


Counter clear
-------------

A word write to COUNTER_CLEAR clears the six counters (FRAMES, SLIPS, CORRECTED, FAILED_BLOCKS, PACKETS and
PACKET_ERRORS) of every channel whose bit is one. A zero bit leaves its channel alone, bits 31:16 are ignored, and the
channel's status and CONTROL are not changed.

The counters are cleared through the same adders that add the transfers. At the end of the write's data phase (its
final cycle, with ``ahb_hreadyout`` high), a pending flag is set for each selected channel. While its flag is set, a
channel's counters read zero. At the channel's next arrival the counters restart from that transfer's increments, and
the flag is cleared. A transfer reaches each channel at least every 0.25 us while ``clk`` runs and the core is out of
reset. With ``clk`` stopped, the flag stays set and the counters read zero until the next arrival. A reset of either
domain clears every flag together with the counters.

A transfer carries the events since the core took the channel's previous transfer. After a clear the counters
therefore hold every event after the clear and, from before it, at most the events of one transfer (one frame, one
slip, one packet with its error flag, three failed blocks and 15 corrected symbols).


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two writes of settings in consecutive cycles
     - both complete with zero wait states, and the core receives the second, possibly after the first
   * - settings write while the core is loading earlier settings
     - the load completes with the earlier values, then the latest values are sent
   * - settings write while the core is in reset
     - the write completes, and the core loads the latest values when its reset ends
   * - read of a counter in the cycle its channel's transfer arrives
     - the read returns all of the old values
   * - read of a counter of channel n in the final data phase cycle of a write to COUNTER_CLEAR with bit n set
     - cannot occur on one bus; a read whose data phase ends before it returns the values before the clear
   * - read of a counter of channel n in the cycle after that write, or in any later cycle up to and including channel
       n's next arrival
     - zero
   * - transfer of channel n arriving in the final data phase cycle of a write to COUNTER_CLEAR with bit n set
     - the transfer's events are added and then cleared with the rest, since the write takes precedence and leaves the
       flag set; the counters restart at the following arrival
   * - write to COUNTER_CLEAR while STATUS_VALID is low
     - the flags are set as at any other time, and the counters read zero until both the flag is clear and
       STATUS_VALID is high
   * - write to COUNTER_CLEAR as the first access after ``hresetn`` rises
     - taken, with wait states until the synchronized reset has ended, and the flags are set at the end of its final
       data phase cycle
   * - write to COUNTER_CLEAR while the core is in reset (``rst_n`` alone)
     - completes with OKAY. Every flag is cleared while STATUS.CORE_RESET is high, and a write whose final data phase
       cycle falls in that time sets none. The counters count from the end of the core reset
   * - write to COUNTER_CLEAR with ``ahb_hsize`` other than 32 bits or ``ahb_haddr[1:0]`` not zero
     - ERROR, no flag is set
   * - two writes to COUNTER_CLEAR for one channel before its next arrival
     - the same as one
   * - read of STATUS in the cycle after a write that changes a setting
     - SETTINGS_PENDING reads high
   * - symbol held on the ingress while ``in_ready`` is low
     - taken once, at the first edge where ``in_ready`` is high
   * - symbols of several channels in consecutive cycles
     - taken in order, and the partitions, the deinterleaver banks and the RS decoder keep each channel's order
   * - partition symbol, RS block read, MPEG ring access and prefetch on one bank
     - fixed slots, see "Requests that meet on one bank" in :doc:`deinterleaver`
   * - completed blocks of several channels
     - the RS decoder takes them in round-robin order, so a waiting channel is passed over by at most 15 blocks of
       others (:doc:`rs_decoder`)
   * - MPEG ring write and a later read of the same word
     - the read returns the written word, since the MPEG sync issues no read while a write is pending
   * - packets of several channels on the egress
     - bytes interleave, and each channel's bytes keep their order


Changes in release 2.0
----------------------

Nothing that the ports show changes from release 1.3. The SRAM clocks are gated by their accesses inside the block,
which moves no response, latency or register value, and the testbench of release 1.3 passes unchanged.


Changes in release 1.3
----------------------

Release 1.3 answers a word write of a read-only register with ERROR, in the same two cycles as an unmapped address,
where release 1.2 answered OKAY and ignored the write. Nothing is written in either release. Writes of the read-write
registers and of COUNTER_CLEAR, every read and every other response are those of release 1.2, and so are the ports
and the register map.


Changes in release 1.1
----------------------

Release 1.1 adds COUNTER_CLEAR at 0x018, which was an unmapped address that answered with ERROR, and the section
"Counter clear". Reads of counters in the cycle of an arrival are now given exactly (the old values). The ports, the
other registers and their timing are those of release 1.0.
