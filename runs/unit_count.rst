Placed cells by unit
====================

The placed cells of both levels were counted by unit with
``scripts/unit_count.py`` at commit 77280a1, on the layouts in ``build/``.
Those layouts were placed from the RTL, constraints and flow of the RTL freeze
(c536382). Later commits change no RTL, flow or synthesis script, and the
constraints of 43dc1f2 (shift timing of the reset release and the ports) were
not placed. The commands were::

    P=/opt/orfs/flow/platforms/ihp-sg13g2
    S=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    python3 scripts/unit_count.py --def build/praia_quad/6_detail_place.def \
        --lib $P/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --lef $P/lef/sg13g2_stdcell.lef $S/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
              $S/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/praia_quad/views/praia_quad.lef

and the same for ``build/praia_ll/6_detail_place.def`` and both levels'
``12_fill.def``. Each run takes about two seconds.

Method
------

Synthesis flattens the design, so only registers, memories, clock cells and
tie cells keep their hierarchy in the DEF (``g_phy[2].u_phy.u_elastic_buffer.write_gray[3]$_DFFE_PP0P_``,
with ``.`` as the separator). The cells that the flow adds are known by the
names that its commands give them (``rebuffer``, ``fanout``, ``load_slew``,
``max_cap`` for repair, ``input``, ``output`` and ``port_buffer_`` for the
ports, ``hold``, ``clkbuf`` and the top's ``core_*`` trunk cells,
``scan_lockup_``, ``street_``, ``input_diode_``). Every other gate is given to
the unit whose register data pins or memory inputs its output reaches, each
cell level halving the weight, so that the nearest registers decide. A gate
that reaches no data pin takes the unit of the registers that drive it, and
one that is driven by ports alone takes the unit of the reset, clock or scan
pins it reaches (the ``test_mode`` inverters). A tie cell takes the unit of
the pin it holds. Repair buffers are passed through and not given to a unit.
A register outside every unit, a gate that reaches no unit, a master in
neither Liberty nor LEF, a net naming a missing instance and a DEF without
components stop the script with exit code 1. Fill, decap and tap cells are
left out.

Partition
---------

.. list-table:: ``praia_quad``, 6_detail_place, four phys together
   :header-rows: 1

   * - Unit
     - Flops
     - Latches
     - Logic
     - Buffers and inverters
     - Clock
     - Ties
     - Total
   * - rx clock control
     - 152
     - 0
     - 356
     - 80
     - 8
     - 0
     - 596
   * - rx decoder
     - 664
     - 0
     - 2,345
     - 389
     - 0
     - 0
     - 3,398
   * - elastic buffer
     - 1,752
     - 0
     - 4,431
     - 436
     - 0
     - 1,018
     - 7,637
   * - align inserter
     - 1,032
     - 0
     - 3,047
     - 855
     - 0
     - 0
     - 4,934
   * - open parser
     - 428
     - 0
     - 571
     - 426
     - 0
     - 0
     - 1,425
   * - connection FSM
     - 112
     - 0
     - 243
     - 67
     - 0
     - 0
     - 422
   * - tx scheduler
     - 1,548
     - 0
     - 3,723
     - 1,461
     - 0
     - 3
     - 6,735
   * - phy wrapper
     - 344
     - 0
     - 8
     - 0
     - 0
     - 0
     - 352
   * - ring node
     - 861
     - 0
     - 3,124
     - 379
     - 0
     - 0
     - 4,364
   * - reset synchronizer
     - 2
     - 0
     - 1
     - 1
     - 0
     - 0
     - 4
   * - port buffers
     - 0
     - 0
     - 0
     - 791
     - 0
     - 0
     - 791
   * - repair buffers
     - 0
     - 0
     - 0
     - 5,590
     - 0
     - 4
     - 5,594
   * - scan lock-up latches
     - 0
     - 16
     - 0
     - 0
     - 0
     - 16
     - 32
   * - partition
     - 6,895
     - 16
     - 17,849
     - 10,475
     - 8
     - 1,041
     - 36,284

The four phys differ by at most 24 cells in a unit (``--each-phy``), so a
phy is a quarter of each row. Of the repair buffers, 5,106 are the
``rebuffer`` cells that the timing-driven global placement keeps (5,360 after
``4_global_place``, where 1,768 of synthesis's buffers and inverters went).
The tie cells are the flow's, one a pin, and 1,018 of them hold memory pins.

Top
---

.. list-table:: ``praia_ll`` own cells, 6_detail_place
   :header-rows: 1

   * - Unit
     - Flops
     - Latches
     - Logic
     - Buffers and inverters
     - Clock
     - Ties
     - Total
   * - AHB registers
     - 187
     - 0
     - 297
     - 113
     - 0
     - 0
     - 597
   * - error counters
     - 351
     - 0
     - 628
     - 286
     - 0
     - 110
     - 1,375
   * - open arbiter
     - 1,627
     - 0
     - 3,046
     - 1,676
     - 0
     - 0
     - 6,349
   * - restart sequencer
     - 683
     - 0
     - 2,615
     - 258
     - 0
     - 0
     - 3,556
   * - ring head
     - 126
     - 0
     - 144
     - 18
     - 0
     - 0
     - 288
   * - ring turn
     - 43
     - 0
     - 0
     - 0
     - 0
     - 0
     - 43
   * - reset synchronizers
     - 4
     - 0
     - 2
     - 0
     - 0
     - 0
     - 6
   * - the rest (clock muxes, ``quad_id`` ties)
     - 0
     - 0
     - 0
     - 0
     - 2
     - 8
     - 10
   * - port buffers
     - 0
     - 0
     - 0
     - 205
     - 0
     - 0
     - 205
   * - repair buffers
     - 0
     - 0
     - 0
     - 2,768
     - 0
     - 2
     - 2,770
   * - scan lock-up latches
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 2
   * - street repeaters
     - 0
     - 0
     - 0
     - 27
     - 0
     - 0
     - 27
   * - top
     - 3,021
     - 1
     - 6,732
     - 5,351
     - 2
     - 121
     - 15,228

The tile holds 4 x 36,284 + 15,228 = 160,364 placed cells.

Against the freeze figures
--------------------------

The RTL freeze quotes 34,834 and 15,272 placed cells (154,608 for the tile).
Those are the counts of R7's layout (``runs/runs.csv``), which the reports
``6_detail_place_count.txt`` of both levels still held when the freeze was
declared. The layouts in ``build/`` were placed after R10 and R11 and carry
what those runs added at detailed placement:

.. list-table:: ``praia_quad``, placed cells
   :header-rows: 1

   * - Figure
     - R7 (freeze table)
     - This run
   * - cells
     - 34,834
     - 36,284
   * - flops and latches
     - 6,792
     - 6,911
   * - buffers (``cell_count.py``)
     - 3,879
     - 4,675
   * - ties
     - 1,032
     - 1,041

The partition's synthesized netlist (30,624 cells, 6,895 flops) is the same
in both, so the difference lies in placement: 791 port buffers, 32 scan
lock-up latches and their ties, and repair. The top changed little (15,228
against 15,272).

After routing
-------------

On ``12_fill.def`` the units are unchanged within 6 cells, and the later
stages add these cells:

.. list-table::
   :header-rows: 1

   * - Added after placement
     - ``praia_quad``
     - ``praia_ll``
   * - clock tree buffers
     - 1,245
     - 517
   * - hold buffers
     - 1,207
     - 65
   * - antenna diodes
     - 400
     - 73
   * - cells at 12_fill, fill excluded
     - 39,138
     - 15,892

Cross-check by hierarchical synthesis
-------------------------------------

The partition and the top were synthesized once more in a scratch folder with
the flow's synthesis script and one added command, ``set_keep_hierarchy -all
-across``, which optimizes over the borders and then groups the cells into
their modules. It gives 31,280 cells for the partition (30,624 flat) and the
same flops in every unit.

.. list-table:: Cells of one phy, without ties
   :header-rows: 1

   * - Unit
     - By connection, placed
     - Kept hierarchy, synthesized
   * - rx clock control
     - 149
     - 147
   * - rx decoder
     - 850
     - 893
   * - elastic buffer
     - 1,655
     - 1,843
   * - align inserter
     - 1,234
     - 1,302
   * - open parser
     - 356
     - 410
   * - connection FSM
     - 106
     - 99
   * - tx scheduler
     - 1,683
     - 1,873
   * - phy wrapper
     - 88
     - 140
   * - ring node (partition)
     - 4,364
     - 3,746
   * - open arbiter (top)
     - 6,349
     - 7,204
   * - restart sequencer (top)
     - 3,556
     - 3,685

The two agree within 12% on every unit of more than 200 cells. The ring node
gets more by connection, because the flat netlist merges the phys' error
event logic into the pre-counters' incrementers that it feeds.

Failing input
-------------

The script was run on three bad inputs, and each run stopped with exit code 1:

.. code-block:: text

    $ python3 scripts/unit_count.py --def /tmp/uq_empty.def ...
    /tmp/uq_empty.def: no components
    $ python3 scripts/unit_count.py --def /tmp/uq_renamed.def ...
    /tmp/uq_renamed.def: 640 cells in no unit:
      u_spare.pre_count[0][0]$_DFF_PP0_ sg13g2_sdfrbpq_1
      ...
    $ python3 scripts/unit_count.py --def /tmp/uq_partial.def ...
    nets name 640 instances that are not components, such as u_ring_node.pre_count[0][0]$_DFF_PP0_

The second is the partition's DEF with the pre-counters renamed out of
``u_ring_node``, and the third is the same rename made in the components
only.

Not checked
-----------

The split of gates between units rests on connections, not on the RTL's
hierarchy, and is checked only against the hierarchical synthesis above. The
count was not repeated on a layout placed from the hierarchical netlist.
