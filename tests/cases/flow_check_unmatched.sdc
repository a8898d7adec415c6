# ===========================================================================
# flow_check_unmatched.sdc
# Functional constraints with one name that matches nothing
# ===========================================================================

source constraints/valance_sched.func.sdc

# A port that the design does not have, which the flow check must report.
set_false_path -hold -from [get_ports tm_descriptor_typo]
