Runs
====

Each row is one run of a flow stage or of the testbench that decided
something. Figures are at the SS corner in the ``func`` mode with scan flops,
clock gates, 5% OCV and the specified uncertainty, with ideal clocks before the
clock tree. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``slice-1``
     - ``afu_slice``
     - detailed placement
     - -144.6
     - -140,358
     - not repaired
     - 0 (trial global route)
     - not run
     - 27,446 cells, 5,830 um2 synthesized
   * - ``slice-2``
     - ``afu_slice``
     - detailed placement
     - +9.2 (-74.7 at trial global route)
     - 0 (-521.6)
     - -9.5 at FF, not repaired
     - 0 (trial global route)
     - not run
     - 27,624 cells synthesized, 57.3% utilization
   * - ``top-1``
     - ``afu_top``
     - placement on a provisional slice abstract
     - -551.8
     - -390,535
     - +4.2 (ideal clocks)
     - not run
     - not run
     - about 31,000 cells, die 354.7 x 428.2 um

Records
-------

``slice-1.rst``, ``slice-2.rst``
   First placement of the slice, and the port and reset fixes that met setup
   at placement.

``bench-1.rst``
   First testbench runs against the RTL: latency misses and the workload's
   throughput.
