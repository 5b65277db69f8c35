R17: hold reading of the timing ECO stage at the top
====================================================

The timing ECO stage ``13_eco`` times a level at both modes and the three
corners in one session (*R14: timing ECO stage on the routed layouts*). On
the release layouts it read the tile's worst hold at the fast corner as
+0.121 ns, where sign-off reads +0.091 ns on the same path, from
``u_ring_head.east_q[40]`` to ``g_quad[0].u_quad/ring_east_in[40]``. A hold
miss of up to 0.03 ns at the top therefore passed the stage and showed only
at sign-off. The runs of this record used copies of the release 1.1 build at
commit 3273c19. ``signoff run signoff/praia_ll.toml --only slack`` (28 s)
and the same for ``praia_quad`` (65 s) gave the release figures again
(+0.341 and +0.091 ns at the top, +0.659 and +0.102 ns in the partition).

Cause
-----

At the fast corner in ``func`` the stage and sign-off read the path as
follows, in ns:

.. list-table::
   :header-rows: 1

   * - Point of the path
     - Stage
     - Sign-off
   * - launch clock at ``u_ring_head.east_q[40]/CLK``
     - 1.4859
     - 1.4907
   * - data arrival at the partition pin
     - 1.6491
     - 1.6537
   * - ``core_trunk_1``, ``core_trunk_12_west``, ``core_trunk_01_west``
     - 0.1365, 0.1598, 0.1612
     - 0.1438, 0.1696, 0.1713
   * - capture clock at ``g_quad[0].u_quad/core_clk``
     - 1.1354
     - 1.1682
   * - library hold time of the partition's view
     - 0.3973
     - 0.3998
   * - slack
     - +0.1208
     - +0.0907

Both read the same view, ``praia_quad_fast.lib``, whose hold time differs
only through the slew at the clock pin (0.076 against 0.082 ns). The
difference is in the wires of the clock trunk. The stage took its slow and
fast parasitics from the flow's corner extraction, which scales the nominal
extraction's resistance and capacitance alike, by 1.11 at slow and 0.89 at
fast. Sign-off scales the capacitance alone, by 1.12 and 0.88 (the SPEF's
capacitance unit), and keeps the extracted resistance. The nominal
extractions agree: the stage's typical SPEF of ``13_eco`` equals sign-off's
in everything but its date line.

.. list-table:: Trunk nets at the fast corner, capacitance in fF and summed wire resistance in ohm
   :header-rows: 1

   * - Net
     - Stage
     - Sign-off
   * - ``core_trunk_0_out``
     - 128.6, 780
     - 127.1, 876
   * - ``core_trunk_1_out``
     - 143.2, 763
     - 141.6, 857
   * - ``core_trunk_12_west_out``
     - 154.2, 758
     - 152.5, 852
   * - ``core_trunk_01_west_out``
     - 111.3, 379
     - 110.1, 426

With sign-off's three SPEF files put in place of its own, the stage's
session read every scene within 1 ps of sign-off (hold at the fast corner
+0.091 ns in both modes, setup +0.342 ns in ``func``), so the corner rule
accounts for the whole difference.

The partition's views were checked as well, since the top is timed through
them. Each corner's Liberty is written in a session of its own, with that
corner's libraries alone, from the constraints read with ``SDC_DRIVERS=0``
and so without ``set_driving_cell``. Written again that way, the fast view
has the release's MD5 (c03a3ed1). Written with ``set_driving_cell`` on every
input it is the same file byte for byte, so ``write_timing_model`` counts no
driver of the clock port into the arcs here. The stage and sign-off read the
same view, so the views cannot part them.

Fix
---

``load_stage_scenes`` in ``flow/common.tcl``, which only the stage and its
check call, now times slow and fast on the stage's nominal extraction with
the capacitance unit set to 1.12 and 0.88, as sign-off does. It writes the
two files beside the corner files (``LEVEL_slow_scene.spef`` and
``LEVEL_fast_scene.spef``). The typical scene reads the nominal extraction
as before.

On the same parasitics a difference of up to 2 ps remains, on the partition's
hold at the slow corner (+0.313 ns in the stage, +0.311 ns at sign-off). The
router's timer reads the drive of the input port ``phy_rx_clk_3`` as
0.046 ns where sign-off reads 0.048 ns, in a session of one corner as well.
The stage therefore counts an endpoint as failing below 0.005 ns
(``scene_slack_margin``). Setup and hold repair in the stage and its delay
cells for leftover hold endpoints work to at least that margin, so that an
endpoint that the check counts is also repaired.

Both levels were laid out again with ``make -f flow/flow.mk LEVEL=...
THREADS=3 route``, the partition first. Since ``common.tcl`` counts in every
stage's stamp, stages 1 to 12 ran again (77 s for the partition, 160 s for
the tile). Every database, the final DEF and the views came out with the
release's MD5, and the stage found nothing to fix at either level. Scaling
the two copies adds under a second to each session.

.. list-table:: Worst slack in ns, setup with recovery and hold with removal: sign-off, the stage before and after
   :header-rows: 1

   * - Level and scene
     - Setup, sign-off
     - Setup, before
     - Setup, after
     - Hold, sign-off
     - Hold, before
     - Hold, after
   * - praia_ll, func, slow
     - +0.385
     - +0.389
     - +0.385
     - +0.307
     - +0.307
     - +0.307
   * - praia_ll, func, typical
     - +0.821
     - +0.822
     - +0.822
     - +0.228
     - +0.228
     - +0.228
   * - praia_ll, func, fast
     - +0.341
     - +0.315
     - +0.342
     - +0.091
     - +0.121
     - +0.091
   * - praia_ll, shift, slow
     - +16.177
     - +16.185
     - +16.177
     - +0.378
     - +0.377
     - +0.378
   * - praia_ll, shift, typical
     - +16.432
     - +16.433
     - +16.433
     - +0.228
     - +0.228
     - +0.228
   * - praia_ll, shift, fast
     - +16.636
     - +16.631
     - +16.637
     - +0.091
     - +0.121
     - +0.091
   * - praia_quad, func, slow
     - +0.659
     - +0.657
     - +0.659
     - +0.311
     - +0.310
     - +0.313
   * - praia_quad, func, typical
     - +1.662
     - +1.663
     - +1.663
     - +0.199
     - +0.199
     - +0.199
   * - praia_quad, func, fast
     - +2.172
     - +2.174
     - +2.172
     - +0.118
     - +0.118
     - +0.118
   * - praia_quad, shift, slow
     - +9.072
     - +9.086
     - +9.072
     - +0.308
     - +0.313
     - +0.309
   * - praia_quad, shift, typical
     - +10.542
     - +10.542
     - +10.542
     - +0.187
     - +0.188
     - +0.188
   * - praia_quad, shift, fast
     - +11.379
     - +11.368
     - +11.380
     - +0.102
     - +0.103
     - +0.103

A miss that the stage now sees
------------------------------

The check (``flow/eco_check.tcl``) was run on the tile's ``13_eco`` against a
copy of its constraints with 0.160 ns of hold uncertainty in place of
0.050 ns (``build/praia_ll/eco_demo/praia_ll_hold160.sdc``). Sign-off's
timing of that copy, one corner in a session on sign-off's fast SPEF, reads
-0.019 ns on the path above. The check as released passed:

.. code-block:: text

   func_fast       0.315     0.000      0     0.011     0.000      0      0      0      0
   check: no timing or limit violation at any mode and corner

With the fix it fails on six endpoints at the fast corner in each mode, all
partition pins ``ring_east_in`` of ``g_quad[0]``:

.. code-block:: text

   func_fast       0.342     0.000      0    -0.019    -0.052      6      0      0      0
   g_quad[0].u_quad/ring_east_in[40] (praia_quad)    1.67    1.65   -0.02 (VIOLATED)
   Error: eco_check.tcl, 16 check: 12 timing and limit violations left in 13_eco at some mode and corner

At 0.138 ns of hold uncertainty the same path keeps +0.003 ns, under the
margin, and the check fails on it in both modes:

.. code-block:: text

   func_fast       0.342     0.000      0     0.003     0.000      1      0      0      0
   Error: eco_check.tcl, 16 check: 2 timing and limit violations left in 13_eco at some mode and corner

Open and not checked
--------------------

The views, flat timing, the gated pulse and the clock targets still read the
flow's corner extraction, with its resistance scaled. A fast view of the
partition written on sign-off's rule has hold constraints about 8 ps higher
at ``ring_east_in[40]`` (0.3757 against 0.3677 ns at the smallest slews), and
the tile's worst hold at the fast corner, timed on that view, reads
+0.084 ns in place of +0.091 ns. Sign-off at the top takes the views as
given and does not see this. The corner rule belongs in one place, the
corner extraction of ``scripts/timing/flat_timing.tcl``, after which the
stage's scaled copies can go. That changes the views and the figures of
flat timing, so it was not done here.

The make rule of the stage still waits for the flow's corner extractions of
its input, which the stage no longer reads. The stage's hold margin of
0.05 ns (``eco_hold_margin``) was kept, although its reason in R14, the gap
to sign-off at the top, is gone. No whole sign-off run was made, since the
final layouts of both levels are unchanged.
