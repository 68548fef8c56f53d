Short core resets and the top's margins
=======================================

Release 2.3 mends the settings that a second short core reset let reach the core after ``in_ready`` had risen, and
takes back the three sign-off results that release 2.2 gave up: flat timing, the top's port-register skew and the
top's mutants. The partition's RTL and layout are those of release 2.2. The figures of the release come from the clean
sign-off run of its build inputs (runs q26 and t71, see Results).

Second short core reset
-----------------------

After a first core reset the core raises ``load_wanted``. When ``rst_n`` fell again one to four edges after it rose,
for two to three ``hclk`` cycles, ``hclk`` still saw the flag for up to three cycles and sent a load marked as the
answer. With so short a second reset that load arrived after the reset had ended, set ``settings_loaded`` and opened
``in_ready``, while the writes made after its launch waited for its acknowledge. The status transfer had the same
cause (finding J5): a request toggled in the reset's first cycle left an acknowledge in flight that a reset of two to
five ``hclk`` cycles did not outlast. The review of release 2.2 had found that six ``hclk`` cycles drain every edge in
flight.

The internal core reset now stays high 13 cycles after the synchronized ``rst_n`` rises (a 4-bit count in
``reset_control``), so the shortest lasts 16 ``clk`` cycles, six ``hclk`` cycles at 400 MHz, and a pulse that begins
within it extends it. In the failing case the two pulses become one internal reset, and a later second pulse gives a
reset of its own during which the stale request is acknowledged without a load. The reset table moves by 13 edges
(the internal reset falls at the 16th edge after ``rst_n`` rises, ``in_ready`` can rise at the 27th to 29th), and the
testbench checks that ``in_ready`` rises at the 27th to 29th edge after every core reset. A pulse of ``rst_n`` must
last four ``clk`` cycles and, with the added cycles, six ``hclk`` cycles; the three documents state it.

The ``core_reset`` run adds four pairs of pulses, with first pulses of 5 to 7 cycles, gaps of 1 to 4 edges, second
pulses of 5 to 7 ns and the two writes of the settings completing around the end of the second. With release 2.2's
reset control (and the bench's limits for ``in_ready`` put back to 14 to 16 edges) it fails in the first pair::

    channel 3: not frame locked 1308 symbols into its stream after core resets of 5 and 5 cycles 1 edges apart

With the committed limits release 2.2's reset control fails at once (``in_ready high at edge 21 after rst_n rose,
before edge 27``). On release 2.3 the run passes (148,056 cycles, 132,514 before). ``make crossing-status``, whose core
resets now last 16 to 35 cycles, passes, and ``make crossing-status-bad`` runs the same bench with resets of 5 to 24
cycles and fails (trial 5, a counter one event short). Release 2.1's status transfer, the former bad input, passes
with resets of 16 cycles, so it is no bad input any longer. The top's four-state reset check passes as well (0
unknown outputs in 500 cycles, 2,500 on release 2.2), because the core now leaves reset after the AHB side's reset has
reached its registers (finding H15).

Testbench and mutants
---------------------

``mode_change`` offers its stream on channels 11 and 13, with gaps in 80% of the cycles (88% before), and then catches
the control filter of channel 11 that never takes a new control word (``control_filter.sv:40``, status ``00000043``),
which release 2.2's draw had as a survivor. The other two new survivors of release 2.2 were examined: neither
``symbol_packer.sv:46`` nor ``constellation_restart.sv:59`` changes anything that the ports show (verification manual,
"Mutants"). Longer gaps in ``mode_change`` then made the deinterleaver's check of block reads fire on a legal input
(finding K1): the check was too strict, the design reads the oldest block as at a read in progress, and the check now
follows the arbiter's two cycles. A planted fault that grants channels without a ready block fails it.

Layout of the top
-----------------

The new RTL on release 2.2's flow (t67) missed the top's sign-off setup by 6.1 ps on the ingress into ``u_quad2``,
although flat timing met with +3.5 ps. Two changes went into the next run. The repairs from the tree on ask the
ingress for 6 ps more than its budget (``INGRESS_MARGIN``), since flat timing and the top count the ingress from
different means. And each scan chain end of ``clk`` that arrives more than ``SCAN_END_TOLERANCE`` before the
partitions' estimate takes a delay stage ahead of its clock pin. With a tolerance of 10 ps (t68) three of the six ends
took one and the scan group spread 29.7 ps, with 5 ps (t69) all six did and it spread 13.7 ps. A margin of 10 ps (t70)
gave no more flat setup and was not kept.

.. list-table:: The top's layout runs (ps; sign-off setup at SS and hold at FF, flat func SS setup and FF hold, port
   groups at SS)
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Global route
     - Sign-off setup / hold
     - Flat setup / hold
     - Ingress / scan group
   * - t66
     - release 2.2
     - +1.2
     - -13.3
     - +9.2 / +10.4
     - -0.8 / +8.9
     - 28.3 / 35.0
   * - t67
     - longer core reset, release 2.2's flow
     - +8.2
     - -22.3
     - -6.1 / +8.7
     - +3.5 / +8.6
     - 13.8 / 18.9
   * - t68
     - ingress margin 6 ps, scan end tolerance 10 ps
     - +8.1
     - -12.2
     - +6.3 / +8.4
     - +7.1 / not run
     - 25.7 / 29.7
   * - t69
     - scan end tolerance 5 ps
     - +1.1
     - -9.1
     - +5.6 / +8.7
     - +6.8 / +8.9
     - 24.5 / 13.7
   * - t70
     - ingress margin 10 ps
     - +6.4
     - -15.1
     - +4.6 / +8.9
     - +6.4 / +8.8
     - 26.0 / 12.2

t69's layout took the sign-off command's layout checks (18 pass: size, structure, placement, equivalence, electrical,
crossings, RTL, grid, macros, exceptions, constraints, clocks, SDC, LVS, power, routing, IR and DRC), and the commit
of its flow rebuilt it byte for byte from synthesis.

Results
-------

One make signoff SIGNOFF_ARGS=--record THREADS=4 of commit 9f26519 from a fresh clone (runs q26 and t71): fec_quad
SIGNOFF PASS (28 checks, 6.53 mW, final DEF equal to q25's); gunnel_fec SIGNOFF PASS (30 checks, mutants 27 of 30 and
19 of 20, 90.65 mW, setup +5.6 ps, hold +8.7 ps, final DEF equal to t69's). Flat timing +6.8 ps setup at func SS, +8.9
ps hold at FF; port groups 13.7 ps (scan) and 24.5 ps (ingress) at SS. Own checks 35 of 38; the top's floorplan check
fails on spare_g34 (40.0 um, listed), and the free-register check failed until the specification listed
stretch_count (re-run alone, passes).

What failed or went unchecked
-----------------------------

- Flat timing and the top's own count still differ by up to 12 ps on the ingress, in either direction between runs
  (t67 and t69); the margin covers the gap seen, not a bound on it.
- The ingress port group spreads 24.5 ps against 30 (``port_open`` against the east partitions), less room than the
  scan group now has.
- K1's stop case was reasoned, not simulated, and no formal proof was run for the two survivors called uncatchable.
- The testbench's runs take about 300 CPU seconds, against the 40 that sign-off asks for.
