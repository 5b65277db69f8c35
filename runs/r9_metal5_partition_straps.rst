R9: Metal5 straps in the partition grid
=======================================

The requirements put the partition's grid on Metal5 and TopMetal1, but
*R6: outline by the utilization rule, and global route of the partition*
removed the Metal5 straps, because each lay over a rail of its own net and
was joined to it along its whole length. Those via walls left Metal2 and
Metal4 no way north or south every 52.92 um. This run tried straps that
cannot form such walls. They are 1.2 um wide, run along the middle of a row,
every fourteenth row (52.92 um) from the eighth, and are joined to TopMetal1
alone. No strap overlaps a rail, so the rails keep their own stacks to
TopMetal1 and nothing stands on Metal2 to Metal4 under a strap. The street
keeps no strap, as before.

The RTL is that of commit e5529e3 with ``HOLD_DEPTH`` = 4, as in *R8: clock
trees, repair and route of the partition*. The trial ran in a scratch build
folder with the partition's settings and the two strap settings, through
global route, and was then taken into the flow (``metal5_core_strap_width``
and ``metal5_core_strap_offset`` in the partition's settings, used by
``flow/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Without straps
     - With straps
   * - global route overflow
     - 0
     - 0
   * - Metal5 capacity (tracks)
     - 468,906
     - 446,465
   * - Metal2 and Metal4 capacity (tracks)
     - 126,837 and 316,471
     - 126,837 and 316,471
   * - tightest gcell
     - 80%
     - 83%
   * - global wire length (um)
     - 2,932,621
     - 3,003,747
   * - ``check_power_grid``, VDD and VSS
     - pass
     - pass
   * - detailed route violations
     - 0
     - 0
   * - setup and hold at sign-off (ns)
     - +0.689 and +0.086
     - +0.694 and +0.117

The first try set the strap's offset as if it named the strap's lower edge.
The grid generator takes it as the centre line, and the straps lay 0.6 um low
(``( 1281510 1010550 )``, against a row middle of 1,011.15 um). The offset is
now the row middle itself.

The straps are cut at the memories' grids and halos, so each slice's logic
column has its own pieces, each crossing several TopMetal1 straps. Both
criteria pass, so the straps are kept. They carry no rail current, because
no rail joins them, and IR drop was not judged.
