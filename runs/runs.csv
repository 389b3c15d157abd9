run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
trial1,79713a4,3_3_place_gp,-63.7,-3683.8,-1.8,0.211,,14034,126075
trial2,cb5fab6,3_3_place_gp (stopped),,,,0.36-0.49,,13579,124821
trial3,166c0aa,3_3_place_gp (stopped),,,,0.634,,11624,107643
trial4,e195680,3_5_place_dp,-509.5,-879710.6,-7.8,,,13997,119882
trial5,bf7e15f,3_5_place_dp,-7.2,-109.7,-8.6,,,15065,124618
trial6,7f02011,3_5_place_dp,-3.0,-10.2,-8.9,,,15064,124643
trial6,7f02011,4_cts,-83.0,-2483.9,9.1,,,15654,128839
trial6,7f02011,5_1_grt,,,,0,,,
trial7,fbb7fb6,3_5_place_dp,-5.8,-5.8,-9.2,,,,126231
trial7,fbb7fb6,4_cts,-2.5,-2.5,9.5,,,,130602
trial7,fbb7fb6,5_1_grt,-66.0,-367.3,8.2,0,,,132219
trial7,fbb7fb6,5_2_route (stopped),,,,,,,
trial8,7e33184,3_5_place_dp,-6.7,-10.2,-8.6,,,,126750
trial8,7e33184,4_cts,-3.7,-3.7,7.1,,,,131153
trial8,7e33184,5_1_grt,-57.4,-410.5,-2.2,0,,,133040
trial9,7f5cd3e,3_5_place_dp,-3.2,-12.7,-8.8,,,,
trial9,7f5cd3e,4_cts,-14.7,-32.1,8.7,,,,
trial9,7f5cd3e,5_1_grt,-68.2,-4420.3,-6.3,0,,,
trial8,7e33184,6_final (signoff),-186.8,-41030,0.65,,2220,16529,133040
trial10,6201877,3_5_place_dp,-5.8,-29.6,-9.2,,,,
trial10,6201877,4_cts,-7.7,-25.6,-0.1,,,,
trial11,6201877,3_5_place_dp,-5.6,-27.0,-10.7,,,,
trial11,6201877,4_cts,-2.2,-2.4,9.7,,,,
trial11,6201877,5_1_grt,-24.5,-131.5,10.0,0,,,
trial11,6201877,6_final (signoff),-171.7,-31550,-27.7,,36,16717,134401
trial12,0dd2865,3_5_place_dp,-102.0,-181.1,-9.2,,,,
trial12,0dd2865,4_cts,-2.7,-3.1,10.0,,,,
trial12,0dd2865,5_1_grt,-1.1,-1.9,-7.5,0,,,
trial13,c1430be,3_5_place_dp,-3.9,-7.6,,,,,
trial13,c1430be,4_cts,-3.0,,,,,,
trial13,c1430be,5_1_grt,-159.7,-6945.8,6.8,0,,,
trial14,90da1f6,4_cts,-7.9,-11.9,-3.6,,,,
trial14,90da1f6,5_1_grt,-34.3,-59.1,-5.7,0,,,
trial15,c76f1e3,3_5_place_dp,0.2,0.0,-8.7,,,,
trial15,c76f1e3,4_cts,-4.6,-20.3,8.7,,,,
trial15,c76f1e3,5_1_grt,0.0,0.0,10.0,0,,,
trial15,c76f1e3,5_2_route pass 0,,,,,85215,,
trial15,c76f1e3,5_2_route pass 6 (stopped),,,,,3885,,
trial16,29e917b,3_5_place_dp,-2.9,-2.9,-9.7,,,,
trial16,29e917b,4_cts,-8.2,-17.5,7.5,,,,
trial16,29e917b,5_1_grt,0.1,0.0,9.7,0,,,
trial16,29e917b,5_2_route pass 0,,,,,74129,,
trial16,29e917b,5_2_route pass 12 (end),,,,,0,,
trial16,29e917b,6_final (signoff layout and timing checks only),-88.0,-10370,-18.5,,,16587,132750
trial17,7b81636,3_5_place_dp,-49.7,-99.9,-9.6,,,,
trial17,7b81636,4_1_cts,-1.7,-3.2,-24.7,,,,
trial17,7b81636,5_1_grt (stopped in its repair),-34.4,,,0,,,
trial17b,083611f,4_1_cts,-4.8,-28.4,-0.3,,,,
trial17b,083611f,5_1_grt (first repair from -140.6 ps; ended with its session at -56.1 ps),-56.1,,,,,,
trial18,c8ade89,3_5_place_dp,-27.6,-51.4,-9.5,,,,
trial18,c8ade89,4_1_cts,-5.7,-59.2,-2.2,,,,
trial18,c8ade89,5_1_grt,0.0,0.0,10.0,0,,,
trial18c,529c906,3_5_place_dp,-36.1,-77.1,-9.9,,,,
trial18c,529c906,4_1_cts,-5.6,-35.4,6.4,,,,
trial18e,d838005,4_1_cts,-5.6,-32.1,6.6,,,,
trial18,c8ade89,5_2_route pass 0,,,,,72704,,
trial18,c8ade89,5_2_route pass 1,,,,,17329,,
trial18,c8ade89,5_2_route pass 12 (end),,,,,0,,
trial18b,b9369d5,6_final (signoff whole run; trial 18's route with M8 bridges),-109.6,-3481,-10.1,,0,17039,138703
trial18g,15ff061,4_1_cts,-5.2,-48.0,1.2,,,,
trial18g,15ff061,5_1_grt,0.1,0.0,10.0,0,,,
trial18r,c9b4219,5_4_eco repair (its own estimate; changed nets without wire parasitics),0.3,0.0,-10.7,,,,
trial18r,c9b4219,5_4_eco_route pass 0,,,,2,21072,,
trial18r,c9b4219,5_4_eco_route pass 1,,,,,1632,,
trial18r,c9b4219,5_4_eco_route pass 58 (end; all 8 at one leaf buffer over the repacker's bank 0),,,,,8,,
trial19,f5f2574,3_5_place_dp,-153.7,-1303.0,-7.9,,,,
trial19,f5f2574,4_1_cts,-34.2,-177.8,-12.2,,,,
trial18r,5a3e451,6_final (signoff slack electrical clocks only; 8 shorts at one leaf buffer; no GDS),-865.6,-203600,-6.0,,8,,
trial19,f5f2574,5_1_grt,-2.9,-2.9,6.7,0,,,
trial20,a8fb597,3_5_place_dp,-236.0,-2992.3,-8.2,,,,116679
trial20,a8fb597,4_1_cts,-20.0,-60.4,8.9,,,,
trial20,a8fb597,5_1_grt,-36.5,-54.6,-15.7,0,,,
trial21,a7d1e91,3_5_place_dp,-118.1,-1664.3,-7.8,,,,116679
trial21,a7d1e91,4_1_cts,-27.1,-88.8,7.1,,,,
trial21,a7d1e91,5_1_grt,3.6,0.0,9.5,0,,,
trial22,b10945e,3_5_place_dp,-5.7,-15.6,-8.1,,,,116679
trial22,b10945e,4_1_cts,-15.7,-73.3,-0.6,,,,
trial22,b10945e,5_1_grt,3.1,0.0,10.0,0,,,
trial22-2,b6b7332,3_5_place_dp,-6.9,-32.1,-8.2,,,,116679
trial22-2,b6b7332,4_1_cts,-6.5,-395.9,6.2,,,,
trial22-2,b6b7332,5_1_grt,20.2,0.0,2.6,0,,,
trial22-2,dba2b70,6_final (signoff whole run; second start),-43.9,-43.9,-25.2,,1,16561,130130
trial22-eco1,ebc2a98,6_final (ECO first round; signoff slack electrical clocks routing),0.6,0.0,-41.2,0,0,,
trial22-eco2,81cc714,6_final (ECO second round; signoff whole run),0.6,0.0,4.2,0,0,16569,130234
