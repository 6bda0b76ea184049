run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
saloum_lane_place_1,saloum_lane,detail_place,-164.1,-9080.1,,,,4736.5
saloum_lane_place_2,saloum_lane,detail_place,-43.0,-1116.5,,0,,4920.5
saloum_lane_place_3,saloum_lane,detail_place,-30.5,-234.9,,,,4999.7
saloum_place_1,saloum,detail_place,35.3,0.0,,0,,
saloum_lane_cts_1,saloum_lane,cts,-55.2,-480.5,-72.0,,,4999.7
saloum_lane_cts_2,saloum_lane,cts,-57.1,-667.9,0.6,,,4999.7
saloum_lane_route_1,saloum_lane,global_route,-83.6,-1200.6,6.0,0,,4999.7
saloum_lane_route_2,saloum_lane,final,-60.1,-630.7,1.6,0,0,4999.7
saloum_lane_route_3,saloum_lane,global_route,-91.2,-1627.0,4.5,0,,4999.7
saloum_lane_place_4,saloum_lane,detail_place,-8.1,-112.3,,,,
saloum_lane_cts_3,saloum_lane,cts,-21.2,-236.6,2.3,,,
saloum_lane_route_4,saloum_lane,global_route,,,,1845,,
saloum_lane_route_5,saloum_lane,global_route,-16.9,-204.0,2.4,0,,
saloum_lane_route_6,saloum_lane,final,-35.0,-274.2,-1.4,0,0,3426.8
saloum_top_1,saloum,detail_place,16.4,0.0,,,,
saloum_top_1,saloum,cts,-70.1,-17001.5,1.0,,,
saloum_lane_place_5,saloum_lane,detail_place,-8.1,-112.3,,,,
saloum_lane_cts_4,saloum_lane,cts,-15.7,-159.7,2.3,,,
saloum_lane_route_7,saloum_lane,global_route,-14.0,-138.7,2.8,0,,
saloum_lane_signoff_3,saloum_lane,final,-39.0,-233.8,0.5,0,0,3450.6
saloum_top_2,saloum,cts,-8.8,-232.0,-58.5,,,
saloum_top_2,saloum,global_route,-19.1,-271.8,-74.0,0,,
saloum_top_2,saloum,final,-13.8,-66.9,-7.5,0,121,7430.6
saloum_lane_place_6,saloum_lane,detail_place,-7.7,-64.5,,,,
saloum_lane_cts_5,saloum_lane,cts,-12.6,-125.7,3.7,,,
saloum_lane_route_8,saloum_lane,global_route,-16.2,-285.2,4.6,0,,
saloum_lane_signoff_4,saloum_lane,final,-31.6,-545.4,-10.2,0,0,3427.4
saloum_top_3,saloum,detail_place,2.9,0.0,,,,
saloum_top_3,saloum,cts,-7.6,-12.6,-11.3,,,
saloum_top_3,saloum,global_route,-9.4,-117.3,-2.1,0,,
saloum_top_3,saloum,final,-1.9,-3.1,-6.5,0,1,7449.2
saloum_lane_signoff_5,saloum_lane,detail_place,-7.7,-64.5,,,,
saloum_lane_signoff_5,saloum_lane,cts,-14.2,-120.4,5.0,,,
saloum_lane_signoff_5,saloum_lane,global_route,-10.8,-177.6,2.5,0,,
saloum_lane_signoff_5,saloum_lane,eco,9.8,0.0,5.7,,0,
saloum_lane_signoff_5,saloum_lane,final,9.8,0.0,5.7,0,0,3349.2
saloum_top_4,saloum,cts,-1.3,-1.6,-10.9,,,
saloum_top_4,saloum,global_route,-9.8,-156.6,0.1,0,,
saloum_top_4,saloum,detail_route,,,,,0,
saloum_top_clock_roots,saloum,cts,2.3,0.0,-3.6,,,
saloum_top_clock_roots,saloum,global_route,-8.1,-43.4,-2.0,0,,
saloum_lane_signoff_6,saloum_lane,signoff,9.8,,5.7,,0,
saloum_top_7,saloum,global_route,-7.2,-83.4,-3.9,,,
saloum_top_7,saloum,detail_route,,,,,0,
saloum_top_8,saloum,eco,3.0,,0.6,,0,
saloum_top_8,saloum,signoff,3.0,,2.0,,0,6952.2
saloum_top_9,saloum,eco,4.4,,3.8,,0,
saloum_top_9,saloum,signoff,4.4,,5.4,,0,6990.7
saloum_top_10,saloum,eco_slew,3.8,,3.0,,2,6992.2
saloum_top_10,saloum,signoff,3.8,,3.0,,2,6992.2
saloum_lane_signoff_8,saloum_lane,signoff,9.8,,5.7,,0,3349.2
saloum_top_11,saloum,signoff,3.8,,3.0,,2,6992.2
