run,netlist,stage,worst_setup_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,area_um2,note
placed_trial_by_way,trial synthesis 62672 cells,3_place,-81.1,-313.4,35.3,31936,,39357,one way per macro column; func SS; hold with ideal clocks
placed_trial_by_half,trial synthesis 62672 cells,3_place,2.3,0,26.8,100,,39416,macro columns by line half
placed_first_dontuse,build/synth 59688 cells,3_place,5.6,0,25.4,38,,39233,scan flops barred from sizing
placed_first,build/synth 59688 cells,3_place,27.5,0,23.9,35,,39226,scan flops free for sizing; die 311.85 x 207.90 um
cts_first,build/synth 59688 cells,4_cts,15.0,0,31.8,,,39984,propagated clocks; repair after the SDC is read with the tree built
