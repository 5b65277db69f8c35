Partition IR drop between R10 and R13
=====================================

The partition's static drop on VDD read 0.060% in *R10: sign-off findings on
the routed partition* and 0.122% in *R13: closing run of both levels*, with
the same grid, the same 39,142 instances and nearly the same total power. The
cause is the activity of the workload run, not the grid or the analysis.

Both sign-off runs left their drop maps, instance powers and activity in the
run folders (``ir/VDD.voltage.csv``, the instance powers in ``ir/VDD.tcl``,
``activity/activity.tcl``). They were compared by instance name and by
location.

Where the drop changed
----------------------

The grid, the supply pins (39 VDD and 40 VSS shapes on TopMetal1) and the
analysis script are the same in both runs, apart from folder names. Every
100 um band of the partition reads the same worst drop to within 0.01 mV,
except the bottom band, where the phys' receive pins, their input buffers and
hold buffers and the pin registers stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R13
   * - worst VDD drop
     - 0.716 mV (0.060%), at y = 438 um
     - 1.46 mV (0.122%), at y = 15.6 um
   * - worst VDD drop, bottom 100 um band
     - 0.698 mV
     - 1.46 mV
   * - worst VDD drop, every other band
     - 0.716 mV
     - 0.718 mV
   * - worst VSS drop
     - 0.046%
     - 0.083%
   * - power of the 1,458 cells below y = 40 um
     - 1.25 mW
     - 4.13 mW
   * - partition power (typical, workload)
     - 100.5 mW
     - 104.5 mW
   * - mean toggle rate of the 144 ``phy_rx_data`` and ``phy_rx_k`` inputs
     - 3.6e7 /s
     - 2.6e8 /s

Of the 4.0 mW added, 2.6 mW is in hold buffers, 0.9 mW in the pin registers
(``pin_data``, ``pin_k``) and 0.4 mW in the input buffers, all on the receive
data path.

Cause
-----

R10 ran before the testbench's phy agent changed its drive of the receive
data. Since then the agent drives each dword's complement through the high
phase of the recovered clock and the dword itself only around the rising edge
that samples it, so that a design that sampled on the falling edge would fail.
Every data bit now toggles up to twice a period, seven times its rate in R10
and up to four times that of random data changing once a period, and the
workload run's activity is what the power and drop analyses read.

The drop therefore grew where the receive data path stands, and the
partition's power grew by the same 4 mW. Both figures are pessimistic for a
PHY that changes its data once a period. The drop stays far under the
partition's share of 2.0%, so neither the grid nor the workload run was
changed.

Not done
--------

No sign-off run was made with the older agent to show the figure return to
0.060%; the comparison rests on the two runs' own files.
