# Top global-route settings

# Repair setup after global routing on the worst tenth of the failing endpoints only
# On every endpoint, the top's first pass had not finished its first setup iteration after 20 minutes, and the ECO
# stage repairs the rest on extracted parasitics.
set grt_repair_tns 10
