run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
flow-01,global_place,-23.0,-46,-4.8,0,,6467,42727,1f0723b
flow-02,detailed_place,48.8,0,-10.6,0,,6499,42952,575db09
flow-04,cts,27.4,0,9.9,0,,7185,48952,c62e3e1
flow-06,final,41.9,0,4.3,0,0,7218,49541,da80de2
signoff-01,final,47.3,0,0.7,0,991,7218,49541,a8dd7a9
flow-07,global_place,-101.1,-127,-12.2,0,,6462,42617,99280ac
flow-07,detailed_place,87.3,0,-11.9,0,,6478,42685,99280ac
flow-07,cts,26.3,0,9.9,0,,7213,49483,99280ac
flow-07,final,28.7,0,5.3,0,0,7233,49737,99280ac
flow-08,detailed_place,38.6,0,-10.9,0,,6481,42720,919ddac
flow-08,cts,14.6,0,7.6,0,,7189,49144,919ddac
signoff-02,final,21.7,0,0.9,0,0,7210,49421,919ddac
fix-01,fix,,,,,179,,,383c3ba
flow-09,cts,3.8,0,10.0,0,,,,fd50337
signoff-03,final,46.4,0,6.4,0,0,7217,49492,fd50337
signoff-04,final,46.4,0,6.4,0,0,7217,49492,fd50337
eco2-01,eco2_placed,-29.4,,-8.4,,,7223,49531,ce5fc88
fix-02,fix,,,,,113,,,8e8183c
fix-03,fix,46.9,0,5.9,0,0,7217,49494,4d2cebc
eco1-01,eco1_placed,-38.2,,-8.4,,,7256,49777,05e5cf0
eco1-01,eco1_route,,,,,263,,,05e5cf0
flow-10,cts,33.6,0,9.9,0,,,,4beb8e7
signoff-05,final,2.4,0,5.0,0,0,7039,47957,4beb8e7
signoff-06,final,2.4,0,5.0,0,0,7039,47957,4beb8e7
eco2-02,eco2,2.0,0,5.0,0,0,7045,47996,221cbaf
release-01,final,2.4,0,5.0,0,0,7039,47957,b672150
eco1-02,eco1,8.8,0,3.5,0,0,7079,48251,b672150
release-01,eco1,8.8,0,3.5,0,0,7079,48251,8ed09c4
release-01,eco2,2.0,0,5.0,0,0,7045,47996,8ed09c4
signoff-07,eco1,8.8,0,3.5,0,0,7079,48251,8ed09c4
signoff-08,final,2.4,0,5.0,0,0,7039,47957,8ed09c4
signoff-09,final,2.4,0,5.0,0,0,7039,47957,e16e14d
signoff-10,eco1,8.8,0,3.5,0,0,7079,48251,e16e14d
signoff-11,eco2,2.0,0,5.0,0,0,7045,47996,e16e14d
release-02,final,2.4,0,5.0,0,0,7039,47957,e16e14d
release-02,eco1,8.8,0,3.5,0,0,7079,48251,e16e14d
release-02,eco2,2.0,0,5.0,0,0,7045,47996,e16e14d
flow-12,fix,74.5,0,11.2,0,0,7149,49462,fd04923
flow-13,fix,74.5,0,11.2,0,0,7149,49462,55ebe4b
flow-13,eco1,65.4,0,10.7,0,0,7190,49762,7d279e6
flow-13,eco2,74.2,0,9.3,0,0,7157,49517,7d279e6
release-03,final,74.5,0,11.2,0,0,7149,49462,15489ca
release-03,eco1,65.4,0,10.7,0,0,7190,49762,09c2319
eco2-03,eco2,73.6,0,10.9,0,0,7158,49534,031d3f3
flow-14,final,74.5,0,11.2,0,0,7149,49462,06b41d8
flow-14,eco1,65.4,0,10.7,0,0,7190,49762,06b41d8
flow-14,eco2,73.6,0,10.9,0,0,7158,49534,06b41d8
release-04,final,74.5,0,11.2,0,0,7149,49462,06b41d8
release-04,eco1,65.4,0,10.7,0,0,7190,49762,06b41d8
release-04,eco2,73.6,0,10.9,0,0,7158,49534,06b41d8
flow-15,fix1,80.9,0,9.0,0,0,6823,46430,c546542
flow-15,fix,81.9,0,11.5,0,0,6826,46469,dbdfdcb
flow-15,eco1,81.6,0,4.9,0,42,6867,46769,4e0d817
flow-15,eco2,80.0,0,11.4,0,0,6836,46554,4e0d817
release-05,fix,81.9,0,11.5,0,0,6826,46469,4e0d817
release-05,eco2,80.0,0,11.4,0,0,6836,46554,4e0d817
flow-16,fix1,65.5,0,10.4,0,0,6804,46257,4606cf8
flow-16,fix,,,,,4,,,4606cf8
flow-17,route,,,,0,0,,,904fa8f
flow-17,fix,60.2,0,12.0,0,0,6810,46324,904fa8f
flow-17,eco1-routed,61.2,0,7.8,0,0,6851,46624,904fa8f
flow-17,eco2-routed,59.6,0,6.4,0,0,6823,46449,904fa8f
flow-17,eco2,59.6,0,10.9,0,0,6823,46449,904fa8f
flow-17,eco1,61.2,0,11.5,0,0,6851,46624,904fa8f
flow-18,fix,60.2,0,12.0,0,0,6810,46324,25b88bc
flow-18,eco1,61.2,0,11.5,0,0,6851,46624,25b88bc
flow-18,eco2,59.6,0,10.9,0,0,6823,46449,25b88bc
