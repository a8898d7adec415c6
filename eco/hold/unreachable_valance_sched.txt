# Spare cells left out of the ingress hold of valance_sched, each with the router's reason
