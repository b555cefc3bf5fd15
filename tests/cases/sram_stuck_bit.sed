# -----------------------------------------------------------------------------
# sram_stuck_bit.sed : single-port SRAM model with A_DOUT[37] stuck at 1
# -----------------------------------------------------------------------------
s/^module RM_IHPSG13_1P_512x64_c2_bm_bist (/module RM_IHPSG13_1P_512x64_c2_bm_bist_stuck (/
s/^  assign A_DOUT = dout_reg;/  assign A_DOUT = dout_reg | (64'd1 << 37);/
