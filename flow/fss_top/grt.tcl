# Top global-route settings

# Repair setup after global routing on the worst tenth of the failing endpoints only
# On every endpoint, the top's first pass had not finished its first setup iteration after 20 minutes, and the ECO
# stage repairs the rest on extracted parasitics.
set grt_repair_tns 10

# Keep the resistance-aware route where it meets setup or misses it by no more than the stage's setup margin, and
# repair only slew and capacitance, on the placement estimate, before routing again
# The plain route's repair took the stage from +1.8 to -43.2 ps. Repaired on the resistance-aware route's own
# parasitics, the slew buffers' nets grew once legalized and routed again, and detailed route read -78.7 ps; on the
# placement estimate it read -19.1 ps against -30.2 ps (run record "Global-route repair at the top"). Hold is left
# to the ECO stage, which repairs it on extracted wires.
# A miss within the stage's margin is one that the flow guide's section "Stage margins" expects detailed routing and
# extraction to move, so the ECO stage repairs it on extracted wires too. On the tree database of commit e7e359a, the
# first route read -32.1 ps (TNS -132.7 ps); the repair on the plain route, which read -184.4 ps and hold -39.7 ps,
# had not finished its hold repair after an hour, where this branch wrote the stage at -34.5 ps (TNS -135.6 ps, hold
# -11.0 ps) in 11 minutes (run record "Send turns at the record memory").
if { [dict get $figures wns_ps] >= -$::tech(setup_margin,grt) } {
  set grt_repair 0
  step [format "route within the stage's setup margin (WNS %.1f ps): slew and capacitance repair only" \
    [dict get $figures wns_ps]]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement -max_displacement {150 100}
  global_connect
  global_route {*}$::global_route_args -allow_congestion -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing
  set overflow [count_markers $congestion]
  if { $overflow > 0 } {
    error "global route after the slew repair left $overflow congested places"
  }
} elseif { [dict get $figures wns_ps] < 0 || [dict get $figures hold_ps] < 0
     || [dict get $figures slew_violations] > 0 || [dict get $figures capacitance_violations] > 0 } {
  # Repair on a route with the router's plain layer assignment, and route once more with the resistance-aware one
  # after it
  # On the top, the resizer's incremental routes during design repair stopped with GRT-0183 (heap underflow during
  # 3D maze routing) after the resistance-aware route, with that mode on and with it turned off; the router of this
  # OpenROAD version has open faults in its 3D maze routing that the resistance-aware mode reaches. After a plain
  # route the same repair ran through (trial on the top's tree database: WNS -65.2 ps on the plain route, +0.9 ps on
  # the resistance-aware one; setup repair of the worst tenth took the plain reading to -15.1 ps in two minutes).
  # The repair so sees longer wires than the final route has, and the global route after it, which the stage reports,
  # is resistance-aware again.
  global_route -allow_congestion -congestion_report_file $congestion
  estimate_parasitics -global_routing
  step [format "plain global route for the repair: WNS %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
    [sta::worst_slack -min]]
}
