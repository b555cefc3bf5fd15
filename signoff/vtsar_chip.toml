# -----------------------------------------------------------------------------
# vtsar_chip.toml : sign-off configuration of the chip
# -----------------------------------------------------------------------------
include = "signoff/vtsar_chip.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/vtsar_chip/1_synth.v"
odb   = "build/flow/results/vtsar_chip/6_final.odb"
gds   = "build/flow/results/vtsar_chip/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func/vtsar_chip.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/vtsar_chip.sdc"]

# Pad Liberty by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM models with the same-edge collision
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]
