stage,WNS,TNS,hold,overflow,DRC count,area,commit,date
lane stand-in place (kit LEFs),0.155,0.000,-0.246,0.0986,not routed,266394,96503a8,2026-12-22
lane stand-in place (flow LEFs),-0.039,-0.039,-0.255,0.0986,not routed,265701,1f83a90,2026-12-22
top place with regions on unit flops,-22.543,-11369.508,-0.232,not read,not routed,664324,38abfd0,2026-12-22
top place with empty regions,-15.763,-612.617,-0.025,not read,not routed,546797,38abfd0,2026-12-22
top place without regions,-1.101,-30.098,-0.175,not read,not routed,501908,3ecc12c,2026-12-22
lane synthesis (full RTL),+0.07 estimate,not timed,not timed,not placed,not routed,639271,f3f8107,2026-12-22
lane place without setup repair,-0.126,-1.465,-0.203,0.0995,not routed,758343,a5d6d09,2026-12-22
lane place with second design repair,-0.338,-4.814,-0.203,0.0995,not routed,759392,e1fbdfc,2026-12-22
lane place with setup repair,0.156,0.000,-0.203,0.0995,not routed,759824,e1fbdfc,2026-12-22
lane place (RTL de90b17; 56098 cells after synthesis),0.033,0.000,-0.204,0.0990,not routed,886256,e1fbdfc,2026-12-22
top place byte products; repair before improvement (lane de90b17),-3.754,-70.096,-0.116,0.0989,not routed,505379,c9f1ad6,2026-12-22
top place byte products (RTL of c9f1ad6); repair after improvement (lane de90b17),-0.126,-0.301,-0.102,0.0989,not routed,502690,b29613c,2026-12-22
top place nibble products; repair after improvement (lane de90b17),-0.049,-0.049,-0.186,0.0990,not routed,509990,b29613c,2026-12-22
lane place 3 columns (RTL 4c6637e; 30941 cells after synthesis),0.245,0.000,-0.215,0.0986,not routed,577827,4c6637e,2026-12-23
lane place 3 columns with the width of the 5:1 outline,0.230,0.000,-0.211,0.0986,not routed,579029,c105617,2026-12-23
top place on the 3-column lane at the 5:1 outline (7383 x 1486 um),0.189,0.000,-0.230,0.0990,not routed,511752,c105617,2026-12-23
lane place after the credit window and settings reset changes (31109 cells after synthesis),0.246,0.000,-0.197,0.0995,not routed,578218,46ec3f2,2026-12-23
top place on that lane (7387 x 1486 um),0.380,0.000,-0.158,0.0992,not routed,507834,46ec3f2,2026-12-23
lane clock tree (diameter 100; buffers ahead of the 92 gates; hold margin 0.1),0.253,0.000,0.099,0.0995,not routed,593634,8024626,2026-12-23
lane global route (adjustments 0.65/0.65/0.5/0.15) before repair,-0.610,-32.259,0.007,84 tracks on 79 edges over adjusted capacity,not routed,593634,8024626,2026-12-23
lane global route after setup and hold repair,0.108,0.000,0.100,68 tracks on 67 edges over adjusted capacity,not routed,613133,8024626,2026-12-23
lane detailed route (first),0.239,0.000,0.042,84 tracks on 79 edges over adjusted capacity; none short of tracks,0,613269,6ceeb0a,2026-12-23
lane first whole sign-off (24 of 27 checks; port buffers and gate-level runs open),0.202,0.000,0.025,none short of tracks,0,613269,6ceeb0a,2026-12-23
top first detailed route (901 Metal5 spacing markers on the grid),-0.234,-0.507,-0.086,19 edges short of tracks,901,567933,6ceeb0a,2026-12-23
top detailed route with 1.2 um strip straps,-0.234,-0.507,-0.086,19 edges short of tracks,0,567933,444bb13,2026-12-23
lane ECO round (hold 0.05 and setup 0.1 in hand),0.117,0.000,0.102,none short of tracks,0,621566,13a25c2,2026-12-23
top global route with the settings memories' clock advanced (south strip 250 um),-0.296,-1.523,0.087,71 edges short of tracks,not routed,542928,13a25c2,2026-12-23
top ECO round with the south strip at 300 um,0.044,0.000,0.102,none short of tracks,0,555662,e2aa70c,2026-12-23
lane fifth whole sign-off (27 of 28 checks; record open),0.152,0.000,0.110,none short of tracks,0,632669,e2aa70c,2026-12-23
top first whole sign-off (antenna 5 nets; slew 33 pins; setup -0.014),-0.014,-0.014,0.102,none short of tracks,0,558979,7f58137,2026-12-23
top global route with port buffers fixed at their pins,-10.645,-43.681,-0.319,4378 edges over adjusted capacity; tightest 136%,not routed,565260,dc8cfcc,2026-12-23
top global route with TopMetal1 blocked over the lanes,-4.194,-45.261,-0.696,4003 edges over adjusted capacity; tightest 136%,not routed,576636,b6c8e6d,2026-12-23
top ECO round with TopMetal1 open over the lanes,0.368,0.000,0.102,723 edges over adjusted capacity; none short of tracks,0,552345,03a4f67,2026-12-23
lane whole sign-off from a clean checkout (SIGNOFF PASS),0.235,0.000,0.105,none short of tracks,0,635082,03a4f67,2026-12-23
top whole sign-off from a clean checkout (antenna 3 nets; slew 9 pins; setup -0.005; VSS drop 4.49%),-0.005,-0.005,0.111,none short of tracks,0,563863,03a4f67,2026-12-23
lane whole sign-off from a clean checkout (SIGNOFF PASS),0.235,0.000,0.105,none short of tracks,0,635082,58167ed,2026-12-23
top whole sign-off from a clean checkout (SIGNOFF PASS),0.247,0.000,0.116,none short of tracks,0,591017,58167ed,2026-12-23
flat timing of the whole block (func slow setup; fast hold; core_clk spread 1.045 ns slow),0.212,0.000,0.085,,,,58167ed,2026-12-23
lane whole sign-off from a clean checkout (SIGNOFF PASS; lane shift ECO round),0.235,0.000,0.131,none short of tracks,0,641969,1d2a031,2026-12-23
top whole sign-off from a clean checkout (SIGNOFF PASS; core_clk trunk and clock stage),0.586,0.000,0.107,none short of tracks,0,597222,1d2a031,2026-12-23
flat timing of the whole block (all 64 items pass; core_clk spread 0.328 ns slow),0.212,0.000,0.065,,,,1d2a031,2026-12-23
top clock-first route with every edited clock net routed again (working tree; lane 0 and top 7 clock-net exceptions; top clock window missed; not kept),0.498,0.000,0.142,,0,,cfdfed4,2026-12-23
lane clock-first route in the flow (clock-net report 0 of 452),0.182,0.000,0.122,,0,652923,b806198,2026-12-23
lane release 1.0 from a clean checkout (SIGNOFF PASS and release PASS; clock nets routed first),0.262,0.000,0.122,none short of tracks,0,652923,6fdad99,2026-12-23
top release 1.0 from a clean checkout (SIGNOFF PASS and release PASS; own scan_out buffers),0.559,0.000,0.120,none short of tracks,0,613570,6fdad99,2026-12-23
flat timing of the whole block at release 1.0 (all 64 items pass; core_clk spread 0.351 ns slow),0.228,0.000,0.109,,,,6fdad99,2026-12-23
top clock-first route with clock passes after the clock stage (working tree on 3b8844c; top clock-net report 0 of 1346; top flops -0.114 to +0.133 ns from the lanes' flops after the stage),0.428,0.000,0.132,,0,,3b8844c,2026-12-23
lane release 1.1 from a clean checkout (SIGNOFF PASS and release PASS; layout as in release 1.0),0.262,0.000,0.122,none short of tracks,0,652923,bf9051e,2026-12-23
top release 1.1 from a clean checkout (SIGNOFF PASS and release PASS; clock nets routed first; clock-net report 0 of 1346),0.277,0.000,0.122,none short of tracks,0,612961,bf9051e,2026-12-23
flat timing of the whole block at release 1.1 (all 64 items pass; core_clk spread 0.341 ns slow; top view check 335 of 336),0.094,0.000,0.109,,,,bf9051e,2026-12-23
both levels at release 1.1 from a clean checkout of 7d83ddd (the same layouts and figures as bf9051e; top view check on the hand-off parasitics 336 of 336),0.277,0.000,0.122,none short of tracks,0,612961,7d83ddd,2026-12-24
sign-off parasitics of release 1.1 extracted again with sign-off 1.6d (the same SPEFs; clknet_5_2_0_core_clk 1405 ohm against 960 in the flow),,,,,,,7d83ddd,2026-12-24
top trial A: tree cells at most 500 um apart (not kept beyond 1277 um; 36 top flops up to 0.274 ns late in flat timing; view check 336 of 336),0.545,0.000,0.119,none short of tracks,0,,7d83ddd (trial),2026-12-24
top trial B: long clock wires buffered after the tree (spread at the tree 1.379 ns; clock stage stopped),,,,,,,7d83ddd (trial),2026-12-24
top trial C: as A with max_skew 0.35 (72 top flops late in flat timing; 2 data pins over the slew limit),0.714,0.000,0.092,none short of tracks,0,589341,7d83ddd (trial),2026-12-24
top trial D: as A with the late tree buffers sized (flat 64 of 64; 14 clock-net pins over 0.4 ns behind sg13g2_buf_2; 2 data pins over the slew limit; 2 clock nets with a narrow piece),0.590,0.000,0.118,none short of tracks,0,591068,7d83ddd (trial),2026-12-24
top trial E: as D without sg13g2_buf_2 in the tree (flat 64 of 64; view check 336 of 336; clock-net report 0 of 605),0.400,0.000,0.127,none short of tracks,0,591903,7681072,2026-12-24
lane release 1.2 from a clean checkout (SIGNOFF PASS and release PASS; layout as in release 1.0),0.262,0.000,0.122,none short of tracks,0,652923,e388fbe,2026-12-24
top release 1.2 from a clean checkout (SIGNOFF PASS and release PASS; tree cells at most about 1280 um apart; clock-net report 0 of 605),0.400,0.000,0.127,none short of tracks,0,591903,e388fbe,2026-12-24
flat timing and own checks of the whole block at release 1.2 (all 64 items pass; core_clk spread 0.435 ns slow; top view check 336 of 336; pending list empty),0.228,0.000,0.109,,,,e388fbe,2026-12-24
top trial: test-mode reset selections in the RTL with release 1.2's lane views (core_clk tree 1109 buffers and 0.360 ns skew at the tree stage; stopped after global route),-0.345,-2.194,-0.252,11112 tracks at global route,not routed,,199640f (trial),2026-12-24
top trial: test-mode reset selections in the RTL with the lanes' corner views (core_clk tree 1026 buffers; route stopped on GRT-0116),-0.592,-11.488,-0.084,10680 tracks at global route,not routed,,9901b62 (trial),2026-12-24
top trial: release 1.2's RTL with the lanes' corner views read by the top's stages (core_clk tree 2.34 to 2.57 ns; clock stage stopped on a delay line of no stages),-0.271,-1.198,-0.139,1550 tracks at global route,not routed,,872c630 (trial),2026-12-24
top trial: as before with the line of no stages handled and the lane feeds trimmed later (flat: top flops +0.261 ns at the slow corner; top view check 335 of 336; clock-net report 0 of 1025),0.643,0.000,0.134,none short of tracks,0,602711,fbe310b (trial),2026-12-24
top trial: the top's stages on the lanes' nominal views; clock stage timed against the sign-off's extraction with later rounds centring (flat: top flops -0.240 and +0.159 ns; top view check 336 of 336; clock-net report 0 of 559),0.336,0.000,0.134,none short of tracks,0,587606,ebda7aa (trial),2026-12-24
top trial: a second round that also sizes tree buffers and leaves (given up: 3 of 37 nets off the clock layers),,,,,,,e94712c (trial),2026-12-24
lane release 1.3 from a clean checkout (SIGNOFF PASS and release PASS; layout as in release 1.0),0.262,0.000,0.122,none short of tracks,0,652923,44568b1,2026-12-24
top release 1.3 from a clean checkout (SIGNOFF PASS and release PASS; clock stage round 3 of 3 kept; clock-net report 0 of 559; no delay cell on a reset port's path),0.302,0.000,0.119,none short of tracks,0,587606,44568b1,2026-12-24
flat timing and own checks of the whole block at release 1.3 (all 64 items pass; top flops from -0.240 ns slow to +0.159 ns fast; top view check 336 of 336 on both parasitics; pending list empty),0.126,0.000,0.076,,,,44568b1,2026-12-24
top DRC with the kit's extra rules on the release 1.3 layout (PASS; 862 rules; density not checked; 6088 s),,,,,0,,44568b1,2026-12-24
top trial: clock pass lets held nets within 5 to 60 um of a fault go and a second full clock round; narrow pieces counted only beyond the rule's width (flat: top flops -0.186 and +0.153 ns; clock-net report 1 of 564 on a 0.11 um taper; sign-off slew 0.83 ns on one data net),0.228,0.000,0.109,none short of tracks,0,,uncommitted (trial),2026-12-24
top trial: as before with every narrow piece counted (round 1 routed the whole clock network again; flat: top flops +0.166 and +0.147 ns; clock-net report 0 of 560; electrical 19 of 19),0.228,0.000,0.109,none short of tracks,0,,uncommitted (trial),2026-12-24
top trial: rings to 400 um with the trunk's nets never let go (round 1 left 4 nets off the clock layers after the whole-network pass; round 2 given up; stage reach 0.276 ns),,,,,,,uncommitted (trial),2026-12-24
top trial: rings to 400 um with the lane feeds trimmed again in round 2 (lane pins 0.086 ns apart; stage reach 0.203 ns),,,,,,,uncommitted (trial),2026-12-24
lane release 1.4 from a clean checkout (SIGNOFF PASS and release PASS; layout as in release 1.0),0.262,0.000,0.122,none short of tracks,0,652923,8e9f24b,2026-12-24
top release 1.4 from a clean checkout (SIGNOFF PASS and release PASS; clock stage round 3 of 3 kept, stage reach 0.171 ns; clock-net report 0 of 563),0.484,0.000,0.124,none short of tracks,0,586933,8e9f24b,2026-12-24
flat timing and own checks of the whole block at release 1.4 (all 64 items pass; top flops from -0.177 ns slow to +0.147 ns fast; top view check 336 of 336 on both parasitics; pending list empty),0.228,0.000,0.109,,,,8e9f24b,2026-12-24
top DRC with the kit's extra rules on the release 1.4 layout (started beside the release runs; not finished after 2 h 50 min; no result recorded),,,,,,,8e9f24b,2026-12-24
lane trial E1 on release 1.4's netlist: global-route setup repair of a few cells (routed -> shift),0.054,0.000,0.120,,0,618986,3930b2c,2026-12-25
lane trial E2: E1 and hold repaired to the uncertainty before routing and 0.02 ns after,0.062,0.000,0.079,,0,607819,3930b2c,2026-12-25
lane trial E3: E2 and a placement repair of a few cells (port path to cov0_wdata left at -0.102 ns),-0.102,-1.700,0.082,,0,609649,3930b2c,2026-12-25
lane trial E7: E2 with the full global-route repair stopped 0.15 ns short (sign-off slack +0.235 ns and hold +0.092 ns),0.158,0.000,0.079,,0,621294,c733e23,2026-12-25
top trial on the area-recovery lanes at 5:1 (7128.00 x 1432.62 um) with release 1.4's top flow: route stage global route failed (GRT-0116; about 1200 nets across the die centre against 1110 tracks),,,,congested,not routed,553704,a03b053,2026-12-25
top trial as above with the south units held for the first placement (shift stage; sign-off slack electrical clocks pass at +0.200 and +0.121 ns),0.173,0.000,0.128,none short of tracks,0,626725,a03b053,2026-12-25
lane area recovery from a clean checkout (SIGNOFF PASS; cell area 470098 um2 against 652923),0.248,0.000,0.100,none short of tracks,0,470098,472cac5,2026-12-25
top area recovery from a clean checkout (SIGNOFF PASS; die 10211715 um2; clock stage round 1 of 3 kept),0.200,0.000,0.121,none short of tracks,0,629553,472cac5,2026-12-25
flat timing and own checks of the area recovery (flat 63 of 64: -0.068 ns on one top path; top clock nets 3 of 749 with a narrow piece; scan shift reset run floorplan and top view check pass),-0.068,-0.068,0.083,,,,472cac5,2026-12-25
top trial with the lane's hold margins and the lanes' corner views on the area-recovery lanes (clock stage round 2 failed its global route; stopped),,,,congested in the clock stage,,,23d007e,2026-12-25
lane RTL repairs on the build of 03e8f8f (SIGNOFF FAIL: goals; die 1763379 um2 above the area recovery's 1752000),0.194,0.000,0.094,none short of tracks,0,478748,03e8f8f,2026-12-25
top RTL repairs on the build of 03e8f8f (SIGNOFF FAIL: crossings through folded test-mode reset gates; electrical 2 pins up to 0.931 ns; levels),0.272,0.000,0.117,none short of tracks,0,595590,03e8f8f,2026-12-25
lane RTL repairs from a clean checkout (SIGNOFF PASS; cell area 478748 um2; die 1763379 um2),0.194,0.000,0.094,none short of tracks,0,478748,b69481c,2026-12-25
top RTL repairs from a clean checkout (SIGNOFF PASS; die 10268306 um2; no pin within 10% of its slew limit after the shift-mode stage),0.510,0.000,0.115,none short of tracks,0,611338,b69481c,2026-12-25
flat timing and own checks of the RTL repairs (flat 64 of 64; clock nets lane 0 of 312 and top 0 of 813; scan shift reset run floorplan and top view check pass),0.166,0.000,0.079,,,,b69481c,2026-12-25
top joint reset bench from a clean checkout (SIGNOFF PASS both levels; layouts and figures as b69481c; top mutants 27 of 30 and 20 of 20 with four benches; own checks pass),0.510,0.000,0.115,none short of tracks,0,611338,18a85ff,2026-12-26
