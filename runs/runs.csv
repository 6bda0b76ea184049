run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
saloum_lane_place_1,saloum_lane,detail_place,-164.1,-9080.1,,,,4736.5
saloum_lane_place_2,saloum_lane,detail_place,-43.0,-1116.5,,0,,4920.5
saloum_lane_place_3,saloum_lane,detail_place,-30.5,-234.9,,,,4999.7
saloum_place_1,saloum,detail_place,35.3,0.0,,0,,
