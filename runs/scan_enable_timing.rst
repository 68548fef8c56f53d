Scan enable timed in the shift mode
===================================

Both sign-off modes held ``scan_en`` by case analysis (0 in function, 1 in shift), and the flow's constraints leave
it out of setup, so the distribution from the ``scan_en`` port to about 21,800 scan flops and to the clock gates'
test pins was timed at sign-off for neither setup nor hold. A tester switches it between shift and capture on the
shift clock. The shift mode files of both levels now leave it a data input, with the shift mode's input delays
(3.0 ns latest, 5 ps earliest, against the mean clock arrival, at the top on both clocks). The function mode still
holds it at 0, and the layout flow is unchanged.

The timing check alone ran on the closing build (commit ca8e90e's layouts) with the new shift files, and flat timing
ran in shift mode at SS and FF with the same netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Scope
     - Endpoints from ``scan_en``
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Sign-off timing check
   * - ``fec_quad``
     - 4,065
     - +5,606.6
     - +32.6
     - PASS, 36 of 36 slack items, electrical 13 of 13
   * - ``gunnel_fec``
     - 5,731
     - +4,908.6
     - +94.3
     - PASS, 36 of 36 slack items, electrical 13 of 13
   * - flat, scan port group of the partitions
     -
     - +3,753.6 (``u_quad1``)
     - +37.8 (``u_quad1``)
     -

Flat timing in shift mode is otherwise unchanged: setup +3,753.6 ps at SS (the scan group now holds the enable's
paths; it was +6,116.3 ps), hold +36.0 ps at SS and +9.2 ps at FF, as before. The enable reaches the flops about
1.5 ns after the port at SS in the partition and about 2.0 ns at the top, clock latency included, far inside the
shift period of 10 ns and far outside the core period, which is why no at-speed capture mode is claimed.

The partition's timing views are written from the flow's constraints, which keep the enable out of setup, so the
top's own sign-off times the enable's hold at the partitions' pins but not its setup. Flat timing covers it.
Nothing in the layout needed a change, and the hand-off constraints of the shift mode follow the new mode files.
