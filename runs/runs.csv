run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,decided
r2,praia_quad,0_synth,0.07,,,,,590748,32644,first counts; cells 72% over the 19000 estimate
r2,praia_ll,0_synth,-0.46,,,,,240199,13458,first counts; the miss is an OPEN response port that counts on the tree
r3,praia_quad,3_pdn,,,,,,,,Metal5 straps over rails of their own net: PDN-0179 with 62 channels until rails join the straps and the memory grid spans the outline and halo
r3,praia_quad,4_global_place,,,,0.0986,,,,timing-driven placement buffered the scan placeholder; net held do-not-touch
r3,praia_quad,6_detail_place,0.335,0,-0.60,0.0986,,732173,37790,meets -0.33; HOLD_DEPTH 8 placed count
r3,praia_ll,6_detail_place,-12.372,-2216.64,-0.37,0.0995,,326684,17915,top logic spilt into channels and east column
r3,praia_ll,6_detail_place,-1.201,-20.82,-0.37,0.0995,,300190,15688,after the blockages; fence still empty; -0.974 register to register in praia_open_arbiter
r3,praia_ll,6_detail_place,-1.201,-27.40,-0.38,0.0968,,295952,15406,fence kept through the scan swap; ports need the tree; -0.825 register to register in praia_open_arbiter
r4,praia_ll,repair_timing trial,,,,,,,,register paths +0.590 after a scratch repair_timing at the same placement (294 cones rebuilt)
r3,praia_quad_hd4,6_detail_place,0.59,0,-0.58,0.0996,,678544,34856,HOLD_DEPTH 4: 734 placed cells a step a partition; chosen depth 4
r3,praia_quad,7_global_route,,,,28869 tracks,,,,not closed; same at 0.3/0.3 adjustments; vertical layers over the whole partition; not pursued
r6,praia_quad,2_scan_swap,,,,,,645135,29990,HOLD_DEPTH 4 (d7b7d2e); utilization 53.0% at 1496.64 x 1315.44 um
r6,praia_ll,2_scan_swap,,,,,,283469,13459,west end 54.0% at 468.48 um; die 6574.08 x 1315.44 um
r6,praia_quad,7_global_route,,,,0,,,,closed; Metal5 straps joined to the rails had walled Metal2 to Metal4 every 52.92 um
r6,praia_quad,ci_place,,,,,,,,10 s from an empty build folder on 4 threads; top synthesis 2 s
r7,praia_quad,6_detail_place,0.441,0,-0.54,,,678869,34834,meets; no planned latency (budgets from the mean arrival)
r7,praia_ll,6_detail_place,-0.365,-2.69,-0.18,,,295892,15272,4.0 ns planned latency on register pins; ports met; open arbiter register paths miss; reset slew 1.35 ns through street repeaters
r8,praia_quad,7_cts,,,,,,,,HOLD_DEPTH 4 (e5529e3); core skew 0.082 at 1.70 to 1.78 ns estimated; rx 1.46 to 1.82 ns; B_CLK 0.18 to 0.21 ns before capture; 1134 tree buffers
r8,praia_quad,8_cts_repair,0.672,0,0.100,,,714033,37244,hold repair to 0.1 ns at slow and fast; crosstalk buffering off
r8,praia_quad,9_global_route,0.734,0,-0.041,0,,,,400 input diodes; no antenna faults on global routes
r8,praia_quad,10_detail_route,0.694,0,-0.051,,0,,,first extraction by the router read hold -0.514; OpenROAD extraction agrees with sign-off
r8,praia_quad,11_route_repair,0.694,0,0.111,,0,,,427 hold buffers on extracted wires; 748 nets routed again
r8,praia_quad,12_fill,0.694,0,0.111,0,0,720318,38071,filler cells only; power grid; antennas and DRC clean
r8,praia_quad,signoff slack+electrical,0.694,0,0.092,,,,,pass; first run failed port_buffers (423 ports) before every port was buffered
r9,praia_quad,9_global_route,0.734,0,-0.041,0,,,,Metal5 straps mid-row joined to TopMetal1 only; check_power_grid passes; kept
r10,praia_quad,5_scan_stitch,,,,,,,,181 synchronizer bits stitched stage 0 then stage 1; chains 861 to 863; every chain ends on core_clk; 16 lockups
r10,praia_quad,12_fill,0.658,0,0.118,0,0,735211,39142,diodes and held-input buffers named without brackets; 793 port buffers kept; first stages' outputs kept from hold repair
r10,praia_quad,signoff parasitics+power+ir+crossings+structure+electrical+slack+drc,0.659,0,0.102,,0,,,all pass; crossings and structure fail only on their pending rows; 100.52 mW; IR 0.060%; scan shift passes 8 chains
r11,praia_ll,9_global_route,,,,273725,,,,port buffers on partition pins pulled 2464 wires across the partitions; taken out
r11,praia_ll,9_global_route,-0.883,-1.827,0.020,1175,,,,east column buffers join the fence; its flops end a chain; memory still mid-height
r11,praia_ll,9_global_route,0.572,0,0.053,0,,,,memory in the south corner; trunk pins 2.300 to 2.337 ns; core sinks 3.870 to 4.046 ns; skew 0.176
r11,praia_ll,11_route_repair,,,,,0,,,street nets split into repeater and pin driver; leaves on the default rule; 2 violations after the first detailed route
r11,praia_ll,12_fill,0.701,0,0.135,0,0,308637,15900,extracted core sinks 3.855 to 4.048 ns and skew 0.193; hclk 0.559 to 0.586 ns; GDS with the partitions' GDS
r11,praia_ll,signoff slack+electrical+clocks,0.025,0,0.015,,,,,slack and clocks pass after the hclk mux took its shift clock from the west tree; electrical fails port_buffers on 2464 partition pins
r12,praia_ll,11_route_repair,,,,,0,,,pin drivers of partitions 0 and 2 moved to the channel of their clock leaf; both route stages closed in their first route with 0 antenna violations
r12,praia_ll,12_fill,0.453,0,0.137,0,0,,,route stages fail on router or antenna violations; core skew 0.268 with centre pins at 2.335 to 2.384 ns
r12,praia_ll,signoff routing+antenna+lvs+slack+clocks+electrical+ir,0.341,0,0.071,,0,,,routing antenna slack clocks ir pass; lvs 0 shorts with an error on the partition's clean record under its own --out; electrical fails port_buffers as in R11
r13,praia_quad,signoff,0.659,0,0.102,,0,,39138,closing run at 332f4c9: SIGNOFF PASS; shift ports and reset release timed from the tester edge at the pin
r13,praia_ll,signoff,0.341,0,0.091,,0,,15892,closing run at 332f4c9: SIGNOFF OPEN on the two tool rows only; levels and crossings and record pass; every own check passes
r14,praia_quad,10_eco (ECO on 10_detail_route),0.657,0,0.008,,,,38586,nothing to fix on the flow's per-corner extraction at both modes and three corners; input passed on unchanged
r14,praia_quad,10_eco_hold (ECO on 10_detail_route at 0.150 ns hold uncertainty),0.657,0,0.046,,0,,39646,266 hold endpoints from -0.092 ns to met; 1060 cells added and 210 resized; 2163 nets routed again; clock tree macros and ports unchanged
r14,praia_quad,13_eco,0.657,0,0.103,,0,,39142,nothing to fix on the release layout; 13_eco and final.def equal 12_fill; stages 1 to 12 rebuilt to the release MD5 at 6 threads
r14,praia_ll,13_eco,0.315,0,0.121,,0,,15897,nothing to fix on the release layout; hold at the partition pins reads 0.030 ns better than sign-off's 0.091
r14,praia_ll,13_eco_hold15 (ECO on 12_fill at 0.200 ns hold uncertainty),0.315,0,-0.006,,0,,,38 hold misses to 2 left on synchronizer second stages behind kept nets; 3133 cells added; route clean; the check fails
r14,praia_ll,13_eco_hold20 (ECO on 12_fill at 0.250 ns hold uncertainty),0.315,0,-0.057,,0,,,2440 hold misses to 14 on kept nets; buffer limit reached; first try without holding port nets on partition pins left 420 router violations
r15,praia_quad,signoff,0.659,0,0.102,,0,735217,39138,release 1.1 run at 2d564d7: SIGNOFF PASS; ECO stage found nothing to fix; mutants 28 of 30 and 20 of 20
r15,praia_ll,signoff,0.341,0,0.091,,0,308844,15892,release 1.1 run at 2d564d7: SIGNOFF OPEN on the two tool rows only; every own check passes; mutants 29 of 30 and 18 of 20
r16,praia_quad,6_detail_place,,,,,,,34775,shared ties within 40 um and placement without its own buffering: 36284 to 34775 placed cells; 1041 to 655 ties
r16,praia_quad,13_eco,0.421,0,0.101,1 track,,733968,37506,nothing to fix; setup repair after the tree sizes first; 36614 cells at 8_cts_repair against 36977 with the full repair
r16,praia_ll,13_eco,0.358,0,0.110,1 track,,309740,15535,nothing to fix; 15228 to 14837 placed cells; tile 172444 to 165559 cells at 13_eco
r16,praia_quad,signoff slack+electrical,0.413,0,0.103,,,,,both pass
r16,praia_ll,signoff slack+electrical,0.365,0,0.078,,,,,slack passes; electrical fails port_buffers as in R15
r17,praia_ll,13_eco,0.342,0,0.091,,0,308783,15892,stage times slow and fast on the nominal extraction with capacitance alone scaled as sign-off does: hold at fast 0.121 to 0.091; layouts keep the release MD5
r17,praia_quad,13_eco,0.659,0,0.103,,0,736198,39138,every scene within 2 ps of sign-off; endpoints under 0.005 ns count as failing
r17,praia_ll,13_eco check at 0.160 ns hold uncertainty,0.342,0,-0.019,,,,,check fails on 6 ring_east_in endpoints in each mode where the released stage passed
r18,praia_quad,0_synth,,,,,,,22373,gate_quad 4669f8b: 216 bank gates before 3916 flops of the phys; 30624 to 22373
r18,praia_quad,6_detail_place,,,,,,,27638,gate_quad on the release 1.1 flow: 36284 to 27638 placed cells; bench 11 of 11; mutants 28 of 30 and 20 of 20; placed netlist equivalent
r18,praia_ll,0_synth,,,,,,,8559,gate_top 412d023: 83 bank gates and one stop-count adder; 13446 to 8559
r18,praia_ll,6_detail_place,,,,,,,10711,gate_top: 15270 to 10711 placed cells; SETPOINT and last stay ungated; mutants 29 of 30 and 16 of 20
r18,praia_quad,6_detail_place ring node,,,,,,,4335,precount 600d305: pre-counters sized by kind with 64 gates; 640 to 632 flops; ring node 4364 to 4335; mutants 29 of 30 and 19 of 20
r19,praia_quad,6_detail_place,0.077,0,-0.54,,,643844,26535,release 2.0 freeze 963f6b3 on 1467.36 x 1285.20 um at 53.0%; memory pins share ties within 12 um; 815 ties
r19,praia_quad,13_eco,0.417,0,0.090,0,0,683768,30376,nothing to fix; core skew 0.221 and rx skew up to 0.275
r19,praia_ll,6_detail_place,-2.798,-2.80,-0.23,,,261658,10230,die 6413.76 x 1285.20 um with west end 425.28 um at 54.0%; miss on one scan path from scan_lockup_3_0 to the ring turn
r19,praia_ll,8_cts_repair,-0.663,-0.663,0.100,,,278822,11525,repair removed 546 buffers and inserted 920 for that scan path; met from global route on
r19,praia_ll,13_eco,0.312,0,0.112,2 tracks,0,281647,11916,one hold endpoint at +0.002 in shift fast: 36 cells added; core skew 0.532; tile 133420 cells against 172444
r20,praia_quad,power,,,,,,,,74.04 mW against 104.59: registers 45.73 to 22.73 and clock 17.42 to 10.79 mW; memories 33.74 unchanged
r20,praia_ll,power,,,,,,,,tile 305.6 mW against 445.8: top own cells 27.39 to 9.50 mW
r21,praia_quad,signoff,0.124,0,0.089,0,0,687872,30957,SIGNOFF PASS at 05d04fe; first run at 963f6b3 failed on a cell and net of one name and 12 M2.b at a memory edge
r21,praia_ll,signoff,0.340,0,0.119,2 tracks,0,280030,11808,SIGNOFF OPEN on the two tool items; gated_pulse own check failed on bank gates and passes after its fix; tile 135636 cells
r22,praia_quad,signoff,0.124,0,0.089,0,0,687872,30957,SIGNOFF PASS at c9d48e0 in a clean clone; layouts equal to R21
r22,praia_ll,signoff,0.340,0,0.119,2 tracks,0,280030,11808,SIGNOFF OPEN on the two tool items; every own check passes (gated_pulse 45.11%); top mutants 26/30 and 18/20 with the register bench
r23,praia_quad,13_eco,0.124,0,0.089,,,688410,30957,scan chains unchanged; 416 scan repair cells; longest hop 1675.4 um
r23,praia_ll,13_eco,0.210,0,0.106,,,282147,11563,chain 3 enters the east column from a core_clk flop; scan repair cells 232 to 167, repair buffers 2003 to 1676
r24,praia_quad,13_eco,0.523,0,0.094,,,,31863,setup margin 0.64 ns with 25% slew margin and 1.0 ns transition limit; 0.72 ns had given +0.758 ns at 32423 cells; gated pulse 45.60%
r24,praia_ll,13_eco,0.331,0,0.127,,,,11979,bank gates delayed to the latest and branches balanced; core skew 0.500 to 0.232 ns; tile 139431 cells
r25,praia_quad,signoff,0.758,0,0.100,0,0,697074,32423,release run of 07dee5f: SIGNOFF FAIL on record alone (setup figure not renewed); superseded by r24
r25,praia_ll,signoff,,,,,,,,release run of 07dee5f stopped in the top sign-off; drc failed on two M5.e spacings between street nets
r26,praia_quad,signoff,0.523,0,0.094,17 tracks,0,701020,31863,release 2.1 run of fc7b7d8: SIGNOFF PASS (30 passed); gated pulse 45.60%; scan repair cells 343
r26,praia_ll,signoff,0.329,0,0.127,1 track,0,286330,11979,release 2.1 run of fc7b7d8: SIGNOFF OPEN on the two tool rows; M5.e removed by wide-shape obstructions; core skew 0.232 ns; tile 139431 cells
r27,praia_ll,8_cts_repair,0.753,0,0.102,,,,11365,chains ordered latest clock first after the tree (window 0.005 ns); hold buffers on scan paths 27 to 0; scan repair cells 68 to 14
r27,praia_ll,9_global_route,0.885,0,0.075,0,,,11438,same order; wire 1098709 to 1124653 um; not routed in detail
r27,praia_ll,signoff,0.329,0,0.120,1 track,0,284904,11777,chains ordered by clock arrival after the tree on the release 2.1 partition: SIGNOFF OPEN on the two tool rows; scan repair cells 495 to 247; route repair hold buffers 467 to 283; tile 139229 cells
r28,praia_quad,signoff,0.523,0,0.094,17 tracks,0,701020,31863,whole make signoff of 4714831: SIGNOFF PASS (30 passed); layout equal to r26
r28,praia_ll,signoff,0.329,0,0.120,1 track,0,284904,11777,whole make signoff of 4714831: SIGNOFF OPEN on the two tool rows; layout equal to r27; every own check and bench_seeds 55 of 55 pass
r29,praia_quad,14_func_eco,0.523,0,0.092,,0,701093,31863,functional ECO of the test-mode resets on the r28 partition: 8 ORs replaced by muxes clear of the top's street wires; 8 added 8 removed 0 moved; new reset endpoints recovery +7.892 and removal +12.870 or more in shift at slow
r29,praia_ll,14_func_eco,0.329,0,0.120,,0,284904,11777,the r28 top passed on unchanged and timed on the ECO'd partition's views; the first ECO'd partition shorted its street wires on Metal5 and was fixed by blocking them
r30,praia_quad,signoff,0.523,0,0.092,,0,701093,31863,release 2.2 run of a1896b5: praia_quad_eco SIGNOFF PASS (31 passed); frozen 8 added 8 removed 0 moved
r30,praia_ll,signoff,0.329,0,0.120,,0,284904,11777,release 2.2 run of a1896b5: praia_ll_eco SIGNOFF OPEN on the two tool rows; frozen 0 added; every own check and bench_seeds 55 of 55 pass
r31,praia_ll,13_eco,0.002,0,-2.231,,0,,,first layout under the new port minimums: 1311 core outputs miss hold at typical and fast and hold repair ate the OPEN bus outputs' setup; their nets are now held in hold repair and their misses reported apart
r31,praia_ll,13_eco,0.294,0,0.128,,0,,11767,second top layout: setup and internal hold met; output hold open at typical (-1.492) and fast (-2.318)
r32,praia_quad,13_eco,0.630,0,0.107,,0,,32838,release 2.3 RTL with release 2.2 settings: a buffering pass of 2401 buffers for 0.04 ns took the tile over 140000 cells
r32,praia_quad,13_eco,0.635,0,0.098,,0,,32218,buffering only below 0.54 ns after sizing
r32,praia_quad,13_eco,0.636,0,0.080,,0,,31645,and hold on routed wires repaired to 0.05 ns
r32,praia_quad,13_eco,0.637,0,0.082,,0,,31911,and core outputs 0.1 ns stricter against the mean arrival for the slow corner's output hold at the top
r32,praia_ll,13_eco,0.035,0,0.054,,0,,11605,top on that partition: slow-corner output hold met; typical -1.475 and fast -2.306 open; tile 139249 cells
r33,praia_quad,signoff,0.620,0,0.078,,0,704680,32063,release 2.3 run of 081d55f: SIGNOFF PASS (30 passed)
r33,praia_ll,signoff,0.043,0,-2.329,,0,287880,11728,release 2.3 run: 081d55f failed the top's mutants (register bench built against the netlist) and record (tile power); layouts equal at e4a4065; output hold -1.499 typical and -2.329 fast open; every own check and bench_seeds 55 of 55 pass
r34,praia_quad,signoff,0.558,0,0.086,,0,708033,31755,release 2.4 run of 38dcff0: SIGNOFF PASS (30 passed); gated pulse 45.75% slow and 47.41% fast against 45.5% (R33 45.21%); receive guide and gated-tree sizing
r34,praia_ll,signoff,0.050,0,-2.330,,0,290794,11919,release 2.4 run: SIGNOFF OPEN on the two tool rows and the core outputs' hold (-1.490 typical and -2.330 fast); tile 138939 cells; every own check and bench_seeds 55 of 55 pass
