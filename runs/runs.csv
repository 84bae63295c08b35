run,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow_tracks,drc,cell_area_um2
slice-wbchan-24,iocu_slice,place,n/a,n/a,n/a,3501,n/a,n/a
slice-wbchan-30,iocu_slice,place,n/a,n/a,n/a,17,n/a,n/a
slice-wbchan-36,iocu_slice,place,n/a,n/a,n/a,9,n/a,n/a
slice-scan-off,iocu_slice,place,49.1,0,n/a,n/a,n/a,16077
slice-scan-on,iocu_slice,place,62.2,0,n/a,n/a,n/a,17489
order-scan-off,iocu_order,place,56.7,0,n/a,n/a,n/a,3574
order-scan-on,iocu_order,place,51.1,0,n/a,n/a,n/a,4015
slice-outline-398,iocu_slice,place,40.2,0,n/a,1987,n/a,16244
order-outline-179,iocu_order,place,61.7,0,n/a,35,n/a,4483
slice-core-284,iocu_slice,place,65.8,0,n/a,85,n/a,18361
slice-core-301,iocu_slice,place,85.2,0,n/a,11,n/a,18423
order-core-143,iocu_order,place,56.0,0,n/a,72,n/a,4971
slice-core-309,iocu_slice,place,60.6,0,n/a,101,n/a,18359
order-core-116,iocu_order,place,57.4,0,n/a,5,n/a,4948
slice-final,iocu_slice,place,60.6,0,n/a,101,n/a,18359
top-standin-repair,iocu,place,-362,n/a,n/a,n/a,n/a,n/a
top-standin-no-placer-buffers,iocu,place,11.8,0,n/a,11700,n/a,n/a
top-standin,iocu,place,-55.9,-316,n/a,4050,n/a,n/a
top-views-spine-76,iocu,place,-224.5,-4735,n/a,52583,n/a,6856
top-views-spine-90,iocu,place,-373.6,-43560,n/a,7902,n/a,6967
top-wire-rc-m45,iocu,place,-201.0,-19610,n/a,19282,n/a,7418
top-span-fix,iocu,place,-459.7,-13457,n/a,6747,n/a,6740
top-link-tracks,iocu,place,-419.1,-10743,n/a,6146,n/a,6738
top-link-clear,iocu,place,-414.1,-10982,n/a,7103,n/a,6737
top-final,iocu,place,-419.1,-10743,n/a,6146,n/a,6738
slice-release-buffers,iocu_slice,place,80.4,0,n/a,n/a,n/a,18300
order-release-buffers,iocu_order,place,59.2,0,n/a,n/a,n/a,4921
top-release-buffers,iocu,place,-58.05,-303,n/a,9549,n/a,n/a
slice-route-a340174,iocu_slice,route,51.9,0,5.5,0,0,n/a
order-route-a340174,iocu_order,route,56.6,0,9.4,0,0,n/a
top-route-a340174,iocu,route,-82.7,-1364.9,2.7,0,0,n/a
slice-route-7f4b414,iocu_slice,route,15.4,0,10.7,0,0,n/a
order-route-7f4b414,iocu_order,route,25.4,0,7.9,0,0,n/a
top-link-wide-m6,iocu,groute,-244.4,n/a,n/a,0,n/a,n/a
top-link-plain-bufx12f,iocu,groute,-46.0,-179.9,7.9,0,n/a,n/a
top-route-49e6246,iocu,route,-54.6,-1038.4,3.1,0,0,n/a
top-link-spine-1,iocu,cts,-319.6,n/a,n/a,n/a,n/a,n/a
top-link-spine-2,iocu,route,-76.2,n/a,1.7,0,0,n/a
top-link-spine-3,iocu,route,-30.7,n/a,3.1,0,0,n/a
top-link-spine-4,iocu,route,-19.4,-68.8,4.2,0,0,n/a
top-signoff-4ef8fe9,iocu,signoff,-17.2,-85.2,2.9,0,0,11201
top-skew-1,iocu,route,-1.8,-1.9,4.7,0,0,n/a
top-skew-2,iocu,route,-1.3,-1.3,3.5,0,0,n/a
top-signoff-01e7341,iocu,signoff,-17.2,-85.2,2.9,0,0,11201
top-centre-straps-1,iocu,route,n/a,n/a,n/a,0,2,n/a
top-centre-straps-2,iocu,route,n/a,n/a,n/a,0,86,n/a
top-trial-1-47b2532,iocu,signoff,-6.2,-7.8,0.7,0,0,n/a
top-trial-2-321b322,iocu,signoff,0.0,0.0,2.8,0,0,n/a
outline-slice-cf1378c,iocu_slice,eco,50.2,0.0,6.1,0,0,13542.6
outline-order-cf1378c,iocu_order,eco,15.0,0.0,7.0,0,0,5026.5
outline-top-first,iocu,route,n/a,n/a,n/a,0,1,n/a
outline-top-cf1378c,iocu,eco,-29.6,-116.1,2.0,0,0,11322.9
outline-top-f06e815,iocu,eco,0.0,0.0,2.2,0,0,11304.3
signoff-slice-701272b,iocu_slice,signoff,62.9,0.0,6.1,0,0,13542.6
signoff-order-701272b,iocu_order,signoff,22.9,0.0,7.1,0,0,5032.1
outline-top-a9a7ed2,iocu,eco,0.0,0.0,3.0,0,0,n/a
trial-top-a9a7ed2,iocu,signoff,0.0,0.0,4.3,0,0,n/a
signoff-slice-9c10522,iocu_slice,signoff,62.9,0.0,6.1,0,0,13542.6
signoff-order-9c10522,iocu_order,signoff,22.9,0.0,7.1,0,0,5032.1
signoff-top-9c10522,iocu,signoff,0.0,0.0,4.2,0,0,11331.6
signoff-slice-59f41bd,iocu_slice,signoff,73.3,0.0,6.0,0,0,13675.3
signoff-order-59f41bd,iocu_order,signoff,27.1,0.0,5.1,0,0,5042.4
signoff-top-59f41bd,iocu,signoff,0.0,0.0,1.6,0,0,10933.8
signoff-top-1632843,iocu,signoff,0.0,0.0,0.3,0,0,10943.5
signoff-slice-c104c18,iocu_slice,signoff,73.3,0.0,6.0,0,0,13675.3
signoff-order-c104c18,iocu_order,signoff,27.1,0.0,5.1,0,0,5042.4
signoff-top-c104c18,iocu,signoff,0.0,0.0,3.5,0,0,11199.5
signoff-slice-bcaea89,iocu_slice,signoff,73.3,0.0,6.0,0,0,13675.3
signoff-order-bcaea89,iocu_order,signoff,27.1,0.0,5.1,0,0,5042.4
signoff-top-bcaea89,iocu,signoff,0.0,0.0,3.5,0,0,11199.5
