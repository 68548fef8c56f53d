Gunnel-FEC specification
========================

Gunnel-FEC is the forward-error-correction back end of ITU-T J.83, Annex B for 16 single-carrier QAM channels. It
takes channel-tagged soft symbols from the demodulators, decodes the trellis code, finds the FEC frame, derandomizes,
deinterleaves, corrects with the extended RS(128,122) code and delivers MPEG-2 transport-stream bytes. It is built in
ASAP7 for a 1.0 GHz core clock as two levels: the partition ``fec_quad``, which serves four channels and is placed four
times, and the top ``gunnel_fec``. A gateway chip carries two instances for its 32 channels.

The facts of the standard that the design implements are collected in :doc:`annexb`. Ports, registers and the outcome of
every request that can meet another are given in :doc:`interface`. The units are described in :doc:`trellis_decoder`,
:doc:`frame_sync`, :doc:`deinterleaver` and :doc:`rs_decoder`, the flow in :doc:`flow`, and the testbench in
:doc:`verification`.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Storage
   * - ``fec_quad``
     - ingress
     - input register at the pins, channel filter (``in_channel[3:2]`` equal to ``quad_id``), 8-entry FIFO, room flag,
       registered ready
     - flops
   * - ``fec_quad``
     - branch metrics
     - per axis, metrics of the coded bit for coset 0 and 1 and the coset-conditional slices of the uncoded bits, for
       64- and 256-QAM
     - flops
   * - ``fec_quad``
     - depuncture
     - per context (channel and rail), five symbol metrics to four trellis steps
     - flops
   * - ``fec_quad``
     - trellis decoder
     - K = 5, 16 states, one trellis step per cycle for one of eight contexts, two-stage ACS pipeline
     - 8 x 16 path metrics in flops
   * - ``fec_quad``
     - traceback
     - hybrid traceback of ``TRACEBACK_DEPTH`` steps with a decode block of 32 steps
     - 2 x fakeram7_128x64
   * - ``fec_quad``
     - uncoded bits
     - coset slices wait until the decoded coded bits select them, differential decoding, trellis groups
     - fakeram7_256x32
   * - ``fec_quad``
     - frame sync
     - per channel, sync-trailer search, lock and loss, control word, puncturing phase
     - flops
   * - ``fec_quad``
     - derandomizer and symbol output
     - GF(128) randomizer restarted at each frame, 7-bit RS symbols registered at the pins
     - flops
   * - ``gunnel_fec``
     - deinterleaver
     - one bank a channel, 128 branch FIFOs, five modes, conflict-free slot scheduler
     - 16 x fakeram7_2048x39
   * - ``gunnel_fec``
     - RS decoder
     - one for all channels, syndromes, inversionless Berlekamp-Massey, Chien search and Forney
     - fakeregfile_64x64
   * - ``gunnel_fec``
     - MPEG sync
     - per channel, symbols to bytes, checksum-based packet sync, sync byte restored
     - flops, and a ring in each bank
   * - ``gunnel_fec``
     - egress
     - byte FIFO with channel and start of packet
     - flops
   * - ``gunnel_fec``
     - register port
     - AHB-Lite slave, settings and status per channel, counters
     - flops

Rates
-----

Every unit is sized for at least twice its share of the full load, so that bursts drain. The full load is all 16
channels at 256-QAM and 5.360537 Msym/s with the egress never stalled.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - QAM symbols, all channels
     - 85.77 Msym/s, one every 11.66 cycles
   * - QAM symbols, one partition
     - 21.44 Msym/s, one every 46.6 cycles
   * - trellis steps, one partition (0.8 a symbol and rail)
     - 34.3 M/s, one every 29 cycles, against one a cycle
   * - RS symbols per QAM symbol at 256-QAM
     - 11,264 per 10,380, so 1.085
   * - RS symbols at the top
     - 93.1 M/s, one every 10.7 cycles
   * - RS blocks at the top
     - 0.727 M/s, one every 1,375 cycles, against about 104 cycles to read a block

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``clk``
     - core clock, 1.0 GHz, at both levels
   * - ``hclk``
     - AHB clock, 400 MHz, asynchronous to ``clk``, top only
   * - ``func``
     - functional mode
   * - ``shift``
     - scan shift mode, ``clk`` and ``hclk`` at 100 MHz, ``scan_en`` high
   * - ``rst_n``
     - core reset input, asynchronous, active low, at least four ``clk`` cycles long, with the 13 cycles that the
       internal core reset adds at least six ``hclk`` cycles
   * - ``hresetn``
     - AHB reset input, asynchronous, active low, at least four ``hclk`` cycles long

ASAP7 scan flops have no asynchronous reset, so every register resets synchronously. Each reset input passes a
two-stage synchronizer in its own domain and is registered once more (``core_reset`` and ``ahb_reset``). A 4-bit count
in ``reset_control`` holds ``core_reset`` high for 13 cycles after the synchronized ``rst_n`` rises, so that the
shortest core reset lasts 16 cycles, six ``hclk`` cycles at 400 MHz. The settings and status handshakes between the
domains then have no edge in flight when it ends. The core reset reaches each partition's ``rst_n`` pin from a register
and is registered again inside the partition, which fans it out by a local tree.

The ingress and egress ports are gated by ``port_open``, a register that falls in the cycle after ``core_reset``
rises and rises four cycles after ``core_reset`` falls. The partitions' own resets follow ``core_reset`` through two
registers, so they rise a cycle after ``port_open`` falls and no transfer is accepted while the logic behind a port is
in reset. Gating with a register
instead of the raw ``rst_n`` keeps the handshake outputs synchronous to ``clk``, so a neighbour never sees them change
inside its setup window. A transfer completed at the first four edges after the fall of ``rst_n``, before ``port_open``
falls, is accepted and then discarded by the reset, like every other symbol in flight.

The ``hclk`` domain holds the register file and the master copy of every setting. The core holds shadow copies, which
are loaded through a holding register and a toggle handshake after each write, and once after each core reset ends.
The holding register changes only while no handshake is outstanding, or at an AHB reset, whose defaults the next load then carries. A write made during a transfer is remembered and
the latest values are sent after the acknowledge, so no AHB access waits on ``clk`` and the register port works while
the core is in reset. An AHB reset alone returns the settings to their defaults (every channel disabled) and pushes them
to the core. After a core reset, ``in_ready`` stays low until the settings load that answers the core's request has
completed. The AHB address phase is captured by flops without reset, and ``ahb_hreadyout`` is held low in a data phase
that begins before the synchronized ``hresetn`` releases, so an access in the first cycle after an AHB reset completes
correctly.

From release 2.0 every SRAM clock pin is gated by the access of its port. Each partition holds three such gates (the two
traceback memories and the delay memory) and the top 18 (one a bank, and one a port of the block buffer), beside the
gates of the register groups. Each is enabled in exactly the cycles in which the wrapper's chip enable, or the block
buffer's read or write enable, is high, with no reset term, and ``scan_en`` holds it open in shift. The macro keeps its
own chip enable. From release 2.1 the wrapper's read data register has a gate of its own, enabled in the cycle after a
read. In shift the memory gates are held open while the chip enables take shifted values, so the macros see random
accesses. This is harmless, because every test starts with a reset and the design reads no word that it has not
written since reset.

The ``hclk`` side keeps each channel's counters as one copy register behind a clock gate, updated through one shared
adder per counter kind when the channel's status transfer arrives. From release 1.1, a write to COUNTER_CLEAR sets a
pending flag per channel; the channel's next arrival then adds its increments to zero instead of the old counts and
clears the flag, and the read path returns zero for a flagged channel's counters (:doc:`counter_clear`).

From release 2.1 every group of registers that holds its value in some cycles and is at least four bits wide is clocked
through a ``clock_gate`` wrapper of its own. The gate's enable is the group's load condition, which covers every cycle
in which the group's next value can differ from its present one, so each synchronous clear, channel restart, counter
clear and mode change that writes the group is part of it. Two groups are never cleared and need no such term: the
path-metric banks, whose restarted context reads as zero through its ``fresh`` flag, and the ``hclk`` copies of the
status counters, whose counter clear is held in ``clear_pending`` and masked at the read. A gate whose group has a
synchronous reset also opens while that reset is asserted, so the group sees it. A group without a reset takes no
reset term, so a reset never moves it (the status holding register, which ``hclk`` reads across the crossing, is one).
``scan_en`` holds every gate open in shift. Registers of the same unit with exactly the same load condition and reset
share one gate. The width of four registers follows from the gate's own cost
(see "Register clock gates" in :doc:`flow`). The registers that stay on the free clock are listed below by level, with
their count in the final netlist and the reason. Spare flops are not listed.

.. list-table:: Registers on the free clock
   :header-rows: 1

   * - Level
     - Registers
     - Count
     - Reason
   * - fec_quad
     - ``u_acs.add_context``, ``u_acs.add_index``, ``u_acs.add_trigger``, ``u_acs.add_valid``, ``u_acs.candidate``, ``u_acs.decision_address``, ``u_acs.decision_rail``, ``u_acs.decision_valid``, ``u_acs.decision_word``
     - 341
     - loads every cycle
   * - fec_quad
     - ``u_acs.u_path_metrics.fresh``
     - 8
     - under the width
   * - fec_quad
     - ``u_best.*``
     - 155
     - loads every cycle
   * - fec_quad
     - ``u_depuncture.chosen_valid``, ``u_depuncture.rail_b_turn``, ``u_depuncture.step_context``, ``u_depuncture.step_index``, ``u_depuncture.step_metrics``, ``u_depuncture.step_select``, ``u_depuncture.step_trigger``, ``u_depuncture.step_valid``
     - 38
     - loads every cycle
   * - fec_quad
     - ``u_depuncture.chosen_channel``, ``u_depuncture.last_channel``, ``u_depuncture.pending``, ``u_depuncture.warm``
     - 12
     - under the width
   * - fec_quad
     - ``u_framer.channel_clear``, ``u_framer.config_enable``, ``u_framer.config_qam256``, ``u_framer.u_frame_sync.frame_found``, ``u_framer.u_frame_sync.locked``, ``u_framer.u_frame_sync.slip_request``, ``u_framer.u_symbol_pacer.sym_channel``, ``u_framer.u_symbol_pacer.sym_data``, ``u_framer.u_symbol_pacer.sym_frame_start``, ``u_framer.u_symbol_pacer.sym_mode``, ``u_framer.u_symbol_pacer.sym_valid``
     - 39
     - port register
   * - fec_quad
     - ``u_framer.u_frame_sync.decide_valid``, ``u_framer.u_frame_sync.group_ready``, ``u_framer.u_frame_sync.held_valid``, ``u_framer.u_symbol_pacer.slot``
     - 6
     - loads every cycle
   * - fec_quad
     - ``u_framer.g_control.u_control_filter.repeats``, ``u_framer.u_frame_sync.append_valid``, ``u_framer.u_frame_sync.missed``, ``u_framer.u_symbol_packer.start_pending``
     - 17
     - under the width
   * - fec_quad
     - ``u_ingress.in_ready``, ``u_ingress.in_room``, ``u_ingress.pin_channel``, ``u_ingress.pin_soft_i``, ``u_ingress.pin_soft_q``, ``u_ingress.pin_valid``, ``u_ingress.quad_id_held``
     - 25
     - port register
   * - fec_quad
     - ``u_ingress.issue_channel``, ``u_ingress.issue_index``, ``u_ingress.issue_position``, ``u_ingress.issue_qam256``, ``u_ingress.issue_soft_i``, ``u_ingress.issue_soft_q``, ``u_ingress.issue_valid``, ``u_ingress.pin_ready``, ``u_ingress.ready_copy``
     - 32
     - loads every cycle
   * - fec_quad
     - ``u_ingress.position``, ``u_ingress.started``
     - 16
     - under the width
   * - fec_quad
     - ``u_metrics.*``
     - 66
     - loads every cycle
   * - fec_quad
     - ``u_restart.*``
     - 16
     - loads every cycle
   * - fec_quad
     - ``u_traceback.read_pipe``, ``u_traceback.u_decisions_a.rdata_valid``, ``u_traceback.u_decisions_a.read_pending``, ``u_traceback.u_decisions_b.rdata_valid``, ``u_traceback.u_decisions_b.read_pending``
     - 6
     - loads every cycle
   * - fec_quad
     - ``u_traceback.block_channel``, ``u_traceback.engine_channel``, ``u_traceback.last_channel``, ``u_traceback.request_pending``, ``u_traceback.running``, ``u_traceback.waiting``, ``u_traceback.word_ready``
     - 13
     - under the width
   * - fec_quad
     - ``u_uncoded.read_pipe``, ``u_uncoded.release_block``, ``u_uncoded.u_delay.rdata_valid``, ``u_uncoded.u_delay.read_pending``, ``u_uncoded.write_address``, ``u_uncoded.write_data``, ``u_uncoded.write_valid``
     - 49
     - loads every cycle
   * - fec_quad
     - ``u_uncoded.group_held``, ``u_uncoded.group_index``, ``u_uncoded.previous_x``, ``u_uncoded.previous_y``, ``u_uncoded.reads_issued``, ``u_uncoded.words_returned``
     - 16
     - under the width
   * - fec_quad
     - ``channel_enable``, ``channel_qam256``
     - 8
     - port register
   * - fec_quad
     - ``reset``
     - 1
     - loads every cycle
   * - gunnel_fec
     - ``u_ahb_registers.master_enable``, ``u_ahb_registers.master_qam256``, ``u_ahb_registers.phase_addr``, ``u_ahb_registers.phase_error``, ``u_ahb_registers.phase_valid``, ``u_ahb_registers.phase_write``
     - 47
     - port register
   * - gunnel_fec
     - ``u_ahb_registers.error_second``, ``u_ahb_registers.master_changed``, ``u_ahb_registers.reset_delay``
     - 3
     - loads every cycle
   * - gunnel_fec
     - ``u_ahb_registers.recent_request``
     - 3
     - under the width
   * - gunnel_fec
     - ``u_deinterleaver.block_last_pipe``, ``u_deinterleaver.block_select``, ``u_deinterleaver.block_valid_pipe``, ``u_deinterleaver.g_channel.u_bank.final_position``, ``u_deinterleaver.g_channel.u_bank.u_sram.read_pending``, ``u_deinterleaver.g_quad.u_planner.accept``, ``u_deinterleaver.g_quad.u_planner.halt``, ``u_deinterleaver.g_quad.u_planner.next_branch``, ``u_deinterleaver.g_quad.u_planner.next_group``, ``u_deinterleaver.g_quad.u_planner.next_group_lane``, ``u_deinterleaver.g_quad.u_planner.next_mode``, ``u_deinterleaver.g_quad.u_planner.next_pass``, ``u_deinterleaver.g_quad.u_planner.next_running``, ``u_deinterleaver.g_quad.u_planner.start``, ``u_deinterleaver.g_quad.u_planner.stored_pointer``, ``u_deinterleaver.g_quad.u_planner.stored_quotient``, ``u_deinterleaver.g_quad.u_planner.stored_remainder``, ``u_deinterleaver.g_quad.u_planner.write_symbol``, ``u_deinterleaver.hold_request``, ``u_deinterleaver.read_bank``, ``u_deinterleaver.read_last``, ``u_deinterleaver.ring_deferred``, ``u_deinterleaver.ring_late``, ``u_deinterleaver.ring_read_pending``, ``u_deinterleaver.ring_select``, ``u_deinterleaver.ring_valid_pipe``, ``u_deinterleaver.ring_write_pending``, ``u_deinterleaver.slot``, ``u_deinterleaver.u_read_mux.root_data``, ``u_deinterleaver.u_read_mux.select``
     - 277
     - loads every cycle
   * - gunnel_fec
     - ``u_deinterleaver.g_channel.u_bank.block_counted``, ``u_deinterleaver.g_channel.u_bank.read_slot``, ``u_deinterleaver.g_channel.u_bank.reading``, ``u_deinterleaver.g_channel.u_bank.step``, ``u_deinterleaver.g_channel.u_bank.symbol_pending``, ``u_deinterleaver.g_channel.u_bank.unread``, ``u_deinterleaver.g_channel.u_bank.word_stale``, ``u_deinterleaver.g_channel.u_bank.write_slot``, ``u_deinterleaver.read_active``, ``u_deinterleaver.sweeping``
     - 226
     - under the width
   * - gunnel_fec
     - ``u_egress_fifo.fifo_channel``, ``u_egress_fifo.fifo_data``, ``u_egress_fifo.fifo_sop``, ``u_egress_fifo.fifo_valid``
     - 14
     - port register
   * - gunnel_fec
     - ``u_egress_fifo.ts_ready``
     - 1
     - loads every cycle
   * - gunnel_fec
     - ``u_mpeg_sync.enable_previous``, ``u_mpeg_sync.packet_valid``
     - 17
     - loads every cycle
   * - gunnel_fec
     - ``u_mpeg_sync.context_received``, ``u_mpeg_sync.context_requested``, ``u_mpeg_sync.context_written``, ``u_mpeg_sync.cursor_real``, ``u_mpeg_sync.cursor_slot``, ``u_mpeg_sync.outstanding``, ``u_mpeg_sync.prime_count``, ``u_mpeg_sync.queue_count``, ``u_mpeg_sync.restarted``, ``u_mpeg_sync.restore_done``, ``u_mpeg_sync.restore_issued``, ``u_mpeg_sync.restore_needed``, ``u_mpeg_sync.ts_valid``, ``u_mpeg_sync.write_pending``
     - 23
     - under the width
   * - gunnel_fec
     - ``u_reset_control.u_ahb_sync.stage1``, ``u_reset_control.u_ahb_sync.stage2``, ``u_reset_control.u_core_sync.stage1``, ``u_reset_control.u_core_sync.stage2``
     - 4
     - synchronizer
   * - gunnel_fec
     - ``u_reset_control.port_open``
     - 1
     - port register
   * - gunnel_fec
     - ``u_reset_control.ahb_reset``, ``u_reset_control.core_reset``, ``u_reset_control.in_hold``, ``u_reset_control.quad_rst_n``
     - 4
     - loads every cycle
   * - gunnel_fec
     - ``u_reset_control.open_count``, ``u_reset_control.stretch_count``
     - 7
     - under the width
   * - gunnel_fec
     - ``u_rs_decoder.stat_corrected_valid``, ``u_rs_decoder.stat_failed_valid``, ``u_rs_decoder.u_arbiter.block_read_start``, ``u_rs_decoder.u_arbiter.ready``, ``u_rs_decoder.u_berlekamp.operand_a``, ``u_rs_decoder.u_berlekamp.operand_b``, ``u_rs_decoder.u_block_buffer.u_regfile.read_pending``, ``u_rs_decoder.u_block_buffer.u_regfile.read_valid``, ``u_rs_decoder.u_chien_forney.inverse``, ``u_rs_decoder.u_chien_forney.square``, ``u_rs_decoder.word``, ``u_rs_decoder.word_last``, ``u_rs_decoder.word_valid``
     - 86
     - loads every cycle
   * - gunnel_fec
     - ``u_rs_decoder.blocks_held``, ``u_rs_decoder.output_slot``, ``u_rs_decoder.reading``, ``u_rs_decoder.syndrome_ready``, ``u_rs_decoder.u_berlekamp.busy``, ``u_rs_decoder.u_berlekamp.evaluating``, ``u_rs_decoder.u_berlekamp.iteration``, ``u_rs_decoder.u_berlekamp.result_valid``, ``u_rs_decoder.u_berlekamp.swap``, ``u_rs_decoder.u_chien_forney.busy``, ``u_rs_decoder.u_chien_forney.forney``, ``u_rs_decoder.u_chien_forney.forney_step``, ``u_rs_decoder.u_chien_forney.result_failed``, ``u_rs_decoder.u_chien_forney.result_valid``, ``u_rs_decoder.u_chien_forney.root_count``, ``u_rs_decoder.u_output.active``, ``u_rs_decoder.u_output.in_flight``, ``u_rs_decoder.u_output.queue_count``, ``u_rs_decoder.u_output.rs_valid``, ``u_rs_decoder.write_slot``
     - 28
     - under the width
   * - gunnel_fec
     - ``u_settings_sync.u_to_clk.stage1``, ``u_settings_sync.u_to_clk.stage2``, ``u_settings_sync.u_to_hclk.stage1``, ``u_settings_sync.u_to_hclk.stage2``
     - 8
     - synchronizer
   * - gunnel_fec
     - ``u_settings_sync.changed_unsent``, ``u_settings_sync.idle_previous``, ``u_settings_sync.settings_pending``
     - 3
     - loads every cycle
   * - gunnel_fec
     - ``u_settings_sync.load_wanted``
     - 1
     - under the width
   * - gunnel_fec
     - ``u_status_counters.corrected_add``, ``u_status_counters.corrected_add_amount``, ``u_status_counters.corrected_add_channel``, ``u_status_counters.failed_add``, ``u_status_counters.failed_add_channel``, ``u_status_counters.frame_add``, ``u_status_counters.packet_add``, ``u_status_counters.packet_add_channel``, ``u_status_counters.packet_error_add``, ``u_status_counters.slip_add``
     - 50
     - loads every cycle
   * - gunnel_fec
     - ``u_status_counters.g_channel.failed``, ``u_status_counters.g_channel.frames``, ``u_status_counters.g_channel.packet_errors``, ``u_status_counters.g_channel.packets``, ``u_status_counters.g_channel.slips``
     - 96
     - under the width
   * - gunnel_fec
     - ``u_status_sync.u_to_clk.stage1``, ``u_status_sync.u_to_clk.stage2``, ``u_status_sync.u_to_hclk.stage1``, ``u_status_sync.u_to_hclk.stage2``
     - 6
     - synchronizer
   * - gunnel_fec
     - ``u_status_sync.clear_pending``
     - 16
     - port register
   * - gunnel_fec
     - ``u_status_sync.acknowledge_toggle``, ``u_status_sync.arrived``
     - 2
     - loads every cycle
   * - gunnel_fec
     - ``u_status_sync.first_seen``, ``u_status_sync.request_expected``, ``u_status_sync.status_valid``
     - 3
     - under the width
   * - gunnel_fec
     - ``arrival_channel``, ``arrival_data``, ``arrival_frame_start``, ``arrival_mode``, ``arrival_valid``
     - 60
     - loads every cycle

Ingress handshake
-----------------

Each partition registers a room flag, ``in_room``, which is high while its FIFO has at least five free entries. That
covers every symbol that can still arrive before a falling ready takes effect: one cycle from the room register to the
peers' ready registers, one in which the port still shows the old ready, one in the pin register and one to the push.
The top wires the four room flags to every partition as ``in_peer_room[3:0]``, together with ``in_hold``. Every
partition registers the same ready from these inputs, so the four copies are equal in every cycle. The top port
``in_ready`` is the copy of ``u_quad0``, next to the west port, gated only by ``port_open``. A partition pushes a
captured symbol only when its own copy of ready was high in the cycle the symbol was offered, so a symbol held while
ready is low is taken exactly once.

A symbol at the FIFO head is not issued while its channel's delay region is full, nor, at depths below 40, while it
would complete the traceback window of a block before the block ahead has left the partition, because the traceback
engine keeps one waiting block a channel. The head then waits and ``in_room`` falls. At the full load no
region fills. A region fills only when one channel is offered far above its symbol rate, and it is released when that
channel's oldest block has left the partition. That block can wait behind one block of each other channel of the
partition, and a block leaves in about 350 cycles at 256-QAM (43 RS symbols, one every eight cycles), so a full region
holds ``in_ready`` low for at most 1,500 cycles while the egress takes every byte.

The top raises ``in_hold`` while any channel has more than two of its four deinterleaver output blocks unread, while
the settings load that answers the core's request after a core reset is pending, and while ``port_open`` is low. The
two free blocks cover the symbols already past the ingress when ``in_hold`` rises, about 100 RS symbols a channel, so
no output block is overwritten before the RS decoder reads it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Sizing
   * - fakeram7_128x64
     - 2 a partition
     - trellis decisions, contexts 0 to 3 and 4 to 7
     - 16 bits a step, four steps a word, 128 steps a context; a traceback of 64 steps with a 32-step decode block
       needs 96
   * - fakeram7_256x32
     - 1 a partition
     - coset slices of the uncoded bits
     - two symbols a word, 128 symbols a channel; 96 steps of decoding delay are 120 symbols
   * - fakeram7_2048x39
     - 16
     - deinterleaver bank of one channel
     - at (128,1) 1,677 words of branch symbols, 26 of pointers, 104 of output blocks and 48 of MPEG ring: 1,855 of
       2,048
   * - fakeregfile_64x64
     - 1
     - RS block buffer
     - see :doc:`rs_decoder`

Every SRAM is reached through a wrapper that registers its read data beside the macro, so read data returns two
cycles after the request. The wrapper also gates the macro's clock with the access (see "Clocks, modes and resets"). The
latency is unchanged, but the chip enable (and the block buffer's read and write enables) must now settle before the
rising edge at the gate's clock pin, which is reached about 70 ps before the macro pin at the top. The kit's simulation models OR each write into the old word and return unknown data after a
cycle with ``ce_in`` low, so the project carries its own models of the four macros. Memory content is random after
power-up, and the design reads no word that it has not written since reset.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ingress port to partition input register
     - 320 ps after the 650 ps input delay and 30 ps uncertainty, repeaters only, about 320 um to the east pair
   * - ``u_quad0`` ready register to ``in_ready``
     - 320 ps including clock to output, about 90 um, one AND with ``port_open``
   * - room flags and ``in_hold`` to every partition's ready register
     - one cycle, up to about 640 um
   * - partition symbol output to bank write
     - at most six cycles, registered at the top on arrival (an assertion in the top checks it)
   * - SRAM read
     - 218 ps clock to output (typical view with a 10% derate), registered beside each macro
   * - 16-bank read mux
     - pipelined, one register stage at each bank and one at the mux tree's root
   * - ACS
     - two stages, because a context is issued at most every other cycle

The partition's port budgets are written for the worst of its four places and derived in :doc:`flow`. They are checked
by flat timing with extracted parasitics across both levels and rebudgeted once from that run.

Floorplan
---------

The partition outline is a rectangle 1.5 times taller than wide, at 52% starting utilization, on M1 to M5. The first
estimate of 2,800 um2 of cells and 1,073 um2 of macros gave about 70 x 105 um; the outline is set from the synthesized
area (2,050 um2 of cells) and is 63.8 x 96.0 um. In its R0 orientation the inner edge, which carries every signal pin, is east. The three SRAMs stand flush
against the west edge, mirrored (MY) so that their pins face east toward the logic. Ingress, ACS and path metrics fill
the east and middle; traceback and uncoded-bit logic sit beside the SRAM pins.

The top's bank spine is two rows of eight 2048x39 banks (20.33 x 166.6 um each) with a 30 um central strip between the
rows. In each row, banks face each other in pairs (MY then R0) across a 12 um channel that holds that pair's bank logic,
so a row is about 217 um wide. The central strip holds the RS decoder, its block buffer, the read mux, MPEG sync and the
egress FIFO. The west pair of partitions (``u_quad0`` R0 north, channels 0 to 3, and ``u_quad1`` MX south, channels 4 to
7) faces the spine from the west, and the east pair (``u_quad2`` MY north, channels 8 to 11, and ``u_quad3`` R180 south,
channels 12 to 15) from the east. Each pair is split by a channel of at most 12 um on the spine's centre line, and each
partition's banks are the four of its row nearest to it. The die follows from the partition's outline and the bank
sizes and is 369.6 x 365.9 um (see :doc:`floorplan`). Ingress pins sit on the west
edge at the centre line and run east through the west channel and over the central strip to the east pair, about 320 um
in all. Egress pins sit on the east edge at the centre line. The register port and its pins take the north-west corner
above ``u_quad0``. Top signals use M1 to M7 and cross the partitions on M6 and M7. The power mesh uses M8 and M9 and
reaches the partitions' M5 straps and the banks' pins through via stacks.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, first estimate
     - Cells, first synthesis
     - Macros
   * - ``fec_quad``
     - 22,000
     - 12,840
     - 2 x fakeram7_128x64, 1 x fakeram7_256x32
   * - ``gunnel_fec`` own logic
     - 16,000
     - 21,766
     - 16 x fakeram7_2048x39, 1 x fakeregfile_64x64
   * - all
     - 104,000
     - 73,126
     - 29

The first estimates were made before the RTL. ``TRACEBACK_DEPTH`` may be any multiple of four from 32 to 64 and is set
to the accepted value whose partition comes nearest the planned size. With the decisions in SRAM it moves the size by
a few dozen cells (12,886 cells at 64 against 12,840 at 48), so it cannot steer the size, and it is 64, the value
nearest the plan. The planned sizes are therefore corrected to the synthesized figures above, which are the sizes that
the floorplans use. The sign-off limits
hold a separate figure for each level, a cell ceiling of 44,000 for the partition and 32,000 for the top. It is not a
planned size. It is set at twice each level's first estimate, because synthesis settings alone move a count by half,
and sign-off's size bar counts from it. At the top, the
deinterleaver alone synthesized to about 11,800 cells in a unit run (about 540 a bank slice and 510 a planner), and
the system units to about 9,000, against 16,000 planned for all of the top's own logic. The figures count logic before hold repair. The kit's SRAMs need about 50 ps of
hold at every corner, so up to five buffers may follow each SRAM input (about 1,000 inputs at the top and 190 in each
partition). The bank channels keep room for them, and the SRAM clock pins hang on the register tree.

Test, clocks and power
----------------------

Every flop is a scan flop. Chains stay within one clock domain, so no lockup latch is needed: four chains in each
partition, three ``clk`` chains and one ``hclk`` chain at the top, 20 in all. Clock gates are ICGx1 cells behind a
latency that their abstracts give, against its own flops. The banks and the block buffer are clocked 60 to 80 ps after
the top's mean register arrival at SS (30 to 46 ps at FF), in release 1.3 as in 2.0. Their inputs are timed against
that later edge, and hold repair buffers them for it, while their read data has that much less time to the capture
register.

The static IR-drop limit of 3% is split into 1% for the partition and 2% for the top, since the drops of the two levels
add. The top's analysis loads each partition's supply pins with the partition's full current from the partition's own
power analysis of the same build, and each bank with 3 mW and the block buffer with 1 mW. Inside the partition each SRAM
counts 1 mW, which that power includes, on top of the SRAM views' own figure.


Releases
--------

This specification describes release 2.2. Release 1.1 added the COUNTER_CLEAR register and its pending flags in the
register port and the ``hclk`` side of the status transfer, as a functional ECO on the routed top of release 1.0
(:doc:`counter_clear`), which made its ``hclk`` scan chain 16 flops longer (1,772). The partitions, the ports, the
core clock's logic and every other register stayed those of release 1.0.

In release 1.2 the counter clear is part of the RTL, and both levels are laid out afresh from it with spare cells for
metal-only fixes (see "Spare cells" in :doc:`floorplan`). The spare flops are on the scan chains of their clock, so
the chains grow by them. The ports and the registers are those of release 1.1.

Release 1.3 answers a word write of a read-only register (ID, STATUS, FRAME_LOCKED, MPEG_LOCKED, and CHANNEL_STATUS
and the six counters of each channel) with ERROR, in the two cycles of an unmapped address, where release 1.2 answered
OKAY. Nothing is written in either release (see "Register port" in :doc:`interface`). The change adds the read-only
registers to the error decode of the register port's address phase and touches no other logic. It is made in metal
alone on the routed top of release 1.2, from the top's spare cells, so the partitions, the ports, the pins and the
placement are those of release 1.2.

Release 2.0 has the function, ports and registers of release 1.3, with the read-only error in the RTL. It gates the
clock of every SRAM by its accesses, to cut the block's power on the workload, and both levels are laid out afresh
from the RTL on the floorplans, pins and outlines of release 1.2.

Release 2.1 has the function, ports, registers and budgets of release 2.0, except the partition's ingress budget
(see "Rebudget from flat timing" in :doc:`flow`). Every register group that holds its value in some cycles runs on a
clock gate of its own, under the rule of "Clocks, modes and resets", to cut the power of the registers and of the clock
tree's leaves, and both levels are laid out afresh from the RTL on the floorplans, pins, outlines and power grids of
release 2.0, with spare groups only within reach of logic.

Release 2.2 has the ports and registers of release 2.1 and changes three details of the function.
A change of constellation restarts an enabled channel's deinterleaver bank and MPEG sync as enabling the channel does,
where a change that left the bank's commutator at branch 0 in the same mode kept the old stream's delay lines and
block count. The core acknowledges without a load every settings request that arrives during its reset, then asks
for its settings, and only the load that answers opens ``in_ready``, so writes made during the reset are in it. After
a core reset the status transfer takes only the request edges that the core makes after the reset, so no stale
transfer is added to the cleared counters.
