# ===========================================================================
# own_checks.mk
# Poppy calls of the scan shift and reset checks
# ===========================================================================
# Included by scripts/own_checks.mk. Poppy runs in four states from X and exits 1 on $error.

OWN_SIM_THREADS := 8
OWN_SIM         := poppy sim --threads $(OWN_SIM_THREADS) --build-threads $(OWN_SIM_THREADS) --timescale 1ns/1ps $(addprefix -D,$(RTL_DEFINES))

# scripts/scan_shift.py adds the file list and the cycle count
SCAN_SIM        := $(OWN_SIM) --top scan_shift_tb

# $(call reset_sim,FILES,LOG)
reset_sim        = timeout 300 $(OWN_SIM) --top reset_x_tb $(1) > $(2) 2>&1

# $(call reset_release_sim,FILES,LOG)
reset_release_sim = timeout 120 $(OWN_SIM) --top reset_release_tb $(1) > $(2) 2>&1
