# Spare cells left out of the ingress hold of valance_sched_q64, each with the router's reason
spare_14_inv_0   the router finds no access point for its output Y among the released wiring (DRT-0073)
