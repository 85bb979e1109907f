run,date,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,notes
synth-1,2026-12-20,synthesis,,,,,,307771,26218 cells; LANES stays 8 (2026-12-20_synthesis_first.rst)
place-1,2026-12-20,place,-0.77,-5.95,,,,,lane 5 multiplier stage 13.25 ns (2026-12-20_placement_lane_multiplier.rst)
place-2,2026-12-20,place,0.44,0.00,,,,,four compressor levels and recoding before the register (2026-12-20_placement_lane_multiplier.rst)
cts-1,2026-12-20,cts,0.22,0.00,0.10,,,3336147,flow view of both corners; clk_cfg_out at 3.20 ns transition (2026-12-20_cts_clock_entry.rst)
cts-2,2026-12-20,cts,-1.73,-564.86,0.11,,,3338753,rewritten MAC lane; tree latency 1.5 to 4.7 ns at 150 um buffer distance (2026-12-20_cts_tree_latency.rst)
cts-3,2026-12-20,cts,0.40,0.00,0.10,,,3331878,trial at 400 um buffer distance; leaf transitions to 0.41 ns (2026-12-20_cts_tree_latency.rst)
cts-4,2026-12-20,cts,0.03,0.00,0.11,,,3332523,300 um buffer distance adopted; 112 clock pins over 0.40 ns (2026-12-20_cts_buffer_distance.rst)
route-1,2026-12-20,route,-0.08,-1.07,0.11,1235,0,3332523,WNS and TNS at global route; overflow against adjusted capacity with free tracks; 23 root clock wires off met3/met4 (2026-12-20_route_clock_layers.rst)
route-2,2026-12-20,global_route,0.27,0.00,0.13,4395,,3333387,failed GRT-0232 at the H1/H2 gap; root nets marked as clocks (2026-12-20_route_corridor_congestion.rst)
route-3,2026-12-20,global_route,0.11,0.00,0.13,3339,,3333387,failed GRT-0232; tree rules off; 99 north pins over the gap (2026-12-20_route_corridor_congestion.rst)
route-4,2026-12-20,final,0.402,0.00,0.124,563,0,3372583,whole sign-off (WNS and hold from it): FAIL on equiv rtl structure crossings slack(shift) clocks electrical record; DRC LVS routing antenna IR 0.20% pass (2026-12-20_final_signoff.rst)
route-5,2026-12-20,final,0.204,0.00,0.117,772,0,3364564,repair at global route without the footprint rule; quick loop only (slack electrical clocks): 36 slew pins (from 73) (2026-12-20_route_repair_footprint.rst)
route-6,2026-12-20,final,0.264,0.00,0.112,1562,0,,idle-power RTL; capture strips at the SRAM pins; quick loop only (slack electrical clocks): 0 slew and 9 capacitance pins; 441 clock pins over 150 ps (2026-12-20_route_idle_power_rtl.rst)
route-7,2026-12-20,final,0.214,0.00,0.115,1735,0,3404707,leaf inverters named; halfway buffers on small clock nets; quick loop only: 0 capacitance and 0 clock-slew pins; port skew 1.705 ns (2026-12-20_route_idle_power_rtl.rst)
route-8,2026-12-20,final,0.191,0.00,0.115,1561,0,3400480,whole sign-off (WNS and hold from it): only port skew fails (1.695 ns); DRC LVS routing antennas gatesim equiv rtl pass; idle power 20.0% (2026-12-20_second_signoff.rst)
route-10,2026-12-20,final,,,,,0,,always-on registers gathered beside the root gates; first port-skew step; idle 17.5% (clock 0.300 mW); clock-route report 76 faults (2026-12-20_port_skew.rst)
route-12,2026-12-20,global_route,-5.39,-669.84,0.08,,,,die of the RTL freeze; whole gated trees lifted; reset tree took hold cells and missed recovery (2026-12-20_port_skew.rst)
route-13,2026-12-20,final,-0.071,,0.144,,0,,sign-off slack/clocks/electrical only: port skew 0.236 ns; 4 SRAM din0 pins over 0.75 ns; idle 19.7% (2026-12-20_port_skew.rst)
route-14,2026-12-20,final,0.234,0.00,0.133,,0,,routed-design repair added; sign-off slack/clocks/electrical only: port skew 0.238 ns, all limits met (2026-12-20_port_skew.rst)
route-15,2026-12-20,global_route,,,,,,,4 um clk_ain pin; failed GRT-0232 below the first two history SRAMs after 1560 hold cells (2026-12-20_port_skew.rst)
route-16,2026-12-20,global_route,,,,,,,as route-15 with leaves at 0.22 ns; failed GRT-0232 (2026-12-20_port_skew.rst)
route-17,2026-12-20,global_route,,,,,,,as route-16 with a hold margin of 0.05 ns; failed GRT-0232 (2026-12-20_port_skew.rst)
route-18,2026-12-20,global_route,-6.83,,0.08,,,,placement of route-12 again; reset tree missed recovery (2026-12-20_port_skew.rst)
route-19,2026-12-20,final,,,,,0,,reset synchronizers held to the mean; sign-off without DRC: setup and hold met; clocks failed on one port register (0.546 ns) and one clock pin (152.1 ps) (2026-12-20_port_skew.rst)
route-20,2026-12-20,final,-11.756,,,,0,,taps beside few pins and a tighter late window: rst_core_n path through a chain of about 100 buffers; sign-off slack/clocks/electrical failed (2026-12-20_port_skew.rst)
route-21,2026-12-20,final,0.187,0.00,0.143,,0,508011,third whole sign-off: FAIL on clocks only (port skew 0.545 ns at one register; 152.1 ps at one clock pin); DRC LVS IR 0.19% pass; idle 20.3% (2026-12-20_port_skew.rst)
route-22,2026-12-21,final,-0.024,-0.028,0.114,,,,taps beside their sinks; frame timer boxed beside the root gates; trunk without repair buffer: port skew 0.305 ns; clock pin 114.9 ps; setup missed on ref_pulse through hold cells; idle 19.5% on extracted parasitics (2026-12-21_closure.rst)
route-23,2026-12-21,final,0.213,0.00,0.132,,,,ungated buffer without tree; low-count takers in the timer box; timer and its gates held to the mean: port skew 0.160 ns; clock pins 272.2 ps (always-on group on a clkbuf_4); two SRAM read pins at 41 fF; idle 17.5% (2026-12-21_closure.rst)
route-24,2026-12-21,final,,,,,,,no trunk repeater; clkbuf_8 for early groups over six registers: slack met; two SRAM read pins at 41 fF behind repair buffers legalized 150 to 300 um away; idle 17.5% (2026-12-21_closure.rst)
route-25,2026-12-21,final,0.244,0.00,0.136,,,,clk_cfg toggle between its two gates; SRAM read nets left alone by repair: one SRAM data input at 0.7527 ns; a clk_ain synchronizer 660 um from its gate at 307 ps; idle 17.5% (2026-12-21_closure.rst)
route-26,2026-12-21,global_route,,,,,,,ungated registers on small clock nets moved to their gate; not signed off, route-27 followed at once (2026-12-21_closure.rst)
route-27,2026-12-21,final,0.382,0.00,0.138,,,,routed repair with 3% slew and 5% load margins: always-on group at 159 ps behind a clkbuf_8; rst_core_n through 51 buffers (12.54 ns, +0.38 ns); idle 17.5% (2026-12-21_closure.rst)
route-28,2026-12-21,route,,,,,,,clkbuf_16 for large early groups; stopped in detailed routing for route-29 (2026-12-21_closure.rst)
route-29,2026-12-21,final,0.372,0.00,0.138,,,,reset inputs on one buf_16 that no repair touches: port skew 0.273 ns; clock pins 125.7 ps; reset loads at 1.154 ns transition; idle 17.2% (2026-12-21_closure.rst)
route-30,2026-12-21,final,0.290,0.00,0.134,,,,three repeaters on rst_core_n and two on each other reset input, all dont_touch: reset edges met; one SRAM data input at 0.7513 ns; idle 17.5% (2026-12-21_closure.rst)
route-31,2026-12-21,final,0.299,0.00,0.134,,0,,routed repair on a 0.70 ns data edge limit: slack, clocks, electrical and antennas pass in sign-off (port skew and clock pins within the pending rows' margins); idle 17.3%; clock-route report 6 faults (2026-12-21_closure.rst)
release-build-31,2026-12-21,final,0.299,0.00,0.134,,0,504668,first release build, not released: fresh clone of 5f4554e with empty build: same routed DEF as route-31; SIGNOFF PASS (29 checks); make checks: idle power 17.3% fails; clock-route report 6 faults; 90 clock-network pins over 0.40 ns at ss (2026-12-21_closure.rst)
route-32,2026-12-21,final,,,,,,,not released: trunk repeater again, middle level in the held output words' tree, taps halfway as clkbuf_16: clock-network pins over 0.40 ns at ss 90 to 52, worst 0.843 ns behind an antenna load on the array tree (2026-12-21_closure.rst)
route-33,2026-12-21,final,0.240,0.00,0.131,,,,tree cells of strength 4 to 16 and a repeater at the root gates: clock-network pins over 0.40 ns at ss 90 to 2; clk_ain port skew 1.404 ns fails (2026-12-21_clock_network.rst)
route-33b,2026-12-21,final,,,,,,,clock port pins 6 um long on route-31's flow: clock-route report 12 faults; not kept (2026-12-21_clock_network.rst)
route-34,2026-12-21,final,0.323,0.00,0.089,,,,tree cells at a fifth of their load limit; clk_ain port skew balanced; widening stage stopped once at its own check; 21 pins over 0.40 ns behind 18 taps on one net (2026-12-21_clock_network.rst)
route-35,2026-12-21,final,0.329,0.00,0.146,,,,hubs for taps on one net: no clock-network pin over 0.40 ns (worst 0.383); port skew 0.244 ns; idle 17.7%; clock-route report 4 faults (2026-12-21_clock_network.rst)
route-36,2026-12-21,final,0.350,0.00,0.137,,,,tree roots beside their gates: worst clock-network pin 0.370 ns; port skew 0.222 ns; clock pins 100.8 ps; clock-route report 2 faults (2026-12-21_clock_network.rst)
rebuild-31,2026-12-21,final,0.299,0.00,0.134,,0,,fresh clone of 081e2ef (route-31's flow) with signoff 1.6d: SIGNOFF PASS (29 checks); electrical again names no clock-network pin; 90 clock-network pins over 0.40 ns at ss (2026-12-21_clock_network.rst)
release-1.0,2026-12-21,final,0.350,0.00,0.137,,0,495167,fresh clone of 4bc1f8a with empty build: same routed DEF as route-36; SIGNOFF PASS (29 checks); make checks: idle power 17.5% fails; clock-route report 2 faults; 0 clock-network pins over 0.40 ns at any corner; --release: SIGNOFF PASS (30 checks) (2026-12-21_clock_network.rst)
route-37,2026-12-21,final,0.012,0.00,0.124,,,,RTL of release 1.1 (four local gates and the core-time isolation) with pins fixed from release 1.0's table: idle 14.6%; setup held by the ref_pulse wake path; clock-route report 3 faults (2026-12-21_idle_power_release_1_1.rst)
route-38,2026-12-21,final,0.302,0.00,0.142,,,,root gates 50 um apart in flipped rows: idle 13.5%; clock-route report 1 fault; 5 clock-network pins over 0.40 ns at ss (worst 0.409); not released (2026-12-21_idle_power_release_1_1.rst)
route-39,2026-12-21,final,-0.143,-0.14,-0.986,,,,always-on scan segment; idle-switching outputs without repair buffers; reference copy keyed on ref_pulse: idle 13.7%; hold missed on the clk_cfg toggle's scan path (-2.535 ns at ss, -0.986 at ff); clock-route report 2 faults (2026-12-21_idle_power_release_1_1.rst)
route-40,2026-12-21,final,,,,,,,root clock sinks moved into flipped rows: undone by the legalizer; routed DEF equal to route-39's; not kept (2026-12-21_idle_power_release_1_1.rst)
route-41,2026-12-21,final,0.568,0.00,0.135,,,,input FIFO synchronizers after the toggle in the scan segment; routed repair with 0.3 ns setup margin: idle 13.4%; 0 clock-network pins over 0.40 ns (worst 0.357); clock-route report 3 faults (2026-12-21_idle_power_release_1_1.rst)
route-42,2026-12-21,final,,,,,,,flow of route-38 with the RTL of route-39: clock-route report 3 faults; not measured further (2026-12-21_idle_power_release_1_1.rst)
release-1.1,2026-12-21,final,0.568,0.00,0.135,,0,493277,fresh clone of 216fea5 with empty build: same routed DEF as route-41; SIGNOFF PASS (29 checks); make checks pass with idle power 13.4%; clock-route report 3 faults; 0 clock-network pins over 0.40 ns at any corner; 354 pins equal to release 1.0's table; --release: SIGNOFF PASS (30 checks) (2026-12-21_idle_power_release_1_1.rst)
eco-1,2026-12-21,eco,,,,,,,metal-only ECO of release 1.1's rebuilt database at 4 sites: clock-route report 4 faults (3 width and 1 spacing) to 0; kit DRC deck on 16 um clips of the sites shows no marker that 1.1's clips lack; frozen failed with the changed layers listed and passed with the unchanged ones (2026-12-21_release_1_2_metal_eco.rst)
release-1.2,2026-12-21,eco,0.568,0.00,0.135,,0,493277,fresh clone of bd61baa with empty build: 1.1's routed DEF rebuilt byte for byte and the ECO's DEF equal to eco-1; SIGNOFF PASS (30 checks with frozen: 0 cells changed and 3 nets rerouted); clock-route report 0 faults; make signoff exit 0 with idle power 13.4%; 354 pins equal to release 1.0's table; --release: SIGNOFF PASS (31 checks) (2026-12-21_release_1_2_metal_eco.rst)
reset-eco-1,2026-12-22,reset_eco,0.022,0.00,0.135,,0,493318,functional ECO of release 1.2's rebuilt database: 7 cells and 16 nets routed with every other wire held; the core reset taken from a leaf (net19076) left the AXI ready flops' recovery at 0.022 ns; frozen failed on an except list of fillers that it does not count; equivalence with the patched RTL passes (2026-12-22_release_1_3_reset_eco.rst)
reset-eco-2,2026-12-22,reset_eco,0.565,0.00,0.135,,0,493318,core reset from an early branch (net8997): setup back to +0.565 ns; electrical failed with 0.836 ns at ss behind an o21ai_0 that drove a lock gate 33 um away; frozen 5 of 5 (2026-12-22_release_1_3_reset_eco.rst)
reset-eco-3,2026-12-22,reset_eco,0.565,0.00,0.135,,0,493318,lock gates beside their drivers, placed where met1 is free at a pin: timing and electrical pass; frozen 5 of 5 with 7 cells added and none moved; equivalence with the patched RTL passes (2026-12-22_release_1_3_reset_eco.rst)
release-1.3,2026-12-22,reset_eco,0.565,0.00,0.135,,0,493318,fresh clone of b4d8e26 with empty build: 1.1's routed DEF and 1.2's ECO rebuilt to their hashes and the reset ECO's DEF equal to reset-eco-3; SIGNOFF PASS asrc_reset_eco (31 checks; frozen 7 cells added and none moved; 3 faults caught); reset bench passes on RTL and both netlists; make signoff exit 0 with idle power 13.4%; 354 pins equal to release 1.0's table; --release: SIGNOFF PASS (32 checks) (2026-12-22_release_1_3_reset_eco.rst)
baseline-2.0,2026-12-22,final,0.249,0.00,0.135,,0,,one-pass flow of release 2.0's RTL without spares and with 1.3's routing hooks; port skew 0.310 ns; clock-route report 19 faults (2026-12-22_release_2_0.rst)
int-2,2026-12-22,final,0.366,0.00,0.129,,0,,spares with 36 flops in the lane and interpolator islands and clusters within 120 um; clk_core insertion 4.58 ns at ss (2026-12-22_release_2_0.rst)
int-3,2026-12-22,final,0.503,0.00,0.127,,0,,spare flops in the control islands: insertion 3.884 ns; electrical failed with 0.869 ns at ss on cfg_rready's repeater net; clock-route report 2 faults (2026-12-22_release_2_0.rst)
int-5,2026-12-22,final,0.658,0.00,0.127,,0,,routed repair's slew margin 25% and root-net stacks clear of the grid's pads: electrical passes; clock-route report 2 faults (trunk against net10884 at 0.545 um) (2026-12-22_release_2_0.rst)
int-6,2026-12-22,final,0.658,0.00,0.127,,0,492880,net10884 routed again off the trunk's rule spacing by flow/clock_clearance.tcl: clock-route report 0 faults; routed DEF equal to the release build's (2026-12-22_release_2_0.rst)
rel22-1,2026-12-23,final,0.613,0.00,0.137,,,,release 2.1's fixes and R18 at 44 bits in rtl/; slack and electrical only (2026-12-23_release_2_2.rst)
rel22-2,2026-12-23,final,0.385,0.00,0.134,,,,every fix of 2.2 with 56-bit core time: idle 15.1% over the 15% limit (2026-12-23_release_2_2.rst)
rel22-3,2026-12-23,final,0.203,0.00,0.151,,,,core time's top bits and the multiplier on gates of their own: idle 14.6%; its release build failed clocks at 159.04 ps at tt (2026-12-23_release_2_2.rst)
lay1,2026-12-23,final,0.203,0.00,0.151,,,,rel22-3 built again on the next machine: same slack and the same 13 clock pins over 150 ps at tt (2026-12-23_release_2_2.rst)
lay2,2026-12-23,final,0.318,0.00,0.142,,,,top bits' gate gathered beside the root gates: worst clock pin 142.4 ps at tt; its release build (8eb6699) failed the 140 ps goal (2026-12-23_release_2_2.rst)
lay3,2026-12-23,final,0.283,0.00,0.144,,0,507046,clkbuf_16 on the ungated net: worst clock pin 118.1 ps; port skew 0.153 ns; idle 14.8%; routed DEF equal to the release build's (a9b2318) (2026-12-23_release_2_2.rst)
rel23-1,2026-12-23,final,0.382,0.00,0.073,,,,R32's RTL with 2.2's flow: 12 clock-network pins over 0.40 ns at ss (0.466 ns on array-tree nets that taps climbed to); idle 14.9% (2026-12-24_release_2_3.rst)
rel23-2,2026-12-23,final,0.369,0.00,0.070,,,,strongest driver on nets that taps climb to and on early groups over 100 um: 0 clock-network pins over; worst clock pin 127.9 ps; idle 15.0% at the limit (2026-12-24_release_2_3.rst)
rel23-3,2026-12-24,final,0.439,0.00,0.118,,,,delay cells may pass the mean by half the window: 178 port-skew cells instead of 208; idle 14.8%; worst clock pin 127.7 ps; port skew 0.238 ns (2026-12-24_release_2_3.rst)
rel23-4,2026-12-24,final,,,,,,,route stage again on rel23-3's placement with the clearance against supply and macro metal: the 4 spacing faults gone; 1 single-width pin access of 1.89 um (2026-12-24_release_2_3_layout.rst)
lay40-1,2026-12-24,final,0.407,0.00,0.124,,,,islands in the guides of their logic: spare check passes; 5 clock-network pins at 0.410 ns at ss; idle 15.1% (2026-12-24_release_2_3_layout.rst)
lay40-2,2026-12-24,final,0.250,0.00,0.123,,,,tree cells over 0.30 ns at global routing take the _16 cell: 0 clock pins over 0.40 ns; 3 single-width pin accesses; idle 15.1% (2026-12-24_release_2_3_layout.rst)
lay40-3,2026-12-24,final,0.244,0.00,0.129,,,,takers of the low count keep their size: clock-route 0 faults; idle 15.0%; the release build of f34da78 failed the placement check, 427 spare cells inside guides (2026-12-24_release_2_3_layout.rst)
lay40-4,2026-12-24,final,-0.745,,0.137,,,,output island outside its guide: idle 14.9%; setup miss through hold cells from frame_start to the sequencer; 1 pin access of 1.43 um (2026-12-24_release_2_3_layout.rst)
lay40-5,2026-12-24,final,0.236,0.00,0.125,,,,guides cut round the islands and root sinks into free gaps of flipped rows: placement check passes; clock-route 0 faults; idle 15.2% (2026-12-24_release_2_3_layout.rst)
