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
