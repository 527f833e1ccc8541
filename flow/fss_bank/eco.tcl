# Bank ECO settings

# Route every net again after the repair, from the global route's guides
# With the hold budget at the bank's inputs, the third pass's ECO (37 clock leaves moved to their registers and
# 5,260 touched or neighbouring nets routed again) stopped with DRT-1231 on a scan enable pin of the CAM, as the
# top's had on a scan pin.
set eco_full_reroute 1
