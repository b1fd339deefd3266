run,commit,level,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc
check-bad-input,190a9f8,kvf_bank,check,,,,,,,
bank-trial-1,6d56c31,kvf_bank,floorplan,32971,5606.3,,,,,
bank-trial-1,6d56c31,kvf_bank,place,35264,5768.8,47.0,0.0,-10.7,,
bank-trial-1,6d56c31,kvf_bank,cts,37277,6006.6,19.1,0.0,6.8,,
bank-trial-1,6d56c31,kvf_bank,grt,38014,6083.2,9.9,0.0,6.9,26,
bank-trial-1,6d56c31,kvf_bank,route,38014,6083.2,18.1,0.0,6.1,,0
top-trial-1,6d56c31,kvf_top,floorplan,86085,12853.8,,,,,
top-trial-1,6d56c31,kvf_top,place,106749,14673.4,-341.1,-297722.6,2.5,,
top-trial-1,6d56c31,kvf_top,grt,106749,14673.4,-765.1,-1636788.8,2.7,960985,
bank-m6-1,f975718,kvf_bank,place,35283,5774.0,52.5,0.0,-10.6,,
bank-m6-1,f975718,kvf_bank,cts,37901,6081.2,20.5,0.0,5.6,,
bank-m6-1,f975718,kvf_bank,grt,38674,6170.4,18.1,0.0,7.9,15,
bank-m6-1,f975718,kvf_bank,route,38674,6170.4,31.7,0.0,4.0,,0
top-m6-1,f975718,kvf_top,place,110051,15015.8,-262.7,-225984.7,2.4,,
top-m6-1,f975718,kvf_top,grt,110051,15015.8,-672.7,-1552712.3,2.5,545569,
bank-base-1,aa2e733,kvf_bank,route,39158,6189.3,22.3,0.0,5.3,25,0
top-base-1,aa2e733,kvf_top,grt,108089,14861.9,-615.7,-1310447.5,3.9,507776,
bank-mr20-1,wip,kvf_bank,route,43248,7045.8,24.6,0.0,3.1,1,137
synth-second,65a6405,kvf_bank,synthesis,36580,6021.5,0,,,,
synth-second,65a6405,kvf_top,synthesis,44980,7000.7,1,,,,
synth-second-merge18,65a6405,kvf_bank,synthesis,34840,,6,,,,
synth-second-merge19,65a6405,kvf_bank,synthesis,35841,,2,,,,
base-mr18-1,ec645aa,kvf_bank,synthesis,34840,9584.6,-6.4,,,,
base-mr18-1,ec645aa,kvf_top,synthesis,44980,7000.7,-84.6,,,,
base-mr18-1,ec645aa,kvf_bank,place,40285,6839.6,81.4,0.0,-10.6,,
base-mr18-1,ec645aa,kvf_bank,grt,44998,7354.0,11.6,0.0,7.1,1,
base-mr18-1,ec645aa,kvf_bank,route,44998,7354.0,22.1,0.0,5.0,,161
base-mr18-1,ec645aa,kvf_top,place,69415,9615.4,-114.2,-3902.6,-6.0,,
base-mr18-1,ec645aa,kvf_top,grt,69415,9615.4,-546.8,-739600.4,-5.4,515262,
top-channel-1/exp-scan,0c229a2,kvf_top,place,72159,10088.5,28.4,0.0,-4.8,,
top-channel-1/exp-scan,0c229a2,kvf_top,grt,72159,10088.5,-450.7,-512710.8,-5.1,560266,
top-channel-1/exp-band36,565b0c6,kvf_top,place,71959,10057.0,28.8,0.0,-4.4,,
top-channel-1/exp-band36,565b0c6,kvf_top,grt,71959,10057.0,-704.6,-487918.8,-5.0,373205,
top-channel-1/exp-band36-rd,trial,kvf_top,place,77396,10399.2,-367.5,-278073.6,5.3,,
top-channel-1/exp-band36-rd,trial,kvf_top,grt,77396,10399.2,-692.7,-1082178.6,6.1,357096,
top-channel-1/exp-rowcopy,trial,kvf_top,place,68829,9649.6,-235.6,-72385.7,-6.9,,
top-channel-1/exp-rowcopy,trial,kvf_top,grt,68829,9649.6,-831.3,-919118.4,-5.7,350284,
top-channel-1/exp-mx,trial,kvf_top,place,71011,9856.0,-207.0,-150337.6,-4.4,,
top-channel-1/exp-mx,trial,kvf_top,grt,71011,9856.0,-526.0,-871181.8,-5.4,251123,
top-channel-1/exp-r0-stage,trial,kvf_top,place,79769,10835.0,-5.5,-88.9,-5.2,,
top-channel-1/exp-r0-stage,trial,kvf_top,grt,79769,10835.0,-459.1,-553587.4,-6.5,445045,
top-channel-1/exp-mx-stage,trial,kvf_top,place,79327,10658.0,-113.3,-50218.8,-4.8,,
top-channel-1/exp-mx-stage,trial,kvf_top,grt,79327,10658.0,-598.2,-673243.5,-5.8,267332,
p2m-sizing-1,5680a7e,kvf_bank,synthesis,36159,9797.4,-3.4,,,,
p2m-sizing-1,5680a7e,kvf_bank,place,41980,7117.7,58.4,0.0,-10.4,,
p2m-route-1,cb7490d,kvf_bank-p2m,route,48211,7762.3,27.1,0.0,6.4,,0
p2m-route-1,cb7490d,kvf_bank,route,45775,7413.4,30.4,0.0,7.1,,0
bank-hold-1/restitch,cb7490d+,kvf_bank,route,44252,7307.3,28.3,0.0,10.9,,0
bank-hold-1/restitch2,cb7490d+,kvf_bank,route,43272,7185.3,16.9,0.0,13.4,,0
checks-flat-1,1281cd2+fe53216,kvf_top+kvf_bank,flat,,,-42.5,,3.9,,
top-cts-1/exp-cts,1281cd2,kvf_top,cts,76625,10484.6,-8.4,-40.4,5.1,,
top-cts-1/exp-cts,1281cd2,kvf_top,grt,76625,10484.6,-579.4,-828950.8,-73.9,329344,
top-cts-1/exp-head,34cff8b,kvf_top,place,70711,9891.7,5.1,0.0,-10.7,,
top-cts-1/exp-head,34cff8b,kvf_top,cts,75306,10154.2,-64.2,-2527.7,1.5,,
bank-full-1,a7324e3,kvf_bank,place,40144,6833.0,64.7,0.0,-10.1,,
bank-full-1,a7324e3,kvf_bank,cts,45017,7338.6,28.0,0.0,7.7,,
bank-full-1,a7324e3,kvf_bank,grt,45794,7419.4,24.7,0.0,4.8,0,
bank-full-1,a7324e3,kvf_bank,route,45794,7419.4,35.0,0.0,4.4,,0
bank-full-1,a7324e3,kvf_bank,signoff,43101,7340.9,33.3,,3.7,,36
bank-full-2,b71f330,kvf_bank,place,40959,6884.3,63.3,0.0,0.7,,
bank-full-2,b71f330,kvf_bank,cts,42407,7119.5,20.2,0.0,8.5,,
bank-full-2,b71f330,kvf_bank,grt,42918,7156.5,12.4,0.0,8.2,2,
bank-full-2,b71f330,kvf_bank,final,43065,7165.1,30.8,0.0,13.3,,0
bank-full-2,b71f330,kvf_bank,signoff-partial,,,30.0,,11.0,,
p2m-route-1/second,d252e8b,kvf_bank-p2m,final,45397,7487.7,33.6,0.0,11.8,,0
bank-full-2,cf6bac4,kvf_bank,final,43238,7180.7,40.2,0.0,13.1,,0
equiv-layout-2,8816a89,kvf_bank,equiv,,,,,,,
bank-full-4,8816a89,kvf_bank,signoff,,7103.3,32.7,,10.8,,
top-struct-1/base,8816a89,kvf_top,grt,,,-525.2,,,338722,
top-struct-1/exp-upper,8816a89,kvf_top,grt,,,,,,217967,
top-struct-1/exp-tail,98d018a,kvf_top,cts,,,-7.0,,5.1,,
top-struct-1/exp-tail,98d018a,kvf_top,grt,,,-437.5,,-20.3,198043,
top-struct-1/detail,8816a89,kvf_top,route,75568,10219.7,-341.0,-486860.4,-15.4,338722,467343
top-full-3,18c9656,kvf_top,place,70343,9831.5,29.4,0.0,-8.5,,
top-full-3,18c9656,kvf_top,cts,74754,10350.5,0.6,0.0,5.4,,
top-full-3,18c9656,kvf_top,grt,74754,10350.5,-495.2,-791294.5,-52.0,195339,
top-full-3,18c9656,kvf_top,route,74754,10350.5,-346.1,-300051.3,-9.0,195339,471141
top-full-3,18c9656,kvf_top,signoff,,10149,-351.1,,-25.5,,
top-mirror-1/M1,18c9656,kvf_top,grt,71230,9812.2,-618.8,-1512133.4,-35.5,87853,
top-mirror-1/R3m,018591b,kvf_top,grt,76576,10273.1,-555.1,-1058103.5,-22.3,88855,
top-mirror-1/R3S2,018591b,kvf_top,place,75547,10122.3,-62.5,-9166.7,-7.3,,
top-mirror-1/R3S2,018591b,kvf_top,cts,76315,10319.6,-112.0,-40642.0,5.2,,
top-mirror-1/R3S2,018591b,kvf_top,grt,76315,10319.6,-394.7,-748893.5,-22.7,57257,
top-mirror-1/R3S2,018591b,kvf_top,route,76315,10319.6,-322.7,-374006.2,-9.3,57257,13675
bank-full-5,7eae150,kvf_bank,signoff,,7103.3,32.7,,10.8,,
top-full-4,7eae150,kvf_top,place,75547,10122.3,-62.5,-9166.7,-7.3,,
top-full-4,7eae150,kvf_top,cts,76315,10319.6,-112.0,-40642.0,5.2,,
top-full-4,7eae150,kvf_top,grt,76315,10319.6,-394.7,-748893.5,-22.7,57257,
top-full-4,7eae150,kvf_top,route,76315,10319.6,-322.7,-374006.2,-9.3,57257,13675
top-full-4/eco,7eae150,kvf_top,eco,86671,11077.0,-657.3,-1655505.6,4.8,,273239
top-full-4,7eae150,kvf_top,signoff,,,-334.3,,-17.4,,
top-full-5,e3bc083,kvf_top,place,75344,10113.8,-166.8,-38862.3,-10.2,,
top-full-5,e3bc083,kvf_top,cts,75639,10233.8,-187.8,-69709.9,6.5,,
top-full-5,e3bc083,kvf_top,grt,75639,10233.8,-458.1,-875768.6,-43.1,51422,
top-full-5,e3bc083,kvf_top,route,75639,10233.8,-371.1,-502916.4,-17.9,51422,8706
top-full-5,e3bc083,kvf_top,signoff,,,-367.9,,-30.7,,
top-full-6,36f2b57,kvf_top,place,75876,10162.9,-75.9,-10987.9,-7.6,,
top-full-6,36f2b57,kvf_top,cts,76843,10346.7,-137.7,-45471.1,5.9,,
top-full-6,36f2b57,kvf_top,grt,76843,10346.7,-432.0,-843495.5,-44.2,37987,
top-full-6,36f2b57,kvf_top,route,76843,10346.7,-318.2,-483859.7,-26.6,37987,6369
top-full-6,36f2b57,kvf_top,signoff,,,-334.4,,-16.4,,
top-full-7,a102458,kvf_top,place,75876,10162.9,-75.9,-10987.9,-7.6,,
top-full-7,a102458,kvf_top,cts,79487,10590.7,-117.8,-55500.4,2.1,,
top-full-7,a102458,kvf_top,grt,79487,10590.7,-459.5,-924172.9,-38.2,57080,
top-full-7,a102458,kvf_top,route,79487,10590.7,-410.1,-560597.1,-14.6,57080,22306
top-full-7,a102458,kvf_top,signoff,,,-418.8,,-15.2,,
top-full-8,3298f12,kvf_top,place,75848,10283.9,-206.5,-42156.6,-9.4,,
top-full-8,3298f12,kvf_top,cts,73962,10085.7,-139.4,-49900.7,1.3,,
top-full-8,3298f12,kvf_top,grt,73962,10085.7,-553.5,-681610.9,-11.2,5676,
top-full-8,3298f12,kvf_top,route,73962,10085.7,-477.4,-343368.6,-18.9,5676,676
top-full-8,3298f12,kvf_top,signoff,,,-487.1,,-11.1,,
top-plan-1-m1,a0cbb24,kvf_top,place,82202,10228.8,-47.4,-467.6,1.4,,
top-plan-1-m1,a0cbb24,kvf_top,cts,79849,10203.9,-104.7,-17792.8,1.0,,
top-plan-1-m1,a0cbb24,kvf_top,grt,80035,10390.3,-197.1,-119249.3,0.7,13978,
top-plan-1-m1,a0cbb24,kvf_top,route,80035,10390.3,-258.0,-103404.8,-2.7,13957,3379
top-plan-1-f3,54dd487,kvf_top,place,80910,10179.1,-84.8,-3120.2,1.5,,
top-plan-1-f3,54dd487,kvf_top,cts,75545,9923.6,-99.3,-36283.8,4.1,,
top-plan-1-f3,54dd487,kvf_top,grt,75681,10089.4,-204.7,-145173.3,5.1,10425,
top-plan-1-f3,54dd487,kvf_top,route,75681,10089.4,-221.3,-155463.1,-3.1,12100,2320
top-full-9,edf8c2b,kvf_top,place,80967,10182.9,-39.8,-694.1,1.8,,
top-full-9,edf8c2b,kvf_top,cts,75839,9969.1,-167.9,-48656.8,1.0,,
top-full-9,edf8c2b,kvf_top,grt,76645,10206.9,-196.3,-111316.5,4.9,12237,
top-full-9,edf8c2b,kvf_top,route,76645,10206.9,-238.2,-155577.6,-13.9,13014,4455
bank-full-6,edf8c2b,kvf_bank,place,40959,6884.3,63.7,0.0,0.6,,
bank-full-6,edf8c2b,kvf_bank,eco,43199,7139.4,29.5,0.0,12.5,,0
top-full-9,edf8c2b,kvf_top,signoff,,,-258.6,,-14.3,,
bank-full-6,de7eecd,kvf_bank,signoff,,,38.2,,12.2,,
p2m-full-1,e56d9d6,kvf_bank,place,42655,7149.8,43.8,0.0,1.0,,
p2m-full-1,e56d9d6,kvf_bank,eco,44859,7447.7,36.2,0.0,12.7,,0
p2m-full-1,e56d9d6,kvf_bank,signoff,,,44.7,,11.4,,
bank-full-7,b0062be,kvf_bank,eco,43302,7141.7,17.7,0.0,12.7,,0
bank-full-7,b0062be,kvf_bank,signoff,,,18.8,,5.3,,
p2m-full-2,b0062be,kvf_bank,eco,44851,7461.0,18.9,0.0,12.3,,0
p2m-full-2,b0062be,kvf_bank,signoff,,,23.2,,11.8,,
top-full-10,b0062be,kvf_top,place,80851,10257.0,-63.2,-1800.1,1.2,,
top-full-10,b0062be,kvf_top,cts,77583,10128.1,-88.6,-14861.4,4.3,,
top-full-10,b0062be,kvf_top,grt,77086,10206.3,-180.7,-123712.4,5.8,14759,
top-full-10,b0062be,kvf_top,route,77086,10206.3,-194.6,-100162.0,-6.2,,2605
top-full-10,b0062be,kvf_top,signoff,,,-210.6,,-15.6,,
p2m-top-2,5424e4b,kvf_top,eco,77100,10207.5,-200.1,-99399.4,-7.0,,2593
p2m-top-2,5424e4b,kvf_top,signoff,,,-216.1,,-16.0,,
top-route-1-P1,5462f1a,kvf_top,grt,77337,10208.9,-213.9,-149622.6,5.4,14437,
top-route-1-P1,5462f1a,kvf_top,route,77337,10208.9,-499.7,-147720.4,-8.2,,1139
top-route-1-P3,6c1df9d,kvf_top,route,77194,10213.8,-239.7,-145501.7,5.4,,417
top-full-11,7a5f9cf,kvf_top,place,80621,10276.1,-44.7,-807.8,3.9,,
top-full-11,7a5f9cf,kvf_top,cts,77092,10077.8,-95.6,-22204.1,3.5,,
top-full-11,7a5f9cf,kvf_top,grt,77194,10213.8,-196.1,-140791.2,6.7,13261,
top-full-11,7a5f9cf,kvf_top,route,77194,10213.8,-239.7,-145501.7,5.4,,417
top-full-11,7a5f9cf,kvf_top,signoff,,,-253.5,,-7.3,,439
p2m-top-3,be22355,kvf_top,eco,77206,10214.8,-412.0,-146527.2,5.5,,328
p2m-top-3,be22355,kvf_top,signoff,,,-325.6,,-6.5,,375
top-full-11,c9c5992,kvf_top,signoff,,,-253.5,,-7.3,,439
top-full-12,742fc0e,kvf_top,place,78641,10079.6,-57.3,-433.2,0.9,,
top-full-12,742fc0e,kvf_top,cts,74924,9940.2,-140.6,-24255.9,2.2,,
top-full-12,742fc0e,kvf_top,grt,75237,10087.6,-282.9,-274761.2,1.0,24977,
top-full-12,742fc0e,kvf_top,route,75237,10087.6,-284.1,-211443.4,-16.7,,12198
top-full-13,1746138,kvf_top,place,80289,10120.2,-30.2,-191.5,0.9,,
top-full-13,1746138,kvf_top,cts,77653,9971.8,-94.9,-18054.3,1.0,,
top-full-13,1746138,kvf_top,grt,78694,10299.7,-181.2,-78154.5,2.3,16227,
top-full-13,1746138,kvf_top,route,78694,10299.7,-215.7,-50212.0,-10.4,,8106
top-full-13,85175f7,kvf_top,signoff,,,-225.2,,-9.8,,9735
bank-full-8,1746138,kvf_bank,signoff,,,18.8,,5.3,,
bank-full-8,85175f7,kvf_bank,signoff,,,23.2,,11.8,,
p2m-top-4,85175f7,kvf_top,eco,78709,10300.9,-437.9,-51312.9,-10.6,,8736
p2m-top-4,85175f7,kvf_top,signoff,,,-352.0,,-8.2,,10510
top-full-13,880e040,kvf_top,signoff,,,-225.2,,-9.8,,9735
top-full-14,e549f2d,kvf_top,place,80621,10276.1,-44.7,-807.8,3.9,,
top-full-14,e549f2d,kvf_top,cts,77092,10077.8,-95.6,-22204.1,3.5,,
top-full-14,e549f2d,kvf_top,grt,77194,10213.8,-196.1,-140791.2,6.7,13261,
top-full-14,e549f2d,kvf_top,patch,77242,10220.3,-197.1,-123233.1,6.8,,
top-full-14,e549f2d,kvf_top,route,77242,10220.3,-211.0,-144326.3,3.2,9530,565
top-full-14,5195b9a,kvf_top,eco,77261,10221.7,-212.8,-147158.6,6.0,,290
top-full-14,5195b9a,kvf_top,signoff,,,-232.5,,-1.5,,330
p2m-top-5,b0aff89,kvf_top,eco,77345,10228.9,-212.4,-146840.3,6.0,,163
p2m-top-5,3a46958,kvf_top,signoff,,,-234.0,,-2.7,,175
top-full-15,d3417ba,kvf_top,eco,77261,10221.7,-215.6,-147517.3,6.0,,150
top-full-15,d3417ba,kvf_top,signoff,,,-235.2,,-2.5,,160
p2m-top-6,d3417ba,kvf_top,eco,77345,10228.9,-219.3,-146126.0,6.0,,123
p2m-top-6,d3417ba,kvf_top,signoff,,,-238.3,,-1.5,,135
top-full-16,837814f,kvf_top,rails,77261,10221.7,-210.7,-147159.5,6.0,,98
top-full-16,837814f,kvf_top,signoff,,,-230.7,,-2.9,,97
p2m-top-7,837814f,kvf_top,eco,77344,10228.9,-210.4,-144580.7,6.0,,96
p2m-top-7,837814f,kvf_top,signoff,,,-230.7,,-2.1,,109
top-full-17,2b962a4,kvf_top,final,77261,10221.7,-210.7,-147160.8,6.0,,
top-full-17,2b962a4,kvf_top,signoff,,,-230.7,,-2.9,,97
top-full-17,2b962a4,kvf_top+kvf_bank,flat,,,-230.5,,-3.0,,
p2m-top-8,2b962a4,kvf_top,eco,77344,10228.9,-217.6,-145610.3,6.0,,90
p2m-top-8,2b962a4,kvf_top,signoff,,,-238.0,,-1.9,,101
p2m-top-8,2b962a4,kvf_top+kvf_bank,flat,,,-237.8,,-2.3,,
