run,date,commit,stage reached,num_groups,cells,WNS clk ns,WNS rx_clk ns,TNS ns,hold WNS ns,GR overflow,DRC count,area um2,notes
synth-groups-3,2026-12-23,b3957ee,synthesis,3,117672,0.14,,,,,,3558493,chosen count. WNS is the synthesis estimate and the area includes the 16 SRAMs
synth-groups-4,2026-12-23,b3957ee,synthesis,4,143452,0.13,,,,,,3969362,WNS is the synthesis estimate and the area includes the 16 SRAMs
synth-groups-5,2026-12-23,b3957ee,synthesis,5,171512,0.22,,,,,,4397482,WNS is the synthesis estimate and the area includes the 16 SRAMs
synth-groups-6,2026-12-23,b3957ee,synthesis,6,197131,0.27,,,,,,4803776,WNS is the synthesis estimate and the area includes the 16 SRAMs
synth-groups-8,2026-12-23,b3957ee,synthesis,8,248518,0.36,,,,,,5640802,over the sign-off ceiling of 230000 cells. WNS is the synthesis estimate and the area includes the 16 SRAMs
layout-2,2026-12-23,b3957ee,global route,3,117672,-1.312,0.459,-144.141,,1950,,,flow of b3957ee; no setup repair at placement
layout-3,2026-12-23,5e823d2,global route,3,117672,0.652,1.649,0,,216,,,placed with setup repair and the SRAM clock lead; overflow listed as floorplan_route_overflow
layout-4,2026-12-23,594d60a,global route,3,117672,0.547,1.628,0,,65,,,band sized for a density of 0.2 and east channel ends cleared; overflow listed as floorplan_route_overflow
layout-5,2026-12-23,cc245ba,global route,3,117672,0.614,1.634,0,,68,,,pin edges kept 1 um from the gcell boundaries (pair 3 and the upper strips of pair 1 moved up); Metal2 row at pair 3 gone; overflow listed as floorplan_route_overflow
layout-6,2026-12-23,3dc6e03,whole sign-off,3,117656,-0.697,,-66.39,-1.593,,520,2682151,first GDS; sign-off FAIL: electrical slack drc; hold is the shift-mode worst; routed figures from the sign-off run
layout-7,2026-12-23,4c7f737,whole sign-off,3,117656,-0.372,,-5.883,-0.442,101,0,2683742,port buffers and NW.b1 fixed; sign-off FAIL: slack clocks electrical constrained exceptions
layout-8,2026-12-23,82f2266,whole sign-off,3,117656,-0.681,,-6.337,-0.116,98,0,2706802,SIGNOFF OPEN; shift-mode scan port misses listed; hold WNS is func at fast
layout-9,2026-12-24,07d11e4,whole sign-off,3,117656,-0.022,,-0.054,0.061,42,0,2697294,SIGNOFF FAIL on recovery 3 ends (listed afterwards); reset trees and routed ECO; GR overflow in gcells before the tree
layout-10,2026-12-24,89d56f2,whole sign-off,3,117656,0.245,,0,0.044,45,0,2661070,SIGNOFF PASS; reset synchronizers at their trees' middle and SRAM lead 1.25 ns; GR overflow in gcells before the tree (listed)
layout-11,2026-12-24,7638df1,whole sign-off,3,117656,0.197,,0,0.105,13,0,2659649,SIGNOFF PASS; strip above the block closed to wires along it and Metal1 kept in the mouths' soft blockages; GR overflow in gcells before the tree (listed)
layout-12,2026-12-24,a9bc51a,whole sign-off,3,117656,0.168,,0,0.077,10,0,2659517,SIGNOFF PASS; source select band cut as one box and a second electrical repair in the routed ECO; GR overflow in gcells before the tree (listed)
layout-13,2026-12-24,c3a8a78,whole sign-off,3,117656,0.197,,0,0.103,5,0,2661153,SIGNOFF PASS; capacity regions no longer inverted at their edges and cuts set from the detailed route's use; SRAM lead in the pre-tree global route; GR overflow in gcells before the tree (listed)
layout-14-first,2026-12-25,ae34ce8,whole sign-off,3,117656,-0.003,,-0.003,0.098,0,0,2669900,SIGNOFF FAIL on one setup item at slow (slack); repeaters for the east banks' read bus in the gap; GR before the tree without overflow
layout-14,2026-12-25,465a50e,whole sign-off,3,117656,0.069,,0,0.076,0,0,2679800,SIGNOFF PASS; east banks' read bus over the west strips through repeaters in the gap and tie rows in the mouths; routed ECO holds slews to 1.0 ns and repairs hold; GR before the tree without overflow
outline-channels-70,2026-12-25,fb2e321,global route,3,117672,,,,,82,,,outline at the goal with four 70.22 um channels; seeds 1 to 5 over by 82 48 32 16 16 tracks; not kept
outline-channels-78,2026-12-25,fb2e321,global route,3,117672,,,,,1,,,four 77.78 um channels; seeds 1 to 5 over by 1 8 7 0 7 tracks at east channel 2's first rows; not kept
outline-channels-74-82-82-74,2026-12-25,fb2e321,global route,3,117672,,,,,0,,,channels by their traffic; seeds 1 to 5 over by 0 2 0 0 2 tracks; kept
outline-channels-74-82-82-82,2026-12-25,c7380c7,global route,3,117672,,,,,4,,,channel 3 widened after review R19; box 1.210:1; seeds 1 to 5 over by 4 11 15 19 14 tracks in the veto groups' logic; not kept
layout-15-first,2026-12-25,c7380c7,whole sign-off,3,117656,0.023,,0,0.068,0,0,2717750,SIGNOFF PASS at the outline goal (8567960 um2); no router markers; worst setup the shot controller's query compare
layout-15,2026-12-25,f92720b,whole sign-off,3,117656,0.041,,0,0.068,0,0,2717750,SIGNOFF PASS from a fresh clone; setup touch-up aims 0.1 ns past zero; seeds 2 to 5 over by 0 3 0 1 tracks
layout-15-b0,2026-12-25,20b0015,whole sign-off,3,117455,0.041,,0,0.068,,0,2717740,SIGNOFF PASS for B0 on layout 15's database; 3 spare gates for change 1 and 1 for change 2; no cell added moved or resized; empty base-layer XOR; proved equal to the patched RTL
release-1.0-a0,2026-12-25,20b0015,whole sign-off with release bars,3,117656,0.041,,0,0.068,0,0,2717750,SIGNOFF PASS with 30 checks (lock and record included) on the layout of the clean build
release-1.0-b0,2026-12-25,20b0015,whole sign-off with release bars,3,117455,0.041,,0,0.068,,0,2717740,SIGNOFF PASS with 31 checks (lock frozen goals and record included)
release-1.0.1-a0,2026-12-25,c25dfa5,whole sign-off with release bars,3,117656,0.041,,0,0.068,0,0,2717750,fresh clone without build/; make signoff PASS with 29 checks then --release PASS with 30 (lock and record included); final DEF equal to release 1.0's
release-1.0.1-b0,2026-12-25,c25dfa5,whole sign-off with release bars,3,117455,0.041,,0,0.068,,0,2717740,same clone; make signoff-b0 PASS with 30 checks then --release PASS with 31; same four spare gates; bench with the STATUS.LATE tie-break and resets across a late event
c0-layout-1,2026-12-25,c25dfa5,sign-off in parts,3,106182,-0.013,,,0.081,2,0,,C0 on A0's outline; 92.09 mW; setup missed on a veto group path with slow nand4 edges (+0.18 ns in the flow); rx_rst_n without a port buffer; mutants 25 of 30; seeds 2 to 5 over by 0 0 1 0 tracks
c0-layout-2,2026-12-25,4771e66,whole sign-off,3,106182,0.023,,0,0.081,2,0,2662200,SIGNOFF PASS with 30 checks and 92.08 mW against the 110 mW goal; setup touch-up aims 0.25 ns; rx_rst_n buffered by the routed ECO; mutants 27 of 30; footprint equal to A0's
layout-16,2026-12-26,f73384a,whole sign-off,3,117667,0.121,,0,0.118,3,0,2720118,mended resets and mean update on the die kept from RTL freeze; respin reserve 0.5 ns; every check passed but mutants (24 of 30); 26 of 30 with the tests of 72ec549 in a partial run; 153.58 mW
layout-16-b0,2026-12-26,f73384a,whole sign-off,3,117664,0.121,,0,0.118,,0,2720118,B0 ECO on layout 16 with the same four spare gates; empty base-layer XOR; proved; every check passed but mutants (24 of 30); the first B0 without the reserve missed setup by 0.009 ns on group 2's verdict input
c0-layout-3,2026-12-26,f68d1de,whole sign-off,3,107010,0.062,,0,0.114,1,0,2690683,C0 on the mended RTL and A0's outline; FAIL with 28 checks passed; 88.67 mW against the 110 mW goal; mutants 27 of 30 with the tests of 72ec549
layout-16-final,2026-12-26,72a4a93,whole sign-off,3,117667,0.121,,0,0.118,3,0,2720118,A0 layout 16 unchanged with the bench of 1e69bf1 (recN_tready over seven edges after a release); SIGNOFF PASS with 29 checks; mutants 26 of 30 and 19 of 20; 153.58 mW
layout-16-b0-final,2026-12-26,43dd702,whole sign-off,3,117664,0.121,,0,0.118,,0,2720118,B0 ECO on layout 16 again with the same four spare gates; empty base-layer XOR; SIGNOFF PASS with 30 checks; mutants 26 of 30 and 19 of 20
c0-layout-4,2026-12-26,d6e88de,whole sign-off (stopped after slack),3,107010,-0.0035,,-0.0035,,2,0,,clk root beside its port and no chain end on an early synchronizer stage: antenna and crossings pass; setup missed by 0.0035 ns on group 0's read data path that the flow read at +0.243 ns; run stopped
c0-layout-5,2026-12-26,c305786,whole sign-off,3,107010,0.303,,0,0.110,2,0,2707150,C0 with the routed touch-up aiming 0.35 ns; SIGNOFF PASS with 30 checks; 88.81 mW against the 110 mW goal; mutants 27 of 30 and 20 of 20; footprint equal to A0's
layout-17,2026-12-27,6317c18,whole sign-off,3,117667,0.121,,0,0.118,3,0,2720118,layout 16 with the final stage's row bridges and lone-site blockages; maximal deck in 63 tiles 0 markers; SIGNOFF PASS with 29 checks; mutants 26 of 30 and 19 of 20; 153.58 mW
layout-17-b0,2026-12-27,6317c18,whole sign-off,3,117664,0.121,,0,0.118,,0,2720118,B0 ECO on layout 17 with the same four spare gates; empty base-layer XOR; maximal deck in 63 tiles 0 markers; SIGNOFF PASS with 30 checks; mutants 26 of 30 and 19 of 20
c0-layout-6,2026-12-27,6317c18,whole sign-off,3,107010,0.303,,0,0.110,2,0,2707150,C0 layout 5 with the same final stage; maximal deck in 63 tiles 0 markers; SIGNOFF PASS with 30 checks; 88.81 mW; mutants 27 of 30 and 20 of 20
