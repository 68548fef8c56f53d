Counter clear (release 1.1 plan)
================================

Release 1.1 lets software clear the six counters of any set of channels without a reset. The change is made as a
functional ECO on the routed top of the previous release: the partitions, the ports and every ``clk`` register stay as
they are, and only the register port and the ``hclk`` side of the status transfer change.

Register
--------

COUNTER_CLEAR is a write-only register at 0x018. A write with bit n set clears FRAMES, SLIPS, CORRECTED,
FAILED_BLOCKS, PACKETS and PACKET_ERRORS of channel n. A zero bit leaves its channel alone, bits 31:16 are ignored,
and a read returns zero. Like every other register, it takes word transfers only: a byte or halfword transfer gets
the two-cycle ERROR response and changes nothing.

Operation
---------

The ``hclk`` counters are updated through one shared adder per counter kind, which adds the increments of the channel
whose transfer arrives. A transfer arrives in the ``hclk`` cycle at whose end its values are written into the
channel's copy (``u_status_sync.arrived`` high). A clear acts in two steps:

1. The final cycle of the write's data phase (``ahb_hreadyout`` high) sets a pending flag per channel
   (``clear_pending``, 16 flops in ``u_status_sync``) at its end. A write that sets a channel's flag takes precedence
   over that channel's arrival in the same cycle.
2. At the next arrival of that channel, the adders take zero in place of the channel's old counts, so the counters
   restart from that transfer's increments, and the channel's flag is cleared.

While a channel's flag is set, its six counters read zero. The other registers of the channel, and its status, are
unchanged by the clear. While ``clk`` runs and the core is out of reset, a transfer arrives for each channel at least
every 0.25 us, so a flag is set for no longer. With ``clk`` stopped, a flag stays set and the counters read zero until
the next arrival. A reset of either domain clears every flag together with the counters, and takes precedence over a
clear written in the same cycle.

A transfer carries the events since the core took the channel's previous transfer, so the counters after a clear
count every event after the clear and at most one transfer's events from before it: one frame, one slip, one packet
with its error flag, three failed blocks and 15 corrected symbols.

Timing against the transfer
---------------------------

Cycle k is the final cycle of the data phase of the write to COUNTER_CLEAR. Reads of counters are decoded from
registers, so a read returns the values held during its own data phase.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - read of a counter of channel n with its data phase in cycle k or earlier
     - the value before the clear (a read cannot share cycle k with the write on one bus)
   * - read of a counter of channel n with its data phase after cycle k, up to and including the cycle of channel n's
       next arrival
     - zero
   * - read after channel n's next arrival
     - that transfer's increments, and from then on the sum of the later ones
   * - arrival of channel n in cycle k, or a second clear of channel n in the cycle of its arrival
     - the arrival's increments are added as usual and then cleared with the rest, since the flag is set
   * - clear while STATUS_VALID is low
     - the flag is set as usual, and the counters read zero until the flag is cleared and STATUS_VALID is high
   * - clear as the first access after an AHB reset ends
     - the address phase registers of the register port have no reset, so the access is taken; its data phase waits
       with ``ahb_hreadyout`` low until the synchronized reset has ended and the flag is set at the end of its final
       cycle
   * - core reset alone while a clear is written
     - the write completes with OKAY. If cycle k falls while the synchronized core reset is high, no flag is set, and
       the counters count from the end of the reset as for any core reset
   * - byte or halfword write, or an unaligned word, to 0x018
     - ERROR response, no flag set
   * - word read of 0x018
     - OKAY, zero, also in the cycle after a write to it

Registers touched
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Registers
     - Change
   * - ``u_status_sync.clear_pending[15:0]`` (new)
     - set by the write, cleared by the channel's next arrival or by either reset
   * - the 96 counter bits of each ``u_status_sync.g_copy[n].copy_word``
     - next value from the shared adders with the old count taken as zero while the arriving channel's flag is set
   * - ``u_ahb_registers.phase_error``
     - 0x018 joins the global address range
   * - ``ahb_hrdata`` (no register)
     - counters of a channel whose flag is set read zero

The clock gates, the status bits of each channel, the settings path and the ``clk`` side of the transfer are not
changed.

Delivery as an ECO
------------------

The released RTL and scripts stay as they are, so that the release's routed database can be rebuilt. The RTL and
testbench changes are patches under ``eco/``, applied by ``make`` to a copy. The ECO stage synthesizes the patched
RTL, brings the changed registers' fan-in cones into the release's routed top, reusing every existing net of the same
function, removes the logic that no longer drives anything, places the new cells with every other cell locked, routes
the changed nets and writes the GDS. The 16 new flops are scan flops on the ``hclk`` chain (chain 19), which grows by
16, and the scan shift run covers that chain at its new length. The ECO has its own sign-off configuration with the
same limits as the top, a frozen table against the release's routed database and its own targets for cells added,
removed and moved and nets rerouted.

Testbench
---------

The testbench adds a COUNTER_CLEAR sequence to existing runs, since sign-off takes at most twelve: in the workload
run, clears of single channels and of several channels at random times, each followed by reads of the cleared and an
uncleared channel's counters in the next cycles, and repeated clears of one channel; in the AHB reset run, a clear as
the first access after the reset ends, of a channel whose counters are then read back; in the core reset run, a clear
written while the core is in reset; and in the registers run, byte, halfword and unaligned writes to 0x018 and a read
of it after a write. The model keeps a pending flag per channel. No port shows an arrival, so the model checks bounds:
zero until the channel's next arrival can have happened, then at least the events counted since the clear and at most
one transfer's limits more.

Release 1.2
-----------

Release 1.1 was delivered as the ECO above and is built from its own commit (:doc:`../runs/releases`). From release
1.2 the change is part of the RTL (``rtl/top``) and its checks are part of the testbench (``tb/``), and both levels
are laid out from that RTL. The three planted faults of the clear are in ``tests/faults``, and ``eco/`` holds no
patch.
