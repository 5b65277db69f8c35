R31: the tile's ports under the new hold minimums
=================================================

The tile's port limits now give the AHB-Lite bus, ``hresetn`` and ``irq`` a
minimum of 0.0 ns, the router and OPEN bus inputs 4.0 ns and the core outputs
-4.0 ns against the pin: the far devices have no clock-to-output delay and no
hold time. This run laid out both levels once with those minimums in the
constraints, on the RTL of release 2.2 with its test-mode reset change folded
into ``rtl/`` (commit 071dc9b), before the three RTL repairs of release 2.3.
It decided how hold at the ports is repaired and what stays open.

First layout
------------

The partition closed as before (setup +0.643 ns, hold +0.092 ns at the stage
check, 31,490 cells). The top's stage check failed:

.. code-block:: text

   13_eco, extracted again
     scene       setup_wns setup_tns  fails  hold_wns  hold_tns  fails
     func_slow       0.002     0.000      6     0.069     0.000      0
     func_typ        0.404     0.000      0    -1.399 -1587.515   1311
     func_fast       0.012     0.000      0    -2.231 -2761.552   1311
   rtr_rx_event[9] (output)                4.05    1.82   -2.23 (VIOLATED)
   opn_req_addr[2] (output)                7.17    7.16    0.00 (MET)

The 1,311 misses are every core output of the tile (``phy_tx_*``,
``phy_enable``, ``rtr_rx_*``, ``rtr_tx_credit`` and ``opn_req_*``) at the
typical and fast corners. The limits hold the far devices' clock at 4.0 ns
after the pin at every corner, so an output may change no earlier than 4.05
ns. The tile's tree reaches its port registers 4.0 ns after the pin at the
slow corner and about 1.7 ns after it at the fast corner, and an output then
changes 1.8 ns after the pin. A router output must also arrive by 7.17 ns at
the slow corner (6.666 - 0.200 + 0.7), a PHY output by 7.77 ns. The window
needs the output's arrival to grow by at most 1.77 times from the fast corner
to the slow one, and the tree, the registers and the kit's delay cells slow
down by 2.3 to 2.4 times, so no delay meets both ends. Hold repair showed it
at the top's own ``opn_req_*`` outputs: it padded them until their slow setup
slack was 0.002 ns, and their fast hold still missed by 1.445 ns. The
partition outputs reach the tile's ports on abutted pins, where no top cell
can stand.

The inputs were repaired. The AHB-Lite inputs (0.0 ns against a tree of about
1.0 ns) and the router inputs at the slow corner (4.0 ns against port
registers at up to 4.14 ns) got hold buffers in the top's repairs, and the
fast corner's router input setup, which the same window bounds, fell to
+0.012 ns.

Fix
---

The top's settings list the core outputs under ``hold_open_outputs``. Hold
repair holds the nets from each such port back to its register, so that it
spends neither cells nor setup margin on them, and the stage checks report
their hold misses in functional mode on a line of their own and fail on
every other miss. The first layout's top, checked again by the new stage
check, still failed on the six setup endpoints that the padding had left
short of the check's margin.

Second layout of the top
------------------------

.. code-block:: text

   13_eco, extracted again
     scene       setup_wns setup_tns  fails  hold_wns  hold_tns  fails
     func_slow       0.331     0.000      0     0.301     0.000      0
     func_typ        0.754     0.000      0     0.219     0.000      0
     func_fast       0.294     0.000      0     0.128     0.000      0
     shift_slow     17.315     0.000      0     0.387     0.000      0
     func_typ    hold open at 1311 core outputs, worst -1.492
     func_fast   hold open at 1311 core outputs, worst -2.318

A partial sign-off of the top (``--only sdc,slack``) passed ``sdc`` and 46 of
48 slack items. The two that failed are the open outputs:

.. code-block:: text

   fail output_hold/func/typ_1p20V_25C: -1.4921 ns (at least 0), ... 1311 of 1346 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -2.3183 ns (at least 0), ... 1311 of 1346 endpoints miss

Input hold, ``hresetn`` removal, setup at every corner and hold inside the
tile pass. The top has 11,767 cells, against 11,777 in release 2.2. The
output hold at the typical and fast corners stays open, with its figure and
cause, in the sign-off's pending list. A half-cycle latch after each output
register would move the change past 4.05 ns at the fast corner, but a router
output would then arrive about 7.7 ns after the pin at the slow corner,
against 7.17 ns, unless the port registers' clock were moved about 0.6 ns
earlier, and it would add about 1,300 latches to a tile that is within 2,300
cells of its limit. Neither was tried.
