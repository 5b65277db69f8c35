R32: layouts of release 2.3
===========================

These runs laid out both levels on the RTL of release 2.3 (the test-mode
resets, the stale OPEN answer, the BREAK at a full buffer and the AHB side's
core reset) with the port minimums of R31, at ``THREADS=8`` on eight cores.
They decided the repair settings that keep the tile under its 140,000 cells
and the slow corner's hold at the core outputs. The RTL changed once more
after them, for two findings of the review (rows U1 and U2 of *PRAIA-LL
design review*), and the release run R33 laid it out with the settings below.

Cell count
----------

On the new RTL the partition's synthesis gave 22,849 cells, about as many as
before, but its layout came out at 32,838 cells, 1,348 more than in R31.
Sizing after the tree left the worst endpoints 0.04 ns short of the repair's
setup margin of 0.64 ns, and the buffering pass that the stage then runs
added 2,401 buffers and rebuilt 322 cones of logic to win those 0.04 ns:

.. code-block:: text

   [INFO RSZ-9940] ... slack beyond -setup_margin -0.56 % of the period before, -0.56 % now
                   (-0.37 % but for ports that stay behind)
   [INFO RSZ-0040] Inserted 2401 buffers.

The buffering pass now runs only where sizing leaves a path below 0.54 ns,
and the timing ECO takes the endpoints within 0.10 ns of the margin on
extracted wires. Two other changes were tried on the partition and taken
back: a repair margin of 0.50 ns changed nothing (32,216 cells, 803 cones
rebuilt), and sizing without rebuilding cones left the worst path at 0.399
ns, so the buffering pass ran again (32,741 cells). Hold repair on the
routed wires had padded to the placement margin of 0.1 ns, with 797 hold
buffers. Since those wires are the ones that the timing ECO and sign-off
time, that repair now aims at the ECO's 0.05 ns.

.. list-table:: Partition
   :header-rows: 1

   * - Layout
     - Cells
     - Setup, hold at the stage check (ns)
   * - settings of release 2.2
     - 32,838
     - +0.630 / +0.107
   * - buffering below 0.54 ns only
     - 32,218
     - +0.635 / +0.098
   * - and hold on routed wires to 0.05 ns
     - 31,645
     - +0.636 / +0.080
   * - and outputs 0.1 ns stricter (below)
     - 31,911
     - +0.637 / +0.082

Slow corner at the core outputs
-------------------------------

The top laid out on the 31,645-cell partition reported core outputs short of
hold at the slow corner as well:

.. code-block:: text

   opn_req_addr[22] (output)    4.05    4.03   -0.02 (VIOLATED)     func_slow
   partition outputs slow hold worst -0.0017

The top's own OPEN bus registers are clocked 3.56 ns after the pin, and
hold repair had left their nets alone. The partition's outputs launch from
registers whose mean arrival the top's trunk puts a little before 4.0 ns.
At the slow corner a delay meets the window, so only the typical and fast
corners' misses are open now. The top's timing ECO puts a delay cell ahead
of the port buffer of its own outputs that miss at the slow corner, and the
partition times its core outputs against its mean arrival with a minimum of
-0.1 ns instead of 0.

Result before the review's fixes
--------------------------------

.. code-block:: text

   praia_ll 13_eco, extracted again
     scene       setup_wns setup_tns  fails  hold_wns  hold_tns  fails
     func_slow       0.960     0.000      0     0.054     0.000      0
     func_typ        0.382     0.000      0     0.155     0.000      0
     func_fast       0.035     0.000      0     0.097     0.000      0
     shift_fast     17.054     0.000      0     0.024     0.000      0
     func_typ    hold open at 1311 core outputs, worst -1.475
     func_fast   hold open at 1311 core outputs, worst -2.306

The tile had 139,249 cells (31,911 x 4 + 11,605). Flat timing passed in
every mode and corner with the open outputs reported apart (func fast:
setup +0.030, hold +0.084 ns), the clock targets passed with 0.304 ns of
core skew, and the shortest gated pulse was 45.76% at the slow corner.
Partial sign-offs with ``--record`` passed every check they ran but the
top's output hold at the typical and fast corners. The worst setup at the
fast corner is the router's response inputs into the top's registers,
behind hold cells that the repairs after the tree put there, and was not
traced further.
