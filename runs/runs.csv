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
