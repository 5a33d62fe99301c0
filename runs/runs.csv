run,level,stage,WNS,TNS,hold,overflow,DRC count,area
partition_first_synthesis,dsmac_group,synthesis,,,,,,907451
partition_core_margin,dsmac_group,floorplan (stopped: macros outside the core),,,,,,
partition_endpoint_check,dsmac_group,floorplan (stopped: 5 unconstrained endpoints),,,,,,
partition_placement,dsmac_group,detailed placement,-6.868,-38505.9,,0.0998,,1097214
partition_placement,dsmac_group,detailed placement,-6.343,-39669.9,,0.0988,,1090882
partition_scan_enable,dsmac_group,detailed placement,-5.333,-36193.1,,0.0993,,1083782
top_channel_rows,dsmac,power grid (stopped: PDN-0179),,,,,,
top_placement,dsmac,detailed placement,-19.198,-78224.7,,0.0997,,9155885
top_placement,dsmac,global placement (stopped: RSZ-2008),,,,,,
top_placement,dsmac,detailed placement (stopped: regions),,,,,,
top_placement,dsmac,detailed placement,-16.356,-57713.5,,0.0991,,9086800
top_placement,dsmac,detailed placement,-16.315,-57638.5,,0.0994,,9085370
abc_script,dsmac_group,detailed placement,-5.312,-35581.1,,0.0992,,1079831
abc_script,dsmac,detailed placement,-16.444,-59085.0,,0.0994,,9018960
partition_clock_tree,dsmac_group,clock tree (buffers 100 um apart),-0.007,-88.1,-0.321,,,
partition_clock_tree,dsmac_group,clock tree (buffers 300 um apart),-0.230,-2.55,,,,
partition_first_route,dsmac_group,global route,-0.049,,,0,,
partition_first_route,dsmac_group,detailed route,,,,,0,
partition_first_route,dsmac_group,sign-off (slow and fast corners),-0.188,,-0.664,,0,991189
partition_ECO,dsmac_group,timing ECO (nominal parasitics),0.06,0.0,,,0,
signoff_first_full,dsmac_group,sign-off after ECO (slow and fast corners),-0.230,-1.453,-0.678,,0,
top_first_route,dsmac,global route,,,,0,,
top_first_route,dsmac,detailed route,,,,,0,
signoff_first_full,dsmac,sign-off without ECO (slow and fast corners),-3.043,-33.03,-0.822,,,
second_pass,dsmac_group,timing ECO in two rounds (nominal parasitics),0.291,0.0,0.100,,0,
second_pass,dsmac_group,sign-off after ECO (slow and fast corners),-0.155,-0.619,0.088,,0,
second_pass,dsmac,timing ECO in two rounds (nominal parasitics),-0.627,,0.101,,0,
second_pass,dsmac,sign-off after ECO (slow and fast corners),-2.325,-19.83,0.012,,0,
third_pass,dsmac_group,timing ECO in three rounds (sign-off parasitics; setup round estimate),0.102,0.0,0.101,,0,
third_pass,dsmac_group,sign-off after ECO (slow and fast corners),-0.043,-0.080,0.046,,0,1003180
third_pass,dsmac,detailed route (rebuilt from synthesis),,,,0,0,
third_pass,dsmac,timing ECO in two rounds (sign-off parasitics),-0.717,,-0.131,,0,
third_pass,dsmac,sign-off after ECO (slow and fast corners),0.072,0.0,0.059,,,
fourth_pass,dsmac_group,last ECO round (sizing only; both corners),0.102,0.0,0.101,,0,
fourth_pass,dsmac_group,sign-off after ECO (slow and fast corners),0.057,0.0,0.063,,0,1003276
fourth_pass,dsmac,timing ECO functional round (one corner a session after it),-0.17,,0.084,,0,
fourth_pass,dsmac,sign-off after ECO (slow and fast corners),0.092,0.0,0.087,,,
fifth_pass,dsmac_group,detailed route (14 threads),,,,0,0,
fifth_pass,dsmac_group,last ECO round (sizing only; both corners),0.053,0.0,0.067,,0,
fifth_pass,dsmac_group,sign-off after ECO (slow and fast corners),0.046,0.0,0.021,,0,1002920
fifth_pass,dsmac,placement (views from the partition's clock-tree database),-0.047,-0.0,,,,
fifth_pass,dsmac,global route (views from the partition's routed database),-0.299,,-0.352,0,,
fifth_pass,dsmac,detailed route (8 threads),,,,0,0,
fifth_pass,dsmac,last ECO round (slow corner alone),-0.740,-108.0,,,0,
fifth_pass,dsmac,sign-off after ECO (slow and fast corners),-0.731,-35.66,0.012,,0,610462
fifth_pass,dsmac,last ECO round again with drivers for far-load registers (slow corner alone),,,,,0,
fifth_pass,dsmac,sign-off after the register drivers (slow and fast corners),-0.409,-6.676,0.010,,0,
sixth_pass,dsmac,functional ECO round with weak drivers and core pads (6a; slow and fast corners),0.049,,-0.089,,0,
sixth_pass,dsmac,last ECO round (6a; slow corner alone),0.033,,,,0,
sixth_pass,dsmac,sign-off (6a; slow and fast corners),-0.019,-0.019,0.008,,0,611213
sixth_pass,dsmac,functional ECO round with ctl pads first and weak drivers to 0.5 ns (6b; slow and fast corners),,,-0.272,,0,
sixth_pass,dsmac,last ECO round with the capacitance resize (6b; slow corner alone),0.015,,,,0,
sixth_pass,dsmac,sign-off (6b; slow and fast corners),0.070,0,0.015,,0,613675
seventh_pass,dsmac,electrical ECO round with a repeater every 1000 um on every detoured net (7a; slow corner alone),,,,,0,
seventh_pass,dsmac,sign-off (7a; slow and fast corners),-0.237,-5.733,0.014,,0,616419
seventh_pass,dsmac,electrical ECO round with repeaters every 2500 um where slew exceeds 2.0 ns (7b; slow corner alone),,,,,0,
seventh_pass,dsmac,sign-off stopped after slack and electrical (7b; slow and fast corners),0.132,0,0.014,,,
seventh_pass,dsmac,electrical ECO round with repeaters every 2500 um where slew exceeds 1.5 ns (7c; slow corner alone),,,,,0,
seventh_pass,dsmac,sign-off (7c; slow and fast corners),0.132,0,0.014,,0,615116
eighth_pass,dsmac_group,sign-off of the clean-checkout build (slow and fast corners),0.046,0,0.021,,0,1002924
reseq_synthesis,reseq,synthesis and buffering without placement (CONTEXTS 8; 16 and 24; WNS the same at all three; area at 16),1.627,0,,,,193877
ninth_pass,dsmac_group,sign-off of the clean-checkout build (slow and fast corners; release run too),0.046,0,0.021,,0,1002924
ninth_pass,dsmac,sign-off of the clean-checkout build on the routed partition's abstract (slow and fast corners; release run too),0.053,0,0.061,,0,613715
tenth_pass,dsmac_group,sign-off of the clean-checkout build (slow and fast corners; release run too),0.046,0,0.021,,0,1002924
tenth_pass,dsmac,sign-off after the electrical round (failed: output hold at fast),0.148,0,-0.093,,0,607060
tenth_pass,dsmac,sign-off after the last hold round at fast,0.147,0,0.020,,0,607105
eleventh_pass,dsmac_group,sign-off of the tenth pass's partition on 4b8e35d (slow and fast corners; release run too),0.046,0,0.021,,0,1002924
eleventh_pass,dsmac,sign-off after the last hold round (failed: one net over its antenna ratio),0.147,0,0.024,,0,607115
eleventh_pass,dsmac,sign-off after the antenna rounds on the last hold round's result,0.147,0,0.024,,0,607125
twelfth_pass,dsmac_group,sign-off on the new clock tree (17.862 mW; first run failed only the stale power pending row),0.105,0,0.083,,0,950094
twelfth_pass,dsmac,detailed route on the new trees before ECO (own extraction),-1.344,,,0,0,
thirteenth_pass,dsmac_group,sign-off of a clean build of bfc9546 on the new trees (17.851 mW),0.105,0,0.083,,0,950094
thirteenth_pass,dsmac,sign-off of a clean build of bfc9546: SIGNOFF FAIL on one pin's capacitance (600.8 fF against 600),0.134,0,0.041,,0,574994
fourteenth_pass,dsmac_group,sign-off of a clean build of fb2ec04 (17.851 mW),0.105,0,0.083,,0,950094
fourteenth_pass,dsmac,sign-off of a clean build of fb2ec04: SIGNOFF PASS (86.113 mW; worst capacitance 267.1 fF of 300),0.125,0,0.037,,0,575170
