R18: bank clock gates, pre-counters and the shared stop-count adder
===================================================================

Of the area that release 1.1 listed to recover (*PRAIA-LL specification*,
Area to recover after release), three items lay in the RTL. Every
enabled flop had its own enable multiplexer, since synthesis infers no clock
gates. The restart sequencer had an adder for each of its 16 STOP_COUNT
rows, where at most one STATUS message arrives in a cycle. All 64 error
pre-counters of a ring node were 10 bits wide, although most kinds of error
cannot occur in every cycle. Each change was made on a branch of its own
from commit 3273c19 and built there with the release 1.1 flow, and all
three are merged into main. The figures below are those of the branch
builds. The merged design on the flow of R16 and the new outline is
*R19: release 2.0 outline and freeze run*.

.. list-table::
   :header-rows: 1

   * - Change
     - Branch, last commit
     - Merged in
   * - bank clock gates in the phys
     - ``gate_quad``, 4669f8b
     - f587af1
   * - bank clock gates and one stop-count adder at the top
     - ``gate_top``, 412d023
     - 97d1d53
   * - pre-counters sized by kind, each behind a clock gate
     - ``precount``, 600d305
     - e8e45b1

Phy banks
---------

Each phy clocks 979 flops through 54 ``praia_clock_gate`` instances
(sg13g2_slgcp_1), 216 gates a partition: 22 on ``core_clk`` and 32 on the
recovered clock behind the rx gate. A gated clock is timed as the clock of
its source, each gate's enable is checked at the gate, and ``scan_en`` holds
every gate open in shift (*PRAIA-LL timing constraints*, Bank clock gates).

.. list-table:: Gated banks of one phy
   :header-rows: 1

   * - Unit
     - Bank
     - Clock
     - Flops
     - Gates
   * - tx scheduler
     - queue rows (``queue_data``, ``queue_k``)
     - core
     - 264
     - 8
   * - tx scheduler
     - scrambler; primitive type and parameter; ``since_align``
     - core
     - 16, 16, 11
     - 1 each
   * - align inserter
     - holding rows (``hold_data``, ``hold_k``)
     - core
     - 132
     - 4
   * - align inserter
     - read pointer and its Gray copy
     - core
     - 18
     - 1
   * - open parser
     - protocol, rate and tag; address high; address low; frame type and
       rate
     - core
     - 24, 32, 32, 8
     - 1 each
   * - connection FSM
     - send type and parameter
     - core
     - 16
     - 1
   * - elastic buffer
     - event read pointer and its Gray copy
     - core
     - 8
     - 1
   * - rx decoder
     - scrambler; CRC; last content dword
     - rx
     - 16, 32, 32
     - 1 each
   * - elastic buffer
     - primitive flag column, one gate for 16 rows
     - rx
     - 256
     - 16
   * - elastic buffer
     - error count and its Gray copy
     - rx
     - 24
     - 3
   * - elastic buffer
     - write pointer and Gray copy; event write pointer and Gray copy
     - rx
     - 18, 8
     - 1 each
   * - elastic buffer
     - event memory
     - rx
     - 16
     - 8

Every flop of a flag column group still keeps its 1-of-16 row select, and
the grouping saved about 500 synthesized cells a phy. The rx decoder's gates
sit behind the rx gate, as a second gate on the same branch. Three enabled
registers were left on their multiplexers: ``error_count_core`` (a gate
added one cell a phy), the transmit queue pointers (a gate saved only 3
cells a phy) and ``content_count`` (3 flops).

The partition's synthesized cells fell from 30,624 to 22,373 and its placed
cells from 36,284 to 27,638 (-23.8%).

.. list-table:: Placed cells of the partition by unit, 6_detail_place, branch ``gate_quad``
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Gated
   * - rx clock control
     - 596
     - 592
   * - rx decoder
     - 3,398
     - 2,984
   * - elastic buffer
     - 7,637
     - 5,233
   * - align inserter
     - 4,934
     - 3,748
   * - open parser
     - 1,425
     - 639
   * - connection FSM
     - 422
     - 338
   * - tx scheduler
     - 6,735
     - 4,305
   * - phy wrapper
     - 352
     - 358
   * - ring node
     - 4,364
     - 4,300
   * - repair buffers
     - 5,594
     - 4,309
   * - partition
     - 36,284
     - 27,638

Three RTL changes followed the first gated build. Rows written on separate
gated clocks are read through a whole copy of the array, so that synthesis
infers no memory from them. The flag column's groups write by a constant row
index, so that each group drives only its own sixteen flops. The queue and
holding k bits are packed vectors, because the sign-off RTL check otherwise
failed on 504 points.

The bench passed all 11 runs with the release figures (9.601 GB/s, 9.01
cycles of receive latency, a restart window of 47,999 cycles, 30.1 cycles
to resume and an OPEN request delay of 90 cycles). The mutant check killed
28 of 30 mutants and 20 of 20 control mutants, and coverage reached 99.78%
of lines and 99.12% of branches. The two survivors are
``rtl/praia_clock_mux.sv:9`` (input A1 of the rx multiplexer inverted) and
``rtl/praia_ring_node.sv:380`` (a pre-counter bit stuck at 0). Two new
mutants were proved equivalent by the sign-off command
(``praia_conn_fsm.sv:87``, ``send_parameter`` never reset, and line 141,
``state[1]``), and one on a gate's test pin was set aside as acting only in
scan. The placed netlist is equivalent to the RTL. In that branch's tree
run the rx trees had 1.71 to 1.95 ns of insertion (limit 2.7 ns) and 0.17
to 0.22 ns of skew (limit 0.5 ns).

Top banks and the shared adder
------------------------------

The restart sequencer now has one stop-count adder behind a 16:1 selection
by ``status_phy``. The write-first rule is kept. A write to the same phy's
STOP_COUNT in the cycle of a STATUS message gives the written value plus
the stops, and a write to another phy loads its own row in the same cycle.
The top clocks 2,454 flops through 83 bank gates, and its enabled flops fell
from 2,095 to 153. The gated banks are the STOP_COUNT rows and the
sequencer's RUN, RATE and IRQ_ENABLE registers, the open arbiter's request
table and request pins, the error counters' increment queue, access and
last-write registers, and the AHB registers' address, read data and
transfer banks on both clocks. Its synthesized cells fell from 13,446 to
8,559 and its placed cells from 15,270 to 10,711 (-30%). The figure of 15,270 is the
release's count report, whose DEF holds 15,228 (*R16: shared tie cells and
placement's buffers*).

.. list-table:: Placed cells of the top by unit, 6_detail_place, branch ``gate_top``
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Gated, one adder
   * - AHB registers
     - 597
     - 346
   * - error counters
     - 1,367
     - 923
   * - open arbiter
     - 6,362
     - 3,058
   * - restart sequencer
     - 3,556
     - 3,219
   * - restart sequencer with its repair buffers
     - 4,011
     - 4,022
   * - port buffers
     - 205
     - 205
   * - repair buffers
     - 2,807
     - 2,537

The shared adder gained nothing net for the restart sequencer. Placement
rebuffered the selection's decoded lines, and the unit's repair buffers
rose from 455 to 803, which the 337 cells saved in the unit do not cover.

SETPOINT and the round-robin pointer ``last`` reset to non-zero values, and
both stay on the ungated core clock. In the bench's two-state simulation the
reset is low from the start and makes no edge, so a gated register never got
its reset value. SETPOINT read 0 and five runs failed until these two were
taken off their gates. The clear sweep (no cell saved), ``stop_kind``,
``running`` and ``lock`` (two flops a gate) were left ungated.

The bench passed all 11 runs with the release figures. The mutant check
killed 29 of 30 mutants and 16 of 20 control mutants, and coverage reached
99.70% of lines and 98.66% of branches. The new miss is
``praia_restart_seq.sv:126``, a same-phy write and a stop in one cycle.

.. list-table:: Surviving mutants, branch ``gate_top``
   :header-rows: 1

   * - Mutant
     - Note
   * - ``praia_reset_sync.sv:18``, ``test_mode`` inverted
     - not analysed
   * - ``praia_rx_clock_ctrl.sv:210``, stuck at 0
     - the earlier top 96, proved equivalent by ``proofs/``
   * - ``praia_ahb_regs.sv:144``, ``!size_bad`` stuck at 1 in
       ``local_read``
     - only loads HRDATA during an error response
   * - ``praia_ring_head.sv:88``, ``word_valid`` never reset
     - not analysed
   * - ``praia_restart_seq.sv:120``, a constant bit inverted in
       ``stop_index == n``
     - a write to the neighbouring STOP_COUNT would load this row

The top's RTL is equivalent to the release RTL with ``scan_en`` and
``test_mode`` at 0, and a change planted in the gated RTL made the same
check fail.

Ring node pre-counters
----------------------

Each pre-counter is sized from the shortest repeat of its kind, after the
review recorded as rows E1 to E7 of *PRAIA-LL design review*. The first
flush window after reset ends by cycle W = 1,158 + D, where D is at most 96
OPEN responses, so W is at most 1,254 cycles (*Control ring*, Error bound).
The ten kinds that can occur in every cycle needed 11 bits, because a 10-bit
counter of such a kind could wrap in that first window (row E2), and ERROR
now carries an 11-bit amount.

.. list-table:: Pre-counter widths, each phy
   :header-rows: 1

   * - Kind
     - Counters
     - Bits
   * - kinds that can occur in every cycle
     - 10
     - 11
   * - CRC and FRAME errors
     - 2
     - 10
   * - OPEN request, OPEN reject
     - 2
     - 8
   * - lock loss
     - 1
     - 7
   * - forced stop
     - 1
     - 5
   * - phy, partition
     - 16, 64
     - 158, 632

Each counter is clocked through its own gate, enabled by its event or its
flush load, 64 gates a partition with ``scan_en`` as their test enable. The
ring node's placed cells fell from 4,364 to 4,335 (flops 861 to 853, logic
3,124 to 3,089, buffers 379 to 329, and 64 gates). The bench passed all 11
runs at both levels. The mutant check killed 29 of 30 mutants and 19 of 20
control mutants with no survivor in the ring node, and coverage reached
99.78% of lines and 98.79% of branches.

Merged
------

.. list-table:: Placed cells, 6_detail_place
   :header-rows: 1

   * - Level
     - Release 1.1
     - Branch builds, release 1.1 flow
     - Merged, R19 (963f6b3)
   * - partition
     - 36,284
     - 27,638 (phy banks), 4,335 in the ring node (pre-counters)
     - 26,535
   * - top, own cells
     - 15,228
     - 10,711
     - 10,230

The merged figures also carry the flow changes of R16 and the new outline,
so they are not the sum of the branches' gains. The RTL is unchanged from
the last merge (f587af1) to 963f6b3. On it the sign-off command's bench
stage passed at both levels with the release figures, 18 of 18 items at the
partition and 32 of 32 at the top.

Open and not checked
--------------------

The top's survivors other than the proved one are open, and so is the
missed branch at ``praia_restart_seq.sv:126`` (a same-phy write and a stop
in one cycle). The mutant check, coverage, equivalence and scan shift were
not run on the merged design. The directed runs of rows E1, E2, E3 and E7 of
the design review, and the sign-off of both levels that E7 asks for, are
still planned. Each figure comes from one seed of placement on its
branch.
