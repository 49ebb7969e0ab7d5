run,date,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,commit
slice back end run 0 (SRAMs abutting),2026-12-20,pf_slice,detailed route,-0.169,-7.249,0.010,0,2,3100,88fe11d
slice back end run 1 (SRAM gap; RTL 0c5328d),2026-12-20,pf_slice,finish and views,-0.173,-7.297,0.010,0,0,3119,17ed377
slice back end run 2 (RTL ae9d173),2026-12-20,pf_slice,finish and views,-0.166,-6.838,0.008,0,0,3149,17ed377
top back end run 1 (45 um strip; channels open),2026-12-20,oxlip_pf,global route failed (GRT-0116),-0.053,-0.116,0.001,30958,,,7c3b6d8
top back end run 2 (45 um strip; lower channels blocked),2026-12-20,oxlip_pf,global route failed (GRT-0232),-0.056,-0.175,0.006,56682,,,7c3b6d8
top back end run 3 (56 um strip; clock nets from M4),2026-12-20,oxlip_pf,global route,-0.319,-76.013,-0.005,0,,,7c3b6d8
top back end run 4 (56 um strip; clock nets on M5 to M7),2026-12-20,oxlip_pf,global route,-0.212,-36.357,-0.014,0,,9680,7c3b6d8
first synthesis at queue depth 16 (runs/synthesis.rst),2026-12-20,pf_slice,synthesis,0.005,0,,,,5008,1e62afe
first synthesis at queue depth 32 (runs/synthesis.rst),2026-12-20,pf_slice,synthesis,0.010,0,,,,5755,1e62afe
slice floorplan and placement (runs/floorplan_slice.rst),2026-12-20,pf_slice,detailed placement,0.0489,0,,,,6359,8ec0474
top floorplan and placement (runs/floorplan_top.rst),2026-12-20,oxlip_pf,detailed placement,-0.4453,-164.092,,,,,b12f075
top RTL fixes after placement (runs/floorplan_top.rst),2026-12-20,oxlip_pf,detailed placement,-0.1901,-1.038,,,,,9bf6b8e
slice bypass from S0 (runs/floorplan_slice.rst),2026-12-20,pf_slice,detailed placement,0.0529,0,,,,6375,de7a228
top placement with setup repair (runs/backend_top.rst),2026-12-20,oxlip_pf,detailed placement,-0.0086,-0.0086,,,,,7c3b6d8
slice whole sign-off (runs/signoff_slice.rst),2026-12-20,pf_slice,sign-off,0.0405,0,0.0093,0,0,3110,8677ddb
top routing run 5 (launch boxes; runs/route_top.rst),2026-12-20,oxlip_pf,global route failed (GRT-0232),0.0116,,0.0100,25474,,,f38060f
top routing run 6 (launch copies in port regions),2026-12-20,oxlip_pf,global route,-0.0951,-23.135,0.0014,13117,,,65abe62 less the inverter step
top routing run 7 (inverters join their unit),2026-12-20,oxlip_pf,detailed route,-0.0587,-9.529,0.0059,2766,0,,65abe62
top routing run 8 (timing ECO),2026-12-20,oxlip_pf,GDS,-0.0023,-0.0023,0.0089,,0,,141e2ac
top routing run 9 (ECO with 20 ps in hand),2026-12-20,oxlip_pf,GDS,0.0149,0,0.0092,,0,9166,171007f
top routing run 10 (clean build; runs/route_top.rst),2026-12-21,oxlip_pf,GDS,-0.0023,-0.0023,0.0090,1769,0,,e155685
top routing run 11 (relay registers in the strip),2026-12-21,oxlip_pf,GDS,0.0066,0,0.0088,,0,,862e274
slice ECO patch (stale-map refresh; runs/eco_slice.rst),2026-12-21,pf_slice,detailed route,-0.0074,,0.0104,0,0,,8ddc9b4
slice ECO finish (runs/eco_slice.rst),2026-12-21,pf_slice,GDS and views,0.0224,0,0.0104,0,0,3210,8ddc9b4
slice ECO partial sign-off runs (runs/eco_slice.rst),2026-12-21,pf_slice,sign-off (partial),0.0416,0,0.0081,,0,3210,8ddc9b4
top routing without crosstalk buffering (runs/cell_account_top.rst),2026-12-21,oxlip_pf,GDS,0.0090,0,0.0094,,0,7279,1ace960
slice whole sign-off in make signoff (runs/signoff_slice.rst),2026-12-21,pf_slice,SIGNOFF PASS,0.0561,0,0.0074,,0,3189,1ace960
top whole sign-off in make signoff (runs/signoff_top.rst),2026-12-21,oxlip_pf,SIGNOFF PASS,0.0183,0,0.0091,,0,6976,1ace960
top clock trunk attempt 3 (scripts not kept on f694f42; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0397,0,0.0058,,0,,f694f42
slice whole sign-off from a fresh clone (runs/signoff_fresh_clone.rst),2026-12-21,pf_slice,SIGNOFF PASS,0.0561,0,0.0074,,0,3189,41fd623
top whole sign-off from a fresh clone (runs/signoff_fresh_clone.rst),2026-12-21,oxlip_pf,SIGNOFF PASS,0.0183,0,0.0091,,0,6976,41fd623
ECO slice whole sign-off in make signoff-eco (runs/signoff_fresh_clone.rst),2026-12-21,pf_slice_eco,SIGNOFF PASS,0.0416,0,0.0081,,0,3210,3e935f3
ECO top whole sign-off in make signoff-eco (runs/signoff_fresh_clone.rst),2026-12-21,oxlip_pf_eco,SIGNOFF OPEN (frozen: tool),0.0183,0,0.0091,,0,6976,3e935f3
top clock trunk attempt 4 (main flow; scripts in development not kept; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0183,0,0.0134,789,0,,d05d93a
top clock trunk attempt 5 (main flow; scripts in development not kept; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0282,0,0.0153,735,0,,d05d93a
top clock trunk attempt 6 (slice root on the pin; stopped after the tree; runs/clock_top.rst),2026-12-21,oxlip_pf,clock tree,0.0152,,,,,,d05d93a
top clock trunk attempt 7 (rule at twice the spacing; scripts in development not kept; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0254,0,0.0150,,0,,d05d93a
top clock trunk attempt 8 (slices by the aim; flat hold at FF -12.1 ps on ring inputs; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0237,0,0.0151,798,0,,ae73462
top clock trunk attempt 9 (ring tree on its own; runs/clock_top.rst),2026-12-21,oxlip_pf,GDS,0.0284,0,0.0155,767,0,,ac17bbb
top whole sign-off of the trunk (attempt 9 build; levels and record failed; runs/clock_top.rst),2026-12-21,oxlip_pf,SIGNOFF FAIL (levels; record),0.0265,0,0.0150,,0,6815.7,21def38
top whole sign-off of the trunk after the slice's run (attempt 9 build; --record; runs/clock_top.rst),2026-12-21,oxlip_pf,SIGNOFF PASS,0.0265,0,0.0150,,0,6815.7,21def38
release 1.1 fresh-clone make signoff (frozen levels and ECO in one call; runs/signoff_release_1_1.rst),2026-12-22,oxlip_pf,SIGNOFF PASS (ECO top SIGNOFF OPEN on frozen),0.0265,0,0.0150,,0,6815.7,a98a372
release 1.2 fresh-clone make signoff run 6 (spares; clock-top-slices met but listed; runs/spares.rst),2026-12-22,oxlip_pf,SIGNOFF PASS (own check clock-top failed; ECO not run),0.0309,0,0.0129,,0,6939.8,011b85c
release 1.2 fresh-clone make signoff run 7 (spares; ECO slice frozen except name; runs/spares.rst),2026-12-22,pf_slice_eco,SIGNOFF FAIL (frozen; ECO top not run),0.0473,0,0.0062,,0,3228.2,cc73b6f
release 1.2 fresh-clone run 1 (spares; stopped at slice global placement on MACRO_ROWS_HALO_X; runs/spares.rst),2026-12-22,pf_slice,global placement failed,,,,,,,49c53cb
release 1.2 fresh-clone run 2 (spares; placed top's reach 60.1 um and channels 198.4 um failed the floorplan check; runs/spares.rst),2026-12-22,oxlip_pf,GDS (floorplan check failed),,,,,,,a9a7ef7
release 1.2 fresh-clone run 3 (33 top groups; stopped at the top's clock tree; runs/spares.rst),2026-12-22,oxlip_pf,clock tree,,,,,,,b8aef8e
release 1.2 fresh-clone run 4 (35 top groups; flat top setup -31.9 ps from a fixed slice insertion; runs/spares.rst),2026-12-22,oxlip_pf,GDS (flat timing failed),,,,,,,60d93ae
release 1.2 fresh-clone run 5 (slice insertion read from its report; flat top setup -16.7 ps; runs/spares.rst),2026-12-22,oxlip_pf,GDS (flat timing failed),,,,,,,d656623
ring node repair working build run 1 (top spare reach 61.2 um; ECO frozen except names; runs/ring_node.rst),2026-12-23,oxlip_pf,GDS (floorplan check failed),,,,,,,236a092
ring node repair working build run 2 (spare moves bounded at both levels; slices 0.1 to 16.6 ps after the top's mean; runs/ring_node.rst),2026-12-23,oxlip_pf,GDS (clock targets and scan chain count failed),,,,,,,working copy of 82aca5c
ring node repair working build run 3 (spare moves bounded at the top; every frozen own check passed; runs/ring_node.rst),2026-12-23,oxlip_pf,GDS and own checks,,,,,,,f543603
ring node repair fresh-clone make signoff (stopped after the slice's lock check failed on the test cases' README; runs/ring_node.rst),2026-12-23,pf_slice,SIGNOFF FAIL (lock),0.0920,0,0.0069,,0,3209.7,5deb828
ring node repair fresh-clone make signoff (frozen levels and ECO in one call; runs/ring_node.rst),2026-12-23,oxlip_pf,SIGNOFF PASS (ECO top SIGNOFF OPEN on frozen),0.0475,0,0.0124,,0,6882.0,1d4cb5d
