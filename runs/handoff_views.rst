Hand-off views of the partition and the tile
============================================

The tile ``praia_ll`` holds four hardened ``praia_quad`` partitions. Each level
hands off its views in ``build/LEVEL/views/``: the partition's are read by the
top's layout and sign-off, and the tile's go to the chip integrator. Every view
is written from the level's filled layout (stage ``12_fill``). The layouts are
those of *R10: sign-off findings on the routed partition* and *R12: the top's
centre pins and antennas*. Both levels were rebuilt on the constraints of the
scan-shift change while this record was made, and neither filled layout changed
its content.

.. code-block:: sh

   make views THREADS=4
   make -f tools/checks.mk THREADS=4 liberty_vs_flat

``make views`` builds the partition's views first and then the tile's, since
the tile's Liberty and GDS read the partition's. Each view has a rule and a
session of its own in ``flow/flow.mk`` and is redone only when the content of
its inputs changes. A second ``make views`` on current layouts ran nothing
(3 s).

Views
-----

Liberty and constraints are written by ``flow/views.tcl`` in the router's
shell, one corner to a session. Parasitics come from OpenROAD's extraction with
the kit's rules. The flow's own extraction of the route-repair stage is the
typical corner, since fill adds cells only. Slow and fast are the same
extraction scaled by 1.11 and 0.89, as in *Flat timing across the partitions*,
and their SPEF equals that check's apart from the date line.

.. list-table:: Views of each level, with the first eight digits of each file's MD5
   :header-rows: 1

   * - View
     - File
     - Stage (log in ``build/LEVEL/logs/``)
     - praia_quad
     - praia_ll
   * - GDS
     - ``LEVEL.gds``
     - ``final.gds`` merged by ``flow/gds.py`` (``gds.log``); the tile's
       holds the partition's GDS
     - d2dc09cb
     - 1c2b74c3
   * - abstract
     - ``LEVEL.lef``
     - ``views.tcl``, ``VIEW=abstract`` (``views_lef.log``)
     - 7fe3e556
     - 74b31de0
   * - routed netlist
     - ``LEVEL.v``
     - ``views.tcl``, ``VIEW=netlist`` (``views_netlist.log``), fillers left out
     - 66f306bc
     - c88a1201
   * - Liberty, slow
     - ``LEVEL_slow.lib``
     - ``views.tcl``, ``VIEW=liberty`` (``views_slow.log``)
     - d7da4733
     - 83349917
   * - Liberty, typical
     - ``LEVEL_typ.lib``
     - as above (``views_typ.log``)
     - c48e8aef
     - 3af1f3bf
   * - Liberty, fast
     - ``LEVEL_fast.lib``
     - as above (``views_fast.log``)
     - afe1bb51
     - 5ec44e8e
   * - SPEF, slow
     - ``LEVEL_slow.spef``
     - ``scripts/timing/flat_timing.tcl``, ``FLAT_STEP=extract``
       (``views_slow_spef.log``)
     - fb16fcfb
     - 46721e74
   * - SPEF, typical
     - ``LEVEL_typ.spef``
     - copy of ``11_route_repair.spef`` (``11_route_repair_extract.log``)
     - 57ba12ec
     - fee5dff6
   * - SPEF, fast
     - ``LEVEL_fast.spef``
     - as slow (``views_fast_spef.log``)
     - 1a8d4978
     - 5de9b4af
   * - SDC, func
     - ``LEVEL_func.sdc``
     - ``views.tcl``, ``VIEW=constraints`` (``views_func_sdc.log``)
     - f1ac58e9
     - 31a993d7
   * - SDC, shift
     - ``LEVEL_shift.sdc``
     - as above (``views_shift_sdc.log``)
     - d96dd6a1
     - 73bb4fbc

The former ``LEVEL.sdc`` (func only) and ``LEVEL.spef`` (typical only) are
replaced by ``LEVEL_func.sdc`` and ``LEVEL_typ.spef`` and were removed from the
build folder. No rule or configuration read them.

The partition's Liberty of all three corners, its LEF and its netlist came out
byte for byte as before the views were split into sessions, so the tile's
layout has no reason to run again. The tile's LEF and netlist are also
unchanged.

Liberty
~~~~~~~

Each Liberty is the level's extracted model in func mode, on the extraction
of its own corner, with the board's drivers left out (``SDC_DRIVERS=0``). The tile's
model is now written with the partition's Liberty of the same corner loaded.
Before, the partitions had no timing in that session, so the tile's model had
arcs only on ports of the top's own logic (AHB, OPEN bus, ``irq``, the resets
and ``scan_out[0..3]``). PHY receive and transmit, the router links,
``phy_enable``, ``phy_rx_lock`` and ``scan_out[4..35]`` had none.

.. list-table:: Ports of ``praia_ll_slow.lib`` by the arcs they carry
   :header-rows: 1

   * - Ports
     - Before
     - Now
   * - inputs with setup and hold arcs
     - 62
     - 1,230
   * - inputs with a setup arc only (``core_rst_n``, ``phy_rx_lock``)
     - 1
     - 17
   * - outputs with clock-to-output arcs
     - 134
     - 1,382
   * - ports without any arc
     - 2,488
     - 40

The 40 ports left without arcs are ``scan_clk``, ``scan_en``, ``test_mode``,
the unread ``ahb_htrans[0]`` and the 36 ``scan_in`` bits, which func mode holds
by case analysis. Scan shift is therefore described by ``LEVEL_shift.sdc``
and not by the Liberty.

Constraints
~~~~~~~~~~~

Each SDC is written by ``write_sdc`` from a session with the mode fixed and
``clock_tree_built`` set, so every clock is propagated. The reference pins of
the mean-arrival budgets are resolved to a register clock pin of the routed
netlist, so the file needs no helper and can be read with ``LEVEL.v`` and the
SPEF of a corner. The board's ``set_driving_cell`` is left out, as in the
Liberty, while the 0.020 pF output load stays. To time the tile alone as it
was signed off, ``set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]``
must be added. The partition's SDC holds its own clock-domain crossings. The
tile's SDC holds none inside a partition, which *Flat timing across the
partitions* adds on the top's clock names.

Liberty against flat timing
---------------------------

``scripts/timing/liberty_vs_flat.tcl`` loads both routed netlists, each
level's SPEF of the corner and the tile's func constraints as flat timing
loads them, and takes 62 arcs on 31 sampled ports. The sample covers every
interface, and every quad where an interface runs through the partitions. The
figures follow the model's own definitions:

* setup margin: period minus the worst setup slack from an arrival of 0 ns at
  the port, relative to the capturing clock's edge at its pin;
* hold margin: the negated worst hold slack, taken the same way;
* clock-to-output: the late (early) arrival at the output after the clock's
  edge at its pin.

Clock uncertainty is taken off, since the model carries none. Ports have ideal
edges on both sides, and outputs carry 0.020 pF. The Liberty tables are
interpolated at those points, and the worse of the rising and falling data
edges is kept. Each flat figure is taken once with the constraints' derates of
0.95 and 1.05 and once without them.

The session fails on a port, pin, arc, template or group that it cannot read,
and the make target fails on a missing report section. Run on the Liberty
written before this change it failed as it should:

.. code-block:: text

   fail: PHY receive: phy_rx_data[0], setup: no setup_rising arc in praia_ll_slow.lib
   fail: scan: scan_out[35], early: no rising_edge arc in praia_ll_slow.lib
   liberty vs flat slow: 22 arcs compared, 40 unread
   liberty vs flat fast: 22 arcs compared, 40 unread
   liberty_vs_flat: exit 1

The slow Liberty cut off after 3 MB stopped it with ``ends inside
library/cell/bus/pin/timing``. On the current views it passes, with 62 arcs
compared and none unread at each corner (``build/flat/liberty_vs_flat_slow.rpt``
and ``_fast.rpt``).

Results
~~~~~~~

The table gives the largest difference, Liberty minus flat, within each
interface and arc, in ns. A positive setup or hold difference means the model
asks for more margin than the layout needs. A negative late or a positive
early difference means the model puts the output's edge nearer the clock than
the layout does.

.. list-table:: Liberty minus flat timing (ns), with and without the derates
   :header-rows: 1

   * - Interface
     - Arc
     - Slow
     - Slow, no derates
     - Fast
     - Fast, no derates
   * - PHY receive
     - setup
     - +0.034
     - +0.220
     - -0.019
     - +0.066
   * - PHY receive
     - hold
     - -0.037
     - +0.164
     - +0.021
     - +0.098
   * - router links (in)
     - setup
     - +0.152
     - +0.369
     - -0.100
     - -0.006
   * - router links (in)
     - hold
     - -0.168
     - +0.074
     - +0.111
     - +0.204
   * - OPEN bus (in)
     - setup
     - +0.047
     - +0.236
     - -0.024
     - +0.066
   * - OPEN bus (in)
     - hold
     - -0.052
     - +0.160
     - +0.027
     - +0.106
   * - AHB (in)
     - setup
     - +0.008
     - +0.060
     - -0.006
     - +0.020
   * - AHB (in)
     - hold
     - -0.008
     - +0.047
     - +0.007
     - +0.026
   * - PHY transmit
     - late
     - -0.475
     - -0.224
     - +0.028
     - +0.134
   * - PHY transmit
     - early
     - +0.047
     - -0.218
     - +0.234
     - +0.129
   * - router links (out)
     - late
     - -0.470
     - -0.216
     - +0.024
     - +0.130
   * - router links (out)
     - early
     - +0.055
     - -0.215
     - +0.231
     - +0.126
   * - OPEN bus (out)
     - late
     - -0.283
     - -0.064
     - -0.059
     - +0.034
   * - OPEN bus (out)
     - early
     - +0.155
     - -0.066
     - +0.123
     - +0.032
   * - AHB (out)
     - late
     - -0.135
     - -0.038
     - -0.025
     - +0.015
   * - AHB (out)
     - early
     - +0.049
     - -0.027
     - +0.042
     - +0.011
   * - irq
     - late
     - -0.072
     - -0.016
     - -0.016
     - +0.007
   * - irq
     - early
     - +0.039
     - -0.016
     - +0.030
     - +0.007
   * - scan (``scan_out``)
     - late
     - -0.445
     - -0.201
     - -0.048
     - +0.128
   * - scan (``scan_out``)
     - early
     - +0.134
     - -0.199
     - +0.229
     - +0.125

At the slow corner, for example, the report gives these two lines:

.. code-block:: text

   interface     port               arc    clock       liberty     flat     diff flat_1.0 diff_1.0
   PHY transmit  phy_tx_data[0]     late   core_clk      4.790    5.264   -0.475    5.014   -0.224
   router links  rtr_tx_data[0]     setup  core_clk     -2.790   -2.941   +0.152   -3.156   +0.367

To find the cause, the same comparison was run once more with the nominal
SPEF of both levels on the flat side. The setup and hold arcs then matched
flat timing with the derates within 4 ps, and the clock-to-output arcs matched
flat timing without them within 6 ps. The differences above therefore have two
causes, and no other:

* the model is written on the nominal extraction at every corner, while flat
  timing reads max RC at slow and min RC at fast;
* the model's setup and hold arcs hold the derates, and its clock-to-output
  arcs hold none.

Where the sign-off checks fall (setup at slow, hold at fast), the input arcs
err on the safe side, by up to 0.152 ns for setup and 0.111 ns for hold on the
router links. The outputs do not. A chip that applies the tile's derates to the model's
delay arcs (``set_timing_derate -cell_delay`` without ``-cell_check``, as
``constraints/praia_ll.sdc`` does) still finds the partitions' outputs up to
0.234 ns sooner after the clock than the layout does for setup at slow
(``phy_tx_data[0]``), and up to 0.123 ns later for hold at fast. For the top's
own outputs these are 0.113 ns and 0.044 ns (``scan_out[0]``). A chip that
does not derate the model sees up to 0.475 ns and 0.234 ns. That margin must
be kept on the chip's side of these ports until the views are written on
their own corner's extraction.

The Liberty checksums in the table above are from before this change. Each Liberty is now written on the SPEF of its own corner (``LEVEL_slow.spef``
and ``LEVEL_fast.spef``, built before the Liberty; typical stays on the
nominal extraction). The comparison was run again on both views so written,
at commit c7ad227 with the Liberty change applied. Every setup and hold arc now
matches flat timing within 5 ps, and every clock-to-output arc matches flat
timing without derates within 6 ps, so only the derates of the second cause
are left:

.. code-block:: text

   interface     port               arc    clock       liberty     flat     diff flat_1.0 diff_1.0
   PHY transmit  phy_tx_data[0]     late   core_clk      5.014    5.264   -0.251    5.014   +0.000
   router links  rtr_tx_data[0]     setup  core_clk     -1.303   -1.304   +0.001   -1.398   +0.094

A chip that applies the tile's 5% derates to the model's delay arcs, as
``constraints/praia_ll.sdc`` does, reads the outputs as flat timing does. The
partition's Liberty changed with it, and the top's slack items were run again
on the new views (sign-off ``--only slack``): all 48 pass.

Not checked
-----------

* The Liberty is of func mode only. Scan shift at the tile's ports was not
  compared, and ``scan_in`` has no arc.
* The sample has 31 of the tile's 2,687 ports. The resets, ``phy_rx_lock``
  and ``phy_enable`` were not sampled, and ``hresetn`` and ``core_rst_n``
  carry exceptions that the comparison does not reproduce.
* The typical Liberty was not compared, since flat timing has no typical
  corner.
* The SDC views were read back only by the router that wrote them. They were
  not read by sign-off or by another timer.
* While writing the tile's model the router warned that the ring pins between
  neighbouring partitions switch together in a way a model cannot hold. The
  ring lies inside the tile and has no port, so the comparison does not see it.
