run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,commit
tsf_fabric_place_0,tsf_fabric,place,66.9,0.0,-8.9,0,,2708.5,24.1,
tsf_fabric_place_1,tsf_fabric,place,69.9,0.0,-8.0,0,,2649.8,34.5,
tsf_fabric_cts_1,tsf_fabric,cts,1.9,0.0,-19.5,,,2985.6,38.9,
tsf_fabric_cts_2,tsf_fabric,cts,33.9,0.0,6.1,,,2940.3,38.3,
tsf_fabric_route_1,tsf_fabric,route,36.5,0.0,3.3,0,12,3023.7,39.4,
tsf_fabric_route_2,tsf_fabric,route,55.1,0.0,-3.7,0,0,2961.3,38.6,
tsf_fabric_route_3,tsf_fabric,route,56.3,0.0,9.7,0,0,2966.1,38.7,
tsf_fabric_route_4,tsf_fabric,route,64.2,0.0,8.1,0,0,2962.4,38.6,
tsf_fabric_place_2,tsf_fabric,place,51.6,0.0,0.2,0,,2826.4,36.8,
tsf_fabric_cts_3,tsf_fabric,cts,32.1,0.0,6.2,,,2986.8,38.9,
tsf_fabric_global_route_5,tsf_fabric,global_route,-3.5,-3.5,2.6,0,,3044.7,39.7,
tsf_fabric_route_5,tsf_fabric,route,36.7,0.0,11.4,0,0,3042.7,39.7,
tsf_fabric_cts_4,tsf_fabric,cts,51.3,0.0,6.1,,,3001.1,39.1,
tsf_fabric_global_route_6,tsf_fabric,global_route,6.1,0.0,3.6,0,,3045.8,39.7,
tsf_fabric_route_6,tsf_fabric,route,21.7,0.0,-0.0,0,0,3045.8,39.7,
tsf_fabric_global_route_7,tsf_fabric,global_route,10.2,0.0,3.5,0,,3092.7,40.3,
tsf_fabric_route_7,tsf_fabric,route,28.2,0.0,4.2,0,0,3092.7,40.3,
tsf_slice_place_1,tsf_slice,place,32.6,0.0,-10.9,0,,6628.0,52.2,
tsf_slice_cts_1,tsf_slice,cts,-206.8,-63733.7,6.6,,,7208.4,56.7,
tsf_slice_route_1,tsf_slice,route,20.5,0.0,6.0,0,3,7286.1,57.3,
tsf_slice_cts_2,tsf_slice,cts,-63.9,-6921.3,6.1,,,7108.9,55.9,
tsf_slice_global_route_2,tsf_slice,global_route,-51.4,-3297.6,7.7,0,,7250.3,57.1,
tsf_slice_route_2,tsf_slice,route,5.3,0.0,8.8,0,0,7286.7,57.3,
tsf_slice_place_3,tsf_slice,place,36.0,0.0,-11.3,0,,6817.6,53.6,
tsf_slice_cts_3,tsf_slice,cts,-32.2,-56.1,6.1,,,7208.8,56.7,
tsf_slice_global_route_3,tsf_slice,global_route,-12.8,-22.3,3.8,0,,7319.3,57.6,
tsf_slice_route_3,tsf_slice,route,10.8,0.0,6.4,0,0,7319.3,57.6,
tsf_slice_cts_4,tsf_slice,cts,-19.8,-19.8,6.4,,,7197.3,56.6,
tsf_slice_global_route_4,tsf_slice,global_route,4.1,0.0,5.0,0,,7352.1,57.9,
tsf_slice_route_4,tsf_slice,route,4.7,0.0,5.2,0,0,7352.1,57.9,
tsf_slice_global_route_5,tsf_slice,global_route,-0.1,-0.1,12.0,0,,7398.1,58.2,
tsf_slice_route_5,tsf_slice,route,2.0,0.0,9.1,0,0,7398.1,58.2,
tsf_top_place_0,tsf_top,place,-82.2,-193.0,-8.3,0,,648.9,4.9,
tsf_top_place_1,tsf_top,place,85.3,0.0,-8.1,0,,633.5,3.8,
tsf_top_place_2,tsf_top,place,130.4,0.0,-0.5,0,,608.5,3.6,
tsf_slice_place_6,tsf_slice,place,23.5,0.0,-10.1,0,,6680.0,48.7,
tsf_slice_cts_6,tsf_slice,cts,-7.5,-19.0,6.3,,,7135.0,52.0,
tsf_slice_global_route_6,tsf_slice,global_route,-0.3,-0.3,7.3,0,,7325.3,53.4,
tsf_slice_route_6,tsf_slice,route,-9.7,-52.3,7.2,0,0,7325.3,53.4,
tsf_fabric_place_8,tsf_fabric,place,51.6,0.0,0.2,0,,2826.4,36.8,
tsf_fabric_cts_8,tsf_fabric,cts,32.9,0.0,6.1,,,2999.1,39.1,
tsf_fabric_global_route_8,tsf_fabric,global_route,25.3,0.0,7.3,0,,3108.1,40.5,
tsf_fabric_route_8,tsf_fabric,route,33.6,0.0,6.4,0,0,3108.1,40.5,
tsf_top_place_3,tsf_top,place,135.9,0.0,-0.2,0,,606.0,3.6,
tsf_top_place_4,tsf_top,place,143.0,0.0,12.6,0,,616.5,3.6,
tsf_top_cts_4,tsf_top,cts,-76.9,-370.3,-63.7,,,628.6,3.7,
tsf_top_global_route_4,tsf_top,global_route,-71.8,-261.8,-63.4,0,,671.1,4.0,
tsf_top_cts_5,tsf_top,cts,109.9,0.0,-22.8,,,626.2,3.7,
tsf_top_global_route_5,tsf_top,global_route,104.4,0.0,-10.2,0,,656.5,3.9,
tsf_top_cts_6,tsf_top,cts,75.2,0.0,-9.3,,,630.5,3.7,
tsf_top_global_route_6,tsf_top,global_route,88.8,0.0,0.1,0,,656.8,3.9,
tsf_top_place_7,tsf_top,place,142.6,0.0,12.6,0,,619.5,3.7,
tsf_top_cts_7,tsf_top,cts,79.4,0.0,-18.8,,,635.3,3.8,
tsf_top_global_route_7,tsf_top,global_route,74.1,0.0,-14.6,0,,661.9,3.9,
tsf_top_route_7,tsf_top,route,86.9,0.0,-9.6,0,0,661.9,3.9,
tsf_top_cts_8,tsf_top,cts,77.1,0.0,-5.6,,,626.4,3.7,
tsf_top_global_route_8,tsf_top,global_route,75.8,0.0,0.5,0,,656.2,3.9,
tsf_top_route_8,tsf_top,route,88.2,0.0,3.3,0,0,656.2,3.9,
tsf_top_cts_9,tsf_top,cts,52.8,0.0,3.2,,,627.9,3.7,
tsf_top_global_route_9,tsf_top,global_route,57.3,0.0,6.8,0,,657.9,3.9,
tsf_top_route_9,tsf_top,route,70.6,0.0,9.0,0,0,657.9,3.9,
tsf_top_route_10,tsf_top,route,70.6,0.0,9.0,0,0,657.9,3.9,
tsf_top_cts_11,tsf_top,cts,45.7,0.0,6.0,,,629.3,3.7,
tsf_top_global_route_11,tsf_top,global_route,49.9,0.0,6.5,0,,657.2,3.9,
tsf_top_route_11,tsf_top,route,63.6,0.0,10.4,0,0,657.2,3.9,0ac2e5e
tsf_slice_route_7,tsf_slice,route,7.2,0.0,10.2,0,0,7329.1,53.5,0ac2e5e
tsf_fabric_route_9,tsf_fabric,route,33.6,0.0,9.6,0,0,3109.9,40.5,0ac2e5e
tsf_fabric_cts_10,tsf_fabric,cts,37.5,0.0,6.1,,,3018.3,45.5,
tsf_fabric_global_route_10,tsf_fabric,global_route,17.9,0.0,12.8,0,,3169.4,47.8,
tsf_fabric_route_10,tsf_fabric,route,37.8,0.0,5.4,0,0,3169.4,47.8,
tsf_fabric_cts_11,tsf_fabric,cts,37.0,0.0,6.1,,,2999.1,45.2,
tsf_fabric_global_route_11,tsf_fabric,global_route,11.8,0.0,9.5,0,,3094.8,46.6,
tsf_fabric_route_11,tsf_fabric,route,42.5,0.0,6.7,0,0,3094.8,46.6,bea5574
tsf_slice_route_8,tsf_slice,route,7.2,0.0,10.2,0,0,7329.1,53.5,bea5574
tsf_top_cts_12,tsf_top,cts,45.7,0.0,16.0,,,822.8,4.1,
tsf_top_global_route_12,tsf_top,global_route,44.0,0.0,22.3,0,,885.6,4.4,
tsf_top_route_12,tsf_top,route,59.2,0.0,18.9,0,124,885.6,4.4,
tsf_top_cts_13,tsf_top,cts,57.2,0.0,16.0,,,826.6,4.1,
tsf_top_global_route_13,tsf_top,global_route,58.3,0.0,21.8,0,,884.3,4.4,
tsf_top_route_13,tsf_top,route,69.5,0.0,21.7,0,0,884.3,4.4,bea5574
tsf_top_cts_14,tsf_top,cts,16.9,0.0,16.0,,,825.9,4.1,
tsf_top_global_route_14,tsf_top,global_route,18.7,0.0,22.9,0,,958.1,4.8,
tsf_top_route_14,tsf_top,route,52.9,0.0,20.8,0,0,958.1,4.8,99d6423
tsf_top_cts_15,tsf_top,cts,16.9,0.0,16.0,,,825.9,4.1,
tsf_top_global_route_15,tsf_top,global_route,19.9,0.0,23.1,0,,963.2,4.8,
tsf_top_route_15,tsf_top,route,54.8,0.0,21.9,0,0,963.2,4.8,7d1b694
tsf_slice_route_9,tsf_slice,route,3.7,0.0,4.3,0,0,7519.2,53.8,
tsf_slice_route_10,tsf_slice,route,6.4,0.0,10.4,0,0,7608.7,54.4,
tsf_slice_route_11,tsf_slice,route,4.6,0.0,11.6,0,0,7718.5,53.8,bc46b17
tsf_slice_route_12,tsf_slice,route,5.1,0.0,11.1,0,0,7719.2,53.8,a0429bb
tsf_slice_route_13,tsf_slice,route,9.6,0.0,11.1,0,0,7762.5,54.1,
tsf_slice_cts_14,tsf_slice,cts,-4.5,-10.2,6.1,,,7343.5,50.9,
tsf_slice_global_route_14,tsf_slice,global_route,-5.1,-8.1,12.9,0,,7538.9,52.2,
tsf_slice_route_14,tsf_slice,route,8.5,0.0,10.3,0,0,7663.2,53.1,3f0d711
tsf_fabric_route_12,tsf_fabric,route,63.1,0.0,8.7,0,0,3158.5,47.6,
tsf_fabric_route_13,tsf_fabric,route,27.5,0.0,12.1,0,0,3237.1,47.1,
tsf_fabric_route_14,tsf_fabric,route,29.4,0.0,9.0,0,0,3163.1,45.3,8409257
tsf_fabric_route_15,tsf_fabric,route,44.1,0.0,14.0,0,0,3227.7,46.2,bc46b17
tsf_fabric_cts_16,tsf_fabric,cts,41.3,0.0,6.2,,,3100.0,44.4,
tsf_fabric_global_route_16,tsf_fabric,global_route,27.2,0.0,6.3,0,,3209.8,45.9,
tsf_fabric_route_16,tsf_fabric,route,44.6,0.0,12.2,0,0,3245.9,46.4,3f0d711
tsf_top_global_route_16,tsf_top,global_route,-73.8,-267.6,-0.1,0,,1487.7,7.3,8409257
tsf_top_route_17,tsf_top,route,63.5,0.0,22.1,0,9,1074.8,5.3,
tsf_top_route_18,tsf_top,route,47.8,0.0,19.8,0,0,1063.0,5.2,
tsf_top_route_19,tsf_top,route,51.9,0.0,20.6,0,0,1059.7,5.2,bc46b17
tsf_top_cts_20,tsf_top,cts,60.6,0.0,16.0,,,944.7,4.8,
tsf_top_global_route_20,tsf_top,global_route,40.9,0.0,21.3,0,,1013.6,5.1,
tsf_top_route_20,tsf_top,route,77.7,0.0,16.7,0,0,1013.6,5.1,3f0d711
tsf_top_route_21,tsf_top,route,82.1,0.0,22.1,0,0,1083.7,5.5,70cc1f1
tsf_slice_cts_15,tsf_slice,cts,-1.2,-2.8,6.2,,,7400.4,51.3,
tsf_slice_global_route_15,tsf_slice,global_route,-2.7,-4.4,11.1,0,,7543.2,52.3,
tsf_slice_route_15,tsf_slice,route,10.9,0.0,10.5,0,0,7613.0,52.7,f67f296
tsf_fabric_cts_17,tsf_fabric,cts,41.3,0.0,6.3,,,3086.8,44.2,
tsf_fabric_global_route_17,tsf_fabric,global_route,16.9,0.0,9.6,0,,3202.2,45.8,
tsf_fabric_route_17,tsf_fabric,route,31.4,0.0,13.9,0,0,3236.2,46.3,f67f296
tsf_top_cts_22,tsf_top,cts,62.5,0.0,16.0,,,941.7,4.7,
tsf_top_global_route_22,tsf_top,global_route,78.7,0.0,20.2,0,,1034.6,5.2,
tsf_top_route_22,tsf_top,route,96.2,0.0,21.1,0,0,1034.6,5.2,f67f296
