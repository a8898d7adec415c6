# Spare cells left out of the ingress hold of valance_sched_q64, each with the router's reason
spare_14_inv_0   the router finds no access point for its output Y among the released wiring (DRT-0073)
spare_26_*       the pins of the group lie under its tie wiring, and with three of its cells in use the router left shorts with spare_26_low (DRT exact solver gave up)
spare_17_*       with four of its cells in use the router left shorts between their pins and spare_17_low
