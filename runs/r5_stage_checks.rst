R5: checks that stop the flow before placement
==============================================

The stages up to global placement stop on four faults. The checks are
OpenROAD commands in ``scripts/flow_checks.tcl``, and the stages call them as
follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Stages
   * - a constraint that matches nothing
     - the output of ``read_sdc`` is read back, and any ``not found`` warning
       is an error (``read_sdc_strict``)
     - every stage, at each read of the constraints
   * - an unconstrained endpoint
     - ``check_setup -verbose -unconstrained_endpoints``; an endpoint fed only
       by a block without timing views is listed as not judged
       (``check_constrained_endpoints``)
     - ``1_floorplan``, ``4_global_place``
   * - an illegal macro
     - every memory and block fixed, inside the core (a partition inside the
       die), on the site grid, and clear of the others by the memory halo
       (``check_macros``); ``check_placement`` after the scan stitch and after
       detailed placement
     - ``1_floorplan``, ``4_global_place``, ``5_scan_stitch``,
       ``6_detail_place``
   * - an unconnected supply
     - ``check_power_grid -floorplanning`` on VDD and VSS (``check_supplies``)
     - ``3_pdn``, ``4_global_place``

Each was shown to fail once on a bad input of the partition. The scratch
files lie in ``build/pd3/bad``. The netlist is the partition's from *R2: first
synthesis of both levels*.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Command
     - Result
   * - the SDC with one more line, ``set_input_delay -clock core_clk 1.0
       [get_ports rtr_tx_dat]``
     - ``NETLIST=build/praia_quad/synth/praia_quad.v
       BUILD_DIR=build/pd3/bad/run1
       SDC_FILE=build/pd3/bad/missing_port.sdc`` and the router on
       ``flow/floorplan.tcl``
     - exit 1, ``check: 1 constraints in .../missing_port.sdc match nothing,
       first: [WARNING STA-0366] port 'rtr_tx_dat' not found``
   * - the SDC without ``set_output_delay ... -max 3.3 $rtr_outputs``
     - the same with ``SDC_FILE=build/pd3/bad/no_output_delay.sdc``
     - exit 1, ``check: 152 unconstrained endpoints, first:
       rtr_rx_backlog[0]``
   * - memory 1 moved 300 um west, onto memory 0 and its halo
     - ``BUILD_DIR=build/praia_quad`` and the router on
       ``build/pd3/bad/macro_overlap.tcl``
     - ``check_placement`` fails with ``DPL-9520`` (macro and fixed cell
       overlap), then exit 1, ``check: g_phy[0]... and g_phy[1]... overlap or
       lie within the halo``
   * - the 3_pdn grid with its 6,466 VDD vias east of x = 1,000 um removed
     - ``BUILD_DIR=build/praia_quad`` and the router on
       ``build/pd3/bad/supply_cut.tcl``
     - exit 1, ``PSM-0038`` for each loose rail and ``[ERROR PSM-0069] Check
       connectivity failed on VDD``

On the real inputs the partition passes all four (``check: no unconstrained
endpoint``, ``check: 4 macros legal``, ``check: VDD and VSS grids
connected``). The top passes with 1,300 endpoints not judged: the tile's
outputs that the partitions drive and the ring registers behind the
partitions, which have no timing until the partition's views exist.

Only the first kind of unmatched object stops the flow: a search with
``-quiet`` that finds nothing is left to the constraints' author.
