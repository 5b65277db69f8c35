R20: where the tile's power goes, release 1.1 against release 2.0
==================================================================

The tile's power was read from the sign-off command's power check, which
runs the testbench's workload on the final netlist of each level, annotates
its parasitics and reports power at the typical corner. The figures split by
the check's own groups (clock, sequential, combinational, macro) and, from its
per-instance table ``power/instances.tsv``, by unit: a register is counted in
the unit named in its instance name, clock tree buffers and gates count as
clock, and other cells as logic, since synthesis flattens the design.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layouts
     - Command
   * - release 1.1, partition
     - release 1.1 rebuilt at 3273c19 (same RTL and flow as 2d564d7)
     - ``signoff run signoff/praia_quad.toml --only power``
   * - release 1.1, top
     - the same
     - ``signoff run signoff/praia_ll.toml --only power``
   * - release 2.0, partition
     - commit 05d04fe, the release 2.0 run's commit
     - ``signoff run signoff/praia_quad.toml --only ... power ... --record``
   * - release 2.0, top
     - the same
     - ``signoff run signoff/praia_ll.toml --only size,placement,routing,slack,exceptions,constrained,power --record``

A partial run of the top counts each partition with the power of the
partition's own run when one exists (release 2.0: "each praia_quad counts
with the 74.04 mW of its own run"). The release 1.1 partial run found none,
so its top figure below is the top's own cells and memory, and the tile
figure is that plus four partitions, as in the release 1.1 run (445.8 mW).
The release 2.0 run repeats these figures (*R21: release 2.0 run of both
levels*).

By group
--------

.. list-table:: Power in mW, typical corner, workload run
   :header-rows: 1

   * - Group
     - Partition 1.1
     - Partition 2.0
     - Top own 1.1
     - Top own 2.0
   * - clock tree and gates
     - 17.42
     - 10.79
     - 8.09
     - 3.07
   * - registers (sequential)
     - 45.73
     - 22.73
     - 17.50
     - 4.68
   * - other logic (combinational)
     - 7.71
     - 6.77
     - 0.35
     - 0.31
   * - memories
     - 33.74
     - 33.74
     - 1.45
     - 1.45
   * - total
     - 104.59
     - 74.04
     - 27.39
     - 9.50

The tile goes from 445.8 mW (27.4 + 4 x 104.6) to 305.6 mW
(9.5 + 4 x 74.04), against the target of at most 400 mW.

By unit
-------

.. list-table:: Register power by unit in mW (the partition holds four phys)
   :header-rows: 1

   * - Unit
     - 1.1
     - 2.0
   * - elastic buffer (flag column, event queue, pointers)
     - 10.65
     - 3.66
   * - tx scheduler (transmit queue)
     - 10.05
     - 4.34
   * - align inserter (holding FIFO)
     - 7.07
     - 3.95
   * - ring node (error pre-counters)
     - 5.63
     - 1.53
   * - rx decoder
     - 4.64
     - 3.74
   * - open parser
     - 2.38
     - 0.56
   * - rx clock control
     - 0.99
     - 0.99
   * - connection FSM
     - 0.71
     - 0.31
   * - other partition registers (pins, reset, scan lock-ups)
     - 3.61
     - 3.65
   * - open arbiter (top)
     - 8.80
     - 1.38
   * - restart sequencer (top)
     - 4.42
     - 0.84
   * - error counters (top)
     - 2.17
     - 1.06
   * - AHB registers (top)
     - 0.92
     - 0.20
   * - ring head and ring turn (top)
     - 1.18
     - 1.19

Cause
-----

Nearly all of the saving (29.6 of 30.6 mW in a partition, 17.8 of 17.9 mW in
the top's own cells) is in the registers and the clock. A flop's clock
pin draws power in every cycle whether it loads or not, and in release 1.1
every enabled flop was clocked in every cycle with a multiplexer holding its
value. The bank gates (*R18: bank clock gates*) stop the clock of a bank in
every cycle in which it does not load: the transmit queue row and holding
FIFO row that are written, one flag group of 16 rows, one arbiter entry, one
stop-count row. The leaf buffers below a closed gate stop too, which is most
of the clock tree's saving. The ring node's pre-counters loaded count plus
event in every cycle; gated, they are clocked only on an event or a flush.

The memories' 33.74 mW is unchanged: the elastic buffer's SRAMs are written
and read at the same rate by the same workload. Other logic fell by 0.9 mW
with the enable multiplexers and the placer's buffers that were removed
(*R16: shared tie cells and placement without the placer's rebuffering*).
The receive decoder and the rx clock control changed least, because their
pipeline registers load in every receive cycle.

Not checked
-----------

The activity comes from the workload run without cell delays, so glitch power
is left out, as in release 1.1. The workload's receive data is the phy
agents' pattern, which toggles more than real traffic (*Partition IR drop
between R10 and R13*). Power was not analysed at the slow or fast corner.
