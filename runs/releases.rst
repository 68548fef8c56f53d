Releases
========

A release is named by the commit that carries it and, where they differ, by the commit of its build inputs (RTL,
constraints, flow settings and scripts), from which its layouts and figures come. The repository carries no tags.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Release
     - Commit
     - Build inputs
     - State
   * - 1.0
     - 0fd7aaf
     - ca8e90e
     - ``fec_quad`` SIGNOFF PASS (q11, release run passed); ``gunnel_fec`` SIGNOFF OPEN on the mutants, 25 of 30
       caught against 26 (t36). Not signed off. Record: :doc:`closing_signoff`.
