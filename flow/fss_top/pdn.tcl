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

# M7 straps across everything, joining the banks' M6 straps, a pair every 5.4 um
# At 10.8 um, the second pass dropped 6.0% on VDD and 6.1% on VSS at the banks. In a trial on its placed database,
# ideal M8 and M9 left 3.4% and ideal M7, M8 and M9 1.3%; this grid with M7 at 10.8 um gave 2.2% and at 5.4 um
# 1.7% on VDD and 1.2% on VSS, worst at the banks. The top's signal routes used 9.9% of M7.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 2.0

# M8 straps of either rail every 3 um across the core, and under each bump column three M9 straps of its rail,
# 6 um apart under the 16 um pad. Each rail's M9 columns stand 50 um apart and the two rails' 25 um, staggered.
# With one 1.6 um strap a rail every 50 um on each layer, M8 and M9 took 2.6 of the 6.0% drop. No signal routes
# above M7, and the kit allows M8 and M9 straps up to 2 um wide, 1 um apart.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.5
foreach shift {-6.0 0.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset [expr {12.5 + $shift}]
}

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
