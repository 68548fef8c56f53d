Traceback depth
===============

``TRACEBACK_DEPTH`` is set to 64, the accepted value that comes nearest the planned size of the partition. At 64 the
testbench failed one run. The same analysis found a fault at the other end of the range, at 32, and the ingress now
limits the symbols of a channel so that every depth from 32 to 64 is served.

Depth 64: the ``ahb_reset`` window
----------------------------------

With the depth at 64 and no other change, ten of the eleven runs passed and ``ahb_reset`` failed:

.. code-block:: text

   cycle 20000: 4957 symbols in, 0 bytes out, 0 packets checked
   ERROR at 31263.9 ns: the core stopped taking symbols during the ahb reset
   BENCH FAIL

The run offers the three channels of the short case (0, 5 and 15, one in each of three partitions) as fast as
``in_ready`` allows, far above their symbol rate. At 64 the window of a block is 120 symbols, so a channel's delay
region is full 8 symbols after each window is complete. The FIFO head then waits until the traceback (about 122
cycles) and the eight groups of the channel's oldest block are done. In this run that gave a stall of 314 to 324
cycles in every 536 to 544, in all three partitions at once, from the first block to the end. The AHB reset fell
about 115 cycles into one of them, and its 16 ``hclk`` cycles (40 ``clk`` cycles) ended before the stall did. The
stall began before the AHB reset and is that of the delay region, as intended for a channel offered faster than its
blocks leave. It is bounded, since a full region always holds a complete window
(120 of 128 symbols) and is released when its oldest block has left. At 48 the same run has stalls of up to 189
cycles, and its 40-cycle window fell between them.

The specification now gives the bound: a full region holds ``in_ready`` low for at most 1,500 cycles while the egress
takes every byte, four blocks of about 350 cycles each at 256-QAM, one of each channel of the partition. The
``ahb_reset`` run holds ``hresetn`` low after its 16 ``hclk`` cycles until a symbol is taken, up to that bound, and
fails if none is. The planted fault ``tests/faults/ahb_reset_holds_ingress.patch``, in which the AHB reset holds the
ingress, fails it at the end of that bound (sign-off's faults check, both planted faults caught):

.. code-block:: text

   ERROR at 32763.5 ns: the core stopped taking symbols during the ahb reset

The longest stretches with a symbol offered and ``in_ready`` low while ``in_hold`` stayed low, in cycles, before the
fix:

.. list-table::
   :header-rows: 1

   * - Run
     - Depth 32
     - Depth 48
     - Depth 64
   * - ``workload``
     - assertion failed (594 after the fix)
     - 800
     - 902
   * - ``ahb_reset``
     - 135
     - 189
     - 324
   * - ``ingress_stall``
     - 151
     - 214
     - 343

Longer stretches in ``rs_errors`` and ``egress_stall`` come with ``in_hold`` high, from the deinterleaver or the
settings loads.

Depth 32: a lost traceback
--------------------------

At 32 the window of a block is 80 symbols and that of the next block is complete at 120, within the region of 128.
The traceback engine keeps one waiting block a channel, so when the engine is busy with the blocks of the other
channels a second window can complete while the first block still waits. In the ``workload`` run this happened in
``u_quad0``:

.. code-block:: text

   [8128.0 ns] %Error: traceback.sv:250: Assertion failed in gunnel_fec_tb.dut.u_quad0.u_traceback: 'assert' failed.

The existing assertion in the traceback (no window completes for a channel that is still waiting) caught it. The
ingress now issues a symbol only while the region count is below an issue limit: 128, or, where the next block's
window lies within the region, one less than the symbols up to it, which is 119 at 32 and 124 at 36. From 40 up the
limit is 128 and the logic is the same as before. The region assertion of the ingress checks the count against the
same limit.

Runs
----

The bench check of sign-off (``--only lock,design,bench``, Verilator, four runs at a time) with the fix:

.. list-table::
   :header-rows: 1

   * - Depth
     - Runs passed
     - Bench check
     - ``workload`` cycles
     - Sustained rate
   * - 32
     - 11 of 11
     - 56 s
     - 102,575
     - 531.6 Msym/s
   * - 48
     - 11 of 11
     - 56 s
     - 112,303
     - 482.1 Msym/s
   * - 64
     - 11 of 11
     - 59 s
     - 134,319
     - 387.7 Msym/s

At 48 every run took the same number of cycles as in run t29, so the change is inert there. At 64 ``ahb_reset`` took
73,114 cycles against 60,439 at 48. The runs took 53 s of CPU at 64 against 46 s at 48, over the 40 s that sign-off
asks for gate-level and mutant runs.

Not checked here: the four-state simulator, gate-level runs, coverage and mutants at 64, and the latency figures of
the trellis decoder's manual, which were measured at 48. The 1,500-cycle bound is derived, not reached by any run.
