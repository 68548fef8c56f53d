Design review
=============

The plan was reviewed against the requirements before any design work, and a second time later from the plan and
requirements alone. Each row gives the failing case that was shown, its severity, the fix taken into the plan (or the
reason for none), and the testbench run, assertion or layout run that covers it. Run names are those of
:doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``u_quad2``'s FIFO fills and ``in_ready`` is low for three cycles while a channel 1 symbol is held valid.
       ``u_quad0`` sees only its own ready and captures the symbol four times, so channel 1 loses its trellis-group
       alignment.
     - serious
     - Every partition gets all four room flags and ``in_hold`` and registers the same ready; the port takes
       ``u_quad0``'s copy; a partition pushes a symbol only when its copy of ready was high in the offered cycle.
     - run ``ingress_stall``, checked against the model (no duplicate, no loss)
   * - R2
     - ``out_ready`` low for 50 us stops the RS decoder; each channel completes a block every 22 us, and after about
       44 us a third block overwrites an unread one while ``in_ready`` stays high.
     - serious
     - ``in_hold`` while any channel has more than two of its four output blocks unread.
     - run ``egress_stall``, every packet checked in order
   * - R3
     - An east-pair ready register driving the west port at SS: 85 ps clock to output, 46 ps pin buffer, 129 ps for
       320 um, 47 ps AND, 42 ps port buffer, 366 ps against 320 ps.
     - serious
     - The port is driven by ``u_quad0``'s copy, about 90 um away, through one AND.
     - flat timing at SS, slack of the ``in_ready`` group before and after the rebudget: +144.3 ps (t33) and
       +113.2 ps (t35), in :doc:`../runs/rebudget`
   * - R4
     - ``hresetn`` rises before edge 0, the synchronizer releases at edge 2, and the master's first write, sampled at
       edge 1, is dropped while ``ahb_hreadyout`` is high.
     - serious
     - Address phase in flops without reset; ``ahb_hreadyout`` low in a data phase that begins before the synchronized
       reset releases.
     - run ``ahb_reset``, a write then a read in the first cycle after release
   * - R5
     - ``rst_n`` falls and reaches the partitions' ready registers three edges later, so symbols and bytes are
       transferred while reset is asserted; after release, ready rises before the settings are loaded.
     - serious
     - Ports gated in reset (see S3 for the form of the gate); ``in_hold`` high until the first settings load has
       completed.
     - run ``core_reset``, no transfer while the logic behind a port is in reset, a symbol offered in the first cycle
       after release
   * - R6
     - Depth 64, decode block 32: at a block boundary 8 of a channel's 128 delay entries are free, and a 16-symbol burst
       on that channel overwrites slices still needed.
     - serious
     - A channel whose delay region is full is not issued; the FIFO head stalls and the room flag falls.
     - run ``ingress_stall``, a burst on one channel at the fastest ingress rate
   * - R7
     - Path metrics behind a clock gate enabled only by context issue see no edge during the synchronous reset and stay
       unknown in four-state simulation.
     - serious
     - Every clock-gate wrapper enables its clock while its local reset is asserted.
     - four-state simulation after reset (no control output unknown); gate-level runs from random starts
   * - R8
     - An 8-entry FIFO after the derandomizer lets eight symbols of one channel wait up to 62 cycles, against the
       six-cycle write limit.
     - minor
     - No FIFO after the derandomizer; production paced upstream; symbols registered at the pins.
     - assertion in the top: every symbol written to its bank at most six cycles after it leaves the partition
   * - R9
     - About 1,000 SRAM inputs at the top need up to five hold buffers each, about 4,900 cells outside the estimate.
     - minor
     - Estimates count logic before hold repair; channels keep room; SRAM clock pins on the register tree.
     - cell counts before and after hold repair in runs/
   * - R10
     - With decisions in SRAM, ``TRACEBACK_DEPTH`` moves the size little and cannot steer it.
     - minor
     - The depth is set after the first synthesis; if the size is still off, the plan's size is corrected.
     - first synthesis cell count per level in runs/
   * - R11
     - The kit's SRAM models OR each write into the old word and return unknown data after an idle cycle.
     - minor
     - Own simulation models behind the wrappers.
     - testbench data checks through the deinterleaver and the delay memory

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ingress carries no mark of the trellis-group start. If the first accepted symbol of a channel is not the
       first of a group, every group is cut late, the metrics go to the wrong steps, no trailer is ever found and the
       channel never locks.
     - serious
     - When a channel's search finds no trailer within one frame length and one group, the frame sync asks the
       decoder to drop one symbol of that channel ahead of both rails and the delay memory and to restart its
       contexts; five slips cover every phase.
     - run ``phases``, all five starting positions for both constellations
   * - S2
     - One corrupted trailer changes the control word; the mode change restarts the deinterleaver twice and about 215
       blocks are lost.
     - serious
     - A new supported control word takes effect only after it has arrived in three consecutive frames.
     - run ``modes``, one corrupted control word with no packet lost, and an intended change
   * - S3
     - The raw asynchronous reset gates the handshake outputs, which can then change inside a neighbour's setup window;
       a one-cycle reset reopens the gate before the synchronized reset reaches ``u_quad0``, so a symbol is accepted
       and lost.
     - serious
     - The ports are gated by ``port_open``, a register derived from the synchronized core reset that stays low four
       cycles past it; ``rst_n`` must be at least four cycles long.
     - run ``core_reset``; timing of the gated ports in ``func``
   * - S4
     - Back-to-back AHB writes change the master copy while the core samples it, and a second request during an
       outstanding one is lost.
     - serious
     - Settings leave ``hclk`` from a holding register that changes only when no handshake is outstanding; a write made
       meanwhile is remembered and the latest values are sent after the acknowledge.
     - run ``registers``, back-to-back writes and a write during a shadow load
   * - S5
     - The top's IR-drop analysis leaves out the partitions' current, so both levels can pass while the real drop inside
       a partition exceeds 3%.
     - serious
     - The top's analysis loads each partition's supply pins with its full current from the partition's own power
       analysis; the 2% share is kept.
     - static IR drop of the top in sign-off, with each partition's current taken from its own run

After the RTL freeze
--------------------

The row below came from the mutant analysis of the top (see "Mutants" in :doc:`verification`). The RTL is frozen, so
it records the finding without a change to the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clearing sweep after a core reset writes zero into every word of every bank, and no case uses it. Words
       are read before they are written again: the branch words of a channel's first passes and its pointer words
       in the second pass. What they hold only reaches the blocks that are discarded while the delay lines fill, and
       pointer lanes that are written before the third pass reads them or that no branch of the mode uses. Output
       blocks, the MPEG ring and the MPEG context are read only after they have been written. A restart of a channel
       in mid-traffic has no sweep and leaves the bank in the same state, and a channel waits for a frame start
       after every reset anyway.
     - minor
     - None in this design, since no requirement bounds the 2,048 cycles that the sweep takes after a core reset. A
       later design can drop it.
     - mutant ``bank_slice.sv:331`` (a sweep that writes a stale symbol) survives every run; the runs pass in the
       four-state simulator with the sweep's writes left out, so the banks start unknown

Counter clear (release 1.1)
---------------------------

The plan of :doc:`counter_clear` was reviewed from the requirements, the interface manual and the plan alone, before
the patch was written. The "Covered by" column names the testbench runs of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A channel's flag is set, and a second clear of that channel meets its next arrival. The plan says the arrival
       clears the flag and the write sets it, but not which wins. If the arrival wins, the counters take that
       transfer's increments, which hold events from before the second clear.
     - serious
     - The write takes precedence over the arrival, and the arrival's increments are cleared with the rest.
     - run ``workload``, repeated clears of one channel
   * - C2
     - The flag is set at the end of cycle k and the channel's transfer arrives in cycle k+1. A read in k+1 matches
       both "zero until the next transfer" and "the transfer's increments". The manual's older row allowed either the
       old or the new values in the arrival cycle, and no port shows an arrival.
     - moderate
     - An arrival is defined as the cycle at whose end the copy is written, and a read in that cycle returns the old
       values (zero here). The testbench checks bounds, since it cannot see the arrival.
     - runs ``workload`` and ``registers``, reads in the cycles after a clear
   * - C3
     - A clear as the first access after an AHB reset has its data phase stretched by wait states. If the flag were
       set in the first data phase cycle, the reset would drop it while the write ends with OKAY. The plan also
       relied on address phase registers without reset, which the manual's "every register resets synchronously"
       contradicts.
     - moderate
     - The flag is set only at the end of the final data phase cycle (``ahb_hreadyout`` high); the manual names the
       address phase registers as the exception to synchronous reset.
     - run ``ahb_reset``, a clear as the first access after a second reset: its wait states, OKAY and zero reads.
       After a reset the counters are zero, so a dropped clear there cannot be told apart at the ports
   * - C4
     - The plan's "give or take the events of the last 0.25 us" is one-sided: no event after the clear is lost, and at
       most one transfer's events from before it are counted.
     - minor
     - The bound is stated with the per-transfer limits of the manual.
     - run ``workload``, lower and upper bound on every read after a clear
   * - C5
     - With ``clk`` stopped and the core out of reset, no transfer arrives, so a flag stays set longer than the
       0.25 us that the plan gave as its limit.
     - minor
     - The manual states that the flag stays set, and the counters read zero, until the next arrival.
     - none (no run stops ``clk``); the outcome follows from the flag's description
   * - C6
     - A word write to 0x018 and a read of 0x018 in the next cycle: the manual's rule that such a read returns the
       written value contradicts "reads as zero", and the access table had no row for a write-only register.
     - minor
     - An access row for write-only registers; the read-after-write rule is limited to read-write registers.
     - run ``registers``, a read of 0x018 in the cycle after a write to it
   * - C7
     - The plan called the change an ECO but did not say how it is delivered, nor how the new flops join the scan
       chains, which changes the length of the ``hclk`` chain.
     - minor
     - Section "Delivery as an ECO" of :doc:`counter_clear`.
     - the ECO's sign-off configuration and its scan shift run

Spare cells (release 1.2)
-------------------------

The plan in "Spare cells" of :doc:`floorplan` was reviewed from the requirements and that section alone, by working
three fixes through it: an inversion missed in the register port, a missing enable on a partition's status path, and
a register stage at the far end of the bank spine. The "Covered by" column names the check or run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fix that adds a register puts an unscanned flop into service, since the spare flops stayed off the chains,
       and the test loses that register and its cone.
     - serious
     - The spare flops are scan flops on the chains, stitched by place with the other registers (``D`` tied low).
       A fix then changes only ``D`` and adds a load to ``QN``.
     - scan shift check through every chain of both levels; floorplan check (every scan flop on one chain)
   * - S2
     - At the top the spare flops took ``hclk`` within 90 um of the ``hclk`` port and ``clk`` elsewhere, so the
       ``clk`` logic near the register port had no ``clk`` spare flop within reach.
     - moderate
     - A group carries a flop on each clock that has registers in its bin, found by a trial global placement, so
       the groups among the register port's logic have an ``hclk`` and a ``clk`` flop.
     - the spare script's log (clocks of each group); the floorplan check counts the flops as one kind, so the
       reach per clock is not checked
   * - S3
     - Five of the nine kinds were x1, and a fix of two gates (a select, or a gate and its enable from afar) needs
       more than the 100 ps budget, which assumed one x2 gate.
     - moderate
     - Gates of drive x2 where the kit has them; the budget is stated for one gate, and a fix of two gates or with
       a distant input needs a spare ``buf`` at the far source and its own slack check.
     - the plan's spacing table; each later fix's own sign-off timing
   * - S4
     - The floorplan check measured distances from placed standard cells, of which the floorplan has none but taps.
     - moderate
     - The check runs on the detail-placed DEF of each level (``make check-floorplan``, ``make
       check-floorplan-top``).
     - ``make check-floorplan``, ``make check-floorplan-top``, and ``make check-floorplan-spares-bad`` failing on
       a placed partition without one kind and one group
   * - S5
     - One ``TIELO`` drove every tied input of a group (48 in the partition), behind ``dont_touch``, so repair could
       not split it and it could break the load limits.
     - moderate
     - Each tie cell drives at most 8 inputs; a group has as many tie cells as that needs.
     - sign-off's load and transition checks on both levels
   * - S6
     - ``SDFHx1`` has only ``QN`` and no reset, so an added register stage needs an inverter, a hold-or-load
       register two, and a top group had one.
     - moderate
     - Top groups carry two inverters; the plan names the reset of a spare register (a ``nor2`` ahead of ``D`` on
       the synchronized reset).
     - the plan's mix table
   * - S7
     - The spare flops are not ``dont_touch`` and their ``QN`` was open, so nothing but the absence of such a step
       kept a stage from removing them as unloaded.
     - moderate
     - On the chains each ``QN`` drives the next scan input, so no step removes a spare flop as unloaded.
     - floorplan check on the placed DEF; the spares counted in the final DEF in the run record
   * - S8
     - The top's count subtracted the partitions but not the 17 memories, so its count and area were overstated.
     - minor
     - The plan gives the counts that the script placed.
     - the run record of the spares
   * - S9
     - The partition's grid of 2 x 3 groups rests on its outline; a change of outline would leave bins without a
       group.
     - minor
     - The groups follow from the bins over the core, which the script derives from the rows.
     - floorplan check, largest gap per kind
   * - S10
     - A fix made "at the top" for one partition instance can only act at that partition's pins, since the four
       share one netlist.
     - minor
     - The plan states the limit.
     - none; it follows from the one netlist
   * - S11
     - A fix on a ``clk`` to ``hclk`` path placed after the launching flop feeds the synchronizer from logic, which
       the crossing check rejects.
     - minor
     - The plan requires such a fix to go ahead of the launching flop.
     - sign-off's crossing check on a later ECO

Metal fix (release 1.3)
-----------------------

The plan of the metal fix (:doc:`metal_fix`) was reviewed from the requirements, the interface manual, "Spare cells"
of :doc:`floorplan` and the plan alone, by working every register address, the gates, the bus and reset cases, the
delay arithmetic and the mask claims through it. The review found the decode right at every offset.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new term is not qualified by a transfer: after an ERROR of a write to 0x004, an IDLE in the second cycle
       that keeps ``haddr`` 0x004 and ``hwrite`` high sets the error register again, and so does a write to another
       slave with ``hsel`` low.
     - none in the design; the plan was unclear
     - A response needs ``phase_valid`` as well, the registered transfer, as for unmapped addresses since release
       1.0, so those cycles still answer OKAY. The plan now says so.
     - run ``registers`` (IDLE after an ERROR on a read-only address, ``hsel`` low); sign-off's equivalence of the
       fixed netlist with the patched RTL
   * - E2
     - The plan names no testbench change, so a bench written from the manual of release 1.2 fails on the fix, or
       leaves it untested.
     - serious
     - ``eco/tb.patch`` checks every read-only register, the unchanged ones, the two ERROR cycles, the transfer after
       them and the meeting cases of the change request.
     - runs ``registers``, ``ahb_reset`` and ``core_reset`` on the patched RTL; sign-off of the fix (bench, gatesim)
   * - E3
     - The delay figures leave out the wires inside the group and hold four spares to a budget stated for one; the
       old error path gains more than the 30 ps given.
     - minor
     - Each stage is held to 100 ps and the chain to its path's slack of about 1.1 ns; the figures are measured on
       the routed fix.
     - ``make metal-connections`` (SS and FF), sign-off timing of the fix
   * - E4
     - The interface manual still says that every word access to a mapped address completes with zero wait states.
     - minor
     - The manual describes release 1.3: a write to a read-only register takes the two ERROR cycles.
     - :doc:`interface`, "Register port"
   * - E5
     - Once the fix takes one spare of each kind from its group, cells of that bin lie farther from a free spare.
     - minor
     - None: the neighbouring groups lie 30 to 32 um away, inside the 40 um gap; the floorplan check on the fixed top
       names the spares in use.
     - ``make check-floorplan-metal``

Memory clock gates (release 2.0)
--------------------------------

The plan in "Memory clock gates" of :doc:`flow` was reviewed from the requirements, the specification's sections on
clocks and memories, and that section alone. The reviewer worked an enable from the far end of the bank spine at SS,
the first access after each reset and the clearing sweep, a read captured after the gate has closed, scan shift with
the gates held open, and hold at the macro pins at FF, and found no fault in them. The findings below concern the
power grid's load and the specification's wording.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top loads each partition with its own run's power, which falls from 15.9 to 8.3 mW. With the SRAMs' clock
       power gone, the partition's SRAMs would seem to carry well under the 1 mW each that the specification assumes
       for the drop, so the top's drop would be optimistic.
     - none in the design; the plan was unclear
     - The partition's sign-off power adds 1 mW for each SRAM to the views' own figure, so each partition still loads
       the top with 3 mW of SRAM current. The plan and the specification now say so.
     - sign-off power and IR of both levels; ``make ir-split``
   * - G2
     - The specification says that every clock-gate wrapper runs its clock while its local reset is asserted, so a
       bench written from it expects the 30 memory gates open during reset, where their reset input is tied low.
     - minor
     - The sentence now names the gates of register groups; the memory gates follow the access alone.
     - :doc:`specification`, "Clocks, modes and resets"
   * - G3
     - The specification says that the top's tree balances the banks with its flops, while the plan measures them
       66 to 78 ps later at SS, which their hold and read paths must absorb.
     - minor
     - The specification states the banks' later clock, as in release 1.3, and what it costs.
     - ``make macro-clocks-top``; sign-off timing of the top
   * - G4
     - "Leaves the timing at the ports of the wrapper unchanged" is false for the chip enable, which is now captured
       at the gate's clock pin, about 70 ps ahead of the macro pin at the top.
     - minor
     - The specification says that only the latency is unchanged and where the enable is timed.
     - ``make macro-clocks-top`` (enable setup at every gate)

Register clock gates (release 2.1)
----------------------------------

The plan in "Register clock gates" of :doc:`flow` was reviewed from the requirements, the specification's sections on
clocks, resets, test and power, the plan and the memory plan before it, and the RTL. The reviewer worked late enables
at SS (add-compare-select, best state, bank planner, RS arbiter and output queue), a channel restart, a counter clear
and the clearing sweep behind closed gates, the first cycle after each reset and each reset alone in mid-traffic, a
mode change and a sync loss, scan shift and capture, hold at FF and the port registers' skew.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset alone, between a status take and its ``hclk`` capture: the status holding register's gate took the core reset as a reset term, so the register, which has no reset, loaded on every edge of the reset while ``hclk`` read it without a synchronizer.
     - serious
     - The gate of a group without a reset takes no reset term (``u_hold_gate`` in ``status_sync``); the specification says so.
     - By the RTL: ``take`` is low while ``core_reset`` is high, so the register holds. The bench's ``core_reset`` run passes, but no run was shown to reach that window.
   * - H2
     - ``out_ready`` reaches gated registers with no register between: the egress FIFO's fill count takes it as data and its pointers' and entries' gates as enable; the status copy words reach ``ahb_hrdata`` through the read multiplexer. The plan said port registers stay free.
     - major
     - The plan defines the port registers that stay free and names the two gated groups on port paths, whose registers the port-skew check includes in the egress and AHB groups.
     - ``make port-skew-top``; ``make clock-gates-top`` (enable slack from ``out_ready``)
   * - H3
     - The free pin registers sit before the mean arrival, which the gated registers set; the partition's figure and the ingress slack were missing, and the top's unbounded tree had no reason.
     - major
     - The plan gives the pin registers' offset and the ingress slack of the final runs, the rebudget of the ingress from flat timing, and why the top keeps the builder's default.
     - sign-off ``clocks`` and ``slack`` of both levels; ``make flat-timing``
   * - H4
     - The memory plan still said the read-capture register stays on the free clock; the read multiplexer, the bank planner and the add-compare-select loop had no slack after gating.
     - minor
     - Memory plan corrected; the clock gate report prints the worst slack into those register groups.
     - ``make clock-gates-quad``, ``clock-gates-top`` (watch lines)
   * - H5
     - The MPEG sync's fetch gates take the ring's ready from the spine and back; the table gave a different gate.
     - minor
     - The table gives each unit's worst gate from the report, which times every gate.
     - ``make clock-gates-top``
   * - H6
     - The specification said every restart and counter clear is in the enable; the path-metric banks and the status copies are masked by a flag instead.
     - minor
     - The specification names the two masked groups.
     - runs ``phases``, ``sync_loss``, ``registers`` (counter clear)
   * - H7
     - The specification's table of free registers was a placeholder.
     - minor
     - Table filled from the final netlists.
     - ``make free-registers-quad``, ``free-registers-top`` and the bad input
   * - H8
     - Shift-mode hold between gated and free leaves, chain order and the memory gates held open in shift were not described.
     - minor
     - The plan gives the shift hold at FF; the specification says why random SRAM accesses in shift are harmless.
     - sign-off ``slack`` (shift, FF); ``make scan-shift-quad``, ``scan-shift-top``
   * - H9
     - No hold figures between gated and free leaves at FF.
     - minor
     - The plan gives the worst hold at FF in both modes and the hold buffers before and after.
     - sign-off ``slack`` (FF)
   * - H10
     - The width rule's sentence on groups enabled in more than nine cycles of ten contradicted its own derivation.
     - wording
     - Sentence replaced: such groups may lose up to 0.4 uW on their gate, and were not singled out.
     - none
   * - H11
     - The expected saving did not reconcile with the table's counts.
     - wording
     - Counts of registers moved and gated given separately.
     - none
   * - H12
     - Three pairs of gates with the same enable stand apart.
     - wording
     - The specification says that gates with different reset terms stay apart.
     - none
   * - H13
     - Figures without run or corner.
     - wording
     - Each figure names its run and corner.
     - none
   * - H14
     - The unit table's ingress counts differ from the RTL's bits.
     - wording
     - The table counts the final netlists, where synthesis has removed constant bits.
     - ``make free-registers-quad``
   * - H15
     - Found by the top's reset X-check, not by the reviewer. Both resets released at their minimum lengths: the core
       leaves reset about 7 ns after power-up, before the AHB side's own reset has reached its registers (three
       ``hclk`` cycles through its synchronizer), so the settings request seen by the core is still unknown. The core's
       settings copies, now behind their gate, load unknown values in the four-state simulation, and an unknown
       restart then makes the ingress's occupancy assertion fail. In hardware the gate loads whatever the multiplexer
       would have loaded, so release 2.0 had the same window, hidden by the simulator's reading of an unknown select.
     - major
     - Since release 2.3 the internal core reset lasts at least 16 ``clk`` cycles (see J5), so with both resets at
       their minimum lengths the AHB side's reset reaches its registers while the core is still in reset, and the
       request that the core copies is known. The integration notes still give the reset order that keeps the core
       in reset until then for any ``hclk`` frequency.
     - ``make reset-xcheck-top`` passes (0 unknown outputs in 500 cycles); it failed on release 2.2 with 2,500


Handshakes after a core reset (release 2.2)
-------------------------------------------

The first four rows are faults of release 2.1, each worked through its RTL and the first, third and fourth also seen
at the ports in simulation. The mends of release 2.2 were then reviewed from the requirements and the plan alone (the
specification's "Clocks, modes and resets" and the interface manual's "Clocks and resets"). The reviewer worked resets
of either domain and of both in several orders and lengths, clock ratios from 400 MHz down to 100 MHz, writes before,
during and after a core reset, a core reset during the wait for the settings, and synchronizer bits of one edge that
reach ``hclk`` a cycle apart, in unit simulations of the three handshake modules with synchronizer models that resolve
a bit a cycle late or at random near the edge.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A constellation change with the channel left enabled, the bank's commutator at branch 0 in the same mode: the bank restarts only on a frame start with another mode or off branch 0, so it keeps the old stream's delay lines and block count. Between 5 blocks and every block of the new stream are uncorrectable.
     - critical
     - The bank and the MPEG sync see the channel's enable low for 16 cycles after its 256-QAM bit changes (``constellation_restart``), so both restart as at an enable. A simulation assertion checks that no symbol of the old stream reaches the top after the eighth of those cycles.
     - The ``mode_change`` run ends with a constellation change on channels 1 and 10, stopped at branch 0 on a block boundary and 48 symbols into a block; release 2.1 fails it at the status read, and without that read on a flagged packet. The assertion ran in every bench run.
   * - J2
     - A core reset after an odd number of loads, with the acknowledge and the settings-loaded bits reaching ``hclk`` a cycle apart: ``hclk`` toggles its request back to the value that the reset cleared, the core never sees a request, and ``in_ready`` stays low for good.
     - critical
     - The core acknowledges every request unloaded while in reset and asks for its settings through one flag afterwards; ``hclk`` answers once the acknowledge has been seen for a cycle, and only that answer opens ``in_ready``.
     - ``make crossing-settings``: a unit simulation in which each synchronizer bit takes two or three edges; it passes, and fails on release 2.1's copy (``crossing-settings-bad``).
   * - J3
     - Settings written while the core is in reset: the core loads the values of the moment its reset began, ``in_ready`` rises, and the written values follow nine cycles later, so a stream offered at once starts off its group phase.
     - major
     - As J2: the answer to the core's request carries the master copy of the moment after the reset.
     - The ``core_reset`` run (writes 20 cycles into a core reset, streams started 0 to 3 edges after ``in_ready`` rises) and ``qam64_mixed`` (writes between the releases of ``hresetn`` and ``rst_n``); both fail on release 2.1.
   * - J4
     - A legal core reset of four to eight cycles in traffic: the bank-write check looks six cycles back but is disabled only during the reset, so it fires on a symbol that the reset cleared.
     - major
     - The check is not judged for a symbol with a core reset in the six cycles after it.
     - The ``core_reset`` run's three core resets of 5 to 8 cycles in traffic; release 2.1 with only the settings mend stops at the check.
   * - J5
     - A core reset alone of two to four ``hclk`` cycles during status traffic: a transfer launched at the reset's first edge toggles the request for one cycle; its acknowledge can reach the core after the reset has ended and is taken as the answer to the first new transfer, so the holding register changes while ``hclk`` captures it and transfers are counted twice or lost.
     - major
     - The internal core reset stays high 13 cycles after the synchronized ``rst_n`` rises, so the shortest lasts 16 ``clk`` cycles, six ``hclk`` cycles at 400 MHz, which drains every edge in flight.
     - ``make crossing-status``, whose core resets last at least 16 cycles, the shortest internal core reset. The status transfer itself is unchanged and still fails with the 5-cycle resets of release 2.2's check.
   * - J6
     - A second core reset of two to three ``hclk`` cycles while ``hclk`` still sees the settings flag of the first: a write made in the second reset is sent as the answer before the flag falls, reaches the core after the reset and opens ``in_ready`` with values that the next write changes seven cycles later.
     - major
     - As J5. A second pulse that begins while the first internal reset is still high extends it, and a later one gives a reset of its own of at least 16 cycles, during which the stale request is acknowledged without a load.
     - The ``core_reset`` run's second short resets (two to three ``hclk`` cycles, one to four edges after the first ``rst_n`` rises, with the settings written around them); release 2.2 fails it.
   * - J7
     - An AHB reset alone while a settings request is outstanding rewrites the holding register 38 ps before the ``clk`` edge that loads it, so the core can load a mix until the push after the reset.
     - minor
     - None in release 2.2: it changes the AHB reset's push, which the mends of this release do not touch. Listed as an open finding.
     - Unit simulation of the review only.
   * - J8
     - STATUS read at a core reset shows CORE_RESET high with SETTINGS_PENDING still low for one or two ``hclk`` cycles.
     - minor
     - The interface manual's STATUS table states the lag.
     - The STATUS table; no bench check.
   * - J9
     - The specification said that the partitions' reset registers follow ``core_reset`` by one cycle and that transfers in two cycles before it are taken; there are two registers and four edges.
     - minor
     - The sentences say two registers and four edges.
     - The reset table of the interface manual.

Probes of release 2.3
---------------------

Found while testbench runs were tuned, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The deinterleaver's simulation check that a block read starts only on a channel with a ready block fired on a
       legal input: a channel's last block of one interleave mode completes and its next symbol, a frame start with
       another mode, restarts it two cycles later, while the RS arbiter, which grants from ``block_ready`` as it was
       two cycles earlier, turns to that channel. The read then takes the block that was oldest at the restart, as a
       read in progress does, and one more correct block of the old stream leaves. Nothing is wrong at the ports. With
       the ``mode_change`` run's gap varied from 72 to 82% over seeds 1 to 6 the check fired in 26 of 48 runs, and each
       run passed its port checks.
     - minor (check)
     - The check requires the channel's flag two cycles before the read and, where the flag has fallen since, a restart
       or stop of the channel in between. The deinterleaver manual states the late read. The stop case (a disable
       right after a block completes) was reasoned, not simulated.
     - The planted fault ``arbiter_grant_unready.patch`` (grants without a ready block) fails the testbench at the check.
