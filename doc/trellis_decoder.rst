Trellis decoder
===============

The decoding core of ``fec_quad`` takes the soft QAM symbols of the partition's four channels and delivers decoded
trellis groups to the framer (:doc:`frame_sync`). One time-shared Viterbi decoder serves eight contexts, one for each
rail of each channel. Rail A decodes the I axis and rail B the Q axis. Context ``c`` is rail ``c[2]`` (0 for A) of
local channel ``c[1:0]``. The code, puncturing, precoder and label grids are those of :doc:`annexb`.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``quad_ingress``
     - pin register, channel filter, 8-entry FIFO, ready and room registers, symbol issue with the per-channel
       group position and delay-region count
   * - ``branch_metrics``
     - per axis the hard coded bit, a 3-bit confidence and the nearest level of each coset, in two stages
   * - ``depuncture``
     - five symbol metrics to four trellis steps per channel, and the step scheduler
   * - ``acs_unit``, ``path_metrics``
     - two-stage add-compare-select, path metrics and the last three steps of decisions of each context
   * - ``best_state``
     - state of lowest metric at the step that starts a traceback
   * - ``traceback``
     - decision memories, hybrid traceback engine, decoded block buffer
   * - ``uncoded_bits``, ``uncoded_label``
     - delay memory for the coset levels, uncoded label bits, group assembly
   * - ``differential_decoder``
     - inverse of the differential precoder
   * - ``channel_restart``
     - restart pulses from slips and settings changes

Data flow
---------

Each symbol issued by the ingress goes through the branch metrics to the depuncture and, at the same time, its
coset levels go to the delay memory. The depuncture turns the symbols of a group into four trellis steps for each
rail. The scheduler issues the rail A step and the rail B step of one channel in two consecutive cycles. Decisions
reach the traceback memories four steps to a word. When a channel has decided enough steps, the traceback engine
walks back through both rails at once and fills the decoded block buffer. The group assembly then reads the coset
levels of each group from the delay memory, picks the level of the decoded coset on each axis, looks up the uncoded
label bits, undoes the precoder and offers the group to the framer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - pin
     - ``pin_*``, ``ready_copy``
     - input register at the pins, copy of the ready register
   * - FIFO
     - ``fifo_entry``
     - push, head selected by a one-hot read pointer, issue decision
   * - issue
     - ``issue_*``
     - soft values, channel, mode, group position, symbol index
   * - grid
     - ``grid_*``
     - soft value offset and clamped onto 16 points per level step
   * - metric
     - ``metric_*``
     - hard coded bit, confidence, coset levels
   * - depuncture
     - ``waiting``, ``first_half``, ``even_levels``
     - step metrics of both rails, and the delay memory write register
   * - choose
     - ``chosen_*``
     - round-robin choice of a channel with a waiting step
   * - step
     - ``step_*``
     - branch metrics of the four coded pairs, context in binary and one-hot
   * - add
     - ``candidate``
     - 32 sums of predecessor metric and branch metric
   * - compare
     - path metric banks, ``decision_*``
     - 16 selections, metrics written back, decisions to the memory word

Branch metrics
--------------

A soft value is offset by 15 x 32 (256-QAM) or 7 x 64 (64-QAM), clamped and scaled to a grid of 16 points per level
step, with level index 0 at the most negative level. The clamp stops one point below the top level, so the level below
the value (``lower``) and the level above it both exist. Coset 0 holds the even level indices and coset 1 the odd
ones. With ``f`` the position between the two levels (0 to 15):

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - hard coded bit
     - ``lower[0] ^ f[3]``, the coset of the nearer level
   * - confidence
     - ``f[2:0]`` when ``f[3]`` is set, else ``~f[2:0]`` (0 to 7)
   * - coset 0 level
     - ``lower`` if it is even, else ``lower + 1``
   * - coset 1 level
     - ``lower`` if it is odd, else ``lower + 1``

The confidence is the distance from the midpoint between the two levels in eighths of half a step, which is
proportional to the difference of the squared distances to the two cosets. A coded bit costs its confidence when the
hypothesis differs from the hard bit and nothing otherwise. A punctured bit enters with confidence 0.

Depuncture and scheduling
-------------------------

Symbols 0 to 2 of a group give steps 0 to 2 with their G2 bit only. Symbol 3 is held, and symbol 4 completes step 3
with symbol 3 as its G1 bit and itself as its G2 bit. Each channel has one waiting step for both rails. The ingress
issues no symbol of a channel while its waiting step is full or one of its symbols is in the branch metric stages.

The scheduler chooses a channel in one cycle, issues its rail A step in the next and its rail B step in the cycle
after, while it chooses the next channel. A context is therefore issued at most every other cycle, which is what the
two-stage ACS needs: the metrics that the compare stage writes at the end of cycle ``t + 1`` are read by the add stage
of the same context in cycle ``t + 2``. The ACS takes one rail step a cycle, against one every 29 cycles at the full load.

Path metrics
------------

Each context holds 16 path metrics of 8 bits in flops behind a clock gate of the context, enabled only in the cycle its step is
written. The metrics wrap. A branch metric is at most 14, and any state reaches any other in four steps, so the
metrics of a context do not spread by more than 4 x 14 = 56 and two candidates of one state differ by at most 70.
Below 128, the sign of the wrapped difference orders them, so no normalization is needed. The banks have no reset.
Each context has a ``fresh`` flag, set by reset and by a restart of its channel, under which the bank reads as all
zero until its first write. The state register convention is that of :doc:`annexb`: state ``n`` holds the last four
inputs with the newest in bit 0, its predecessors are ``{0, n[3:1]}`` and ``{1, n[3:1]}``, and the decision bit of a
state is the oldest input bit of its surviving predecessor.

Traceback
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``TRACEBACK_DEPTH`` (``gunnel_pkg``)
     - 64 steps
   * - ``DECODE_BLOCK``
     - 32 steps, 8 groups, 40 symbols
   * - traceback window
     - 96 steps, 24 decision words
   * - decision memory per context
     - 32 words, 128 steps

Block ``b`` of a channel holds steps 32b to 32b + 31 (counted from the channel's last restart). It is decoded once
step 32b + 95 has been decided on both rails. The compare stage samples the metrics of each step 32b + 95 into
``best_state``, which finds the state of lowest metric in four pipelined levels and marks the channel as waiting for
a traceback. The engine takes waiting channels in round-robin order. It starts at the best state of each rail and
walks back one step a cycle for both rails at once, 64 steps to settle and 32 that it keeps. For each kept step it
stores the decoded input and the two coded bits of the transition, recomputed from the state and its decision bit,
for both rails. The steps enter the 32-step block buffer from the bottom, so that after the traceback the buffer holds
the block in forward order with group 0 at the bottom. The group assembly takes a group at a time from the bottom.

The engine reads one decision word every four steps. The next word is requested in the cycle of the second-last step
of the current one, so it arrives just after the last step. Decision writes take priority over reads. A read waits for
a cycle without a write, and the engine then waits at the first step of the next word. The engine may also pause at
the first kept step while the block buffer still holds groups of the previous block. Both pauses fall where no read
is outstanding, so the word in the read register stays valid.

Decision memories
~~~~~~~~~~~~~~~~~

``u_decisions_a`` holds rail A (contexts 0 to 3) and ``u_decisions_b`` rail B (contexts 4 to 7), both sram_128x64.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - address
     - ``{channel[1:0], (step mod 128) / 4}``
   * - bit ``16 p + n``
     - decision of state ``n`` at the step with ``step mod 4 = p``
   * - writer
     - compare stage, after the step with ``p = 3``, from the three earlier steps kept beside the path metrics
   * - reader
     - traceback engine, both memories at the same address in the same cycle

Uncoded bits
------------

The uncoded label bits of a point depend on both axes (:doc:`annexb`, constellations), so the delay memory keeps, for
each symbol, the level of both cosets on both axes, and the label is looked up once the decoded coded bits are known.
A symbol is written when the branch metrics are done. The even symbol of a pair waits in a register of its channel
and is written together with the odd one.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - memory
     - ``u_delay``, sram_256x32
   * - address
     - ``{channel[1:0], (symbol index mod 128) / 2}``, symbol index counted from the channel's last restart
   * - word
     - odd symbol in bits 31 to 16, even symbol in bits 15 to 0
   * - symbol
     - Q coset 1 level, Q coset 0 level, I coset 1 level, I coset 0 level, 4 bits each from bit 15 down
   * - writer
     - depuncture stage, one write for each odd symbol, with priority over reads
   * - reader
     - group assembly, three words a group

The five symbols of a group always lie in three consecutive words. The assembly reads them, sorts them into five
symbol registers by the parity of the group's first symbol, and selects on each axis the level of the coded bit that
the traceback recomputed (G2 of steps 0 to 2 for symbols 0 to 2, G1 and G2 of step 3 for symbols 3 and 4). The label
lookup uses the quadrant structure of the grids. With ``m`` the level's distance from the centre in levels (0 for
the innermost level), the second and fourth quadrants trade the two axes:

.. list-table::
   :header-rows: 1

   * - Constellation
     - Rail A uncoded bits
     - Rail B uncoded bits
   * - 256-QAM
     - ``u``
     - ``v``
   * - 64-QAM
     - ``{v[1], u[1]}``
     - ``{v[0], u[0]}``

Here ``(u, v)`` is ``(m_I, m_Q)`` when I and Q have the same sign and ``(m_Q, m_I)`` otherwise. The precoder is undone
with the last decoded X and Y of the channel, which carry over from group to group and are cleared by a restart, so
the first group after a restart can be wrong in its first step.

Ingress
-------

The pin register captures the ingress pins and a copy of this partition's ready register every cycle. A captured
symbol is pushed only if it was valid, the copy of ready was high, ``in_channel[3:2]`` equals ``quad_id`` (registered
once from its tie) and the channel is enabled. ``in_ready`` is registered from ``in_hold`` and all four room flags,
and ``in_room`` is high while at least five of the eight FIFO entries are free. The port registers drive only their
pins, and a second register with the same input feeds the pin stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t``
     - five entries are free, the last count that keeps ``in_room`` high, and the symbol offered in ``t - 1`` is
       pushed at the end of the cycle (1)
   * - ``t + 1``
     - the symbol offered in ``t`` is pushed (2)
   * - ``t + 2``
     - ``in_room`` is low, ready is still high, and the symbol offered in ``t + 1`` is pushed (3)
   * - ``t + 3``
     - every ready register is low, and the symbol offered in ``t + 2`` is pushed (4)

At most four symbols are pushed after a count of five free entries, so one entry is spare.

The head of the FIFO is issued, dropped or held. A symbol of a disabled channel is dropped. After a restart, symbols
are dropped until the first one at group position 0. A symbol is held while its restart pulse is high, while its
channel is busy (waiting step full, or a symbol in the issue or branch metric stages), and while the channel's delay
region is at its issue limit. Holding the head stops the whole FIFO, so ``in_room`` falls for all channels.

Delay region and decision window
--------------------------------

A channel's delay region counts the symbols issued since its last restart, less 40 for each block whose groups have
all been read. A symbol is issued while the count is below the issue limit, which is the region's 128 symbols. Block
``b`` can be decoded once symbol 40b + 119 is issued, which is 120 symbols into the region, so the stall cannot block
the symbols that a traceback waits for. While the channel stalls, the ACS has decided at most the steps of symbol
40b + 127, which is step 32b + 102 in decision word 8b + 25. The newest decision word therefore stays clear of word
8b + 32, which would overwrite the oldest word of the window.

With only 8 symbols to spare, a channel that is offered symbols faster than its blocks leave stops 8 symbols after
each window is complete, until the traceback and the eight groups of its oldest block are done. With one such channel
in each partition that is about 320 cycles of every 540 (:doc:`../runs/traceback_depth`).

Below a depth of 40 the window of block ``b + 1`` is complete within the region, at symbol
40b + (``TRACEBACK_DEPTH`` + 64) x 5 / 4 - 1. The engine keeps one waiting block a channel, so a second window
completed while the first block still waits would be lost. The issue limit is then one less than that count (119 at a
depth of 32), so a channel never has more than one block between its window and its release.

Restarts
--------

``channel_restart`` registers ``slip_request`` and detects changes of the registered settings. A restart pulse of a
channel removes its symbols and steps from the pipeline stages, clears its waiting step, step count, best-state wait,
delay region count, block counters and precoder state, marks its two contexts fresh, aborts a traceback or group
assembly of that channel and withdraws an offered group of the channel in that cycle. Symbols already in the FIFO are
kept.

A settings change starts the channel at the next symbol as group position 0. A slip moves the channel's group
alignment one symbol later in its stream. The group position of the next symbol is lowered by one and symbols are
dropped until one is at position 0, so between none and four symbols are dropped. Five slips in a row return the
channel to its first alignment. A group of the channel that is offered in the cycle of ``slip_request`` still
belongs to the old alignment.

Framer interface
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``group_valid``, ``group_ready``
     - out, in
     - a group is taken when both are high, and ``group_valid`` holds the same group until then unless the group's
       channel restarts
   * - ``group_channel``
     - out
     - local channel
   * - ``group_a``, ``group_b``
     - out
     - W and Z of steps 0 to 3, bit ``k`` for step ``k``
   * - ``group_uncoded``
     - out
     - uncoded label bits of symbols 0 to 4, packed as in :doc:`annexb`
   * - ``slip_request``
     - in
     - one-cycle pulse per channel

Groups of a block come in order, at most one every six cycles, and blocks of different channels do not interleave.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - offer of the symbol that completes a block's window to the first group of the block
     - 145 cycles with the pipeline idle, of which the traceback takes 122
   * - first to last group of a block
     - 42 cycles without backpressure
   * - wait of a group for later symbols
     - 115 symbols for group 0 of a block down to 80 for group 7
   * - sustained ingress, one channel, 256-QAM
     - one symbol every 13.45 cycles
   * - sustained ingress, four channels, 256-QAM
     - one symbol every 9.72 cycles
   * - sustained ingress, one channel, 64-QAM
     - one symbol every 11.67 cycles
   * - sustained ingress, four channels, 64-QAM
     - one symbol every 7.21 cycles

The sustained figures are those of one partition at its ports, with the channels in mode (8, 16) offered in turn, a
symbol on offer in every cycle and the egress never stalled (:doc:`../runs/throughput`). The full load is one symbol
every 46 cycles a partition, so the slowest figure leaves more than three times the rate needed.

A single channel is set by its delay region. It stalls once a window is complete, and each block then takes the
refill of 32 symbols (187 cycles), the traceback (122 cycles) and the block's groups, which leave at the framer's pace
of one RS symbol every eight cycles for the channel (about 228 cycles at 256-QAM and 155 at 64-QAM). Four channels
are set by the framer, which holds one group at a time, so the blocks leave one after another, each at the pace of
its own channel (about 290 cycles for a 256-QAM block and 190 for a 64-QAM block). Every region is then full, and the
FIFO head waits on its own channel's region while the symbols of the other channels queue behind it. The next window
therefore completes late, and the framer waits for the next block about 85 cycles at 256-QAM and 95 at 64-QAM.

Clock gates and reset
---------------------

Ten ``clock_gate`` wrappers gate the eight path metric banks, the best-state sample register and the decoded block
buffer. The wrappers run their clock during the local reset. All control registers reset synchronously. The FIFO
entries, pipeline data, coset level registers, path metric banks (read through their ``fresh`` flags) and SRAM read
data have no reset, and nothing decides on them before they are written. Every memory word is written before it is
read, because the decoder reads only words of steps and symbols of the current restart.
