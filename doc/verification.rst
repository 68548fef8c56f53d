Verification
============

The top-level testbench ``gunnel_fec_tb`` checks ``gunnel_fec`` through its ports alone. It offers the soft symbols
of a case written by the reference model (``tests/cases``), compares every transport-stream byte with the model's
expected output and drives the register port as a bus master does. The design stands once, as ``dut``, with its
parameters as they are. The bench reads the case files with ``$readmemh`` into sized arrays and writes no file. Its
sources are ``tb/gunnel_tb_pkg.sv`` (classes and constants) and ``tb/gunnel_fec_tb.sv``, and ``tb/files.f`` lists
them behind the RTL.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - clocks
     - ``clk`` at the period given by ``+period_ns`` (1.0 ns in every run), ``hclk`` at 2.5 times that period,
       started off the ``clk`` edges so that the two never rise together
   * - ``symbol_source``
     - the symbols of each channel in file order, one list a channel, so that the order between channels may change
       while the order within a channel never does. It can also leave out symbols of a channel, as a demodulator
       that lost them would.
   * - ingress driver
     - offers one symbol at a time and holds it unchanged until a rising ``clk`` edge sees ``in_valid`` and
       ``in_ready`` high. The next channel is taken in turn, drawn at random, or taken from a burst mask, and random
       gaps can be left. A start can be staggered, each channel held back until a given edge after ``in_ready``
       first rises.
   * - egress monitor
     - takes a byte in every cycle with ``out_valid`` and ``out_ready`` high, and drives ``out_ready`` low at random
       or for long stalls
   * - ``packet_scoreboard``
     - the expected packets of each channel, the alignment rules below, and the packet counts that the counters must
       match
   * - AHB master
     - single word transfers, pipelined, with the address phase held until ``ahb_hready`` is high. ``ahb_hready``
       is ``ahb_hreadyout``, since the register port is the only slave.
   * - watchdog
     - fails a run that passes its cycle limit, or that takes no symbol and delivers no byte for 200,000 cycles

A generator of the bench (xorshift, seeded by ``+seed``) draws every random choice, so a run gives the same stimulus in
every simulator, at gate level and from any initial state. Every variable of the bench is set at time zero, and no
output is judged before both resets have been applied and released.

Checking rules
--------------

Bytes are compared as {``out_sop``, ``out_data``} with the expected list of their channel. A channel starts
unaligned. Its first complete packet must equal one of the channel's listed packets, and from then on every byte must
equal the next listed byte, so a lost, repeated, reordered or changed packet fails at its first wrong byte. Bytes 4 to
7 of every packet carry its sequence number, so the alignment is never ambiguous. A channel left out of a run must
deliver nothing. Packets past the end of a list are accepted with only their first byte checked, because the list ends
before the last packets that the hardware may still decode. The last packets of a stream also stay inside the MPEG
sync once the symbols stop, so a ``+full`` run ends when the symbols have run out and the egress is quiet, with at
most three listed packets of a channel left undelivered. A short run fails in the same state, since its packet counts
lie well inside the lists, and it does so 3,000 cycles after the egress went quiet instead of waiting for the
watchdog.

Every run but ``phases`` offers each stream from its start, the frame sync locks at the first trailer and the list
starts right after that trailer. The first packet that a channel aligns on must therefore be one of its first six
listed packets (the design aligns on packet 2 at 256-QAM and on packet 4 at 64-QAM). A fault that garbles the first
packets, so that the MPEG sync locks late, fails this rule even though every packet after the lock is right.

A run can allow one break on a channel whose case loses data by design (the mode change of ``modes``, the lost symbols
of ``sync_loss``). At its first wrong byte the channel then searches forward for the packet that it is receiving.
Inside the break two kinds of unlisted packet are accepted: packets with the transport_error_indicator set (at most
256, since a channel that has lost its frame keeps sending flagged frames until the lock falls), and packets without it
whose sequence number lies between the last packet checked and the next one listed (decoded before the loss took
effect). A restart of the streams, after a core reset or after the AHB reset has disabled the channels, lets the
packet in progress end early and aligns the channel again on any listed packet.

At the end of a run the bench stops offering symbols, waits until the egress has been idle for 3,000 cycles and
reads every channel's registers. CHANNEL_STATUS must show frame lock, MPEG lock and the case's interleave mode. The
packet counter must equal the number of packets whose first byte the bench received since the counters were last
cleared, and the packet error counter the number of those with the indicator set. A channel that locked at its first
trailer, without a slip or a break, and was offered more than a frame beyond it must have counted a frame. On a case
without channel errors the corrected-symbol and uncorrectable-block counters must be zero.

Port rules checked in every cycle once both resets are over:

- ``in_ready``, ``out_valid`` and every delivered byte are known (not X) in the four-state simulator
- an offered byte (``out_valid``, ``out_channel``, ``out_sop``, ``out_data``) stays unchanged until it is taken, except
  across a core reset
- ``ahb_hreadyout`` and ``ahb_hresp`` are known, read data is known and zero outside the data phase of an OKAY read,
  no access gets a wait state, and an ERROR always shows its first cycle with ``ahb_hreadyout`` low
- an OKAY takes exactly one cycle and an ERROR exactly two, outside the wait states of an AHB reset
- ``ahb_hresp`` is high only in the data phase of a transfer (release 1.3 testbench)

Runs
----

A run is chosen with ``+test=NAME`` and takes ``+seed=N``. The short form, which sign-off runs, checks each channel
for a few packets and leaves out channels whose part needs several frames. ``+full`` runs every channel of the case
to the end of its list, and ``+verbose`` prints every packet with its sequence number.

.. list-table::
   :header-rows: 1
   :widths: 14 13 55 18

   * - Run
     - Case
     - Checks
     - Review finding
   * - ``workload``
     - ``workload``
     - all 16 channels at 256-QAM, ``in_valid`` high whenever a symbol is left, ``out_ready`` always high; the
       first packet of every channel, status and counters; sustained ingress rate; the activity for power
     - rates
   * - ``qam64_mixed``
     - ``qam64_mixed``
     - 64-QAM and 256-QAM channels in one partition, both modes of the case, ``out_ready`` low in 40% of the cycles
       (short: channels 0, 3, 9 and 10); the settings written between the releases of ``hresetn`` and ``rst_n`` at
       power-up (see "Core resets and settings")
     -
   * - ``modes``
     - ``modes``
     - the five interleave modes with the mode status of each channel, (128,1) on channel 4, whose bank starts in
       that mode after reset; channel 12 passes its corrupted control word
       with no packet lost; with ``+full`` also channel 6 and its copies on channels 11 and 13, whose change of mode
       must give exactly one break and show in MODE only after the third trailer with the new word
     - S2
   * - ``mode_change``
     - ``modes``, ``constellation``
     - the change of mode of channel 6, offered as channels 11 and 13 alone up to 1,000 symbols past its third
       trailer with the new word, with random gaps in 80% of the cycles. MODE must not read (16,8) before that
       trailer and must read it after, polled every 2 us and read again with status and counters at the end. Then a
       change of constellation on channels 1 and 10 with the channels left enabled (see below). The run has one
       form and takes ``+seed=2``.
     - S2
   * - ``rs_errors``
     - ``rs_errors``
     - corrected and uncorrectable blocks on all four channels, the transport_error_indicator against the model, the
       corrected and uncorrectable counters counting; weak soft values with three stretches of erased G1 bits a
       channel; the idle channels enabled and disabled throughout
     -
   * - ``phases``
     - ``phases``
     - the decoder finds the puncturing phase by itself: slip counter of each channel against the slips that its
       starting position needs (short: channels 0, 4, 8 and 12, no slip and one slip for both constellations);
       weak soft values
     - S1
   * - ``sync_loss``
     - ``sync_loss``
     - channel 2, and a copy of its stream on channel 14, lose lock at the second missed trailer and not before,
       then regain it with one break; channel 7 stays locked throughout (lock polled over AHB every 2 us)
     -
   * - ``egress_stall``
     - ``rs_errors``
     - ``out_ready`` low for 12 us twice, long enough for a fifth block of a channel to complete without the hold;
       ``in_ready`` must be low for at least half of the second half of each stall; no packet lost or reordered
     - R2
   * - ``ingress_stall``
     - ``rs_errors``
     - bursts of 24 symbols on one partition, each followed by a symbol of another partition that must wait at the
       port with ``in_ready`` low; bursts of 160 symbols on one channel back to back; random gaps and random channel
       order
     - R1, R6
   * - ``core_reset``
     - ``rs_errors``
     - ``rst_n`` alone in mid-traffic. No transfer on either port from the fifth ``clk`` edge after ``rst_n`` falls
       and none on the egress before the 21st edge after it rises. ``in_ready`` must rise at the 27th to 29th edge,
       after this and every other core reset of the bench, and the ingress takes nothing before. ID, STATUS (CORE_RESET and SETTINGS_PENDING high) and the settings read
       during the reset. A symbol offered across the release is taken once, packets are right after the restart and
       the counters start from zero. STATUS_VALID timing after the release. Then settings written while the core
       is in reset, three short core resets and four pairs of core resets (see "Core resets and settings").
     - R5, S3
   * - ``ahb_reset``
     - ``rs_errors``
     - ``hresetn`` alone in mid-traffic. The core keeps taking symbols: ``hresetn`` stays low after its 16 ``hclk``
       cycles until a symbol is taken, for as long as a full delay region may hold ``in_ready`` low
       (:doc:`specification`), and the run fails if none is. A write, a read of the same register and a
       read of STATUS posted before the release all complete within eight ``hclk`` cycles, the read returns the
       write and STATUS shows SETTINGS_PENDING without STATUS_VALID. Every other setting reads its default, and the
       disabled channels lose frame and MPEG lock, so the defaults reached the core. STATUS_VALID timing after the
       release. Traffic after a clean restart.
     - R4
   * - ``registers``
     - ``rs_errors``
     - reset values after the shortest resets at power-up, and STATUS_VALID timing; read and write of both
       views of the settings; a read right behind a
       write; SETTINGS_PENDING right after a change; word writes of read-only registers get ERROR and change
       nothing (see "Read-only registers"); unmapped, unaligned and narrow accesses get ERROR and change nothing;
       back-to-back writes and writes during the shadow loads after a core reset, where the last value must reach
       the core (checked by decoding); a counter read while it counts never steps back
     - S4

The six-cycle bound from a partition's symbol output to its bank write (R8) is an assertion in the top, and a failed
assertion fails the run. The unknown checks above cover R7 when the bench runs in the four-state simulator. Every
run checks data through the deinterleaver and the delay memory (R11).

The design's assertions stand in translate_off regions, so synthesis never reads them, and each module arms its
checks at the first reset that it sees, through an instance of ``arm_checks`` in the same region. Synthesis reads
that module but finds no instance of it, so the netlists do not change. A gate-level run that starts from random register states, with the
partitions simulated from their RTL around the top's netlist, is then judged only from the reset on.

Two short runs leave out part of a stream to save frames. The ``phases`` run drops the first 8,980 (64-QAM) or
9,750 (256-QAM) symbols of a channel that needs one slip, so that the slip falls about 400 symbols before the trellis
groups of a trailer, which is then found at once. The ``sync_loss`` run drops 8,380 symbols of channel 2 once it has
sent 4,000, so that with the 1,500 symbols the case loses its trailers arrive 500 symbols after their expected places.
The lock then falls at the second missed trailer and is found again at the next one, a frame earlier than with the
case's loss alone. Both amounts are multiples of five, so the trellis phase is kept, and both runs end at the same
listed packets as the full runs. The lossy stream is offered twice, as channel 2 and as channel 14, so that a single
missed trailer is seen in the first and the last partition. Either channel fails the run if its lock is seen low
before it has been offered 300 symbols and two frames, the place of the second missed trailer in both forms of the run.

The stream of channel 6 in ``modes`` is offered again as channel 13, in the last partition, as the lossy stream of
``sync_loss`` is. The ``mode_change`` run offers it with random gaps at about 0.12 symbols a cycle, below the one
symbol in eight cycles that a partition decodes, so the partition goes idle at times and its timing follows the
arrivals. With a steady stream the trailer checks of a channel stayed on one cycle parity in every run tried.

A change of constellation restarts an enabled channel as enabling it does ("Ingress" in :doc:`interface`), so its
bank must fill again and discard its first I - 1 blocks. The bank restarts by itself at a frame start that carries
another mode or finds the commutator off branch 0, so the run stops the old stream where neither holds. After the
change of mode, the ``mode_change`` run loads the case ``constellation``, which holds on channels 1 and 10 a 256-QAM
(8,16) stream and behind it a 64-QAM (8,16) stream from group position 0. Both 256-QAM streams start at group
2,012, four groups short of a multiple of eight, so the trellis decoder's blocks of eight groups, counted from the
channel's first group, start with frame 1 at group 2,076. Block b is decoded once symbol 40b + 119 has been issued
(:doc:`trellis_decoder`), and each stream stops 20 symbols later, halfway to the next block.

.. list-table::
   :header-rows: 1

   * - Channel
     - Groups of frame 1 decoded
     - Symbols offered
     - RS symbols sent
     - Bank at the change
   * - 1
     - 448
     - 2,660
     - 2,432
     - branch 0, on the boundary of block 19
   * - 10
     - 504
     - 2,940
     - 2,736
     - branch 0, 48 symbols into block 21

The symbols are offered without gaps. Each channel must deliver a packet of its old stream, and once the egress has
been quiet for 3,000 cycles its CONTROL is written with ENABLE 1 and QAM256 0. 300 cycles after the settings have
loaded, CHANNEL_STATUS must show neither frame nor MPEG lock, and COUNTER_CLEAR then clears both channels. The 64-QAM
streams follow, and each must give three checked packets, the first of them one of the first six listed for the new
stream. The packet that was leaving the egress at the change may end early, but no unlisted packet is accepted after
it, so a packet with the transport_error_indicator set fails the run. At the end PACKETS and PACKET_ERRORS must equal
the packets seen since the clear, and CORRECTED and FAILED_BLOCKS must read zero. The case is written by
``tests/cases/constellation/write_case.py`` with the model, which also decodes both streams of each channel and
checks every listed packet. Lines 4 + n and 20 + n of its ``meta.hex`` give the symbols and the listed packets of
channel n before its change.

The change adds 90,585 cycles to ``mode_change``, which now ends after 491,599 cycles where it ended after 401,014,
and passes in Verilator and in the four-state simulator on the RTL that restarts the bank at the change. Run alone
on a loaded machine it took 72 s of wall time against 59 s before. On the RTL of release 2.1 the run fails at the
status read, 41,157 cycles after the case is loaded, since channel 1 still shows MPEG lock (status ``00000042``).
With that read left out, channel 10 delivers the last packet of its old stream and then a flagged packet that
matches no listed one. With flagged packets also accepted, channel 1 gives seven flagged packets before it aligns on
the new stream, and channel 10 gives only flagged packets until its symbols run out.

The ``rs_errors`` and ``phases`` runs offer weak soft values. Every value is moved, on its own side of the midpoint
between the two levels around it, to the nearest point where the branch metric stage of :doc:`trellis_decoder` gives
confidence 1. The hard bit and both coset levels stay, so a correct decoder decodes every symbol as before, but every
coded bit now weighs the same. A branch metric, depuncture or path metric fault that costs little on strong values then
turns into decoding errors.

The ``rs_errors`` run also erases the G1 bit of every trellis group in three stretches of 400 symbols of each
channel, from its symbols 1,000, 2,000 and 3,000 on. Symbol 3 of each group (the G1 carrier) moves to the last grid
point before the midpoint below its level, where the confidence is 0 and the hard bit names the wrong coset, and the
other four symbols sit exactly on their levels. Only the G2 bits then carry the code. The weak values before a
stretch keep the path metrics of a context within 5 of each other, less than the weight 7 of one exact G2 bit, so in
the stretch each state keeps a survivor of its own and no two paths merge. The correct state keeps the lowest
metric, so a correct decoder decodes every symbol as before. A traceback that starts one step off, or from any state
other than the best one, now decodes wrong bits for the whole block, where the 48-step traceback depth would
otherwise hide it. A fault that gives the erased bit any weight (for example a lost low bit of the soft value) turns
it into a wrong bit of weight 1 in every group, which the decoder no longer outvotes.

While ``rs_errors`` runs, a second process writes the enable mask over and over, enabling and disabling the twelve
idle channels 200 cycles after each load has reached the core. Every load restarts the idle channels in their
partitions, and the busy channel of each partition must lose no group, block or packet to it.

STATUS_VALID needs every channel's status copied to ``hclk`` once, and each copy is a toggle handshake through two
synchronizers each way, at least two ``hclk`` and two ``clk`` periods. Sixteen copies take at least 112 ns, so the
``registers``, ``core_reset`` and ``ahb_reset`` runs fail if STATUS_VALID reads high within 100 ns of the reset's
release. After a rise of ``rst_n`` the bound is 113 ns, since the core reset ends 13 cycles later. In the design it rises about 170 ns after a core reset and 260 ns after an AHB reset.

Counter clear
-------------

COUNTER_CLEAR (:doc:`counter_clear`), added in release 1.1, is checked in four existing runs of the testbench
(``tb/gunnel_fec_tb.sv``), since sign-off takes twelve runs at most. No port shows when a channel's transfer arrives, so
the bench keeps the time of each channel's last clear and checks bounds: a read in the cycle after the clear returns
zero, a read within 100 ns of it at most one transfer's limits (one frame, one slip, one packet with its error flag,
three failed blocks, 15 corrected symbols), and a later read of PACKETS or PACKET_ERRORS at least the packets that left
the egress since the clear, up to 0.25 us earlier, and at most one more. The other four counters are bounded only while
a single arrival can have come, because the bench sees packets alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added checks
   * - ``workload``
     - about 16 clears at random times once packets flow: single channels, several channels, and one channel written
       twice back to back, with random bits 31:16; around each, reads of an uncleared channel, which may move by at
       most one transfer's limits, and of the cleared one. Four channels are never cleared and keep the exact check
       at the end; the others are checked against the bounds
   * - ``registers``
     - with ``clk`` held low, so that no transfer arrives: byte, halfword and unaligned writes to 0x018 answer ERROR
       and change no counter; a word read of 0x018 returns zero, also in the cycle after a word write to it; a counter
       read in the cycle after a clear returns zero; cleared channels stay at zero and every other counter keeps its
       value exactly. After ``clk`` runs again, counting resumes
   * - ``ahb_reset``
     - a second AHB reset at a quiet point with a clear as its first access: taken with one to three wait states and
       OKAY; the counters read zero after it, and STATUS_VALID is low
   * - ``core_reset``
     - a clear of all channels written while STATUS.CORE_RESET reads high on both sides of it, answered without wait
       states; a clear just after the release while STATUS_VALID reads low on both sides, with the counters zero and
       the channel then held to the bounds

A reset clears the counters, so a clear dropped as the first access after a reset, or a flag set while the core is
in reset, gives the same values at the ports as the specified outcome. Those runs check the response, the wait states
and the zero reads, not the flag itself. Three planted faults in ``tests/faults``, each a fault run of the top's
sign-off configuration, show the checks failing: the clear of channel n setting the flag of channel n+1
(``clear_wrong_channel.patch``, ``workload`` and ``registers`` fail), the flag never cleared by an arrival
(``clear_flag_kept.patch``, all four runs fail), and counters of a flagged channel not read as zero
(``clear_reads_not_gated.patch``, ``workload`` and ``registers`` fail).

Read-only registers
-------------------

From release 1.3 a word write of a read-only register answers ERROR in two cycles and writes nothing ("Register port"
in :doc:`interface`). In release 1.3 the testbench change stood as a patch applied to a copy; from release 2.0 it is
part of ``tb/``, as the change is part of the RTL.
The AHB master records, for every data phase, its number of cycles and ``ahb_hreadyout`` and ``ahb_hresp`` in each
cycle, so an ERROR is checked cycle by cycle as one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high and one
with both high, and an OKAY as one cycle with ``ahb_hresp`` low. The transfer behind an ERROR must start its data phase
in the cycle after the ERROR's second cycle. The checks follow the register map and its reset values, not the RTL,
and are added to three existing runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added checks
   * - ``registers``
     - with ``clk`` running after the power-on reset: a word write of each of the four global read-only registers,
       each followed directly by a read of it, which must return its value; writes of CHANNEL_ENABLE and of the
       channel's CONTROL directly behind refused writes, which must take their values (read back directly, and
       SETTINGS_PENDING high), and the old values written back in the same way; COUNTER_CLEAR written and read
       directly behind a refused write; two refused writes in a row, then a read; byte, halfword, doubleword and
       unaligned writes of read-only registers, which answer ERROR as before. With ``clk`` held low, so that no
       status or counter moves: a word write of every read-only register, the 4 global ones and the 7 of each of
       the 16 channels, with the complement of its value, each followed directly by a read that must return the
       value, then all 116 read again and both settings masks unchanged, with SETTINGS_PENDING low; and a counter
       clear directly behind a refused write, which must still clear its channel; and, behind a refused write of STATUS,
       three cycles that carry a word write of a read-only register but no transfer (IDLE in the ERROR's second
       cycle, NONSEQ with ``ahb_hsel`` low, IDLE again), which must leave the port quiet, then a read of ID
   * - ``core_reset``
     - ``rst_n`` falls in the first of the two ERROR cycles of a write of a counter: the ERROR keeps its two cycles
       and the read of CONTROL behind it returns the setting. A write of FRAME_LOCKED whose address phase is the
       first ``hclk`` cycle after ``rst_n`` rises answers ERROR without wait states; the read of FRAME_LOCKED behind
       it returns zero (STATUS_VALID low), and a write and a read of CHANNEL_QAM256 behind that complete with OKAY
   * - ``ahb_reset``
     - a third AHB reset at a quiet point, with a write of STATUS whose address phase is the first ``hclk`` cycle
       after ``hresetn`` rises: it waits one to three cycles (one in the run) and then takes its two ERROR cycles;
       the read of STATUS behind it shows SETTINGS_PENDING without STATUS_VALID, and a write of CONTROL behind that
       takes its value

Three planted faults in ``tests/faults``, each applied to the RTL by the top's faults check, show the checks failing: CHANNEL_QAM256 decoded as read-only
(``rw_register_error.patch``, ``core_reset`` and ``registers`` fail) and FAILED_BLOCKS of channel 11 left out of the
decode, so that a write of it answers OKAY (``counter_write_okay.patch``, only the sweep of ``registers`` fails). A
third, an error response taken from the address phase's error flag without the transfer flag
(``error_without_transfer.patch``), shows the check of cycles without a transfer failing. The top's five other faults
stand beside them, and each still fails the bench (run m1 on the patched copy, 8 of 8).
On the released RTL the patched testbench fails ``registers``, ``core_reset`` and ``ahb_reset`` at the first refused
write, and passes the other nine runs (run metal_bench in the working tree, before the cycles without a transfer were
added). On the patched RTL all twelve runs of the patched testbench pass in Verilator (run m1) and in the four-state
simulator (metal_bench).

The changed runs take 20 to 270 cycles more than the released testbench takes on the released RTL (runs t46 and m1).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, release 1.2 (run t46)
     - Cycles, release 1.3 (run m1)
   * - ``registers``
     - 73,098
     - 73,313
   * - ``core_reset``
     - 68,464
     - 68,484
   * - ``ahb_reset``
     - 73,431
     - 73,701

These are not checked:

- A master that cancels the transfer behind an ERROR in the ERROR's first cycle. The bench's master always keeps it.
- ``rst_n`` falling in the second ERROR cycle, and ``hresetn`` falling during an ERROR, which abandons the transfer
  as it abandons any other.
- A write of each read-only register as the first access after an AHB reset or after a core reset. Only STATUS and
  FRAME_LOCKED are written there, and every register in the sweep of ``registers``.
- That a refused write sets no pending flag of the counter clear, except on the counters that hold a non-zero value
  when the sweep runs with ``clk`` held low (6 of the 96 in ``registers``), since a flag only shows as a zero read.

Core resets and settings
------------------------

After each core reset the core loads the latest master copy of the settings, and ``in_ready`` stays low until it
holds them. This covers settings written while the core is in reset, and a pulse of ``rst_n`` may be as short as four
``clk`` cycles, whose internal core reset lasts six ``hclk`` cycles (interface manual, "Clocks and resets",
"Settings" and "Requests that meet").
Three runs check these rules at the ports, and two unit checks test the two transfers between the clock domains.

The runs start their streams staggered. Every stream starts with its first symbol, at position 0 of a trellis group,
and the run's j-th channel (j from 0) is held back until it can be taken j edges after the first edge with
``in_ready`` high, so the first channel's symbol is on offer across the release. A core that raises ``in_ready``
before it holds the written settings takes the first symbols of a channel while the channel is still disabled and
drops them. The stream then starts off its group, and the channel misses its first trailer. The bench polls
FRAME_LOCKED every 250 cycles and fails a channel that is still unlocked after 1,300 symbols of its stream (the first
trailer after 300, and a margin of 1,000).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Added checks
   * - ``core_reset``
     - After the existing checks every channel is disabled and CHANNEL_QAM256 is set to zero. ``rst_n`` falls, and 20
       ``clk`` cycles later CHANNEL_QAM256 (0xFFFF) and CHANNEL_ENABLE (0x8218, channels 3, 4, 9 and 15 of the
       ``workload`` case, one in each partition) are written, each answered OKAY in one cycle. ``rst_n`` rises 20
       cycles after the second write, the streams start staggered by 0 to 3 edges, and every channel must lock at
       its first trailer. Three core resets of 5 to 8 cycles follow, each at a random moment up to 1,500 cycles after
       the channels have locked, when symbols flow into the banks. Each restarts the streams, which must lock at
       their first trailer again. Then four times every channel is disabled again, ``rst_n`` falls for 5 to 7
       cycles, rises, and falls again 1 to 4 edges later for 5 to 7 cycles, and CHANNEL_QAM256 and CHANNEL_ENABLE
       are written back to back so that the first write ends 1.1 ns after the second pulse or 0.4 to 1.4 ns before
       its end. The streams start staggered from the rise of ``in_ready`` and must lock at their first trailer.
       Release 2.2 fails the first pair, since a load sent after the first release reaches the core after the
       second one and ``in_ready`` rises at the 9th edge, before the written settings arrive. Two packets of each
       channel and the status and counters of a clean case close the run.
   * - ``qam64_mixed``
     - At power-up ``hresetn`` rises after 16 cycles, CHANNEL_QAM256 (0xFCFC) and CHANNEL_ENABLE (0x0609) are the
       first accesses, and ``rst_n`` rises four cycles after the second has completed. The streams start staggered
       and must lock at their first trailer. Channels 0 and 9 run at 64-QAM, so the load must carry both masks.
   * - ``registers``
     - Power-up with the shortest resets in the order of the integration notes, released between edges:
       ``hresetn`` low for four ``hclk`` edges and ``rst_n`` until one ``clk`` edge after ``hresetn`` rises. The
       reset values and the rest of the run follow as before.

The short pulses of ``rst_n`` last 5 to 8 cycles, longer than the shortest of four cycles that the interface manual
allows. The core reset that each gives lasts 13 cycles longer, 18 to 21 cycles. The top's
assertion on the six-cycle bound from a partition's symbol to its bank write (R8) stands in these runs as in every
other, so a reset that clears a symbol on its way to its bank must not fire it.

A simulation at the ports passes every synchronizer in two edges, so bits that change at the same edge always arrive
together. The unit benches in ``tb/crossing_tb.sv`` replace ``sync_2ff`` by a model in which each bit reaches the
output two or three edges after each change of its input, drawn per change from the seed (``+seed``, 1 when not
given). Only the changes nearest an edge can leave the first flop undecided, so a change takes the third edge only
if no other bit of the same synchronizer changed later before that edge. A change on its way also holds back the next
change of the same bit. Bits that change at the same edge can thus arrive a cycle apart. The benches drive ``clk`` at
1 GHz and ``hclk`` at 400 MHz, move the rising ``hclk`` edges for each trial through 25 phases from 50 to 2,450 ps
in steps of 100 ps, and use the clock-gate model of ``tests/checks/icg_model.sv``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench
     - Trials and checks
   * - ``settings_sync_tb``
     - 200 trials. Each makes 0 to 3 writes of both masks, so that the request toggle is left at either level, the
       last of them left in flight in one trial of three. A core reset of 16 to 35 cycles follows, with 0 to 2
       writes during it, and lasts longer while a write is still under way. The first load after the reset must come
       within 40 ``clk`` cycles and carry the master copy, the shadow copies must then stay unchanged for 60 cycles,
       and the pending flag must fall within 40 ``hclk`` cycles. During the reset the shadow copies must hold their
       defaults, with ``settings_loaded`` low. The master copy and ``master_changed`` are modelled as the register
       port keeps them.
   * - ``status_sync_tb``
     - 100 trials. The bench keeps each channel's events since its last transfer as the core does, emptied by the
       channel's take and never filled beyond one transfer's limits, and makes events at random for 50 to 450 cycles.
       A core reset of 16 to 35 cycles follows, in half the trials in the cycle after a take, and then events for up
       to 400 cycles. Once every channel has been transferred three times after the events stopped, each of the 96
       counters must equal the events made since the reset ended, and the status bits must match the core's. The
       counters must read zero from the cycle after STATUS.CORE_RESET rises to the cycle after it falls. With
       ``+keep_going`` every wrong count is reported and the bench fails at the end.

``make crossing-settings`` and ``make crossing-status`` run the benches on the RTL in the four-state simulator, in
about a second each. Both must fail on a bad input. ``make crossing-settings-bad`` runs the settings bench on
release 2.1's ``settings_sync.sv`` (``tests/cases/crossing_bad``). Release 2.1's status transfer passes its bench with
core resets of 16 cycles or more, because the edges of its handshake that a reset leaves in flight then arrive while
the reset lasts, so ``make crossing-status-bad`` runs the status bench on the RTL with core resets of 5 to 24 cycles
(``short_resets.svh`` sets the shortest), as the core made them before its reset was lengthened. It fails in trial 5
(channel 1's counter reads 3 where 4 events were made).

Results on release 2.1 and on release 2.2, which mends the settings handshake and the bank-write assertion, with the
runs built as sign-off builds them (Verilator at ``-O1``) and the unit checks at seed 1:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - Release 2.1
     - Release 2.2
   * - ``core_reset``
     - fails at 79,906 ns with "channel 3: not frame locked 1308 symbols into its stream after settings written during
       the core reset"
     - passes in 132,206 cycles (68,484 before the added checks)
   * - ``qam64_mixed``
     - fails at 14,996 ns with "channel 0: not frame locked 1305 symbols into its stream after settings written before
       rst_n rose"
     - passes in 88,461 cycles (88,546 before)
   * - ``registers``
     - passes in 73,291 cycles
     - passes in 73,291 cycles (73,313 before)
   * - ``crossing-settings``
     - fails in trial 0 with "first load after the core reset carries 0000 ffff, the master copy holds f10d 9f1c"
     - passes 200 core resets, 134 of them with writes, with the first load at most 27 cycles after the reset and
       bits of one synchronizer split at 179 edges
   * - ``crossing-status``
     - fails in trial 99 (core reset of 5 cycles) with "channel 1 counter 1 reads 3, 4 events were made since the core
       reset"
     - fails in the same way (listed)

Release 2.1 with only the settings handshake mended passes the settings part of ``core_reset`` and stops at the
bank-write assertion ("channel 3: symbol not written to its bank within six cycles") at 79,126 ns, 9 cycles after
``rst_n`` fell for its second short reset, of 5 cycles. With only the assertion mended it fails the lock check as
release 2.1 does. Release 2.1's settings transfer also hangs in the unit bench once the check of the first load's
values is taken out (a copy of the bench), with no load 40 cycles after the reset in trials 7 to 41 of seeds 1 to
6. With every bit on two edges it loads the old values but never hangs. The other nine runs pass on release 2.2
with the changed testbench.

In the four-state simulator ``core_reset``, ``qam64_mixed`` and ``registers`` pass on release 2.2 (132,201, 88,461
and 73,298 cycles). ``registers`` holds ``rst_n`` at power-up until ``hresetn`` has been low four ``hclk`` cycles, the
order that the integration notes ask for. With both resets released at their shortest pulses the core reset ends
first (finding H15 of :doc:`design_review`). In that order release 2.2's core makes its acknowledge follow the
synchronized request while in reset, and that request is unknown until the AHB reset has reached it, so ``in_ready``
was unknown after the reset in the four-state simulator, and from random starts STATUS_VALID was still low 300 cycles
after the reset on the RTL of both releases, which failed the partition's gate-level runs. The top's four-state reset
check, which releases both resets at their shortest pulses, shows this on release 2.2 (2,500 unknown outputs in 500
cycles, none on release 2.1).

The status transfer fails its unit check on both releases, because a take in the cycle before a core reset leaves a
stale acknowledge. The take toggles the request, the reset clears it a cycle later, and ``hclk`` can sample the short
pulse and acknowledge it. That acknowledge can reach ``clk`` after the reset has ended, where the core takes it for
the acknowledge of its first transfer and loads the holding register with the next channel before ``hclk`` has read
it. One transfer is then lost or counted for the wrong channel. In seeds 1 to 6 with ``+keep_going`` this happened
after 1 to 3 of the 100 core resets, all of them 5 to 7 cycles long. Release 2.2 ignores the reset's clearing edge
of the request but not this acknowledge.

These are not checked:

- ``+full`` forms of the changed runs. The settings part of ``core_reset`` then enables all 16 channels of the
  ``workload`` case.
- Gate-level runs, mutants and coverage of the changed testbench.
- Which channels of the staggered start fail on release 2.1. The run stops at the first.
- Pulses of ``rst_n`` shorter than the interface manual allows (four ``clk`` cycles, with an internal core reset of
  six ``hclk`` cycles), and AHB resets in the unit benches.

Throughput
----------

The ``workload`` run offers a symbol in every cycle in which the bench has one, so ``in_ready`` alone sets the pace.
The window runs from the first accepted symbol to the last, and the sustained rate is the number of symbols accepted
in it divided by its length in microseconds. It must reach 85.77 Msym/s, the load of 16 channels at 5.360537 Msym/s.
The run prints ``FIGURE sustained_msym_per_s`` and ``FIGURE cycles`` (the cycle at which every channel had delivered
its first checked packet).

Running
-------

The bench builds with Verilator from the project root, at most four threads, and every run takes ``+period_ns=1``:

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module gunnel_fec_tb -f FILES.f
   obj_dir/Vgunnel_fec_tb +test=workload +period_ns=1

The first line of ``tb/files.f`` names the kit's model of the clock-gate cell, in place under ``$FLOW_HOME``, for the
four-state simulator, which takes the list as it is with ``--top gunnel_fec_tb --seed N`` and the run's plusargs. A
Verilator build replaces that line by a behavioural model of the cell (sign-off makes one from the Liberty view).

Results
-------

Short runs as sign-off builds and runs them (Verilator at ``-O1``, four runs at a time), and the same runs in the
four-state simulator, all on the testbench with the ``mode_change`` run. The cycles and CPU seconds are those of a
bench check alone (``--only lock,design,bench``, run top_bench_m1). Every run passes. The CPU seconds vary with the
load of the machine: the other eleven runs took 43.2 CPU seconds here, 35.9 on a quieter machine and about 30 run
one at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU s
     - Four-state
   * - ``workload``
     - 128,444
     - 4.1
     - pass
   * - ``qam64_mixed``
     - 74,211
     - 3.2
     - pass
   * - ``modes``
     - 204,751
     - 8.6
     - pass
   * - ``mode_change``
     - 272,534
     - 11.1
     - pass
   * - ``rs_errors``
     - 51,964
     - 2.3
     - pass
   * - ``phases``
     - 140,861
     - 5.2
     - pass
   * - ``sync_loss``
     - 249,576
     - 8.7
     - pass
   * - ``egress_stall``
     - 58,094
     - 1.8
     - pass
   * - ``ingress_stall``
     - 47,511
     - 1.9
     - pass
   * - ``core_reset``
     - 52,941
     - 2.3
     - pass
   * - ``ahb_reset``
     - 60,439
     - 2.6
     - pass
   * - ``registers``
     - 54,541
     - 2.4
     - pass
   * - all
     - 1,395,867
     - 54.3
     -

The CPU seconds were taken with the RS decoder's constant multipliers reduced to fixed XOR trees at elaboration
(the power of alpha computed by a constant function). With the power computed by a loop in every evaluation the
same runs take 46 CPU seconds. The ``workload`` run accepts 53,908 symbols in 111.8 us, 482 Msym/s, and with
``+full`` all 108,800 symbols in 251.8 us, 432 Msym/s. Every run passes with ``+full`` as well, in 3 to 23 CPU
seconds each, and ``phases`` with ``+full`` counts 0 to 4 slips exactly as the starting positions need in both
constellations. The runs also pass from random initial state (Verilator ``+verilator+rand+reset+2``) once the RTL
assertions are left out, and hand-made faults in the hold request, the ingress push condition, the error indicator,
the packet error counter, the identifier and the port opening delay each fail a run.

Mutants
-------

Sign-off draws 30 mutants from the whole RTL of a level and 20 from its control logic, and counts a mutant as caught
when a run fails or hangs. At the partition level a mutant sits in all four partitions at once, at the top in one
instance. The draw stays the same while the mutated expressions do. The figures come from the closing run's whole
sign-off of both levels (runs q11 and t36), on the RTL with the traceback depth of 64 and the testbench with the
``mode_change`` run. A mutants run on the RTL before the depth change (top_mutants_m1) gave the same counts.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Needed
   * - ``fec_quad``
     - 27 of 30
     - 17 of 20
     - 26 of 30, 14 of 20
   * - ``gunnel_fec``
     - 25 of 30
     - 19 of 20
     - 26 of 30, 14 of 20

The erased stretches of ``rs_errors`` catch a traceback that starts one step late (``traceback.sv``), a flipped bit
of the sampled path metrics and a lost second-level minimum (``best_state.sv``), and a lost bit 2 of the I soft value
in one entry of the ingress FIFO (``quad_ingress.sv``). The last two garble the first packets of their channel and
fail by the rule on the first aligned packet. The idle restarts of the same run catch a block abort that looks at the
wrong channel (``uncoded_bits.sv``), and the (128,1) stream of ``modes`` on channel 4 catches a bank whose planner
always sees it running (``bank_planner.sv``), which then never starts in its reset mode.

The ``mode_change`` run catches a candidate mode whose bit 3 flips in every cycle in which it is not loaded
(``control_filter.sv:37``, channel 13). Its compare with the word of the next trailer then fails whenever the two
trailer checks lie an odd number of cycles apart, and the new mode takes effect a frame late, so MODE still reads
(8,16) at the end of the run. With a steady stream, as in the other runs, the checks stay on one parity and the
mutant changes nothing. Random gaps move them, and about half of the seeds tried put a check on the other parity, seed
2 among them.

Sign-off first tries to prove each survivor equal to the design, and then to set it aside as one whose only effect is
on a RAM's pins while idle. Each of those analyses runs under a fixed limit of CPU time, 20 s for the proof and 33 s
for the set-aside analysis, which the setting ``patience`` does not change: the mutants check alone at ``patience =
20`` (run top_mutants_p20, 725 s at 6 jobs on the closing build) ran them under the same limits as the closing run at
``patience = 3`` and gave the same verdicts. The clean sign-off run of release 1.0.1 and 1.1 (runs t39 and e3), made
with a later version of the command, still ran each proof under the 20 s limit, and gave the same counts and survivors
at the released top and at the ECO'd top: the ECO added no survivor in the new logic. The clean sign-off run of
release 1.2 (run t45), with the counter clear in the RTL and spare cells in the layout, ran the proofs under the
same limits and gave the same counts and survivors.

The coverage and mutants checks of release 1.3 (run m1, the fix's sign-off in the clean run) draw from the patched
RTL and run the patched testbench. They give the same counts and survivors as run t45: 25 of 30 caught with 26 needed, and 19 of 20 in control logic. One mutant of the draw lies in the register
port (``ahb_registers.sv:55``, the upper bound of the global addresses stuck at 0), which ``rs_errors`` catches, and
none lies in the read-only decode, for which the planted faults of "Read-only registers" stand in. The same run
reaches 99.72% of the lines (2,134 of 2,140) and 99.03% of the branches (820 of 828), and both arms of the decode's
condition.

Release 2.0 draws from the RTL with the SRAM clock gates and the read-only decode (runs q19 and t49). The partition
catches 27 of 30 and 17 of 20 in control logic, as before. The top catches 25 of 30 with 26 needed, and 19 of 20 in
control logic, with the same five survivors as release 1.2. One drawn mutant lies in an SRAM wrapper
(``sram_256x32.sv:28``, a write data bit inverted at the delay memory), which ``rs_errors`` catches; none lies in a
memory clock gate or its enable. A gate stuck open would change nothing at the ports, only the power, so no run of
the testbench can catch it; the power goals of sign-off would show it only where it lifts a level over its goal. A
gate that misses an access cycle loses a write or a read, which the runs check as wrong data. Neither kind was
drawn.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Survivor
     - Proof
     - Set-aside analysis
   * - ``bank_slice.sv:331``
     - undecided
     - undecided
   * - ``mpeg_sync.sv:471``
     - undecided
     - undecided
   * - ``settings_sync.sv:40``
     - undecided
     - undecided
   * - ``symbol_pacer.sv:48``
     - undecided
     - undecided
   * - ``clock_gate.sv:14`` (status copy of channel 10)
     - differs (the outputs change)
     - not set aside (a difference in the first cycle)
   * - ``depuncture.sv:130`` (control)
     - undecided
     - undecided

Undecided means that the tool's process reached its CPU limit and printed no verdict. The one mutant that the run
replaced as proved equal is ``symbol_packer.sv:45`` (the reset and clear condition of a frame mode register stuck at 0), as in the closing
run.

The survivors below remain. The proofs named there run with ``make mutant-proofs``: Yosys builds a miter of a unit and
its mutant, with an output masked where its reader ignores it (``tests/cases/mutants``), and ABC's property directed
reachability shows that no input sequence from a start of zeros sets the miter's output. This is the question that
sign-off's own proof asks of the whole top, where it gives no verdict in its time. The equivalence tool of the flow
gave no answer on the depuncture pair, finding no relation between its registers, so the open tools stand in.
``make mutant-proofs-bad`` shows the same mutants changing the outputs of the bare units.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Mutant
     - Reason
   * - ``fec_quad``
     - ``acs_unit.sv:100``, ``decision_valid`` set during reset
     - A decision word written during reset lands on an address whose steps are decided, and so written again,
       before any traceback reads it. No output changes.
   * - ``fec_quad``
     - ``clock_gate.sv:14``, test pin of the sample gate in ``best_state`` stuck at 1
     - The sample register then loads in every cycle, but the minimum search takes it only in the cycle after a
       sample, when it holds the same value either way. No output changes.
   * - ``fec_quad``
     - ``uncoded_bits.sv:85``, group taken without a valid block and during an abort
     - Differs only when a restart of a channel meets the one cycle in which a group of its block is taken. The
       extra group goes to a framer that has just been cleared, and only a restart as the last group of a block is
       taken shows, through a second release of the channel's delay region count. No run restarts a busy channel
       often enough to meet that cycle.
   * - ``fec_quad`` (control)
     - ``frame_sync.sv:220``, data taken at a loss of lock
     - Needs a 64-QAM channel that loses its lock. The ``sync_loss`` stream is 256-QAM, and a 64-QAM version of
       that run would cost as much again, about 7 CPU seconds.
   * - ``fec_quad`` (control)
     - ``control_filter.sv:47``, the repeat count never leaves zero
     - Needs three trailers that carry a new word on local channel 1. The top's ``mode_change`` run has them on
       channel 13, but the partition's list of runs leaves it out, and ``modes`` changes the mode only on channel 6
       (local channel 2) and only with ``+full``.
   * - ``fec_quad`` (control)
     - ``quad_ingress.sv:170``, a slip moves the group position to 4
     - The short ``phases`` run slips only local channel 0 of two partitions (channels 4 and 12). A slip on each
       of the other local channels needs a stream of its own, about a CPU second each.
   * - ``gunnel_fec``
     - ``bank_slice.sv:331``, the clearing sweep of bank 10 writes a stale symbol into one lane
     - Words are read after a reset before they are written: branch words in a channel's first passes and pointer
       words in its second, some 150 to 3,200 in each run. What they hold only reaches blocks that are discarded and
       pointer lanes that are written before they are read or that no branch of the mode uses. The MPEG ring, its
       context and the output blocks are never read before they are written. With the sweep's writes left out all
       twelve runs pass in the four-state simulator, although bank reads then return unknown words (22,243 in
       ``modes``). The sweep serves no case (finding F1
       of :doc:`design_review`), so no test can catch this mutant.
   * - ``gunnel_fec``
     - ``mpeg_sync.sv:471``, the IDLE decode of the channel register also holds in STEP_A
     - The RS output holds the first symbol of a block until the MPEG sync takes it in STEP_A, after IDLE has loaded
       the register from that same symbol, and it starts a block only while none is active. The register therefore
       loads its own value. The case arises 2,471 times over the twelve runs, always with the register's own channel.
       A proof on the RS output and the MPEG sync together, a miter of 1,362 registers, gave no answer in 15
       minutes.
   * - ``gunnel_fec``
     - ``settings_sync.sv:40``, bit 11 of the holding register's 256-QAM mask resets to 0
     - Proved that the core's 256-QAM bit of a channel differs only while that channel is disabled: the holding
       register's reset value reaches the core only after an AHB reset, with the reset enable mask. A disabled
       channel's setting only restarts it in its partition, whose ingress drops its symbols and whose framer clears
       it in every cycle.
   * - ``gunnel_fec``
     - ``symbol_pacer.sv:48``, bit 0 of ``sym_mode`` toggles between symbols
     - Proved that ``sym_mode`` differs only while ``sym_valid`` is low. The top registers the two side by side and
       reads the mode only with a valid symbol, in the bank planner for an arriving symbol and in the bank's symbol
       register, whose clock gate the symbol's valid enables.
   * - ``gunnel_fec``
     - ``clock_gate.sv:14``, clock of the status copy of channel 10 inverted
     - The copy loads on the falling edge of ``hclk``, half a period early, so a read in the cycle in which channel
       10's transfer arrives returns the new values where it would return the old. The register map of release 1.0
       allowed either. From release 1.1 the map gives the old values, but no port shows the cycle of an arrival, so a
       test that follows the specification cannot tell the two apart.
   * - ``gunnel_fec`` (control)
     - ``depuncture.sv:130``, ``warm`` set before the trigger step issues
     - Proved on the RTL of release 2.0. At that step count the trigger takes the count itself, and afterwards
       ``warm`` is set either way. The patch does not apply to the gated RTL of release 2.1, so the proof is no
       longer run.

Release 2.1 puts most register groups behind clock gates. The partition's draw from the first gated RTL (run
q20_full) caught 25 of 30 mutants and left the five survivors below. The RTL that followed declares the gated
per-entry arrays packed (see "Register clock gates" in :doc:`flow`), and on it (run q21) the command set aside
``quad_framer.sv:30`` and ``sram_128x64.sv:28`` by its own rule (only scan mode or a RAM's idle pins change) and
drew two others in their place, both caught, so the partition keeps 27 of 30 and its mutants check passes with the
other three as survivors. The patches of the mutants lie in
``tests/cases/mutants`` and the testbench patches in ``tests/bench_patches``; neither is applied to the locked
testbench. The partition's draw holds its mutant in one instance, whereas a patch changes every instance of the
unit.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Mutant
     - Class
     - Proof or test
   * - ``acs_unit.sv:100``, ``decision_valid`` set during reset (``acs_unit_decision_valid.patch``)
     - not proved
     - The word written during reset is written again before a traceback reads it, as in release 2.0. No proof
       was run, since a miter of the ACS unit and the traceback holds both decision memories.
   * - ``clock_gate.sv:12``, candidate gate of local channel 0 held open (``control_filter_candidate_gate.patch``)
     - caught by a port test
     - The candidate then takes the control word of every cycle, so the compare at the next trailer sees the word
       of the cycle before it. The ``mode_change_local`` run (``mode_change_local.patch``) offers the change of
       ``mode_change`` on channel 8. Channel 8 then ends in mode 4 instead of 3 and fails the status check, while the
       unmutated RTL passes, in 21 CPU seconds each.
   * - ``quad_framer.sv:30``, ``config_qam256`` not reset (``quad_framer_config_qam256.patch``)
     - not proved
     - The register differs only in the cycle after a reset cycle, while ``channel_clear`` is set for all four
       channels. The framer reads it only into decide registers loaded with a held group, and no group is held
       in that cycle. The proof of the framer with ``scan_en`` low gave no answer in 600 s, and the bare framer
       differs after 13 steps.
   * - ``sram_128x64.sv:28``, chip enable of decision memory A tied high (``sram_128x64_macro_ce.patch``)
     - not proved
     - The macro's clock runs only in cycles with ``ce`` high, so the pin changes nothing while ``scan_en`` is
       low. With ``scan_en`` high the macro reads in every cycle and the capture register follows it, and the bare
       unit differs after 5 steps. The proof with ``scan_en`` low (``sram_128x64_functional.sv``, 33,304
       registers with both memories) gave no answer in 300 s.
   * - ``uncoded_bits.sv:97``, group taken without a valid block and during an abort
       (``uncoded_bits_group_taken.patch``)
     - caught by a port test
     - A restart in the cycle in which the last group of a block is taken releases the channel's delay region
       again after the restart cleared its occupancy. The occupancy wraps below zero and the ingress accepts no
       more symbols of the channel. The ``last_group_restart`` run (``last_group_restart.patch``) runs channels 0
       and 1 of ``workload`` and stops ``clk`` at the first read of a block's last group on channel 0. It writes
       the other constellation while the clock is stopped, so the restart arrives five edges after the clock
       runs again, in the cycle in which the group's third word has returned. The first attempt lands, 132
       symbols in. The run then needs 80 further symbols of channel 0, each within 1,500 cycles, and a checked
       packet and clean status on channel 1. The mutant fails the occupancy assertion of the ingress two cycles
       after the restart and, with assertions off, the symbol check at the first symbol. The unmutated RTL
       passes in 3 CPU seconds.

The top's draw from the RTL of release 2.2 (clean run t66, version 1.6d of the sign-off command) catches 25 of 30
with 26 needed, and 19 of 20 in control logic, so the top's mutants check fails and stands in ``signoff/pending``. Four
of the six survivors are those of release 2.1, the 256-QAM mask mutant of the settings transfer now at line 60, and
two are new, in lines that release 2.2 changed or added.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Mutant
     - Class
     - Proof or test
   * - ``control_filter.sv:40``, ``found & supported`` stuck at 0 in the filter of channel 11
       (``control_filter_new_word.patch``)
     - caught by a port test
     - The filter never takes a new control word, so channel 11 keeps its first interleave mode. The ``mode_change``
       run now offers the stream of the change on channel 11 as well as on channel 13, in two partitions at once,
       with random gaps in 80% of the cycles instead of 88% so that each copy arrives at about the old rate. With the
       mutant in the filter of channel 11 the run ends with channel 11 in mode 4 and fails the status check (status
       ``00000043``), while the unmutated RTL passes. The run with seed 2 still catches the candidate whose bit 3
       flips on channel 13. It takes 523,369 cycles where it took 491,599, and 69 CPU seconds where it took 61.
   * - ``bank_slice.sv:331``, the clearing sweep of bank 10
     - no test can catch it
     - As in release 2.0 (finding F1 of :doc:`design_review`).
   * - ``settings_sync.sv:60``, bit 11 of the holding register's 256-QAM mask resets to 0
     - proved where read
     - ``make mutant-proofs`` (``settings_sync_hold.patch``, against the text of release 2.2).
   * - ``symbol_pacer.sv:48``, bit 0 of ``sym_mode`` toggles between symbols
     - proved where read
     - ``make mutant-proofs`` (``symbol_pacer_mode.patch``), as in release 2.0.
   * - ``symbol_packer.sv:46``, a channel's pending frame start not cleared by a reset or a channel restart
     - no test can catch it
     - After a reset or a restart the channel's bit buffer is empty and its frame sync unlocked, and the first group
       that the frame sync appends after it locks is a frame start, in 64-QAM also when it locks on the early
       candidate. That append sets the pending flag again before the channel's first symbol leaves, and the symbol's
       emission clears it. Until then the flag is read nowhere, since the pacer takes it only with a ready symbol
       and the derandomizer steps only at an emission or a clear. A restart between the append of a frame start and
       its emission therefore changes no output. With the mutant in all sixteen channels the runs ``rs_errors``,
       ``core_reset``, ``registers`` and ``mode_change`` pass. No proof was run.
   * - ``constellation_restart.sv:59`` (control), bit 1 of the restart count stuck at 1 in its increment
     - no test can catch it
     - The channel's enable is held low for 8 cycles instead of 16 after a constellation change. The bank stops at
       its next symbol slot either way, and the partition sends the old stream's last symbol within the first eight
       cycles, as the top's bound assertion checks in every run, so the bank restarts at the same frame start. The
       MPEG sync starts afresh at the enable's rise and finishes a block that it began before the rise with the old
       context, so the mutant changes only an RS block of the old stream that the sync begins 8 to 15 cycles after
       the change. That block is then read as the start of the new stream and gives no bytes, so the old stream's
       output ends one block earlier, and in either case it ends at a block boundary. The ports show neither the
       cycle in which the change reaches the core nor the start of a block, so no test that follows the
       specification can tell the two apart. The ``mode_change`` and ``registers`` runs, which both change a
       channel's constellation, pass with the mutant.

Known limits
------------

- A channel gets at most about 0.1 symbol per cycle, since the framer sends at most one RS symbol of a channel in
  eight cycles, and the simulation runs at about 25,000 cycles per second. A frame of one channel therefore costs
  about 3 CPU seconds, which is why the short runs leave out the change of mode on channel 6 of ``modes`` (whose copy
  alone ``mode_change`` offers up to the change), the slips beyond the first in ``phases`` and most of each stream.
  ``+full`` covers them.
- The short runs take more than the 40 CPU seconds that sign-off asks for: 54 in run top_bench_m1, about 45 scaled
  to the quieter machine of the earlier figures, and ``mode_change`` a fifth of that. Its three frames of one channel
  cannot be offered faster than the partition decodes them. The RS decoder's constant multipliers must also keep
  reducing at elaboration (see Results).
- Unlisted packets inside a break are judged by their sequence number and flag, not by their content, and packets
  past the end of a list only by their first byte.
- The corrected-symbol and uncorrectable-block counters are checked for zero or non-zero only, because the cases do
  not list how many symbols each channel's blocks carry in error. The frame counter is checked for non-zero only.
- The drops of the short ``phases`` and ``sync_loss`` runs follow the acquisition rules of :doc:`frame_sync` (32
  settling groups, a search of one frame and one group, the loss at the second missed trailer). A change to those
  rules can move the lock past the end of the stream, and the run then fails once its symbols have run out.
- ``scan_en`` is held at 0 in the function mode and is a data input of the shift mode, timed at the shift period
  (run record :doc:`../runs/scan_enable_timing`). No capture mode at the core period is timed. The partition's timing
  views carry the enable's setup and hold arcs, so the top's own sign-off also times it into each partition in the
  shift mode (run record :doc:`../runs/scan_enable_views`).
