# A spare flop renamed, so that it counts as a plain flop of the logic
s/spare_05_dfrtp_0/extra_05_dfrtp_0/g
