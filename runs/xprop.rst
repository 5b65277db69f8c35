Control outputs from x after reset
==================================

The four-state test starts the RTL of ``praia_ll``, the RTL of
``praia_quad`` or a netlist of ``praia_quad`` with every register and memory
at x. It holds ``core_rst_n`` and ``hresetn`` low for 3 cycles of their
clocks, releases each on its clock's edge, and runs ``core_clk`` (6.666 ns),
``hclk`` (10 ns) and every rx clock at its own phase. Lock is low through
reset and rises 104 core cycles after the release, one phy every 4 cycles.
The memories are the kit's models, and the clock gate and clock mux cells the
kit's cell models.

All inputs stay idle: no AHB transfer (``ahb_htrans`` IDLE, ``ahb_hready``
high), no credit, no transmit dwords or events, no OPEN response, and
``test_mode``, ``scan_en`` and ``scan_clk`` at 0. The partition alone gets
ring inputs as the top and the east column leave them: empty slots whose
owners turn 0 to 3, and two START messages at 8 and 12 cycles after reset.

From 4 core cycles after the release every control output is sampled for 600
core cycles, half a cycle after its launching edge, and must be 0 or 1.

.. list-table:: Outputs treated as control
   :header-rows: 1

   * - Output
     - Reason
   * - ``phy_tx_valid``, ``phy_enable``
     - the PHY takes a dword or enables its link on them
   * - ``rtr_rx_valid``, ``rtr_rx_event``, ``rtr_rx_backlog``
     - the router counts credit, events and backlog on them in every cycle;
       ``rtr_rx_event`` has no valid of its own, 0 is none
   * - ``rtr_tx_credit``
     - each pulse is a credit to the router
   * - ``opn_req_valid``
     - a request on the OPEN bus
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - the bus reads them in every cycle, transfer or not
   * - ``irq``
     - level interrupt
   * - ``ring_east_out``, ``ring_west_out``: ``valid`` and ``owner``
     - a neighbour acts on ``valid`` in every cycle, and fills an empty slot
       by its ``owner``

The data outputs (``phy_tx_data``, ``phy_tx_k``, ``rtr_rx_data``,
``rtr_rx_k``, the ``opn_req`` fields, ``ahb_hrdata`` and a slot's kind, phy
and data) may be x while their valid is low. They are checked in the cycles
in which their valid is high, which in this idle run happens only for the
ring slots. The OPEN bus has no input-side control (``opn_rsp_*`` are
inputs). ``scan_out`` is not checked, because it carries a chain's last flop.

.. code-block:: sh

   make -f tools/checks.mk xprop LEVEL=praia_ll
   make -f tools/checks.mk xprop LEVEL=praia_quad NETLIST=build/praia_quad/final.odb

Without ``NETLIST`` the level's RTL from ``designs/LEVEL.json`` is run. The
target fails on any unknown sample, on a missing netlist, a compile error, a
time-out and a missing pass line.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Time
   * - ``praia_ll`` RTL
     - passed, ``rtr_tx_credit`` pulsed in 11 cycles, ``ahb_hreadyout`` high
     - 0.6 s
   * - ``praia_quad`` RTL
     - passed
     - 0.4 s
   * - ``praia_quad`` ``6_detail_place``
     - passed, 2 eastbound and 4 westbound valid slots, 8 credit cycles
     - 0.9 s
   * - ``praia_quad`` ``final``
     - passed, as placed
     - 0.8 s

.. code-block:: text

                    output  samples  nonzero  unknown first x (ns)
       ring_west_out valid      600        4        0            -
             rtr_tx_credit      600        8        0            -
   xprop passed: 600 core cycles from 43.329 ns

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``praia_ll`` RTL, ``praia_tx_scheduler`` copy whose credit counter is
       never reset (``build/checks/bad_rtl``)
     - fails, ``rtr_tx_credit`` unknown in 593 of 600 samples from 99.99 ns
   * - ``praia_quad`` routed netlist, reset pin of
       ``g_phy[0].u_phy.u_tx_scheduler.credit_owed[0]`` tied high
     - fails, ``rtr_tx_credit`` unknown in 592 of 600 samples
   * - no netlist
     - fails before simulation

Routed tile
-----------

The check was then run on the routed tile, the top's final netlist with the
routed partition's beside it, on the layouts of the clean release 2.0 run
(*R22*, commit c9d48e0)::

   make -f tools/checks.mk xprop LEVEL=praia_ll NETLIST=build/praia_ll/final.odb \
       PARTITION_NETLIST=build/praia_quad/final.odb

.. code-block:: text

                     output  samples  nonzero  unknown first x (ns)
              ahb_hreadyout      400      400        0            -
                  ahb_hresp      400        0        0            -
                        irq      400        0        0            -
              opn_req_valid      600        0        0            -
                 phy_enable      600        0        0            -
               phy_tx_valid      600        0        0            -
             rtr_rx_backlog      600        0        0            -
               rtr_rx_event      600        0        0            -
               rtr_rx_valid      600        0        0            -
              rtr_tx_credit      600       11        0            -
   xprop passed: 600 core cycles from 49.995 ns

A copy of that netlist with the reset pins of the AHB block's 177 flops tied
high fails, with ``ahb_hreadyout`` and ``ahb_hresp`` unknown in all 400
samples and ``phy_enable`` in 592 of 600. Tying only the three flops of
``ready_count`` left every output known, since the counter is loaded before
it is read. ``make signoff`` runs the routed tile's check as
``xprop_praia_ll_routed`` from the next release run on.

Not checked
-----------

With RUN at 0 the phys never
start, so the data qualifiers of the PHY and router links are not exercised
here, which the testbench runs cover.
