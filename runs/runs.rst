Runs
====

Each row is one run that decided something. Slack is at the slow corner
with 5% OCV, hold at the fast corner, both in ns; area is the standard-cell
area in um2. The record of each run is in the file named in its first
column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``r01_first_synthesis``
     - ``pae_part``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 423,000
   * - ``r02_first_placement``
     - ``pae_part``
     - repair after placement
     - -0.028
     - -0.0
     - -0.213
     - not routed
     - not run
     - 437,183 before repair
   * - ``r02_first_placement``
     - ``pae_top``
     - repair after placement
     - +0.378
     - 0.0
     - +0.066
     - not routed
     - not run
     - 467,455 before repair
   * - ``r03_outline_and_timing``
     - ``pae_part``
     - repair after placement
     - +0.243
     - 0.0
     - -0.218
     - not routed
     - not run
     - 36,835 cells, 54.8%
   * - ``r03_outline_and_timing``
     - ``pae_top``
     - repair after placement
     - +0.114
     - 0.0
     - +0.113
     - not routed
     - not run
     - 29,979 cells, 54.3%
   * - ``r05_head_placement``
     - ``pae_part``
     - repair after placement
     - +0.372
     - 0.0
     - -0.216
     - not routed
     - not run
     - 455,139 after synthesis
   * - ``r05_head_placement``
     - ``pae_top``
     - repair after placement
     - +0.197
     - 0.0
     - +0.098
     - not routed
     - not run
     - 469,202 after synthesis
   * - ``r06_partition_clock_tree``
     - ``pae_part``
     - clock tree and repair
     - -1.026
     - -3.5
     - +0.025
     - not routed
     - not run
     - 
   * - ``r07_partition_routing``
     - ``pae_part``
     - detailed route, 4 passes and an antenna round
     - -6.937 (sign-off)
     - -347.5
     - -0.073
     - 435 at global route
     - 23,084 router markers
     - 528,020
   * - ``r08_top_trunk_and_routing``
     - ``pae_top``
     - detailed route, 5 passes and an antenna round
     - -1.547 (sign-off)
     - -175.8
     - -0.021
     - 0
     - 267 router violations
     - 469,403 after synthesis
   * - ``r10_partition_channels``
     - ``pae_part``
     - detailed route, converged, two antenna rounds
     - +0.082 (sign-off)
     - 0.0
     - -0.092
     - 0
     - 0 router markers, 0 DRC
     - 533,151
   * - ``r11_partition_eco``
     - ``pae_part``
     - ECO and final, SIGNOFF PASS
     - +0.082 (sign-off)
     - 0.0
     - +0.011
     - 0
     - 0 router markers, 0 DRC
     - 534,412
   * - ``r12_top_rebuild``
     - ``pae_top``
     - ECO kept as 8_route, final, sign-off
     - -1.529 (sign-off)
     - -45.0
     - -0.041
     - 0
     - 0 router markers, 0 DRC
     - 591,070
   * - ``r13_top_trunk_repair``
     - ``pae_top``
     - detailed route, stopped in the ECO
     - -1.431 (extracted, before the ECO)
     - 
     - -0.004
     - 0
     - 3 router markers
     - 
   * - ``r14_top_wire_estimates``
     - ``pae_top``
     - detailed route, ECO stopped with an error
     - -0.341 (extracted, before the ECO)
     - -0.9
     - -0.165
     - 0
     - 7 router markers
     - 
   * - ``r15_sample_hold_and_top``
     - ``pae_part``
     - ECO with sample delays, final, SIGNOFF PASS and release bars
     - +0.082 (sign-off)
     - 0.0
     - +0.030
     - 0
     - 0 router markers, 0 DRC
     - 535,097
   * - ``r15_sample_hold_and_top``
     - ``pae_top``
     - ECO kept, final, sign-off
     - -0.760 (sign-off)
     - -2.0
     - +0.009
     - 0
     - 1 router marker, 1 DRC
     - 629,670
   * - ``r16_top_port_rows``
     - ``pae_top``
     - detailed route, sign-off without the ECO (ECO failed)
     - -0.839 (sign-off)
     - -1.6
     - -0.181
     - 0
     - 0 router markers, 48 DRC (TM1.a)
     - 648,046
   * - ``r17_rebuild_and_leaf_repeaters``
     - ``pae_part``
     - rebuilt from an empty build folder, final, SIGNOFF PASS
     - +0.082 (sign-off)
     - 0.0
     - +0.030
     - 0
     - 0 router markers, 0 DRC
     - 535,097
   * - ``r17_rebuild_and_leaf_repeaters``
     - ``pae_top``
     - first antenna round of detailed route (commit a801c15)
     - -0.675 (global route)
     - -1.0
     - -0.045
     - 0
     - 0 router markers before the antenna rounds
     - 
   * - ``r17_rebuild_and_leaf_repeaters``
     - ``pae_top``
     - detailed route (commit 60e8d51), sign-off without the ECO
     - -0.580 (sign-off)
     - -1.9
     - -0.081
     - 0
     - 0 router markers, 0 DRC
     - 654,170
   * - ``r18_ahb_pins_and_eco_checks``
     - ``pae_top``
     - placement with the AHB-Lite pins moved (commit 5d82c61)
     - -2.044 (placement)
     - -79.4
     - -0.751
     - 
     - 
     - 
   * - ``r18_ahb_pins_and_eco_checks``
     - ``pae_top``
     - ECO (commit fb6014a), final, sign-off
     - +0.444 (sign-off)
     - 0.0
     - +0.025
     - 0
     - 0 router markers, 0 DRC
     - 630,110
   * - ``r19_port_register_and_flat_timing``
     - ``pae_top``
     - ECO (commit 2f76cc1, ``top_d``), final, sign-off
     - +0.424 (ECO)
     - 0.0
     - +0.036 (ECO)
     - 0
     - 0 router markers, 0 DRC
     - 
   * - ``r19_port_register_and_flat_timing``
     - ``pae_top``
     - ECO (commit 418f6de, ``top_e``), final, sign-off, SIGNOFF PASS
     - +0.443 (sign-off)
     - 0.0
     - +0.024
     - 0
     - 0 router markers, 0 DRC
     - 630,121
   * - ``r19_port_register_and_flat_timing``
     - ``pae_part``
     - clean rebuild (commit 6df7eb4), sign-off, SIGNOFF PASS
     - +0.082 (sign-off)
     - 0.0
     - +0.030
     - 0
     - 0 router markers, 0 DRC
     - 535,100
   * - ``r19_port_register_and_flat_timing``
     - ``pae_top``
     - clean rebuild (commit 6df7eb4), sign-off
     - +0.486 (sign-off)
     - 0.0
     - +0.030
     - 0
     - 0 router markers, 0 DRC
     - 629,960
   * - ``r20_clock_balance_and_strip_straps``
     - ``pae_top``
     - ECO with clock balance (commit f82bcf2, ``top_f``), final, sign-off, SIGNOFF PASS
     - +0.577 (sign-off)
     - 0.0
     - +0.025
     - 0
     - 0 router markers, 0 DRC
     - 630,130
   * - ``r20_clock_balance_and_strip_straps``
     - ``pae_top``
     - rebuilt with the strip straps (commit 1e18f48, ``top_g``), detailed route; IR only
     - +1.251 (routed, before ECO)
     - 0.0
     - -0.180 (routed, before ECO)
     - 0
     - 0 router markers
     - 
   * - ``r20_clock_balance_and_strip_straps``
     - ``pae_part``
     - clean rebuild (commit 967aa43), sign-off, SIGNOFF PASS
     - +0.082 (sign-off)
     - 0.0
     - +0.030
     - 0
     - 0 router markers, 0 DRC
     - 535,100
   * - ``r20_clock_balance_and_strip_straps``
     - ``pae_top``
     - clean rebuild (commit 967aa43), sign-off, SIGNOFF PASS
     - +0.487 (sign-off)
     - 0.0
     - +0.002
     - 0
     - 0 router markers, 0 DRC
     - 629,970
   * - ``r21_leaf_feeds_and_partition_straps``
     - ``pae_part``
     - clean rebuild (commit ed0f5d2) with extra straps, ECO, sign-off slack
     - -0.139 (sign-off)
     - -0.1
     - +0.023
     - 0
     - 0 router markers
     - 
   * - ``r21_leaf_feeds_and_partition_straps``
     - ``pae_part``
     - second ECO round on it, sign-off, SIGNOFF PASS
     - +0.107 (sign-off)
     - 0.0
     - +0.032
     - 0
     - 0 router markers, 0 DRC
     - 535,520
   * - ``r21_leaf_feeds_and_partition_straps``
     - ``pae_top``
     - ``top_h``: tree of commit 71c7b0b, routed, ECO, sign-off FAIL (slack, electrical)
     - -0.057 (sign-off)
     - -0.1
     - +0.023
     - 0
     - 0 router markers, 0 DRC
     - 631,100
   * - ``r21_leaf_feeds_and_partition_straps``
     - ``pae_top``
     - ``top_h2``: second ECO round on ``top_h``, sign-off, SIGNOFF PASS, flat timing PASS
     - +0.342 (sign-off)
     - 0.0
     - +0.031
     - 0
     - 0 router markers, 0 DRC
     - 631,300
   * - ``r22_clean_build_and_eco_extraction``
     - ``pae_part``
     - ``make signoff`` from a clean clone, two ECO rounds, sign-off ``--release``, SIGNOFF PASS
     - +0.107 (sign-off)
     - 0.0
     - +0.032
     - 0
     - 0 router markers, 0 DRC
     - 535,522
   * - ``r22_clean_build_and_eco_extraction``
     - ``pae_top``
     - ``make signoff`` from a clean clone, routed, first ECO round; stopped in the second
     - -1.408 (ECO's extraction)
     - -1.4
     - +0.029
     - 0 (57 in the ECO's incremental route)
     - 0 router markers
     - 
   * - ``r22_clean_build_and_eco_extraction``
     - ``pae_top``
     - the same build, ECO of commit b987cd0 (two rounds), sign-off ``--release``: every check passes but ``record``; SIGNOFF PASS with ``--record``, then with ``--release``
     - +0.451 (sign-off)
     - 0.0
     - +0.034
     - 0
     - 0 router markers, 0 DRC
     - 634,782
   * - ``r23_alignment_and_mbist_mends``
     - ``pae_part``
     - ``make views`` from a clean clone with the mended RTL, one ECO round, sign-off ``--release`` at commits 1c28330 and 3065498, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0.0
     - +0.021
     - 0
     - 0 router markers, 0 DRC
     - 537,570
   * - ``r23_alignment_and_mbist_mends``
     - ``pae_top``
     - the same build: global route, detailed route, two antenna rounds; stopped in the second round's reroute, not converging
     - -1.127 (global routes)
     - -2.5
     - -0.039
     - 20 after the repair
     - 18 after the first antenna round, 95 when stopped
     - 
   * - ``r24_top_antenna_rounds``
     - ``pae_part``
     - record r23's partition rebuilt with the current scripts (same routing course, same views), sign-off ``--release`` at commit 6734f9e, SIGNOFF PASS
     - +0.014 (sign-off)
     - 0.0
     - +0.021
     - 0
     - 0 router markers, 0 DRC
     - 537,570
   * - ``r24_top_antenna_rounds``
     - ``pae_top``
     - record r23's placement and global route; detailed route with four antenna rounds, each in a session of its own, to 0 markers, 2 nets still over the antenna rule; ECO's first attempt stopped with DPL-0036 in the strip's west end, the second (commit 88299db) with DRT-0222 after its incremental global route of 1,351 nets overflowed by 17,613; not signed off
     - -1.296 (detailed route's nominal extraction, read back in a probe)
     - 
     - -0.094
     - 20 after the repair
     - 0 router markers
     - 
   * - ``r25_tree_hold_and_scan_groups``
     - ``pae_top``
     - fabric clock groups balanced and chains grouped by clock gate (commit c954403), from the floorplan at 12 threads: tree stage with 247 hold buffers (1,380 before); global route; detailed route's first pass stopped at 30 passes with 5 markers; four antenna rounds, the last ending with 4 markers and 3 nets over the antenna rule; ECO from 603 violators: legalization placed every cell, incremental global route overflow 13,201, detailed route ended in a segmentation fault after 3 passes with the trunk nets in pieces; not signed off
     - -1.017 (detailed route, nominal extraction)
     - -1.8
     - -0.108
     - 68 after the repair
     - 4 router markers
     - 
   * - ``r26_eco_reroute``
     - ``pae_top``
     - ECO on record r25's routed top: with the touched nets' wires freed before the incremental global route (commit 4d17eb0) the trunk broke in pass 3 and the session crashed; with the trunk routed again (1874b34) 1,252 markers after pass 13, stopped; with TopMetal1 closed (1a58fda, reverted) 10,280 after pass 2, stopped; with the registers kept at their size (5c8de8f) 1,479 after pass 9, stopped; not signed off
     - -1.867 (ECO's extraction, before repair)
     - -5.4
     - -0.081
     - 2,628 in the ECO's reroute
     - 1,252 router markers at best, when stopped
     - 
   * - ``r27_west_end_placement``
     - ``pae_top``
     - clean build at 12 threads: placement without padding at density 0.62 (commit 1426b00), antenna repair on the global routes (1332e61), antenna rounds that free their wires first; detailed route to 0 markers and 0 nets over the antenna rule; ECO of 124 cells and 273 nets: first run rerouted 28 nets round the first partition (setup -13.899); with the area above the strip closed (44f459b) first round to 0 markers at setup -1.377 and hold -0.139, nets detoured through the south band; second round to 0 markers at setup -3.602 and hold +0.048, third round stopped; not signed off
     - +0.181 (detailed route, nominal extraction); -1.377 (ECO round 1)
     - -1.6
     - -0.139
     - 216 after the repair; 150 in the ECO's reroute
     - 0 router markers
     - 
   * - ``r28_router_connectivity_fault``
     - ``pae_part``
     - ``make signoff`` from a clean clone of commit 86f144a at 7 threads (``rep7``): SIGNOFF PASS; a second clone with the antenna rounds' change (``fix7``) gave the same databases
     - +0.054
     - 0.0
     - +0.028
     - 
     - 0 router markers, DRC and LVS clean
     - 537,434
   * - ``r28_router_connectivity_fault``
     - ``pae_top``
     - ``rep7``: first pass to 0 markers in 14 passes, one antenna round (21 diodes, trunk routed again), ECO in two rounds to setup +0.077 and hold +0.037 on its own extraction, ``make signoff`` to its end; sign-off fails on hold at slow (-0.005, one endpoint) and clock slew at typical (152.94 ps, two pins), flat timing and trunk width miss; ``fix7``: tree stage's hold buffers created in another order, first pass to 0 in 17 passes, two antenna rounds with the trunk, ECO rounds at setup -0.332, -0.001 and +0.057 (hold +0.002 after the third); not signed off
     - -0.005 hold at slow (sign-off); +0.077 setup (ECO round 2)
     - 0.0
     - +0.037 (ECO round 2, fast)
     - 129 after the repair; 5 and 2 in the ECO's reroutes
     - 0 router markers
     - 
   * - ``r29_top_views_and_hold``
     - ``pae_top``
     - ECO trials on ``rep7``'s routed database (6 threads): far registers moved in round 1 to setup -0.088, hold +0.026 (fast) and +0.053 (slow), clock span 0.677; a buffer by each far register instead gave -0.743 and -0.316
     - -0.088 (trial, round 1)
     - 
     - +0.026 (trial, round 1, fast)
     - 
     - 0 router markers
     - 
   * - ``r29_top_views_and_hold``
     - ``pae_part``
     - clean build at 7 threads, inputs of commit fcc4ac3: equal to record r28's, views with the new clock edge; SIGNOFF PASS
     - +0.054
     - 0.0
     - +0.028
     - 
     - 0 router markers, DRC and LVS clean
     - 537,434
   * - ``r29_top_views_and_hold``
     - ``pae_top``
     - the same build: first pass to 0 markers in 22 passes, three antenna rounds (43, 4 and 1 diodes); ECO round 1 moved 8 far registers to 3 new buffers and left 3 nets in pieces, so the routed database stands; clock span 1.058 ns; not signed off
     - -0.153 (detailed route, nominal extraction)
     - -0.2
     - -0.144
     - 
     - 0 router markers
     - 
   * - ``r30_trunk_first_routes``
     - ``pae_top``
     - clean build at 7 threads, trunk routed first: both branches 1,735 um at global route and 1,778 um of guides after four antenna rounds; detailed route 0 markers
     - +0.434 (detailed route, nominal extraction)
     - 0.0
     - +0.037
     - 275
     - 0 router markers
     - 
   * - ``r30_trunk_first_routes``
     - ``pae_top``
     - the same build's ECO, rounds 1 and 2: clock span 0.608 and 0.617 ns, no net in pieces; third round running, not signed off
     - -0.517 (ECO round 2)
     - -1.3
     - +0.007
     - 
     - 0 router markers
     - 
