R10: sign-off findings on the routed partition
==============================================

A sign-off run of the routed partition (groups logic, timing, layout, decks
and project) left parasitics, power and ir failing and crossings and structure
open. The flow was mended, the partition rebuilt from synthesis with the RTL
of commit dd1865d (two synchronizer resets of ``praia_rx_clock_ctrl`` masked in
test mode, and the ring node's slot writes by constant index), and only the
changed groups were run again:

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_quad THREADS=8 route
   make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=build/praia_quad/final.odb
   signoff run signoff/praia_quad.toml --only parasitics,power,ir,crossings,structure,electrical,slack,drc \
       -j 4 --out build/pd6/q_layout

The partition takes about 70 s from synthesis to views on 8 threads. The
sign-off run took 21 minutes, most of it in the deck.

Parasitics, power and IR drop
-----------------------------

The global-route stage puts an antenna diode beside every input pin. Each was
named after its port, ``input_diode_phy_rx_data[64]``, and so were the held
inputs' buffers (``port_buffer_scan_in[3]``). Sign-off's extraction reads an
unescaped bracket in a cell name as a bus bit, so the port net lost the diode's
pin and read as partly extracted::

   fail slow_1p08V_125C: 400 of 39613 loaded nets have no or partial parasitics (unrouted or open?):
   phy_rx_data[0], phy_rx_data[100], phy_rx_data[101], phy_rx_data[102], phy_rx_data[103] and 395 more
   error run: the parasitics do not fit the layout (net input_diode_phy_rx_data\[64\] not found)

The diode still sits on the existing port net, and both kinds of cell are now
named without brackets (``input_diode_phy_rx_data_64``).

Synchronizers on the chains
---------------------------

The stitch ordered flops by clock domain and by place, so the two stages of a
``praia_sync`` could land in different places of a chain, and the first stage of
``u_raw_sync`` and ``u_rx_reset_sync`` then drove a lockup latch. The stitch now
takes every synchronizer bit as one unit, stage 0 then stage 1, at the place
where its first stage falls in the order, and cuts chains only between units.
181 such units were found (``sync_flop_pattern``). A stage 0 output then drives
exactly the D and scan input of its stage 1.

The first rebuild passed that check at the stitch but not at the fill stage:
hold repair on the routed wires had put a buffer on the scan input of
``u_event_read_sync.sync_stage[1][0]`` of phy 1, off the first stage's output.
The first stages' output nets are therefore kept from the stitch on, and the
fill stage checks all 181 again. Hold at that scan input is met without the
buffer.

A chain that ends in an rx domain drives ``scan_out``, which the func
constraints time on ``core_clk``. Each chain now ends on a ``core_clk`` flop
that is neither a synchronizer's first stage nor a port driver, the one
nearest the chain's old end. This adds two lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Lockups
     - Domains
   * - 0
     - 862
     - 2
     - rx 0 gated, rx 1 gated, core
   * - 1, 2
     - 862
     - 0
     - core
   * - 3
     - 862
     - 2
     - core, rx 1 gated, core
   * - 4
     - 861
     - 9
     - rx 0 to 3, gated and raw, then core
   * - 5
     - 863
     - 0
     - core
   * - 6
     - 861
     - 0
     - core
   * - 7
     - 862
     - 3
     - core, rx 3 gated, rx 2 gated, core

The chains differ by at most two flops. The scan shift check shifts all 8
chains at their stitched lengths (1,855 shifts), with the 16 lockup latches of
the stitch report in the netlist.

Port buffers
------------

The rebuilt netlist met the port buffer rule once, and then failed it::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_east_in[37]

Setup repair after the tree had taken out the buffer of ``ring_east_in[37]``
and hung six cells on the port net. Every port net that ends in a single
buffer is now kept with its buffer from detailed placement on (793 ports).
The diodes are still joined to those nets at global route.

DRC
---

The deck of the first run ended with no marker on 862 rules, and so did the
rerun on the new layout. Density is not checked by that group.

Results
-------

.. list-table::
   :header-rows: 1

   * - Group
     - First run
     - After the changes
   * - parasitics
     - 400 of 39,613 nets partial
     - pass, 0 of 39,125
   * - power
     - error
     - pass, 100.52 mW
   * - ir
     - error
     - pass, 0.060% on VDD, 0.046% on VSS
   * - crossings
     - 4 faults
     - pass but for its pending row
   * - structure
     - open
     - pass but for its pending row
   * - electrical
     - pass
     - pass
   * - slack (setup and hold)
     - +0.618 and +0.102 ns
     - +0.659 and +0.102 ns
   * - drc
     - pass, 0 markers
     - pass, 0 markers

In shift, setup is +17.51 ns and hold +0.102 ns at the fast corner. The flow's
own figures on extracted wires are +0.658 ns of setup and +0.118 ns of hold at
the fast corner. The core tree reaches the registers at 1.566 to 1.686 ns from
the centre pin at the slow corner, and the rx trees at 1.44 to 1.73 ns.

Crossings and structure now fail only because their rows in the pending list
have nothing left to hold open. The routed netlist is proved equal to the RTL
with ``scan_en`` and ``test_mode`` at 0 (``make -f tools/equiv.mk
LEVEL=praia_quad NETLIST=build/praia_quad/final.odb SCAN=1 equiv``). LVS and
the other layout groups were not run again.
