Sustained ingress
=================

The trellis decoder manual gave a sustained ingress of one symbol every 3.5 cycles for four channels interleaved and
one every 5.5 cycles for one channel. Its own section on the delay region gave a stall of about 320 cycles in every
540 for a channel offered faster than its blocks leave, which is one symbol every 13.5 cycles, and its latency figures
were those of a traceback depth of 48. Run ingress_throughput measured the figures on the RTL of release 2.2
(c3cf1e4) with the bench of commit 8b391cf, and the manual now gives them ("Latency and throughput" in
:doc:`../doc/trellis_decoder`). The requirement, one symbol every 46 cycles a partition, is met at every
constellation and channel count.

Bench
-----

``make throughput`` runs ``tests/checks/throughput_tb.sv`` in the simulator, five runs of about 25 s each. The bench
drives the top's ports only. It takes the streams of the project's cases (``CASE:CHANNEL``), every one of them in mode
(8, 16) and starting at a trellis group, and places them on the channels of partition 0 from channel 0 on. After both
resets and the settings load, a symbol is on offer in every cycle, the streams in turn, and ``out_ready`` stays high.
The rate counts the symbols taken over 30,000 cycles after 10,000 of warm-up. Every channel must read frame-locked in
FRAME_LOCKED when the window opens, and no stream may run out before it closes. A run fails at over 46 cycles a
symbol. A probe module beside the bench reads partition 0's group interface and traceback engine to give the
timeline of each block behind the figures. The paced run offers one symbol every 60 cycles, so that the latency from
the symbol that completes a window to the block's first group is taken with the pipeline idle.

.. code-block:: text

   throughput: 2230 symbols in 30000 cycles after 10000 of warm-up, 13.45 cycles a symbol
   timing: partition 0, 56 blocks, one every 537.1 cycles, traceback 122.0 cycles, first to last group 263.6 cycles
   timing: release of a block to the next traceback of its channel 187.0 cycles
   throughput: 3085 symbols in 30000 cycles after 10000 of warm-up, 9.72 cycles a symbol
   timing: partition 0, 80 blocks, one every 378.3 cycles, traceback 251.1 cycles, first to last group 292.2 cycles
   timing: offer of a window's last symbol to its block's first group 145.0 cycles (145 to 145, 13 blocks)

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Streams
     - Manual before
     - Measured
     - Block period (cycles)
   * - ``qam256_one``
     - ``workload:1``
     - one symbol every 5.5 cycles
     - one every 13.45 cycles
     - 537
   * - ``qam256_four``
     - ``workload:1,3,5,7``
     - one symbol every 3.5 cycles
     - one every 9.72 cycles
     - 378
   * - ``qam64_one``
     - ``qam64_mixed:0``
     - not given
     - one every 11.67 cycles
     - 464
   * - ``qam64_four``
     - ``qam64_mixed:0``, ``qam64_mixed:8``, ``phases:0``, ``rs_errors:10``
     - not given
     - one every 7.21 cycles
     - 287
   * - ``qam256_paced``, latency to the first group
     - ``workload:1``
     - 125 cycles, traceback about 85
     - 145 cycles, traceback 122
     - 2,400

A single channel spends each block on the refill of its region (187 cycles for 32 symbols), the traceback (122) and
the groups of its oldest block, which leave at one RS symbol every eight cycles (about 228 cycles at 256-QAM and 155
at 64-QAM). The FIFO head waited on the full region in 17,525 of the 30,000 cycles at 256-QAM, about 314 cycles of
each block, which is the stall that the record of run q9 gives (:doc:`traceback_depth`).

With four channels the framer holds one group at a time, so the blocks leave one after another at the pace of their
own channel, and the groups of a block took 292 cycles at 256-QAM and 192 at 64-QAM. Every region is full, and the
FIFO head, whose channel's region is full, holds the symbols of the other channels. Their next windows complete late,
so the traceback engine finished the kept steps of each block 251 cycles after picking it, against 122 for one channel,
and the framer waited about 85 cycles a block at 256-QAM and 95 at 64-QAM. The figure depends on the order of the
offer. A copy of the bench that drew the next channel at random gave 9.48 cycles a symbol at 256-QAM.

The wait of a group for later symbols follows from the window at a depth of 64: block b is decoded once symbol
40b + 119 is issued, which is 115 symbols after the last symbol of group 0 and 80 after that of group 7.

``make throughput-bad`` offers ``phases:1``, a stream that needs a slip before it locks, and fails as it should:

.. code-block:: text

   throughput: FAIL channel 0 (phases:1) is not frame locked at the start of the window

Not checked
-----------

The figures are those of partition 0 alone, with the other partitions idle, in the four-state simulator. Other
partitions, other offer orders than the one above, other modes and the gate-level netlist were not run. No packet
content is compared, only that each packet begins with 0x47. In the four-channel runs the window closes before the
first packets leave, so those runs show the rate of the partition and not that of the whole chain. The row "first to
last group of a block" (42 cycles without backpressure) was not measured, since a locked framer always applies
backpressure.
