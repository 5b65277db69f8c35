Placed cells by unit
====================

The cells of both levels are counted by unit with ``scripts/unit_count.py``
on the layouts of run R19, which were built from commit 963f6b3, the RTL
freeze of release 2.0 on its new outline. Beside them stand the counts of
release 1.1 (commit 2d564d7, run R15), taken on its layouts as rebuilt at
commit 3273c19, which changes no RTL, constraint, flow or script file. Both
stages were counted, ``6_detail_place`` (after scan insertion and placement
repair) and ``13_eco`` (the final layout). The commands were::

    PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
    SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
    python3 scripts/unit_count.py --def build/praia_quad/6_detail_place.def \
        --lib $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $SRAM_DIR/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
              $SRAM_DIR/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/praia_quad/views/praia_quad.lef

and the same for ``build/praia_ll/6_detail_place.def``, both levels'
``13_eco.def`` and the four DEFs of release 1.1, each with its own
partition LEF. Each run takes about two seconds and ended with exit code 0.

Method
------

Synthesis flattens the design, so only registers, memories, clock cells and
tie cells keep their hierarchy in the DEF (``g_phy[2].u_phy.u_elastic_buffer.write_gray[3]$_DFFE_PP0P_``,
with ``.`` as the separator). The cells that the flow adds are known by the
names that its commands give them (``rebuffer``, ``fanout``, ``load_slew``,
``max_cap`` for repair, ``input``, ``output`` and ``port_buffer_`` for the
ports, ``scan_enable_`` for the tree that the scan stitch builds, ``hold``,
``clkbuf`` and the top's ``core_*`` trunk cells, ``scan_lockup_``,
``street_``, ``input_diode_``). Every other gate is given to the unit whose
register data pins or memory inputs its output reaches, each cell level
halving the weight, so that the nearest registers decide. A gate that
reaches no data pin takes the unit of the registers that drive it, and one
that is driven by ports alone takes the unit of the reset, clock or scan
pins it reaches (the ``test_mode`` inverters). A tie cell takes the unit of
the pin it holds. Repair buffers are passed through and not given to a
unit. A register outside every unit, a gate that reaches no unit, a master
in neither Liberty nor LEF, a net naming a missing instance and a DEF
without components stop the script with exit code 1. Fill, decap and tap
cells are left out.

The bank clock gates of release 2.0 are clock cells and carry the hierarchy
of the bank they gate, so each is counted in its own unit.

Partition
---------

.. list-table:: ``praia_quad``, 6_detail_place, four phys together, R19 at 963f6b3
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
     - 375
     - 78
     - 8
     - 4
     - 617
   * - rx decoder
     - 664
     - 0
     - 2,166
     - 115
     - 12
     - 44
     - 3,001
   * - elastic buffer
     - 1,752
     - 0
     - 2,184
     - 231
     - 120
     - 484
     - 4,771
   * - align inserter
     - 1,032
     - 0
     - 2,416
     - 254
     - 20
     - 112
     - 3,834
   * - open parser
     - 428
     - 0
     - 194
     - 21
     - 16
     - 0
     - 659
   * - connection FSM
     - 112
     - 0
     - 198
     - 43
     - 4
     - 12
     - 369
   * - tx scheduler
     - 1,548
     - 0
     - 2,487
     - 226
     - 44
     - 149
     - 4,454
   * - phy wrapper
     - 344
     - 0
     - 12
     - 0
     - 0
     - 1
     - 357
   * - ring node
     - 853
     - 0
     - 3,051
     - 428
     - 64
     - 0
     - 4,396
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
     - 793
     - 0
     - 0
     - 793
   * - repair buffers
     - 0
     - 0
     - 0
     - 2,228
     - 0
     - 0
     - 2,228
   * - scan enable tree
     - 0
     - 0
     - 0
     - 1,024
     - 0
     - 0
     - 1,024
   * - scan lock-up latches
     - 0
     - 19
     - 0
     - 0
     - 0
     - 9
     - 28
   * - partition
     - 6,887
     - 19
     - 13,084
     - 5,442
     - 288
     - 815
     - 26,535

The four phys differ by at most 20 cells in a unit (``--each-phy``), so a
phy is a quarter of each row. The 288 clock cells are the 216 bank gates of
the phys (54 a phy), the 64 gates of the ring node's pre-counters and the
four phys' rx multiplexers and gates. Of the 815 tie cells, 316 hold memory
pins (79 a memory), and most of the others hold the reset pins of flops
without a reset.

.. list-table:: ``praia_quad`` by unit, release 1.1 (2d564d7) against release 2.0 (963f6b3)
   :header-rows: 1

   * - Unit
     - 6_detail_place, 1.1
     - 6_detail_place, 2.0
     - 13_eco, 1.1
     - 13_eco, 2.0
   * - rx clock control
     - 596
     - 617
     - 596
     - 617
   * - rx decoder
     - 3,398
     - 3,001
     - 3,398
     - 3,018
   * - elastic buffer
     - 7,637
     - 4,771
     - 7,635
     - 4,798
   * - align inserter
     - 4,934
     - 3,834
     - 4,934
     - 3,833
   * - open parser
     - 1,425
     - 659
     - 1,424
     - 659
   * - connection FSM
     - 422
     - 369
     - 422
     - 370
   * - tx scheduler
     - 6,735
     - 4,454
     - 6,733
     - 4,454
   * - phy wrapper
     - 352
     - 357
     - 352
     - 357
   * - ring node
     - 4,364
     - 4,396
     - 4,370
     - 4,397
   * - reset synchronizer
     - 4
     - 4
     - 4
     - 4
   * - port buffers
     - 791
     - 793
     - 791
     - 793
   * - repair buffers
     - 5,594
     - 2,228
     - 5,595
     - 2,222
   * - scan enable tree
     - (in repair buffers)
     - 1,024
     - (in repair buffers)
     - 1,024
   * - scan lock-up latches and their ties
     - 32
     - 28
     - 32
     - 28
   * - clock tree buffers
     -
     -
     - 1,245
     - 1,940
   * - hold buffers
     -
     -
     - 1,207
     - 1,462
   * - antenna diodes
     -
     -
     - 400
     - 400
   * - partition
     - 36,284
     - 26,535
     - 39,138
     - 30,376

The units of the phys lost the enable multiplexers and enable buffers of
their gated banks. The elastic buffer also lost 534 of its 1,018 ties, since
shared ties now hold its memory's constant pins. The rx clock control and
phy wrapper gained a few ties and gates, and the ring node gained its 64
pre-counter gates and lost 8 flops. The clock tree grew by 695 buffers at
the partition, because each bank gate drives a subtree of its own.

Top
---

.. list-table:: ``praia_ll`` own cells, 6_detail_place, R19 at 963f6b3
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
     - 138
     - 15
     - 5
     - 9
     - 354
   * - error counters
     - 361
     - 0
     - 407
     - 51
     - 10
     - 43
     - 872
   * - open arbiter
     - 1,627
     - 0
     - 1,281
     - 104
     - 49
     - 0
     - 3,061
   * - restart sequencer
     - 683
     - 0
     - 2,125
     - 457
     - 19
     - 0
     - 3,284
   * - ring head
     - 126
     - 0
     - 183
     - 20
     - 0
     - 5
     - 334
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
     - 1
     - 7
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
     - 1,588
     - 0
     - 0
     - 1,588
   * - scan enable tree
     - 0
     - 0
     - 0
     - 438
     - 0
     - 0
     - 438
   * - scan lock-up latches
     - 0
     - 4
     - 0
     - 0
     - 0
     - 3
     - 7
   * - street repeaters
     - 0
     - 0
     - 0
     - 27
     - 0
     - 0
     - 27
   * - top
     - 3,031
     - 4
     - 4,136
     - 2,905
     - 85
     - 69
     - 10,230

The 83 bank gates and the two clock multiplexers are the 85 clock cells. The
error counters hold 10 flops more than in release 1.1, since ERROR carries
an 11-bit amount through the increment queue (8 x 11 flops), the capture
stage and the read stage.

.. list-table:: ``praia_ll`` own cells by unit, release 1.1 (2d564d7) against release 2.0 (963f6b3)
   :header-rows: 1

   * - Unit
     - 6_detail_place, 1.1
     - 6_detail_place, 2.0
     - 13_eco, 1.1
     - 13_eco, 2.0
   * - AHB registers
     - 597
     - 354
     - 597
     - 359
   * - error counters
     - 1,375
     - 872
     - 1,375
     - 893
   * - open arbiter
     - 6,349
     - 3,061
     - 6,349
     - 3,059
   * - restart sequencer
     - 3,556
     - 3,284
     - 3,556
     - 3,287
   * - ring head
     - 288
     - 334
     - 288
     - 334
   * - ring turn
     - 43
     - 43
     - 43
     - 43
   * - reset synchronizers
     - 6
     - 7
     - 6
     - 7
   * - the rest
     - 10
     - 10
     - 10
     - 12
   * - port buffers
     - 205
     - 205
     - 205
     - 205
   * - repair buffers
     - 2,770
     - 1,588
     - 2,779
     - 2,167
   * - scan enable tree
     - (in repair buffers)
     - 438
     - (in repair buffers)
     - 280
   * - scan lock-up latches and their ties
     - 2
     - 7
     - 2
     - 7
   * - street repeaters
     - 27
     - 27
     - 27
     - 27
   * - clock tree buffers
     -
     -
     - 517
     - 734
   * - hold buffers
     -
     -
     - 65
     - 429
   * - antenna diodes
     -
     -
     - 73
     - 73
   * - top
     - 15,228
     - 10,230
     - 15,892
     - 11,916

The top's repair buffers rose from 1,588 to 2,167 and its scan enable tree
fell from 438 to 280 buffers in setup repair after the tree, which removed
546 buffers and inserted 920 for one scan path that failed only before
global route (*R19: release 2.0 outline and freeze run*, Open and not
checked).

Tile
----

.. list-table:: Tile, 4 partitions and the top's own cells
   :header-rows: 1

   * - Stage
     - Release 1.1 (2d564d7)
     - Release 2.0 (963f6b3)
   * - 6_detail_place
     - 4 x 36,284 + 15,228 = 160,364
     - 4 x 26,535 + 10,230 = 116,370
   * - 13_eco
     - 4 x 39,138 + 15,892 = 172,444
     - 4 x 30,376 + 11,916 = 133,420

Failing input
-------------

The script was run on three bad inputs made from the partition's
``6_detail_place.def`` of R19, and each run stopped with exit code 1:

.. code-block:: text

    $ python3 scripts/unit_count.py --def build/uq_empty.def ...
    build/uq_empty.def: no components
    $ python3 scripts/unit_count.py --def build/uq_renamed.def ...
    build/uq_renamed.def: 1578 cells in no unit:
      _17118_ sg13g2_and3_1
      ...
    $ python3 scripts/unit_count.py --def build/uq_partial.def ...
    nets name 696 instances that are not components, such as u_ring_node.g_pre_count[0].pre_count[0]$_DFF_PP0_

The second is the DEF with the pre-counters and their gates renamed from
``u_ring_node.g_pre_count`` to ``u_spare.g_pre_count``, which leaves the 632
pre-counter flops and the 946 gates that feed only them without a unit. The
third is the same rename made in the components only.

Not checked
-----------

The split of gates between units rests on connections, not on the RTL's
hierarchy. It was compared with a synthesis that keeps the hierarchy only
on the release 1.1 netlist at commit 77280a1, where the two agreed within
12% on every unit of more than 200 cells. That comparison was not repeated
on the gated netlist. Each figure comes from one seed of placement.
