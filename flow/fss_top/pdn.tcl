# Top power grid

# Connect every supply pin, the banks' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 for the top's own cells, as in the bank, and supply pins on the M9 straps
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps across everything, joining the banks' M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0

# M8 and M9 mesh under the bumps, each rail's straps 50 um apart and the two rails staggered by 25 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 and V8 cuts wider than pdngen's default, which breaks the kit's via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the banks' M6 supply pins to the M7 straps above them
define_pdn_grid -name banks -voltage_domains Core -macro -cells {fss_bank} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Reach the SRAMs' M4 supply bars from the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains Core -macro -cells {fakeram*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
