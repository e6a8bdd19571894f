run,netlist,stage,worst_setup_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,area_um2,note
placed_trial_by_way,trial synthesis 62672 cells,3_place,-81.1,-313.4,35.3,31936,,39357,one way per macro column; func SS; hold with ideal clocks
placed_trial_by_half,trial synthesis 62672 cells,3_place,2.3,0,26.8,100,,39416,macro columns by line half
placed_first_dontuse,build/synth 59688 cells,3_place,5.6,0,25.4,38,,39233,scan flops barred from sizing
placed_first,build/synth 59688 cells,3_place,27.5,0,23.9,35,,39226,scan flops free for sizing; die 311.85 x 207.90 um
cts_first,build/synth 59688 cells,4_cts,15.0,0,31.8,,,39984,propagated clocks; repair after the SDC is read with the tree built
placed_q160,build/synth 67354 cells,3_place,27.0,0,21.6,19,,40431,QUEUE_DEPTH 160; die 315.09 x 210.06 um; 53 floorplan checks pass
cts_rvt_gates_as_placed,build/synth 67354 cells,4_cts,-8.6,-21.1,24.6,,,41629,RVT BUFx12 tree; clock gates where placement left them; insertion 519-531 ps
cts_q160,build/synth 67354 cells,4_cts,-14.0,-28.0,31.2,,,41228,LVT BUFx12 tree; clock gates at their registers; SRAMs on own buffers; insertion 299-323 ps
grt_q160,build/synth 67354 cells,5_1_grt,,,,78,,41228,no repair at global route; 78 edges one track over the derated capacity and none over the real one
routed_macro_gap,build/synth 67354 cells,5_route,15.2,0,-1.5,73,24,41332,first route; 14 nm between back-to-back macros; SRAMs on the register leaves; extracted; setup SS and hold FF
routed_q160,build/synth 67354 cells,5_route,-4.0,-4.0,-3.0,78,0,41228,macro gap 122 nm; before the ECO; 7 slew misses; 1095105 um of wire
eco_q160,build/synth 67354 cells,6_final,10.8,0,10.4,78,0,41300,routed ECO; 906 hold buffers; no slew misses; extracted; setup SS and hold FF
placed_q160_aclk_reset,build/synth 68567 cells,3_place,-12.0,-28.0,26.3,75,,41439,RTL with the core reset on an aclk edge; misses at u_regs.read_sample[8] and scan_out[17:16] with ideal clocks
cts_q160_aclk_reset,build/synth 68567 cells,4_cts,1.5,0,44.6,,,40982,insertion 348-362 ps; func SS propagated
grt_q160_aclk_reset,build/synth 68567 cells,5_1_grt,,,,134,,40982,132 edges over the derated capacity and none over the real one
routed_q160_aclk_reset,build/synth 68567 cells,5_route,14.0,0,1.8,134,0,40982,before the ECO; 1 slew miss; 1077267 um of wire; extracted; setup SS and hold FF
eco_q160_aclk_reset,build/synth 68567 cells,6_final,14.0,0,12.7,134,0,41078,routed ECO; 1184 hold buffers; no slew misses; equivalent to the RTL
signoff_pre_eco,build/synth 67354 cells,5_route,20.3,0,-1.2,,,41228,sign-off slack and electrical; hold fails at one end (scan_in[14] to u_queue.head_bank[2] SI) in every mode at FF
signoff_eco_q160_aclk_reset,build/synth 68567 cells,6_final,15.3,0,9.9,,,41078,sign-off slack and electrical pass in all modes and corners
eco_clamps_kept,build/synth 68567 cells,6_final,-179.6,-269.9,9.7,,0,,clamp cells dont-touch from the scan stitch on; flow report with test_mode free (path test_mode to scan_out[17:16]); clamp check 530 of 530
eco_flow_test_mode_held,build/synth 68567 cells,6_final,35.8,0,10.8,,0,41597,test_mode held at 0 in the flow constraints; flow report (SS setup; FF hold); 1069614 um of wire; clamp check 530 of 530
signoff_first,build/synth 68567 cells,6_final,44.2,0,9.2,,0,40941,whole sign-off run of f768756; IR 2.72% VDD and 2.68% VSS over 2.4%; scan_out[17:16] unbuffered
eco_m8m9_doubled,build/synth 68567 cells,6_final,25.6,0,11.4,,0,,M8 and M9 straps 2 um at 6 um; clamps dont-touch after port buffering; flow report (SS setup; FF hold)
signoff_second,build/synth 68567 cells,6_final,30.9,0,9.3,,0,40941,whole sign-off run of cfd4c29; IR 1.28% VDD 0.86% VDD_SW 1.37% VSS; one slew miss at u_aclk_gate SE
closure_a,build/synth 68131 cells,6_final,26.1,0,16.1,95,0,,test_mode false path; scan_en setup-only false path; via resistance in extraction; sign-off slack and electrical (slew passes)
congestion_wide,build/synth 68131 cells,5_1_grt,,,,113,,,trial: data channels 290 sites instead of 270; same tightest cell at 106%; not kept
closure_e,build/synth 67850 cells,6_final,60.3,0,7.7,,0,,repair margins 20 ps; clamps dont-touch before global placement; scan_shift hold at AXI inputs; 7 ports without buffers
closure_g,build/synth 67850 cells,6_final,42.8,0,13.9,95,0,40939,AXI hold against clk in the flow; port buffers before repair; sign-off slack and electrical pass
signoff_third,build/synth 67850 cells,6_final,42.8,0,13.9,95,0,40699,release run: make signoff --record on a fresh clone of a1d2f9b; SIGNOFF PASS 29 passed; IR 1.00% VDD 1.02% VDD_SW 1.35% VSS; 108.3 mW
eco1,build/eco1/synth 68238 cells (patched RTL; layout of 1.0 plus 2 gates),6_final,42.9,0,13.9,,0,40699,release run of 1.1: make signoff --record on a fresh clone of b711d87; SIGNOFF PASS 29 passed for 1.1 and again for 1.0; frozen: 2 cells added 0 moved 0 removed 7 nets rerouted; IR 1.00% VDD 1.02% VDD_SW 1.35% VSS; 108.3 mW; DRC clean on 263 of 704 windows over 3 draws
grade_1.1_at_833,build/eco1/synth 68256 cells (the layout of 1.1),6_final,-58.9,-4291.3,13.9,95,0,,the routed layout of 1.1 timed at the 1.2 GHz grade's constraints; router's timer func SS; sign-off -49.1 ps with 129 endpoints; 259 failing endpoints sorted by class in runs/grade_1g2.rst
grade_a,build/grade_1g2/synth 69146 cells (LVT),6_final,59.5,0,13.0,,0,,synthesis at 833 ps mapped to LVT; SLVT open to repair (2.7% of 95673 cells); pins placed by the flow; flow final report
grade_b,build/grade_1g2/synth 69146 cells (LVT),6_final,29.7,0,12.2,199,0,41760,pins of 1.1 fixed; whole sign-off run: setup +36.2 ps hold +11.5 ps; 125.9 mW; every check passed but record; SLVT 1.9%; bump grid 0.11 um west of 1.1
grade_c,build/grade_1g2/synth 69146 cells (LVT),6_final,30.0,0,12.9,,0,,pins of 1.1 left PLACED: the flow moved 1301 of 1358; not kept
grade_e,build/grade_1g2/synth 69146 cells (LVT),6_final,34.3,0,10.5,222,0,,west strip of 1.1 (311 sites): macros region and feed points as in 1.1; SLVT 0.4% of 95260 cells; router's timer +34.3 setup +8.2 hold; compare to enable +49.0 ps
release_2.0,build/grade_1g2/synth 69146 cells (LVT; sign-off counts 69128),6_final,40.9,0,10.7,222,0,41749,release run of 2.0: make release-2.0 --record on a fresh clone of 2e1e272; SIGNOFF PASS 30 passed; layout identical to grade_e; IR 1.37% VDD 0.91% VDD_SW 1.58% VSS; 126.6 mW; SLVT 0.4%; DRC clean on 141 of 704 windows; 1.0 and 1.1 rebuilt to every hash of their manifests
eco2_first,build/eco2/synth 69579 cells (LVT),6_final,-152.7,-152.7,10.8,,0,,first run of the ECO 2 stage (flow's final report): the four s1_dom nets fed the copied cones directly and s1_dom[3] drove 15 loads; not kept
eco2_unbarred,build/eco2/synth 69579 cells (LVT),6_final,40.9,0,11.2,,0,41901,leaf buffers and repair of the fix alone but without the flow's barred cells (77 RVT and 10 xp cells in the fix); working-tree sign-off passed every check but record; not kept
release_2.1,build/eco2/synth 69579 cells (LVT; sign-off counts 69561),6_final,40.7,0,11.7,,0,41902,release run of 2.1: make release-2.1 --record on a fresh clone of c7548b4; SIGNOFF PASS 30 passed; ECO 2 211 cells and 1236 spares in 78 clusters; 0 cells of 2.0 moved or removed; 1.0 1.1 and 2.0 rebuilt to every hash of their manifests; DRC clean on 141 of 704 windows
lp_first,build/lp/synth 49206 cells (LVT; 219 clock gates),6_final,,,,,,,first layout of 2.2: gates sized by register count and macros hung beside register leaves; sign-off power 103.05 mW with logic 19.14 mW; slack 54 of 54; 1723 tree buffers; 12520 hold buffers at the routed repair; not kept
lp_gate_leaves,build/lp/synth 49206 cells (LVT; 219 clock gates),6_final,43.6,0,7.2,,0,40601,macros hung beside the nearest leaf where a net into a clock gate counts; spare flops every 46 um and spare clock buffers; 8334 hold buffers at the routed repair; working-tree sign-off passed every check but record; logic 19.17 mW; clock skew 70.9 ps; port skew 53.2 ps
lp_cts_max_skew_15,build/lp/synth 49206 cells (LVT; 219 clock gates),4_cts,,,,,,,trial: tree with -max_skew 15 instead of 30; 2883 tree buffers against 1723; the timer's spread of register clocks 71.9 ps against 76.3 ps; not kept
release_2.2_d84bcc9,build/lp/synth 49206 cells (LVT; 219 clock gates; sign-off counts 49188),6_final,43.6,0,7.2,,0,40601,first release run of 2.2: make release-2.2 --record on a fresh clone of d84bcc9, which never landed (CI out of disk space); SIGNOFF PASS 30 passed; logic power 19.17 mW (goal 32.0) and 103.08 mW in all; clock skew 70.9 ps; port skew 53.2 ps; 68 spare clusters and 5 spare clock buffers; 1.0 1.1 2.0 and 2.1 rebuilt to every hash of their manifests; GDS the same as the working build's; DRC clean on 304 of 704 windows over five draws
lp_rehang,build/lp/synth 49206 cells (LVT; 219 clock gates),6_final,40.1,0,7.8,,0,40968,tree stage with CTS_GATE_REHANG: 7 late gates one level up and the region's macros on gated leaves with their buffers at the leaf drivers; 10082 hold buffers at the routed repair; sign-off slack and electrical passed on the working build; spread of register clocks at SS 45.5 ps
release_2.2,build/lp/synth 49206 cells (LVT; 219 clock gates; sign-off counts 49188),6_final,40.1,0,7.8,,0,40968,release run of 2.2: make release-2.2 --record on a fresh clone of 5ff2273; SIGNOFF PASS 30 passed; logic power 19.18 mW (goal 32.0) and 103.09 mW in all; clock skew 45.5 ps; port skew 25.7 ps (10.8 ps in func); IR 0.98% VDD 1.40% VDD_SW 2.06% VSS; layout identical to lp_rehang; 1.0 1.1 2.0 and 2.1 rebuilt to every hash of their manifests; DRC clean on 141 of 704 windows
ar_arrival_bins,build/lp/synth 49206 cells (LVT; 219 clock gates),5_1_grt,,,,,,,2.3 trial: chains re-stitched after the tree by clock arrival in 10 ps bins with flops by height within a bin; macros two tree levels up; global routing failed on congestion along the chains' slices; 13726 endpoints short at the tree stage and repair stopped at its buffer limit
ar_arrival_leaves,build/lp/synth 49206 cells (LVT; 219 clock gates),5_1_grt,,,,104523,,,2.3 trial: chains by clock net from the latest mean arrival to the earliest; 7019 endpoints short and 8846 hold buffers at the tree stage; global routing failed (381 edges short of tracks) where chains crossed the queue's bit-sliced rows
ar_leaf_bins,build/lp/synth 49206 cells (LVT; 219 clock gates),5_2_route,,,,17229,2851,,2.3 trial: chains by clock net in 8 ps bins of arrival and by height within a bin; macros tapped by predicted lead with their buffers at the tap (90 ps of wire to an SRAM pin at FF); 8726 hold buffers at the tree stage; detailed routing left 2851 violations
ar_nearest,build/lp/synth 49206 cells (LVT; 219 clock gates),5_route,,,,362,,,2.3 trial: nearest flop within 8 ps bins; SRAM buffers at their pins; 12729 hold buffers at the tree stage (10393 on scan hops between branches)
ar_nearest_down,build/lp/synth 49206 cells (LVT; 219 clock gates),5_route,,,,613,,,2.3 trial: as ar_nearest with a penalty on hops to a later clock net; 10631 hold buffers at the tree stage (8368 on scan hops between branches)
ar_tree_order,build/lp/synth 49206 cells (LVT; 219 clock gates),6_1_fill,23.6,0,10.1,4860,0,,2.3 trial (de7614e): chains in clock-tree order; 13749 hops between clock nets before and 1438 after; 1397 endpoints short and 2045 hold buffers at the tree stage and 68 at the routed repair; router's figures after the routed repair; standard cells 10918.8 um2 before sizing and spares; the four-state reset run on the final netlist read one wrong bit (a chain's moved end took a functional inverter)
ar_795a4a5,build/ar/synth 49206 cells (LVT; 219 clock gates),6_final,,,-7.9,,,,2.3 working build with the end fix; sign-off hold at FF -7.9 ps at 30 SRAM data inputs where two SRAMs had taken a leaf as a free sibling of their tap; sign-off stopped after its slack group
ar_lead30,build/ar/synth 49206 cells (LVT; 219 clock gates),4_cts,,,,,,,2.3 trial: CTS_MACRO_LEAD 30 in place of 50; the SRAMs took the same taps and the spread of register clocks at the tree stage (wires estimated) stayed 56.6 ps (2.2: 42.3 ps); 2684 hold buffers at the tree stage
ar_048a529,build/ar/synth 49206 cells (LVT; 219 clock gates; sign-off counts 49188),6_final,39.8,0,5.5,,0,39191,2.3 working build: make ar-signoff --record; SIGNOFF PASS 30 passed; cell_area_um2 10941 (goal 12000); logic power 19.155 mW (goal 20.0) and 103.06 mW in all; 2123 hold buffers (171.4 um2); port skew 40.3 ps (40.1 ps in func); IR 0.98% VDD 1.05% VDD_SW 1.45% VSS; DRC clean on 141 of 704 windows; not a release run
fix_first,build/fix/synth 49131 cells (LVT; 219 clock gates),6_final,-3.7,-3.7,10.1,,0,,2.4 first layout (ed6bbdf, 2.3's settings): router's final report -3.7 ps at scan_out[16] behind the dont-touch BUFx2 port buffer of u_clamp; check-routed failed; sign-off stopped during DRC after slack 54 of 54 passed
fix_4040da7,build/fix/synth 49131 cells (LVT; 219 clock gates; sign-off counts 49013),6_final,43.0,0,1.9,,0,10923,2.4 working build (CLAMP_BUFFERS_FREE and DOMAIN_NAMES): router's final +23.4/+9.9 ps; make fix-signoff --record SIGNOFF PASS 30 passed; logic power 19.04 mW; 1639 hold buffers (132.4 um2); port skew 30.6 ps (16.8 ps in func); clock skew 58.1 ps; IR 0.98/0.99/1.45%; DRC clean on 141 windows; not a release run
fix_2bf1cb5,build/fix/synth 48978 cells (LVT; 219 clock gates),6_final,54.2,0,2.7,,0,11163,2.4 with the drain fix (eco/order_drain_fix.patch): router's final +39.9 ps setup; make fix-signoff --record SIGNOFF PASS 30 passed; logic power 19.64 mW; 1039 hold buffers (90.2 um2); port skew 22.3 ps; clock skew 41.0 ps; make fix-checks failed check-spares: 124.630 um2 of spares against 124.615 (each cluster's buffer took BUFx12 from the clock tree's count); not kept
fix_df56b2b,build/fix/synth 48978 cells (LVT; 219 clock gates),6_final,54.3,0,4.0,,0,11152,2.4 working build (SPARE_DATA_SIZES): router's final +36.9/+10.0 ps; make fix-signoff --record SIGNOFF PASS 30 passed; logic power 19.64 mW; 1039 hold buffers (90.2 um2); spares 113.724 um2; port skew 22.4 ps (22.2 ps in func); clock skew 40.4 ps; IR 1.00/1.00/1.46%; DRC clean on 141 windows; make fix-checks passed; not a release run
fix_9049a2b,build/fix/synth 49227 cells (LVT; 219 clock gates),6_final,32.3,0,4.0,,0,10944,2.4 with the beat fix (eco/order_beat_fix.patch): make fix-signoff --record SIGNOFF FAIL clocks: register clock slew 62.065 ps at TT (limit 60) at u_queue.head_row[17] on a leaf that also fed spare_c52_clkbuf 85.4 um away; logic power 19.13 mW; make fix-checks passed; not kept
fix_19cb547,build/fix/synth 49227 cells (LVT; 219 clock gates),6_final,32.3,0,4.0,,0,10944,2.4 with SPARE_CLOCK_STUB (feed buffer at a far tap): signoff --only clocks slack electrical passed (clock slew within 60 ps); make fix-signoff stopped at the gate-level build (cell and net spare_c52_clkfeed of one name); not kept
fix_98e496f,build/fix/synth 49227 cells (LVT; 219 clock gates),6_final,32.3,0,4.0,,0,10944,2.4 working build: router's final +23.3/+5.9 ps; make fix-signoff --record SIGNOFF PASS 30 passed; logic power 19.13 mW; 1787 hold buffers (145.0 um2); spares 118.579 um2 72 clusters; port skew 27.8 ps (20.5 ps in func); clock skew 51.4 ps; clock slew 38.2 ps at TT; IR 0.98/0.74/1.46%; make fix-checks passed; not a release run
