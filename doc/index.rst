PRAIA-LL documents
==================

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - *PRAIA-LL specification*
     - structure, receive and transmit paths, clocks, resets, stop and
       restart, floorplan, test and budgets
   * - *PRAIA-LL interface*
     - ports, registers and the behaviour seen at them
   * - *PRAIA-LL constraints*
     - timing constraints by mode, clock and interface
   * - *PRAIA-LL control ring*
     - ring messages between the top and the partitions
   * - *PRAIA-LL design review*
     - review findings, their fixes and covering tests
