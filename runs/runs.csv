run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
flow-01,global_place,-23.0,-46,-4.8,0,,6467,42727,1f0723b
flow-02,detailed_place,48.8,0,-10.6,0,,6499,42952,575db09
flow-04,cts,27.4,0,9.9,0,,7185,48952,c62e3e1
flow-06,final,41.9,0,4.3,0,0,7218,49541,da80de2
signoff-01,final,47.3,0,0.7,0,991,7218,49541,a8dd7a9
