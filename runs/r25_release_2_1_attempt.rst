Run R25: release run of commit 07dee5f, stopped
===============================================

The first release run after the margin work was one ``make signoff`` in a new
clone of commit 07dee5f with an empty ``build/``, at ``THREADS=8``, from
15:09. Both layouts were made again and equalled those of the working
checkout (their DEFs, less the date lines, have the same checksums). The run
was stopped in the top's sign-off, at 16:35, once the partition's setting
had been changed for the tile's cell count (run R24), so that its layouts
would not be released.

Partition
---------

``signoff_praia_quad`` took 2,089 s and failed on ``record`` alone, 29
checks passing::

   FAIL  record       26 of 27 items passed, 0 s
           fail setup_slack_ns: 0.75832, recorded as 0.12385 (within 0.133)
   SIGNOFF FAIL praia_quad (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The setup slack is the figure that the margin work raised, and
``runs/signoff.csv`` was not renewed before the run. The partition's
figures in that run: setup +0.758 ns, hold +0.100 ns, 32,423 placed cells,
73.96 mW, IR drop 0.091%, utilization 58.1% of the core, DRC 0.

Top
---

Of the checks that had ended when the run was stopped, every one passed but
those below. ``parasitics`` and ``electrical`` read as the two tool rows of
release 2.0. ``drc`` failed on two Metal5 spacings::

   FAIL  drc          3 of 4 items passed, 1001 s
           fail rule/M5.e: 2 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than
           0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (2355.57, 614.15) in praia_ll,
           (5349.81, 603.85) in praia_ll

Both lie 21 to 31 um below the street's middle beside the centre pins of
partitions 1 and 3, between the top's ``street_scan_en_pin_*_out`` and
``street_test_mode_pin_1_out`` wires on Metal5. Release 2.0's top passed
``drc``. Their cause was not traced. Slack, clocks, crossings, equivalence,
bench, coverage, LVS, routing, power (the partition counted at 73.96 mW) and
IR passed. ``mutants``, ``record`` and the checks after them did not run,
nor did the own checks of ``make signoff``.

What follows
------------

The partition's 32,423 cells took the tile to 141,173 cells against its
140,000, so the partition's setup margin was lowered to 0.64 ns and the
top's bank gates balanced (run R24, commit 938d070). Those layouts need a
release run of their own, with ``runs/signoff.csv`` renewed first.
