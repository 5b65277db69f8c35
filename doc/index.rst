PRAIA-LL documents
==================

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - *PRAIA-LL specification*
     - structure, receive and transmit paths, clocks and the clock trees as
       built, resets, stop and restart, floorplan and power grid, scan, test
       and protocol models, budgets with the measured figures of the run
       records, sign-off figures of both levels
   * - *PRAIA-LL interface*
     - ports, registers and the behaviour seen at them, connection rules and
       the router's obligations
   * - *PRAIA-LL timing constraints*
     - timing constraints by mode, clock and interface
   * - *Control ring*
     - ring messages between the top and the partitions
   * - *PRAIA-LL resets, stop and restart*
     - each reset with its source, release, minimum length and effect at the
       ports, the stop order and handshake, forced stop, restart, software
       disable, and reset timing in both modes
   * - *PRAIA-LL integration*
     - outline, pins, power hookup and IR drop shares, clock arrival and the
       references of the port budgets, test pins and scan chains, timing
       views, corners and constraints, and what is not signed off
   * - *PRAIA-LL design review*
     - review findings, their fixes, covering tests and status
