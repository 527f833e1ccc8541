# Top ECO settings

# Route every net again after the repair, from the global route's guides
# With only the touched nets and their neighbours destroyed, the detailed router stopped 30 minutes in with
# DRT-1231 on a scan pin that a new cell had left without access.
set eco_full_reroute 1
