# ===========================================================================
# abstract_spoilt.sed
# Drops an antenna figure and lowers the VDD pin
# ===========================================================================
/^  PIN fr_ready$/,/^  END fr_ready$/{
    /ANTENNAGATEAREA/d
}
/^  PIN VDD$/,/^  END VDD$/{
    s/LAYER met5 ;/LAYER met4 ;/
}
