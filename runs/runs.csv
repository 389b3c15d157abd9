run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial1,79713a4,3_3_place_gp,-63.7,-3683.8,-1.8,0.211,,14034,126075
trial2,cb5fab6,3_3_place_gp (stopped),,,,0.36-0.49,,13579,124821
trial3,166c0aa,3_3_place_gp (stopped),,,,0.634,,11624,107643
trial4,e195680,3_5_place_dp,-509.5,-879710.6,-7.8,,,13997,119882
trial5,bf7e15f,3_5_place_dp,-7.2,-109.7,-8.6,,,15065,124618
trial6,7f02011,3_5_place_dp,-3.0,-10.2,-8.9,,,15064,124643
trial6,7f02011,4_cts,-83.0,-2483.9,9.1,,,15654,128839
trial6,7f02011,5_1_grt,,,,0,,,
