run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
fss_bank-scan-enable,400fa74,fss_bank,global_place,-353.3,-232204.7,,,,
fss_bank-place,f1d053e,fss_bank,place,89.5,0.0,,0,,3607.9
fss_top-place,f1d053e,fss_top,place,81.2,0.0,,0,,6002.9
