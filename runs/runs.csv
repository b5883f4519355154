run,commit_or_state,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,note
002,33165d3,txg_slice,place,-160.8,-1982.8,-6.7,,,,51.2,feedthrough at 30% and metadata-to-packer path
002,33165d3,txg_req,place,0.0,0.0,,,,,53.4,met with 41 ps to spare
002,33165d3,txg_req,route,0.0,0.0,0.0,0,9,,54.7,three shorts between stacked SRAMs
002,33165d3,txg_slice,cts,-50.5,-1233.0,0.0,,,,,h2d_valid into early clock-gate enables
002,33165d3,txg_slice,global_route,,,,1,,,,read mux in the south-east corner under SRAMs flush with the core edge
010,working tree on 6d4bfdf (Q = 8),txg_req,route,0.0,0.0,0.0,0,0,,54.3,stacked SRAMs 2.16 um apart; outline from the netlist at 172.7 x 97.2 um; setup +25.8 ps
010,scratch RTL copy (Q = 4),txg_req,route,0.0,0.0,0.0,0,0,,54.1,same settings on a Q = 4 netlist: 142.8 x 97.2 um with no edit
010,working tree on 7721612 (Q = 4),txg_req,route,0.0,0.0,0.0,0,0,,54.2,setup +42.2 ps SS; hold +11.3 ps FF; 960 MHz slack passes; 18 pins over the slew limit
011,working tree on 6d4bfdf,txg_slice,place,-243.4,-10701.9,-7.3,,,,,read-mux region acted as a fence and emptied the central band
011,working tree on 6d4bfdf,txg_slice,place,,,,,,,,hard blockages in the strips under lifted SRAMs covered taps; placement check failed
011,working tree on 6d4bfdf,txg_slice,global_route,-0.9,-0.9,0.0,95,,,,no region; bank 1 read data ran under the south row to the mux at the foot of the middle channel
011,working tree on 6d4bfdf,txg_slice,global_route,-9.5,-92.0,0.0,4,,,,each bank's halves on one channel; low halves back to back
012,working tree on c757a54,txg_slice,global_route,-5.2,-7.5,0.0,25,,,,new RTL; incremental placement with routability mode placed nothing differently
012,working tree on c757a54,txg_slice,global_route,-7.9,-132.4,0.0,10,,,,banks 0 and 1 on the west channel; one gcell column at x 98.3 um over
012,working tree on c757a54,txg_slice,global_route,-6.0,-11.1,0.0,73,,,,a site of padding per cell; pin edge of the low halves overflowed
012,working tree on 7721612,txg_slice,global_route,-3.9,-47.7,0.0,34,,,,pin bands from 14.4 um; the x 98.3 um column remained
012,working tree on 7721612,txg_slice,global_route,-1.3,-1.3,0.0,14,,,,M5 straps of the two nets 2.7 um apart
012,working tree on 7721612,txg_slice,global_route,-2.4,-6.2,0.0,16,,,,soft blockages at the channel ends; single tracks over across the central band
030,working tree on 0b73f7e,txg_req,eco,0.0,0.0,0.0,,0,,,1.0 GHz pilot round: start +40.4 ps SS and +11.1 ps FF; no change of 539; equivalent; sign-off slack +68.4 ps and frozen refused an unchanged layout
030,working tree on 0b73f7e (scratch at 850 ps),txg_req,eco,0.0,0.0,0.0,,0,,,from -75.6 ps by 30 sizes and 133 Vt swaps (0.91%) to +8.6 ps; equivalent; frozen passed with 5 moved cells excepted
030,working tree on 0b73f7e (scratch at 780 ps),txg_req,eco,-18.5,-1000.3,0.0,,0,,,from -145.6 ps with 523 of 539 changes; equivalent; the budget runs out near a 10% miss
030,working tree on 0b73f7e (scratch copy of the slice),txg_slice,eco,0.0,0.0,0.0,,0,,,start +9.2 ps SS and +6.4 ps FF; scan_en tree repaired with case analysis lifted; 3 of 1573 changes; sign-off frozen slack and electrical pass at 1.0 ns
012,working tree on 7721612,txg_slice,route,0.0,0.0,0.0,16,0,,52.4,detailed routing with 16 single-track gcells: 0 violations; setup +4.9 ps SS; hold +10.7 ps FF
013,working tree on 7721612,txg_top,global_route,-1383.1,-641963.7,-188.0,20000,,,,east-strip region held nothing: the scan swap had made its flops anew after the region took them
013,working tree on 7721612,txg_top,global_route,,,,11115,,,,region after the swap; buffer inputs ran the strip's full height
013,working tree on 7721612,txg_top,global_route,-686.2,-58658.2,-7.2,11622,,,,buffers split north and south; port drivers pushed out of the fence into the channels
013,working tree on 7721612,txg_top,global_route,-144.7,-644.5,0.0,4,,,,port drivers in the region and regions dropped after placement; 4 gcells at the D2H pins in the margin
013,working tree on 7721612,txg_top,route,0.0,0.0,0.0,0,0,,,WNS -128.2 ps after the tree; request partition 2.16 um off the west edge; tree misses: pins at 429 to 476 ps and top registers at 727 ps
012,working tree on 7721612,txg_slice,sign-off slack and electrical,0.0,0.0,0.0,16,0,,52.4,960 MHz: setup +19.2 ps and hold +5.7 ps; 29 pins over the 320 ps slew limit by up to 4.1 ps
010,working tree on 7721612,txg_req,sign-off slack and electrical,0.0,0.0,0.0,0,0,,54.2,960 MHz: setup +78.8 ps and hold +10.6 ps; both checks pass
013,working tree on 7721612,txg_top,sign-off slack and electrical,-2895.3,,-62.6,0,0,,,960 MHz: functional mode and electrical pass; shift mode misses on scan_out and scan_in[0] paths and core_rst_n removal
041,working tree on 9f40734 (LVT buffer trunk),txg_top,global_route,,,,58,,,,trunk branch to slice 1 at 381.8 ps estimated; stream output cells in the middle channel's east mouth
041,9f40734,txg_top,route,-49.4,-1233.3,0.0,0,0,,,SLVT buffer trunk: branch 333.6 ps; flat insertion 602.0 ps and skew 104.9 ps with SRAMs counted
041,3314d43,txg_top,route,-16.2,-60.8,0.0,0,0,,,SLVT inverter trunk: branch 304.2 ps; flat insertion 577.1 ps and register skew 66.1 ps at SS
042,59f771d,txg_slice,route,0.0,0.0,0.0,24,0,9010.4,52.4,RTL of e60be7c; extracted -6.6 ps repaired to +2.3 ps on the detailed routes; 24 single-track gcells over cleared by the router
042,59f771d,txg_req,route,0.0,0.0,0.0,0,0,2988.8,54.1,RTL of e60be7c; +43.4 ps extracted; width 143.478 um from the new netlist
042,59f771d,txg_top,route,0.0,0.0,0.0,0,0,,,extracted -62.6 ps repaired to +10.9 ps; 11100 hold cells
042,a15f9b4,txg_top,route,0.0,0.0,0.0,0,0,,,port reset registers cleared from the synchronized resets; +12.9 ps extracted; flat insertion 566.1 ps and skew 58.1 ps
044,5049732,txg_slice,route,0.0,0.0,0.0,24,0,9010.4,52.4,rebuilt from an empty build folder; the same layout as 042 bit for bit
044,5049732,txg_req,route,0.0,0.0,0.0,0,0,2988.8,54.1,rebuilt from an empty build folder; the same layout as 042 bit for bit
044,5049732,txg_top,route,0.0,0.0,0.0,0,0,,,RTL of c4b7407 rebuilt; 11235 hold cells; flat insertion 572.1 ps and skew 57.2 ps
044,ed1dd63,txg_top,route,0.0,0.0,0.0,0,0,,,hold repaired on the extracted routes only; 4930 hold cells; flat insertion 571.9 ps and skew 57.3 ps
044,ed1dd63 with no repair after the tree,txg_top,route,0.0,0.0,0.0,0,0,,,trial: shift-mode session took 2763 hold cells instead; 4692 in all; not kept
046,ed1dd63 with a wide rule on the trunk,txg_top,route,0.0,0.0,0.0,0,0,,,trial: slices' pins 242.1 to 250.7 ps; flat hold -7.2 ps func FF and -24.3 ps shift FF; not kept
047,89e7a45,txg_slice,route,0.0,0.0,0.0,24,0,9010.4,52.4,make signoff from an empty build folder; the same layout as 044 bit for bit; sign-off PASS at 960 MHz and after the ECO round at 1.0 GHz
047,89e7a45,txg_req,route,0.0,0.0,0.0,0,0,2988.8,54.1,make signoff from an empty build folder; the same layout as 044 bit for bit; sign-off PASS at 960 MHz and at 1.0 GHz (round changes nothing)
047,89e7a45,txg_top,route,0.0,0.0,0.0,0,0,,,make signoff from an empty build folder; the same layout as 044; base sign-off stopped by the kernel at 32.5 GB; flat insertion 571.9 ps and skew 57.3 ps
050,f60d968,txg_slice,route,0.0,0.0,0.0,24,0,9010.4,52.4,make signoff as one command from an empty build folder; the layout of 047 (hand-off views equal but for GDS header dates); sign-off PASS at 960 MHz and at 1.0 GHz
050,f60d968,txg_req,route,0.0,0.0,0.0,0,0,2988.8,54.1,make signoff as one command from an empty build folder; the layout of 047 (hand-off views equal but for GDS header dates); sign-off PASS at 960 MHz and at 1.0 GHz
050,f60d968,txg_top,route,0.0,0.0,0.0,0,0,,,make signoff as one command from an empty build folder; the layout of 047 (hand-off views equal but for GDS header dates); sign-off OPEN on the ir tool item only at 960 MHz and at 1.0 GHz
052,f0cb5e4,txg_top,route,-36.5,-36.5,0.0,0,0,,,first top with the start flag; scan_out[26] from slice 0's chain 11 misses 1000 ps (slice view 636-705 ps to the pin); the ECO round finds nothing to change there
052,ba723b5,txg_top,route,-69.2,-339.0,0.0,0,0,,,slice with 40% left to the top on scan outputs; the flag's flip-flops fed from the arbiter's next-state logic miss by 69.2 ps and mux_select by 35.0 ps
052,0e5700a,txg_top,route,-0.4,-0.4,0.0,0,0,,,flag from the arbiter's registers; slice 0's scan_out[10] to scan_out[25] misses by 0.4 ps also after the ECO round
052,18acccd,txg_slice,route,0.0,0.0,0.0,5,0,9043.1,52.5,chains end on the flop nearest their scan output; SS setup +13.3 ps at 1000 ps; the ECO round changes nothing
052,18acccd,txg_req,route,0.0,0.0,0.0,0,0,2986.2,54.1,chains end on the flop nearest their scan output; SS setup +38.9 ps at 1000 ps; the ECO round changes nothing
052,18acccd,txg_top,route,0.0,0.0,0.0,0,0,,,SS setup +45.8 ps and FF hold +10.5 ps at 1000 ps; the ECO round changes 4 cells (0.01%)
054,d27145a,txg_req,route,0.0,0.0,0.0,0,0,3228.0,55.9,shared descriptor store in the frozen outline; SS setup +76.9 ps and FF hold +9.7 ps at 1000 ps; the ECO round changes nothing
054,d27145a,txg_top,route,-134.4,-723.1,-9.0,0,0,,,stock flags gate the offers ahead of the round-robin; slice 0 tx_tvalid to mux_select (extracted, before the post-route repair)
054,f690b73,txg_top,route,0.0,0.0,0.0,0,0,,,stock flags mask the grant; SS setup +14.1 ps and FF hold +7.4 ps at 1000 ps; the ECO round changes nothing
054,d0d5e96,txg_top,route,0.0,0.0,0.0,0,0,,,stock and refill state in the east output region; trunk target 557.0 ps (591 before); SS setup +7.4 ps and FF hold +9.3 ps at 1000 ps; the ECO round changes 5 cells
056,adb6acd,txg_top,route,0.0,0.0,0.0,0,0,,,start-up wait restarted at each read; route repair frees test_mode too; SS setup +2.5 ps (scan_out[22] round u_slice2) and FF hold +7.6 ps at 1000 ps; the ECO round changes 2 cells and stays at +2.5 ps
056,107790b,txg_top,route,0.0,0.0,0.0,0,0,,,u_slice0's scan outputs unbuffered across u_slice2; SS setup +8.9 ps and FF hold +7.2 ps at 1000 ps; the ECO round at a 25 ps margin (5dc9e0c) changes 14 cells (0.05%) and ends at +17.1 ps
058,5c21e64,txg_top,route,0.0,0.0,0.0,0,0,,,quiet-cycle count of the stock kept whatever the load; SS setup +33.0 ps and FF hold +7.9 ps at 1000 ps (routed); the ECO round changes no cell and the revision equals the base
