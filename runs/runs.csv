run,rtl,stage,contexts,logic_cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
S1-24,trial,synthesis,24,33215,,,,,,8654,pick loop met by synthesis estimate
S1-32,trial,synthesis,32,35907,,,,,,9087,first synthesis of the full RTL
S1-40,trial,synthesis,40,39928,,,,,,9659,
S1-44,trial,synthesis,44,42158,,,,,,9959,
S1-48,trial,synthesis,48,44185,,,,,,10305,chosen
P0-32,trial,placement,32,35907,54.8,0,,,,10544,"first placement, old die 192.78 x 96.39 um"
P1,254bce5,placement,48,45201,43.8,0,,trial route 111% peak,,12152,die 209.52 x 104.76 um; utilization 46.00%
F1,254bce5,route and sign-off,48,45201,42.1,0,3.1,0,0,12152,"trial layout; sign-off setup/hold at SS/FF, func mode; router violations 0; ir 16.9%/17.8%; shift slack -3.5 ns on rst_n"
P2,254bce5,placement,48,45201,46.5,0,,trial route 113% peak,,12152,macros with their pins on the M4 tracks; refcount loop +155.2 ps; flow of commit 37b37df
C1,trial,placement,48,47065,36.9,0,,,,,"pfc pick trial (eco/pfc/sched_trial.patch), base +46.5 ps; with named resets +43.5 against +44.6"
F2,254bce5,make signoff,48,45353,36.9,0,9.9,0,0,10101,"clean checkout to GDS and sign-off; every check passed, verdict FAIL on four stale pending rows; IR 1.26% / 1.33%, 133.6 mW"
F3,254bce5,sign-off again,48,45353,36.9,0,9.9,0,0,10101,"F2 build with the corrected pending list; SIGNOFF PASS"
F4,254bce5,sign-off,48,45353,,,,0,0,,"scan_en timed in shift: shift setup -4867 ps (cross-clock bound took scan_en in), shift hold -17.9 ps, reset crossings unlisted in shift; stopped after timing"
F5,254bce5,sign-off,48,45353,,0,,0,,,"after commit 4faa8ce: slack 36 of 36 and crossings 9 of 9 pass; gate simulation build timed out under load; stopped"
S2,pfc 5f7a5b4,synthesis,48,52914,,,,,,11446,"first pfc synthesis: +7561 logic cells, +1056 flip-flops, +9.2% area"
P3-a,pfc 5f7a5b4,global route,48,52914,,,,2302,,,"first pfc placement at density 0.62: scheduler spread into the central channel, 2878 nets over 2701 tracks"
P3-b,pfc cb76841,global route,48,53004,15.6,0,10.1,0,,,"density 0.75, reserve 0.05 on M2 and M3, RTL pass; flow timing after the global route repairs"
P3-c,pfc 53fafa9,detailed route,48,53004,,,,0,24,,"router leaves 24 violations at slice 5 read-data pins (79 after reroute rounds); extraction refused; not closed"
F6,254bce5 at 53fafa9,sign-off,48,45353,,,,0,0,,"make signoff on the new flow: every check passed up to the timing audit; stopped, no --record"
F7,254bce5 at 53fafa9,sign-off,48,45353,32.2,0,8.2,0,0,,"--record: passed up to the audit; stopped after the early sign-off failed exceptions and constrained on the shift false paths"
F8,254bce5 at af429ac,sign-off,48,45353,32.2,0,8.2,0,0,9918,"SIGNOFF PASS egr (28 passed) with scan_en timed in shift, --record; IR 1.26% / 1.32%, 132.5 mW; build of 53fafa9, rebuilt identical at af429ac"
P4,pfc d63c801,detailed route,48,53004,9.2,0,2.0,0,0,,"placement density 0.85 for pfc; router 521 then 0 violations; flow timing on extracted wires after the route (SS setup, FF hold)"
F9,pfc d63c801,sign-off,48,53004,16.6,0,7.7,0,0,11150,"SIGNOFF PASS egr_pfc (29 passed), --record; IR 1.26% / 1.32%, 132.7 mW; bench before the every-pair timing case"
F10,254bce5 at ac52be9,sign-off,48,45353,32.2,0,8.2,0,0,9918,"release run R1: make signoff SIGNOFF_ARGS=--release in a clean clone built at adbd927; SIGNOFF PASS egr (30 passed, views rebuilt equal, record met); own checks pass"
F11,pfc ac52be9,sign-off,48,53004,16.6,0,7.7,0,0,11150,"release run R1: make REV=pfc signoff SIGNOFF_ARGS=--release; SIGNOFF PASS egr_pfc (31 passed, frozen, views rebuilt equal, record met); revision match pass; own floorplan check fails on utilization 51.88% (pending)"
A1,pfc 68e6c33 (trial at aa84247),global route,48,49919,-17.1,-128.2,2.8,0,,9185,"pause unit with resume times against one cycle count; utilization 51.88% to 50.70%; placed pick loop +33.5 ps; SLVT 21.34% placed; GR setup SS after repair, hold FF; area is cells with scan twins"
A2,pfc 68e6c33 (trial at aa84247),global route,48,49443,6.3,0,,14,,9091,"A1 with a longer synthesis search: 50.18%; placed worst path +6.3 ps (expiry count to EXPIRE_COUNT), SLVT 25.05% placed; 14 tracks of overflow in the final table; not taken"
A2-xp,pfc 68e6c33 (trial at aa84247),global route,48,49986,11.3,,,5,,8354,"A1 with the kit's xp sizes and a longer search: 46.12%; placed pick loop +11.3 ps; 5 tracks of overflow; not taken"
A3,pfc P4 RTL (trial at aa84247),global route,48,51014,38.7,0,,13,,9274,"P4 RTL with enables inferred as clock gates (+178 gates): 51.19%; placed pick loop +38.7 ps; 13 tracks of overflow; not taken"
P5,pfc 68e6c33 with the eco stage of ee87012,eco,48,49919,8.3,0,7.0,0,0,9185,"A1's pause unit, project synthesis settings, density 0.85: router 6 calls to 0 violations; route SS -0.9 ps, eco +8.3 ps and FF hold +7.0 ps on the flow's extraction; eco stage now upsizes drivers of nets over the slew limit"
F12,pfc 68e6c33 at f87f631,sign-off,48,49919,14.8,0,6.0,0,0,10856,"make REV=pfc signoff SIGNOFF_ARGS=--record on the P5 build: SIGNOFF PASS egr_pfc (30 passed); IR 1.26% / 1.32%, 132.6 mW; revision match pass; own floorplan check fails on utilization 50.70% (pending)"
F13,254bce5 at e7d9ffd,sign-off,48,45353,32.2,0,8.2,0,0,9918,"release run R2 from a clean clone of e7d9ffd: make signoff SIGNOFF_ARGS=--release; SIGNOFF PASS egr (30 passed, views rebuilt equal, record met); own checks pass"
F14,pfc 68e6c33 at e7d9ffd,sign-off,48,49919,14.8,0,6.0,0,0,10856,"release run R2: make REV=pfc signoff SIGNOFF_ARGS=--release; SIGNOFF PASS egr_pfc (31 passed, frozen, views rebuilt equal, record met)"
X1,share 843ed54 on 254bce5's layout,eco,48,,24.2,0,8.6,0,0,,"change share on the routed base of release 1.0 (run record X1): 8 registers and 9 gates removed, 8 inverters and 18 hold buffers added, 1 start cell resized in place, 0 moved; pick loop +24.3 to +24.2 ps at SS; 81 and 38 nets routed again, overflow 0, router 0 violations; utilization 46.04 %"
X2,pfc_share 843ed54 on 68e6c33's layout,eco,48,49923,5.3,0,7.5,0,0,,"change share on the routed pfc of release 1.0 (run record X1): 8 registers and 20 gates removed, 8 inverters and 28 cells added, 6 start cells resized in place, 0 moved; pick loop +8.3 to +8.4 ps, worst SS setup +8.3 to +5.3 ps; overflow 0, router 0 violations; utilization 50.65 %"
F15,share 88ac33c,sign-off,48,,32.2,0,8.0,0,0,9916,"make REV=share signoff SIGNOFF_ARGS=--record on the X1 layout: figures written to runs/signoff.csv (132.5 mW); the machine stopped during the own checks and the report with the verdict was lost; --only equiv passed on the same layout"
F16,pfc_share 843ed54,sign-off,48,49923,15.3,0,6.1,0,0,10854,"make REV=pfc_share signoff SIGNOFF_ARGS=--record on the X2 layout: SIGNOFF FAIL egr_pfc_share, 29 passed, equiv failed on 5 undecided registers (the pause expiry count; tool row in signoff/pending, make equiv-final stands in); frozen 36 added, 28 removed, 6 resized, 0 moved; own checks: utilization 50.65 % and the TT constraint views fail (pending)"
F17,share e3a2e32,sign-off,48,45055,32.2,0,8.0,0,0,9916,"release run R3 from a clean clone of e3a2e32: make REV=share signoff SIGNOFF_ARGS=--release; SIGNOFF PASS egr_share (30 passed, frozen 26 added, 17 removed, 1 resized, 0 moved; views rebuilt equal; record met; lock not applicable outside the project's folder); own checks pass but the TT constraint views (1.2 to 1.4 ps from sign-off, pending)"
F18,pfc_share e3a2e32,sign-off,48,49923,15.3,0,6.1,0,0,10854,"release run R3: make REV=pfc_share signoff SIGNOFF_ARGS=--release; SIGNOFF FAIL egr_pfc_share, 29 passed, equiv open (tool row: 5 undecided expiry-count registers), which the release bars do not admit; figures as F16, record met; the pfc release stays 1.0"
X3,ahb 25dcc7a on the layout of share,eco,48,45046,24.2,0,8.6,0,0,,"change ahb on the routed base of release 1.1 (run record X3): one NAND2 and one inverter added beside the acknowledge register, 5 readers moved, 0 start cells changed; 5 nets routed again, overflow 0, router 0 violations; no repair needed; equiv-final equivalent, bad case not equivalent"
X4,pfc_ahb 25dcc7a on the layout of pfc_share,eco,48,,5.3,0,7.5,0,0,,"change ahb on the routed pfc layout with the change share (run record X3): the same two cells, 7 readers moved; 5 nets routed again, overflow 0, router 0 violations; no repair needed; equiv-final equivalent, bad case not equivalent"
F19,ahb 25dcc7a,sign-off,48,45046,32.2,0,7.9,0,0,9916,"make REV=ahb signoff SIGNOFF_ARGS=--record on the X3 layout: SIGNOFF PASS egr_ahb (30 passed, lock among them; frozen 2 added, 0 removed, 0 resized, 0 moved, 13 nets rerouted); shift hold of scan_en at the hclk registers now checked; coverage 99.13 / 98.49 %; own checks pass (floorplan after commit 7796197), TT constraint views agree"
F20,pfc_ahb 25dcc7a,sign-off,48,50445,15.3,0,6.1,0,0,10854,"make REV=pfc_ahb signoff SIGNOFF_ARGS=--record on the X4 layout: SIGNOFF OPEN egr_pfc_ahb, 29 passed, equiv open on its tool row (5 undecided expiry-count registers; equiv-final stands in); frozen 2 added, 0 removed, 0 resized, 0 moved, 8 nets rerouted; own checks pass but the utilization read from the new synthesis (50.84 %, pending) and the TT constraint views (10 and 9 of 23 port slacks 1.0 to 1.1 ps off, pending); logic_cells is the new synthesis, the layout keeps the 1.0 gates"
F21,ahb 712622c (built at fda4bed),sign-off,48,45046,32.2,0,7.9,0,0,9916,"release run R4 from a clean clone: all six layouts byte for byte as the working builds; make REV=ahb signoff SIGNOFF_ARGS=--release: SIGNOFF PASS egr_ahb (31 passed, lock and record among them); own checks not awaited in the clone (run on the same layouts after F19)"
