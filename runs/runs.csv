run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,note
r01,smr_lane,place,-0.28,-13.45,-0.36,0.0996,not routed,377180,47696,55.7,no scan; outline from the synthesized area alone
r01,smr_top,place,-2.289,-433.6,0.078,0.0991,not routed,1207840,166657,66.3,no scan; utilization over target: taps and repair added 26% to the cell area
r02,smr_lane,place,-0.327,-11.43,-0.291,0.0995,not routed,378140,48101,,no scan; outline with 5% growth
r02,smr_top,place,-4.966,-979.9,0.083,0.0996,not routed,1249930,178276,54.0,no scan; outline with 26% growth; new front-end RTL
r03,smr_lane,place,-0.778,-83.42,-0.229,0.0994,not routed,430636,49022,60.7,scan swapped and stitched; 4 chains of 1910
r03,smr_top,place,-7.808,-2503,0.128,0.1000,not routed,1401700,185710,,scan; AXI chain found only 7 of 599 flops
r04,smr_top,place,-4.556,-933.7,0.072,0.1000,not routed,1364460,181837,58.5,AXI flops found by tracing the test clock multiplexer; check 9 of 9
r05,smr_lane,place,-0.446,-20.10,-0.382,0.0994,not routed,433054,49572,60.7,clean CI build; lane_id budget 0.5 ns
r05,smr_top,place,-5.227,-1571,0.158,0.0985,not routed,1388610,186610,60.2,clean CI build; utilization over target: lane halos not in the outline and 31% growth
r06,smr_lane,place,-0.446,-20.10,-0.382,0.0997,not routed,433054,49572,60.7,CI build; same lane netlist as r05
r06,smr_top,place,-7.292,-1830,0.143,0.0996,not routed,1409380,192167,55.8,CI build; outline counts lane halos and 31% growth; check 9 of 9; early sign-off PARTIAL with sdc passing
r07,smr_lane,place,-0.602,-36.90,-0.360,0.0993,not routed,432978,49455,60.7,clean CI build; scan_en free in the flow only
r07,smr_top,place,-5.469,-3778.5,0.157,0.0989,not routed,1427420,181982,57.0,supply vias on the rotated banks; scan_en free in the flow with its own paths timed
r08,smr_lane,place,-0.602,-36.90,-0.360,0.0993,not routed,432978,49455,60.7,clean CI build (854 s for everything); same lane netlist as r07
r08,smr_top,place,-8.526,-1420.5,0.158,0.0982,not routed,1411640,180643,56.4,clean CI build; rotated banks' supply vias; scan_en paths out of the flow's timing; check 10 of 10; early sign-off PARTIAL
r09,smr_lane,route,0.111,0,0.083,0,0,458604,50850,64.3,first routed lane: cfg inputs registered; 0 router DRC and 0 antenna violations after 171 diodes; flow figures
r10,smr_top,place,-1.692,-555.6,0.062,,not routed,1286080,166766,38.2,placement regions during global placement; reset pipelines; rows to 10 um of the SRAMs; per-plane copies of r (runs/r10_regions.rst)
r12,smr_top,place,-2.760,-1169.9,0.092,,not routed,,,22.1,unrotated shadow banks in two columns; band 540 um; channel east of the lanes; density 0.55 (runs/r12_top_routing.rst)
r12,smr_top,route,-0.333,-7.13,0.044,0,0,1681780,250945,25.6,first routed top: 12 router iterations and one antenna round; 0 router violations; 45 antenna nets into the lanes and SRAMs left; flow figures
r13,smr_top,route,-0.290,-8.73,0.092,0,0,1705380,255815,26.0,scan outputs gated with scan_mode; 558 SRAM pin buffers; router to 25 iterations and three antenna rounds; 17 antenna nets left (runs/r13_top_antenna.rst); flow figures
r14,smr_top,place,-1.787,-582.2,0.082,,not routed,1368400,203174,22.7,retimed front end; pass_two copies; every SRAM input buffered; port buffers kept; setup margin 0.3 ns (runs/r14_top.rst)
r12,smr_top,signoff,-0.568,-22.92,0.027,0,2,1580500,,,whole sign-off FAIL: rtl antenna drc lvs slack clocks electrical levels record; 20 checks pass (runs/r12_top_signoff.rst)
r15,smr_lane,signoff,0.176,0,0.070,0,0,446847,,64.3,whole sign-off PASS again on the GDS view written without time stamps (runs/r15_lane_signoff.rst)
r14,smr_top,route,-0.43,,0.06,0,0,,,,0 router violations in 52 min; 8 antenna nets into lane pins; 861 slew and 103 capacitance misses on the extracted routes; post-route repair left 5271 violations and stopped (runs/r14_top.rst)
r17,smr_lane,signoff,-0.399,-11.02,,0,,,53434,,rate RTL on the lane of 557 um: whole sign-off FAIL on slack (recovery -0.318 ns from rst_n and setup -0.399 ns from the FIFO head) and electrical (4 slew pins and the unbuffered bcast_valid) (runs/r17_rate.rst)
r17,smr_top,place,-4.763,-677.9,0.106,,not routed,,97712,44.7,three bank columns above the lane row; placement over 100% of its region until the hub was held in the avenue; port buffers moved to their pins; worst path from the hub's lookup queue to a shadow bank's grant terms (runs/r17_rate.rst)
r18,smr_lane,signoff,-0.046,-0.053,,0,,,53434,,"rst_n budget 2.5 ns, tree skew bounded, setup margin 0.15 ns: sign-off slack and electrical fail (bcast_valid into u_fifo.stored, 1.507 ns slew on cfg_bias[10], bcast_valid unbuffered); drc and lvs not reached"
r19,smr_lane,place,-1.569,,-0.070,,not routed,,,60.5,port buffers moved to their pins: bcast_valid behind a kept buf_1 far from its logic
r20,smr_lane,place,-1.391,,0.047,,not routed,,,60.1,ports buffered and kept before placement
r21,smr_lane,place,-2.075,,-0.011,,not routed,,,60.1,timing-driven placement keeps none of its own buffers
r22,smr_lane,route,-0.581,-22.07,0.066,0,0,,,,placement's buffers kept again and 83 inputs given a buffer back: bcast_valid into u_fifo.stored misses by 0.58 ns inside a 2.2 ns budget; flow figures
r23,smr_lane,route,-0.251,-3.90,0.076,0,0,,,,bcast_valid 2.7 ns and bcast_ready 1.7 ns inside the lane: placed -0.30 ns; routed misses 0.25 ns at bcast_ready from a FIFO control 1.2 mm from its pin; flow figures
r24,smr_lane,route,0.189,0,0.074,0,0,,,,"FIFO control held along the south edge and output port buffers given back: placed -0.10 ns, after the tree +0.31 ns, routed +0.189 ns with 0 router and antenna violations; flow figures"
r24,smr_lane,signoff,0.000,0,,0,0,,,,"whole sign-off FAIL on electrical (restored scan_out buffers 2 mm from their pins) and clocks (clock slew 175 ps at the typical corner); slack, drc, lvs and the rest pass (runs/r17_rate.rst)"
r25,smr_lane,route,0.022,0,0.071,0,0,,,,restored output buffers at their pins; register-pin clock slew bounded (166 ps at the slow corner after the tree); flow figures
r25,smr_lane,signoff,0.064,0,0.094,0,0,807700,53121,64.5,"whole sign-off PASS on the rate RTL: clock slew 129 ps, skew 0.35 ns, IR drop 0.0096%, 34.5 mW; recorded in runs/signoff.csv (runs/r25/)"
r26,smr_top,place,-3.706,-263.50,0.122,,not routed,,98378,,"retimed arbiter; worst paths are wires: reset pins to bypass multiplexers, scan_in to a flop 5 mm away, bank controllers 1.5 mm from their SRAMs beside the keep-out (runs/r26_top_placement.rst)"
r28,smr_top,place,-1.510,-44.02,0.069,,not routed,,,,soft blockages removed and each bank controller held by its bank; tile pins beside the avenue; scan chains in columns; lane reset stages at the lanes' pins
r29,smr_top,place,-0.602,-22.10,0.066,,not routed,,97862,,copies of the front end's wide selects; bank lookup selects beside the grant; top bench 5.044 fragments a cycle
r30,smr_lane,place,-0.009,-0.01,-0.144,,,,53254,60,reciprocal square with its own mantissa copy; flow figures
r30,smr_top,place,-1.337,-53.36,0.072,,not routed,,98489,,slot select copies; same paths as r29 placed worse
r31,smr_top,place,0.349,0,0.070,,not routed,,98489,42.0,setup repair with ideal clocks before detailed placement; after the tree +0.30 ns setup and +0.10 ns hold (flow)
r31,smr_top,route,,,,22.4% of the die over capacity,,,,,global routing failed: 2880 nets across the bank rows against 1219 tracks in the channels between the columns
r32,smr_lane,route,-0.030,,0.09,0,0,,53254,60,bank channels of 240 um: lane 637.10 x 2007.36 um; -0.057 ns routed before the post-route repair (flow)
r32,smr_top,place,0.775,0,0.066,,not routed,,98500,32.9,bank channels of 240 um with the controllers beside their banks (runs/r32_bank_channels.rst)
r32,smr_top,route,,,,191092 tracks over; 12.6% of the die over capacity,,,,,global routing failed: channel between the shadow columns (vertical) and the front-end band (horizontal)
r33,smr_top,place,0.716,0,0.069,,not routed,,98500,34.7,channels of 340 um free of rows; controllers in the avenue; band of 700 um
r33,smr_top,route,,,,83474 tracks over; 4.9% of the die over capacity,,,,,global routing failed: avenue under the shadow columns; die's west edge; 103 nets through the lane channels
r34,smr_lane,signoff,-0.036,,0.098,0,0,781230,53254,60,whole sign-off FAIL on slack only: cfg_bias[14] port net of 0.27 pF to its buffer (runs/r34)
r34,smr_top,route,,,,25840 tracks over the derated capacity (all within raw),,,,,first global route closed; its repair at a 50% slew margin added 24419 buffers and the incremental route failed
r35,smr_top,route,,,,0,0,,,,slew margin 20% on the global routes; 47 antenna nets at lane pins (router check); post-route repair stalled at 2463 violations and was stopped
r36,smr_top,route,0.267,0,0.075,0,0,,98005,30.9,570 diodes beside long lane inputs; 33 antenna nets in the router's check; lane views of r34
r36,smr_top,signoff,-0.233,-0.466,,0,,,97306,30.9,whole sign-off: slack (7 endpoints into u_lane3 bcast_data) and electrical (1340 slew pins) open; antenna rtl clocks pass (runs/r36)
r38,smr_lane,route,0.30,,0.10,0,0,,53254,60,cfg_* port buffers at their pins; post-route repair with 0.3 ns setup margin; placed +0.058/-0.238
r39,smr_top,route,0.246,0,0.097,0,0,,97781,30.9,top on the lane views of r38 (flow); 559 lane diodes; 33 antenna nets in the router's check
r39,flat,route,0.246,0,0.048,,,,,,flat timing with the flow's extraction at both corners: func met; shift hold -0.259 ns slow and -0.119 ns fast on axi_rst_n to its synchronizer's first stage
r40,smr_top,route,,,,,1784,,,,post-route repair of slew only on r39 (1275 nets) stalled in detailed routing and extraction refused the layout; not kept
r38,smr_lane,signoff,0.266,0,0.100,0,0,789320,53254,60,whole sign-off PASS: clock slew 120 ps; port skew 0.19 ns; IR drop 0.0067%; 31.0 mW; recorded in runs/signoff.csv (runs/r38)
r39,smr_top,checks,,,,,,,,,routed netlists: lookup latency 7 cycles for every lane and bank; scan shift through all 48 chains; clock skew 0.648 ns over all registers at the slow corner (runs/r39)
r39,smr_top,signoff,-0.288,,-0.159,0,2 (m4.7),,97111,30.9,whole sign-off on the lane of r38: slew 1303 pins; setup and recovery in the hub's phase unit; shift hold on axi_rst_n; 2 antenna nets at SRAM side pins; LVS RTL clocks pass (runs/r39)
r41,smr_top,route,,,,global routes 50090 over capacity after repairs,9618 (iteration 8),,97781,,estimates on the kit's slow rules and a second slew repair on the global routes: 44272 buffers at placement against 35835; detailed routing not converging; stopped (runs/r41_r48_post_route_repair.rst)
r42,smr_top,route,0.12,0,0.09,0,0,,97781,30.9,post-route repair on the kit's slow rules: setup -0.50 to +0.12 ns and slew pins 1208 to 832 in 23 rounds; bridges after detailed routing
r42,smr_top,signoff-partial,-0.138,,0.051,,,,,,slack electrical antenna only: setup -0.136 ns (4 endpoints) and recovery -0.138 ns (15) in the phase unit; 809 slew pins; 30 antenna nets at SRAM pins (runs/r42)
r43,smr_top,route,,,,5037 tracks,436567 (iteration 3),,97781,,3733 long band nets held to met3-met5: detailed routing not converging; stopped
r44,smr_top,route,-0.37,,0.08,0,0,,98565,,counters' reset stage (RTL); repair margin 0.3 ns stopped after 2 rounds; 1053 slew pins
r45,smr_top,route,-0.38,,0.08,0,0,,98565,,no bridges after detailed routing; repair stopped after 2 rounds; 1034 slew pins; worst path rst_n to the core reset synchronizer 1.6 mm away
r45,smr_top,signoff-partial,-0.688,,0.057,,,,,,slack electrical antenna only: antenna clean; recovery met; setup -0.688 ns on 16 endpoints from the barrier counts to the phase registers; 1017 slew pins (runs/r45)
r46,smr_top,route,-0.38,,0.08,0,0,,98565,,post-route repair keeps every round that gains: rounds 3 and 4 undone; no change
r47,smr_top,route,0.10,0,0.06,0,0,,98565,,reset synchronizers beside their pins; repair 12 rounds; 851 slew pins
r48,smr_top,route,0.11,0,0.09,0,0,,98666,,barrier decision registered (RTL); 970 slew pins on the flow's extraction with the kit's rules
r48,smr_top,signoff,0.178,0,0.073,0,0,1513100,98060,30.9,whole sign-off on the lane of r38: slack antenna drc lvs rtl equiv clocks ir power pass; open: size (98060 cells) and electrical (963 slew pins); record (runs/r48)
r48,smr_top,checks,,,,,,,,,routed netlists: scan shift through all 48 chains; lookup latency 7 cycles for every lane and bank; flat func setup -0.153 ns on vtx_ready and hold -0.024 ns; clock skew 0.938 ns over all registers (runs/r48)
r49,smr_lane,route,0.31,0,0.09,0,0,751761,53254,60.0,lane reshaped for a column of four: 1510.18 x 845.92 um
r49,smr_top,grt,-0.853,-44.04,0.042,373296,not routed,1417870,,50.2,outline at 12.60 mm2 (spine 100 um; band 477 um); setup and hold placed; global routing overflows across the spine
r50,smr_top,grt,-0.108,,0.072,181133,not routed,1409950,,34.8,spine 300 um; band 600 um; 13.83 mm2; overflow at the spine's middle
r51,smr_lane,route,0.29,0,0.10,0,0,751970,53254,60.0,lane 1454.06 x 878.56 um
r51,smr_top,grt,-1.243,,0.10,83080,not routed,1420770,,28.6,spine 550 um; band 520 um; 14.76 mm2; overflow along the band's west edge
r52,smr_top,grt,0.289,,0.063,101488,not routed,1460910,101467,29.4,broadcast copies per lane (RTL) left to the placer
r53,smr_top,grt,0.603,,0.066,154529,not routed,1503450,101467,30.3,front end's head in the spine's south part; copies in strips of 120 um; the head's nets used up met5 over the lanes
r54,smr_top,route,-1.43,-324.7,0.038,0,0,1592900,101467,32.5,spine 450 um; band 600 um; 14.68 mm2 (4080.66 x 3598.56 um); routed; post-route repair ends at -1.43 ns with 34 slew pins
r55,smr_top,grt,,,,187516,not routed,,99214,,bank controllers in the strips beside their banks; next beat at the band's middle; read-out output beside the tile pins; spine overflowed
r56,smr_top,route,,,,,not finished,,99214,,next beat at the band's middle and read-out beside the tile pins; detailed routing diverged and was stopped
r57,smr_top,route,,,,,not finished,,99214,,read-out output registers beside the tile pins and lanes' scan ports east; detailed routing settled near 900 violations and was stopped
r58,smr_top,route,0.009,0,0.055,0,8,1671270,99214,34.1,lanes' scan ports on the east edge beside their lanes; post-route repair from -0.536 ns; 222 slew pins and 50 antenna nets in the flow
r58,smr_top,signoff,-0.008,,0.05,0,8,1671270,99214,34.1,whole run (stopped by the out-of-memory killer) and a second run: slack -0.008 ns on one endpoint; 265 slew pins; 33 antenna nets; clocks port skew 0.718 ns; routing 8 markers at the keep-out; IR 0.07%; DRC and LVS not judged (runs/r58)
r59,smr_top,route,-0.498,-73.965,0.054,0,0,,99214,,rows 10 um short of the keep-out; nets over 700 um held to met3-met5 and SRAM pin nets to met1-met3; lane clock trim on the routes; 773 slew pins; detailed routing 1642 s; sign-off slack group -0.640 ns
r60,smr_top,route,,,,0,not finished,,99214,,nets over 1000 um held to met3-met5 with the SRAM pin nets; detailed routing from 316886 violations; stopped after 1860 s
r61,smr_top,route,-2.73,,0.01,0,0,,99214,,SRAM pin nets alone held to met1-met3; detailed routing 1790 s; recovery from the core reset through a multiplexer 3.2 mm away; 510 slew pins
r62,smr_top,route,-2.95,,0.08,0,0,,99214,,first release build: no net held; recovery -2.95 ns through 40 buffers; 230 slew pins; detailed routing 648 s
r63,smr_top,route,,,,0,not finished,,99214,,second release build: reset multiplexers beside their synchronizers; placed -0.025 ns; detailed routing near 700 violations after 20 minutes; stopped
r64,smr_lane,signoff,0.304,,0.101,0,0,1277479,53254,60.2,release run of commit 6e87999 (make signoff with the release bars from a clean checkout): SIGNOFF PASS; figures equal to the lane of r54
r64,smr_top,signoff,-0.008,,0.003,0,8,1592600,99214,34.1,release run of commit 6e87999: layout equal to r58; fails routing (8 markers); antenna (33); slack; clocks; electrical (265 slew pins); die-area goal; record; DRC and LVS clean; flat timing and clock skew fail
r65,smr_lane,route,0.299,,0.104,0,0,1277479,53254,60.2,"post-route repair and final report on per-corner extraction (slow max rules, fast min rules); the same placement as r64's lane; SIGNOFF PASS (setup +0.316 ns slow, hold +0.102 ns fast)"
r65,smr_top,route,,,,0,not finished,,98738,,repairs on per-corner extraction and pin diodes beside the lanes' faces; new lane views gave another synthesis and placement (placed -0.087 ns); detailed routing from 119490 violations still at 70 to 300 after 38 minutes at the keep-out's corner; stopped
r66,smr_top,route,-0.865,-98.80,0.095,0,7,,99294,,register names of the RTL check's reader (no [[retimed]] entry); placed +0.422 ns; detailed routing from 115228 violations in 1174 s to 7 markers at the keep-out's edge; post-route repair at high effort: 23 slew pins; hold on per-corner extraction
r66,smr_top,signoff,-0.907,,-0.436,0,9,1640700,99278,30.9,"sign-off of this session's build of commit 9a2ef7f: RTL check passes with no [[retimed]] entry; fails DRC (one m4.7 hole); open: routing (8 markers at the keep-out's edge), antenna (12), slack (setup -0.907 ns; shift removal -0.436 ns from the reset pins), clocks (port skew 1.087 ns), electrical (57 slew pins; s_axi_wstrb[2] without a port buffer), die-area goal, record; LVS clean; power 431.96 mW, IR 0.07%"
r67,smr_top,route,-2.52,,0.01,0,not written,,99294,,shift mode timed in every hold repair; s_axi_wstrb[2] buffer given back after global placement; 10 um blockage at the keep-out's west edge; tree latency 2.85 to 6.56 ns (r66 4.74 to 8.29); global routing -0.72 ns in the repair's last row and -2.52 ns after its reroute; detailed routing from 110872 violations in 1904 s to no marker and no antenna net; writing the database stopped on a hole fill box odd in both directions; stopped
r68,smr_top,route,-0.635,-137.26,0.088,0,0,,99294,,"r67 with setup sized once more after the reroute on the global routes (-2.52 to -0.77 ns) and the hole fill mended; detailed routing from 111622 violations in 1329 s to no marker, no antenna net, no hole; clock trim on the routes (4 lane pins, 80 port registers on 11 clock nets); post-route repair -0.86 to -0.63 ns, hold +0.09 ns over both modes; 184 slew and 2 capacitance pins"
r68,smr_top,signoff,-0.741,-64.62,0.088,0,0,1613601,99278,30.6,"sign-off of this session's build of the flow of commit b13c5df: hold and removal met in both modes; DRC, LVS, routing and antenna clean (their lines fail only on pending rows read before they were taken out); open: slack (setup -0.741 ns, recovery -0.514 ns, tile_last -0.053 ns), electrical (251 slew, 2 capacitance pins), clocks (port skew 0.841 ns on 6 registers, clock slew 390 ps typical on 74 pins behind the trim's cells), die-area goal, record; power 432.07 mW, IR 0.069%"
r69,smr_top,route,-0.74,-79.61,0.09,0,0,,99294,,r68's routes with the post-route repair of commit b6479fd: clock trim on the routes in chains sized within the tree's slew aim (3 lane pins at 3.973 to 3.994 ns against 3.979 ns; 80 port registers on 11 nets; 14 shadow SRAM ports delayed by up to 1 ns for their inputs' setup); setup -0.855 after the trim to -0.74 ns (worst tile_data[22] at its port); 1861 hold buffers; hold +0.09 ns over both modes; 239 slew and 2 capacitance pins; no marker; one hole filled
r69,smr_top,signoff,-0.552,-23.36,0.074,0,0,1619200,99278,30.6,"make signoff on this session's build: setup -0.552 ns on 207 endpoints (token[3] to the broadcast copy); recovery -0.691 ns (core reset synchronizer to lane 3's reset stage); output tile_data[22] -0.219 ns; hold and removal met in both modes; clock slew met; port skew 0.838 ns on 6 registers; 303 slew and 3 capacitance pins; DRC, LVS, routing and antenna clean; flat func setup -0.790 ns (447 endpoints); lanes' clock arrival within budget (+0.038 ns slow, +0.028 ns fast at most); power 432.56 mW, IR 0.069%"
r69,smr_lane,signoff,0.316,,0.102,0,0,1277479,53254,60.2,make signoff of run r69 on the lane of r68 (lane flow unchanged since r65): SIGNOFF PASS; figures equal to r68
r70,smr_top,route,-0.40,-33.17,0.10,0,not finished,,99294,,r68's routes with the post-route repair of this session's first draft: 567 repair-buffer pairs out; trims on the router's extraction (80 port registers on 11 nets; 311 registers in 110 groups); 2182 hold buffers; -0.40 ns and +0.10 ns on the router's extraction before a slew round with 20% in hand whose 882 buffers in 799 nets left 1977 routing violations at the router's 1500 s bound; the next extraction stopped on 30 shorts; no database
r71,smr_top,route,-0.499,-80.5,,0,not finished,,99294,,as r70 with the trims chosen on the extraction of sign-off's kind (200 registers in 66 groups): setup rounds from -1.145 to -0.499 ns on the router's extraction (r70: -0.854 to -0.397 ns); -0.66 ns on sign-off's kind before hold; 2671 hold buffers; stopped before the slew round
r72,smr_top,route,-0.74,,0.08,0,0,,99294,30.5,new placement with cell padding (2 sites in global and 1 in detailed placement): 8% of the die crowded (r68 12%); detailed routing converged in 4.5 minutes (r68 17.7); post-route repair as r71 with a slew round of 5% on sign-off's kind: analysis of sign-off's kind setup -0.71 ns on 662 endpoints (TNS -148.5 ns); recovery met; tile_data[37] -0.01 ns; 120 slew pins; no capacitance pin; fast hold +0.08 ns
r73,smr_top,route,-0.26,,0.09,0,0,,99294,30.5,r72's routes with the post-route repair of commit 6f0ea9e: 622 repair-buffer pairs out; trims on the router's extraction (4 lane pins; 64 port registers on 4 nets; 577 registers in 136 groups); 1774 and 177 hold buffers; slew round 32 buffers in 30 nets; -0.38 ns and +0.09 ns on sign-off's kind after the first hold round; 34 slew pins on the router's extraction at the end
r73,smr_lane,signoff,0.316,,0.102,0,0,1277479,53254,60.2,sign-off of the lane's database of r68 again for r73 (run beside the top's post-route repair): SIGNOFF PASS; figures equal to r68
r73,smr_top,signoff,-0.23,-1.891,0.084,0,0,1622600,99278,30.5,"sign-off of this session's build of commit 6f0ea9e: setup -0.23 ns on 49 endpoints (shadow bank 3's read data; the setup unit's reciprocal into the lanes' plane units); recovery and outputs met; hold and removal met in both modes; 118 slew pins (worst 2.55 ns on a scan_mode net); no capacitance pin; port skew 0.703 ns on 5 registers and 1.282 ns in shift mode on 8; clock slew 173.4 ps typical on 5 pins; routing check 2 met4 spacing markers; DRC, LVS and antenna clean; flat func setup -0.231 ns (64 endpoints); lane 3's clock arrival +0.153 ns slow; power 430.26 mW; IR 0.069%"
