CI time
=======

Cause
-----

``make test`` ran its ten steps one after another at 4 threads. A clean run
took 55 to 63 minutes. In the CI run of commit 1fc7ca0 (3,282 s in all) the
two levels' function checks took 3,202 s of it, and the top's alone 2,372 s,
nearly all in its mutant check. The bench runs of the gated RTL are slow in
the simulator: the workload run took 41.8 s with the sign-off command's
latch model of the clock gate and 16.2 s with an edge model, and the rest of
the cost lies in the 363 gated clock domains. The bench is locked, so that
cost stands.

Change
------

The two function checks, the partition's flow (placement, floorplan check,
equivalence, scan shift, early run) and the top's reset check, synthesis and
early run depend on none of each other. ``scripts/test.sh`` now starts them as
four background groups, each with its own folder under ``build/test`` and its
own thread count. Once all have ended it prints every step in the old order
with its verdict, time and the end of its log. A step with no verdict, an
empty log or a group that exits non-zero (a crash or a kill) fails the run.

The threads follow the measured times, 15 in all by default: the top's
function checks 8, the partition's 4, the partition's flow 2 and the top's
flow 1. Each count can be set with ``LL_FUNCTION_THREADS``,
``QUAD_FUNCTION_THREADS``, ``QUAD_FLOW_THREADS`` and ``LL_FLOW_THREADS``. The
run time is bound by the top's function checks, since the other three groups
together took 910 s in the run before.

THREADS alone does not hold a group to its share. In the run after, the
partition's function group at ``THREADS=2`` had six bench runs of its mutant
check going at once. The script therefore binds each group to cores of its
own (``taskset``), taken in turn from the cores that the run may use, and
gives a group all of them where too few are left. The binding came in after
the clean run below had started, so that run went without it.

.. list-table:: Step times, s
   :header-rows: 1

   * - Step
     - Before, one at a time, 4 threads
     - After, side by side, 6 cores
   * - ll_function
     - 2,372
     - not finished (below)
   * - quad_function
     - 830
     - not finished (below)
   * - quad_place
     - 14
     - 48
   * - quad_floorplan
     - 1
     - 3
   * - quad_equiv
     - 7
     - 17
   * - quad_scan_shift
     - 1
     - 2
   * - quad_early
     - 28
     - 60
   * - ll_xprop
     - 1
     - 1
   * - ll_synth
     - 2
     - 3
   * - ll_early
     - 26
     - 67
   * - whole run
     - 3,282
     - not finished (below)

Groups of the run after: partition flow 130 s, top flow 71 s.

The run after was a clean ``.ci/run`` from a fresh clone of commit b7ceee6
started at 14:18 UTC. The session that ran it may use six threads, so it ran
under ``taskset -c 0-5`` with 4, 2, 1 and 1 threads for the groups, on a
shared machine whose load average stood at 8.7 to 11 during it. In the
function groups the bench took 479 s (top) and 568 s (partition) against 146
and 149 s before, and coverage ended at 625 and 488 s. Neither level's mutant
check had ended at 14:52 UTC, 34 minutes in, when the run was stopped for
want of time (22 of the top's mutant runs and 54 of the partition's logged,
against 55 and 54 in the run before). The whole run's time with
the default split of 15 threads is not measured, and the open item on CI
duration keeps the figure of the run before.

Bad input
---------

In a scratch clone of commit b7ceee6 the scan shift step was replaced by
``false``, the top's function step by a long wait, and the function checks
cut to ``lock``. The top's function group was then killed with SIGKILL. The
run failed with exit 1 and listed each fault:

.. code-block:: text

   ### group ll_function: exit 137, ? s
   === ll_function
   FAIL ll_function (no verdict: the step did not run or its group ended first)
   FAIL group ll_function exited 137
   ...
   === quad_scan_shift
   FAIL quad_scan_shift (0 s, exit 1)
   ...
   failed: ll_function group:ll_function quad_function quad_scan_shift
   7 passed, 4 failed

The same forced failure with the binding, each group on one core of six
and the function checks cut to ``lock,design``, again ended with exit 1 and
``failed: quad_scan_shift``, ``9 passed, 1 failed``.

In the first scratch run the partition's function step failed too, because a clone outside the
project's folder has no lock file to compare and a lock-only run then judges
nothing.

Function checks split
---------------------

The CI run at the landing of the grouped script passed in 3,375 s, no better
than before. Inside one sign-off run the checks follow each other, so the
top's function group still ran its bench, coverage and mutant checks one
after another. Each level's function checks now run as three sign-off runs
side by side (lock, design and bench; coverage; mutants), each in a group of
its own, eight groups in all.

The first split gave the top's mutant check four threads, the partition's
three, and the top's bench and coverage two each. A clean ``.ci/run`` of
commit fc7b7d8 with an empty ``HOME``, started at 22:46 UTC while the last
eleven minutes of the release run R26 were still running, gave these step
times:

.. list-table:: Step times of the first split, s
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - ll_bench
     - 2
     - 263
   * - ll_coverage
     - 2
     - 371
   * - quad_bench
     - 1
     - 477
   * - quad_coverage
     - 1
     - 670
   * - quad_mutants
     - 3
     - 2,255
   * - ll_mutants
     - 4
     - not ended after 47 minutes (stopped)
   * - quad flow, five steps
     - 1
     - 110
   * - ll flow, three steps
     - 1
     - 54

The top's mutant check binds. Six of its mutants are caught by no run of the
project's testbench: 7, 21, 25 and 28 are caught by the survivors' bench,
which runs after it, and 96 and 109 survive as equivalent. Each of them
therefore runs the whole testbench first, about twelve minutes on one core,
and at four threads they queued behind each other. The bench and coverage
runs ended in 4 to 11 minutes. The top's mutant check now gets six threads
and every bench and coverage run one.

A clean ``.ci/run`` of commit 37aa015 with this split and an empty ``HOME``
started at 23:34 UTC on an otherwise idle machine. Its bench and coverage
runs took 454 s and 694 s (top) and 464 s and 636 s (partition) on one
thread each, the flows 85 s and 42 s, and the partition's mutant check
2,223 s at three threads. The top's mutant check had logged 48 of its 55
mutant runs and had not ended at 00:19 UTC, 45 minutes in, when this record
was written. The limit of 30 minutes is therefore missed by the mutant
checks alone, after two attempts, and stays open with the cause above.

The landing CI run of commit 36673fa, with this split, passed in 3,818 s.

Core pools
----------

The idle run of commit 37aa015 showed where the top's mutant check spends its
time. Its build and reference runs took 10.5 minutes, mostly the ``restart``
run and its repeat one after the other. After that, 14 of its 55 mutants ran
the whole testbench, about 15 minutes on one core each: 7, 21, 25, 28, 100,
103 and 110 are caught only by a later bench, and 9, 13, 20, 92, 93, 96 and
109 pass every run, after which a proof replaces five of them and two
survive. The other 41 are caught within seconds to a few minutes. The mutant
runs took 233 core-minutes at the top against 79 in the partition.

The groups now share two pools of cores in that ratio. The top's groups get
11 cores, with the mutant check at 11 threads, and the partition's get 4,
with its mutant check at 4. Each level's bench, coverage and flow groups run
in its pool at one thread each, because they end while the mutant check of
their level is still building and running its reference runs, which leave
most of its threads idle. ``LL_CORES`` and ``QUAD_CORES`` change the pools.

A clean ``.ci/run`` of commit c75a85d with an empty ``HOME`` ran from 01:39
to 02:25 UTC on an otherwise idle machine and passed, 14 of 14 steps:

.. list-table:: Step times with core pools, s
   :header-rows: 1

   * - Step
     - Pool, threads
     - Time
   * - ll_mutants
     - top, 11
     - 2,729
   * - quad_mutants
     - partition, 4
     - 2,079
   * - ll_bench
     - top, 1
     - 262
   * - ll_coverage
     - top, 1
     - 271
   * - quad_bench
     - partition, 1
     - 459
   * - quad_coverage
     - partition, 1
     - 524
   * - quad flow, five steps
     - partition, 1
     - 255
   * - ll flow, three steps
     - top, 1
     - 60
   * - whole run
     - 15 cores
     - 2,729

The run took 45.5 minutes, against 63.6 at the landing before. The top's
mutant check still binds it. Its build and reference runs took 11.8 minutes.
Ten of the 14 long mutants are among the first drawn and held ten of the 11
threads for 15 minutes. Mutants 100, 103, 109 and 110 come late in the draw
and started only as those threads came free, so the long mutants ran in two
waves, and the last ended 31.7 minutes into the mutant runs. The partition's
check took 10.8 minutes to build and run its reference runs beside its
level's bench and coverage runs, and 23.8 minutes of mutant runs.

Limit
-----

Three attempts have missed the limit of 30 minutes: the grouped script
(3,375 s), the split function checks (3,818 s at landing) and the core pools
(2,729 s). With the locked testbench at its cost, the top's mutant check
alone needs about 12 minutes of build and reference runs and then 15 minutes
for each mutant that the testbench does not catch, and 14 of them need 14
threads to run in one wave. On the machine's 15 cores that leaves one for
the partition's mutant check, whose mutant runs take about 76 core-minutes.
No split of 15 cores brings the run under about 40 minutes, so the limit
stays open with the best figure of 2,729 s.

A later clean ``.ci/run`` of commit a68cd99, with the review bench's new
``nak_last``, ran on 11 cores beside a layout run, with pools of 8 and 3
cores (``LL_CORES=8 QUAD_CORES=3``, mutant checks at 8 and 3 threads). It
passed 14 of 14 steps in 4,234 s. That figure shows the pass, not the time
of the default split.

Release 2.2 adds three steps to the top's flow group: the patched copy of the
RTL and tests, the ECO reset bench and the test-mode four-state check at
RTL, about 4 s together. A clean ``.ci/run`` of commit a38a59d with an empty
HOME, on an idle machine and the default pools, passed 17 of 17 steps in
2,565 s, with the partition's mutant check at 1,912 s. The limit stays open
with this best figure.

Release 2.3 adds the reset-path checks of both levels (about 30 s and 2
minutes), the register bench's late alive cases (about 20 s) and three
directed benches to the function checks, and takes the ECO's patched tree
out. A clean ``.ci/run`` of commit 3f56528 beside the top's second sign-off
run of R33 passed 19 of 19 steps in 2,988 s. A clean ``.ci/run`` of commit
bb9a5c0 with an empty HOME, on an idle machine and the default pools, passed
19 of 19 steps in 1,744 s, the partition's mutant check the longest group at
1,744 s and the top's at 1,707 s. That is under the limit of 30 minutes for
the first time, against an aim of 20.

Release 2.4 changes no CI step. A clean ``.ci/run`` of commit 38dcff0 with
an empty HOME, on an idle machine after the release run, passed 19 of 19
steps in 2,330 s, the partition's mutant check the longest group at 2,330 s
and the top's at 2,163 s, over the limit of 30 minutes again. The RTL, the
benches and the mutant draw are those of the 1,744 s run; the cause of the
longer run was not traced. The partition's whole sign-off took 2,461 s in
the release run (R34) against 2,224 s in R33's on the same RTL, which points
to the machine rather than the checks, but that was not shown.
