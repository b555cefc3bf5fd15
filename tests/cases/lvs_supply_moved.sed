# -----------------------------------------------------------------------------
# lvs_supply_moved.sed : LVS netlist with one SRAM array supply on VSS
# -----------------------------------------------------------------------------
/^ RM_IHPSG13_1P_512x64_c2_bm_bist \\u_core\/cellizer\/cell_assembly_0\/macro  (/,/;$/s/^    \.\\VDDARRAY! (VDD),$/    .\\VDDARRAY! (VSS),/
