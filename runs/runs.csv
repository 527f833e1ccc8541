run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
fss_bank-scan-enable,400fa74,fss_bank,global_place,-353.3,-232204.7,,,,
fss_bank-place,f1d053e,fss_bank,place,89.5,0.0,,0,,3607.9
fss_top-place,f1d053e,fss_top,place,81.2,0.0,,0,,6002.9
fss_bank-route,d2e6d88,fss_bank,cts,57.5,0.0,-0.4,,,4150.5
fss_bank-route,d2e6d88,fss_bank,grt,45.7,0.0,-7.2,0,,4175.2
fss_bank-route,d2e6d88,fss_bank,route,47.5,0.0,-7.3,0,0,4175.2
fss_bank-route,d2e6d88,fss_bank,final,45.7,0.0,2.1,0,0,4199.3
fss_top-route,91581b5,fss_top,place,9.4,0.0,,0,,6101.8
fss_top-route,91581b5,fss_top,cts,-123.7,-6291.1,-10.0,,,7622.0
fss_top-route,91581b5,fss_top,grt_initial,-408.9,-55161.3,-115.7,0,,
fss_bank-signoff,9a56043,fss_bank,signoff,34.1,0.0,13.7,0,0,4123.9
fss_bank-clock-slew,1a51b6d,fss_bank,cts,58.3,0.0,13.2,,,
fss_bank-clock-slew,1a51b6d,fss_bank,route,30.7,0.0,3.2,0,0,
fss_bank-clock-slew,1a51b6d,fss_bank,signoff,-7.0,-7.0,,0,0,
fss_bank-second-pass,967bca4,fss_bank,place,85.1,0.0,,0,,3562.1
fss_bank-second-pass,967bca4,fss_bank,cts,16.1,0.0,13.6,,,3968.7
fss_bank-second-pass,967bca4,fss_bank,grt,37.3,0.0,4.3,0,,3982.5
fss_bank-second-pass,967bca4,fss_bank,route,63.9,0.0,-12.3,0,0,3982.5
fss_bank-second-pass,967bca4,fss_bank,final,64.4,0.0,2.0,0,0,3997.1
fss_bank-second-pass,967bca4,fss_bank,signoff,53.2,0.0,2.0,0,0,3997.1
fss_top-second-pass,de22669,fss_top,place,35.2,0.0,,0,,6246.9
fss_top-second-pass,de22669,fss_top,cts,-39.0,-1448.9,7.2,,,7281.5
fss_top-second-pass,de22669,fss_top,grt,-196.2,-52339.6,-9.4,0,,7671.1
fss_top-second-pass,de22669,fss_top,route,-191.7,-37067.6,-5.4,0,0,
fss_top-second-pass,d1d1733,fss_top,final,-60.6,-2657.3,7.5,0,0,
fss_top-third-pass,6d71fba,fss_top,place,31.4,0.0,,,,6339.0
fss_top-third-pass,6d71fba,fss_top,cts,-144.6,-16379.6,8.0,,,7240.5
fss_top-third-pass,6d71fba,fss_top,grt,-191.0,-28864.9,-77.9,0,,7532.8
fss_top-third-pass,6d71fba,fss_top,route,-102.5,-5885.2,-61.6,0,0,
fss_bank-third-pass,2d98fb3,fss_bank,place,85.1,0.0,,,,3562.1
fss_bank-third-pass,2d98fb3,fss_bank,cts,16.1,0.0,13.9,,,3869.5
fss_bank-third-pass,2d98fb3,fss_bank,grt,29.7,0.0,9.5,0,,3883.5
fss_bank-third-pass,2d98fb3,fss_bank,route,78.1,0.0,2.8,0,0,
fss_bank-third-pass,2d98fb3,fss_bank,final,71.0,0.0,3.1,0,0,
fss_top-fourth-pass,2d98fb3,fss_top,place,53.4,0.0,,,,6200.5
fss_top-fourth-pass,2d98fb3,fss_top,cts,0.5,0.0,7.5,,,7123.7
fss_top-fourth-pass,2d98fb3,fss_top,grt,-72.6,-1347.8,-43.8,0,,7380.0
fss_top-fourth-pass,2d98fb3,fss_top,route,-19.2,-48.0,-48.0,0,0,
fss_top-fourth-pass,1329fff,fss_top,final,-33.4,-154.8,-10.9,0,0,
fss_top-closing,b6e9358,fss_top,final,5.1,0.0,-4.5,,0,
fss_top-closing,471c075,fss_top,final,6.0,0.0,-8.8,,0,
fss_top-closing,ec37e9e,fss_top,close,-49.7,-555.6,-8.8,,0,
fss_top-closing,ec37e9e,fss_top,final,6.0,0.0,-8.8,,0,7520.9
fss_top-closing,ff85834,fss_top,close,-81.5,-998.2,-7.6,,0,
fss_top-closing,ff85834,fss_top,final,5.2,0.0,-7.6,,0,7525.0
clean-rebuild,ff85834,fss_top,grt,-74.1,-2301.6,-27.4,0,,
clean-rebuild,ff85834,fss_top,route,-33.5,-138.6,-29.8,,0,
clean-rebuild,ff85834,fss_top,eco,-32.0,-145.9,-11.6,,0,
clean-rebuild,ff85834,fss_top,close,,,,,1380,
clean-rebuild,5593406,fss_top,eco,-41.4,-220.8,-6.9,,0,
clean-rebuild,5593406,fss_top,close,-4.2,-7.1,2.0,,0,
clean-rebuild,a498f77,fss_top,final,7.5,0.0,1.6,,0,7534.2
release-rebuild,f747693,fss_bank,place,81.4,0.0,,,,3609.3
release-rebuild,f747693,fss_bank,cts,55.1,0.0,-1.4,,,3893.4
release-rebuild,f747693,fss_bank,grt,33.0,0.0,8.4,0,,3901.6
release-rebuild,f747693,fss_bank,route,63.4,0.0,2.0,,0,
release-rebuild,f747693,fss_bank,final,64.0,0.0,9.2,,0,
release-rebuild,137b750,fss_top,place,64.6,0.0,,,,
release-rebuild,137b750,fss_top,cts,-31.0,-98.1,5.6,,,
release-rebuild,137b750,fss_top,grt_initial,-388.8,-113992.3,-91.7,0,,
release-rebuild,67a6093,fss_top,place,11.5,0.0,,,,7909.8
release-rebuild,67a6093,fss_top,cts,-88.2,-11146.4,0.6,,,9211.7
release-rebuild,67a6093,fss_top,grt_initial,-223.8,-35131.4,-87.7,0,,
bank-fitted-rc,b58d697,fss_bank,place,82.1,0.0,,,,3609.3
bank-fitted-rc,b58d697,fss_bank,cts,32.6,0.0,12.9,,,3898.3
bank-fitted-rc,b58d697,fss_bank,grt,51.1,0.0,4.9,0,,3910.1
bank-fitted-rc,b58d697,fss_bank,route,72.6,0.0,6.2,,0,
bank-fitted-rc,b58d697,fss_bank,final,71.7,0.0,10.1,,0,
resistance-aware,69cc059,fss_bank,cts,32.6,0.0,12.9,,,3898.3
resistance-aware,69cc059,fss_bank,grt,48.2,0.0,2.5,0,,3909.3
resistance-aware,69cc059,fss_bank,route,67.9,0.0,1.3,,0,
resistance-aware,69cc059,fss_bank,final,65.2,0.0,8.4,,0,
top-closure,fa5b840,fss_top,place,53.7,0.0,,,,7855.6
top-closure,fa5b840,fss_top,cts,28.9,0.0,8.2,,,8822.5
top-closure,fa5b840,fss_top,grt_initial,9.8,0.0,-6.6,0,,
top-closure,fa5b840,fss_top,grt,-18.3,-999.9,-3.7,0,,9025.3
top-closure,fa5b840,fss_top,route,-36.8,-492.7,-8.2,,0,
top-closure,fa5b840,fss_top,eco,-52.6,-153.0,-4.9,,0,
top-closure,4dfbe1e,fss_top,close,9.1,0.0,-0.8,,0,
top-closure,2c6c98b,fss_top,final,8.9,0.0,-0.7,,0,
port-clock,0aed41c,fss_bank,place,82.1,0.0,,,,3609.3
port-clock,0aed41c,fss_bank,cts,32.6,0.0,12.9,,,3898.3
port-clock,0aed41c,fss_bank,grt,48.2,0.0,2.5,0,,3909.3
port-clock,0aed41c,fss_bank,route,67.9,0.0,1.3,,0,
port-clock,0aed41c,fss_bank,final,65.2,0.0,8.4,,0,
port-clock,0aed41c,fss_top,place,53.7,0.0,,,,7855.6
port-clock,0aed41c,fss_top,cts,30.5,0.0,8.2,,,8831.2
port-clock,0aed41c,fss_top,grt_initial,1.8,0.0,-7.8,0,,
port-clock,0aed41c,fss_top,grt,-43.2,-3506.0,-3.0,0,,9126.3
port-clock,0aed41c,fss_top,route,-30.2,-2013.6,-6.8,,0,
port-clock,0aed41c,fss_top,eco,-28.1,-124.3,0.5,,0,
port-clock,0aed41c,fss_top,close,13.9,0.0,3.1,,0,
port-clock,0aed41c,fss_top,final,14.3,0.0,3.1,,0,
view-margin,f3149fe,fss_top,close,13.8,0.0,3.1,,0,
view-margin,f3149fe,fss_top,final,16.4,0.0,3.1,,0,
grt-no-repair,566a897,fss_top,grt,1.8,0.0,-7.8,0,,8831.2
grt-no-repair,566a897,fss_top,route,-29.7,-1026.1,-15.1,,0,
grt-slew-route,566a897,fss_top,grt,2.6,0.0,-6.8,0,,8958.2
grt-slew-route,566a897,fss_top,route,-78.7,-563.4,-17.6,,0,
grt-slew-place,f555b40,fss_top,grt,5.7,0.0,-10.7,0,,8896.5
grt-slew-place,f555b40,fss_top,route,-19.1,-187.1,-19.9,,0,
trunk-2,1bf60ac,fss_top,cts,-34.9,-82.7,8.1,,,
trunk-2,1bf60ac,fss_top,grt_initial,-16.8,-511.0,-10.0,0,,
trunk-2,1bf60ac,fss_top,grt,-14.5,-14.5,-5.4,0,,
domain-tree,101738e,fss_bank,cts,55.3,0.0,11.0,,,
domain-tree,101738e,fss_bank,grt,52.4,0.0,13.7,0,,
domain-tree,101738e,fss_bank,route,81.8,0.0,6.7,,0,
domain-tree,101738e,fss_bank,final,71.5,0.0,6.3,,0,
slew-repair,863979d,fss_top,grt_initial,1.8,0.0,-7.8,0,,
slew-repair,863979d,fss_top,grt,5.7,0.0,-10.7,0,,8896.5
slew-repair,863979d,fss_top,route,-19.1,-187.1,-19.9,,0,
slew-repair,863979d,fss_top,eco,-31.9,-192.4,0.6,,0,
slew-repair,863979d,fss_top,close,18.7,0.0,-2.3,,0,
slew-repair,863979d,fss_top,final,19.5,0.0,2.1,,0,9032.1
trunk-3,2ea51da,fss_top,cts,3.0,0.0,6.8,,,
trunk-3,2ea51da,fss_top,grt_initial,6.2,0.0,-3.8,0,,
trunk-3,2ea51da,fss_top,grt,-0.3,-0.4,-3.0,0,,8893.7
trunk-3,2ea51da,fss_top,route,-14.6,-42.2,-11.0,,0,
grt-ref,2ea51da,fss_top,grt_initial,1.8,0.0,-7.8,0,,
grt-ref,2ea51da,fss_top,grt,5.9,0.0,-15.7,0,,8896.5
rebuild-1.1,9e1624a,fss_bank,final,65.2,0.0,8.4,,0,3914.9
rebuild-1.1,9e1624a,fss_top,final,19.5,0.0,2.1,,0,9032.1
trunk-flow,5fca8ad,fss_top,cts,3.0,0.0,6.8,,,
trunk-flow,5fca8ad,fss_top,grt,-0.3,-0.4,-3.0,0,,8893.7
trunk-flow,5fca8ad,fss_top,route,-14.6,-42.2,-11.0,,0,
trunk-flow,5fca8ad,fss_top,eco,-14.3,-25.6,-24.5,,0,
trunk-flow,5fca8ad,fss_top,close,18.9,0.0,-6.0,,0,
trunk-flow,5fca8ad,fss_top,final,17.4,0.0,-0.6,,0,
port-faults,5492769,fss_bank,place,82.1,0.0,,,,
port-faults,5492769,fss_bank,cts,32.6,0.0,12.9,,,
port-faults,5492769,fss_bank,grt,48.2,0.0,2.5,0,,
port-faults,5492769,fss_bank,route,67.9,0.0,1.3,,0,
port-faults,5492769,fss_bank,final,65.2,0.0,8.4,,0,3914.9
port-faults,5492769,fss_top,place,33.4,0.0,,,,7901.8
port-faults,5492769,fss_top,cts,-33.0,-1843.9,5.7,,,
port-faults,5492769,fss_top,grt_initial,-34.0,-2367.8,-12.1,0,,
port-faults,5492769,fss_top,grt,-12.2,-24.3,-6.3,0,,
port-faults,5492769,fss_top,route,-20.6,-209.8,-17.6,,0,
port-faults,5492769,fss_top,eco,-60.2,-684.6,2.2,,0,
port-faults,5492769,fss_top,close,-1.6,-7.8,2.4,,,
port-faults,5492769,fss_top,final,-2.0,-11.7,2.4,,,
hold-split,85ed42e,fss_top,close,-12.1,-12.1,1.5,,,
hold-split,85ed42e,fss_top,final,1.4,0.0,3.6,,,
driver-sizing-trial,078a22a,fss_top,close,1.0,0.0,5.6,,,
driver-sizing,078a22a,fss_bank,final,65.2,0.0,8.4,,0,3914.9
driver-sizing,078a22a,fss_top,cts,-33.0,-1843.9,5.7,,,
driver-sizing,078a22a,fss_top,grt_initial,-34.0,-2367.8,-12.1,0,,
driver-sizing,078a22a,fss_top,grt,-12.2,-24.3,-6.3,0,,
driver-sizing,078a22a,fss_top,route,-20.6,-209.8,-17.6,,0,
driver-sizing,078a22a,fss_top,eco,-60.2,-684.6,2.2,,,
driver-sizing,078a22a,fss_top,close,1.0,0.0,5.6,,,
driver-sizing,078a22a,fss_top,final,0.8,0.0,5.6,,,
slew-rounds,8c78a1b,fss_top,final,1.8,0.0,5.6,,0,9525.4
slot-turns,192cfe8,fss_top,place,18.0,0.0,,,,8179.0
slot-turns,192cfe8,fss_top,cts,-151.1,-1005.3,7.4,,,
slot-turns,192cfe8,fss_top,grt_initial,,,,216,,
edge-feed,d4451a7,fss_top,place,18.0,0.0,,,,8179.0
edge-feed,d4451a7,fss_top,cts,-151.1,-8214.1,7.4,,,9286.0
edge-feed,d4451a7,fss_top,grt_initial,-62.4,-9641.6,-13.2,0,,
send-turns,e7e359a,fss_bank,final,65.2,0.0,8.4,,0,3914.9
send-turns,e7e359a,fss_top,place,-13.7,-18.5,,,,8200.9
send-turns,e7e359a,fss_top,cts,-14.5,-20.5,6.3,,,9308.6
send-turns,e7e359a,fss_top,grt_initial,-32.1,-132.7,-11.2,0,,
tracker-mends,1f761bf,fss_bank,final,65.2,0.0,8.4,,0,3914.9
tracker-mends,1f761bf,fss_top,place,-13.7,-18.5,,,,8200.9
tracker-mends,1f761bf,fss_top,cts,-14.5,-20.5,6.3,,,9308.6
tracker-mends,1f761bf,fss_top,grt_initial,-32.1,-132.7,-11.2,0,,
tracker-mends,1f761bf,fss_top,grt,-34.5,-135.6,-11.0,0,,9387.1
tracker-mends,1f761bf,fss_top,route,-22.6,-90.9,-19.2,,0,
