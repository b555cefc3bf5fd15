# -----------------------------------------------------------------------------
# vtsar_chip.toml : sign-off configuration of the chip
# -----------------------------------------------------------------------------
include  = ["signoff/vtsar_chip.limits.toml", "signoff/decks_$decks.toml"]
design   = "design.json"
patience = 4

# Deck set: release (main and density rules) or extra (the kit's extra rules
# too), chosen by -D decks=extra
[vars]
decks = "release"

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

# Output pads at the board load
[[timing.macro_pin]]
name   = ["u_pad_egress_data_0/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_1/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_2/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_3/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_4/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_5/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_6/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_data_7/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_parity/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_spe/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_egress_c1j1/pad"]
reason = "The 10 pF board load is above the 30 mA pad's own limits at the slow corner (2.63 pF, 1.2 ns) and inside its delay tables, which reach 30 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_0/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_1/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_2/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_3/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_4/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_5/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_6/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_7/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_8/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_9/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_10/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_11/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_12/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_13/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_14/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_data_15/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_soc/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_valid/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_fabric_tx_parity/pad"]
reason = "The 10 pF board load is above the 16 mA pad's own limits at the slow corner (2.10 pF, 1.2 ns) and inside its delay tables, which reach 15 pF."

[[timing.macro_pin]]
name   = ["u_pad_bist_done/pad"]
reason = "The 10 pF board load is above the 4 mA pad's own limits at the slow corner (0.66 pF, 1.2 ns) and inside its delay tables, which reach 10 pF."

[[timing.macro_pin]]
name   = ["u_pad_bist_fail/pad"]
reason = "The 10 pF board load is above the 4 mA pad's own limits at the slow corner (0.66 pF, 1.2 ns) and inside its delay tables, which reach 10 pF."

# Clock-domain crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "line_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizer, so the shift mode holds the resets static"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "line_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.*.wr_published_gray", "u_core.*.rd_published_gray", "u_core.*.wr_published[5]", "u_core.fabric_rx_port.credit_gray", "u_core.fabric_rx_port.error_toggle", "u_core.*handshake.a_request", "u_core.*handshake.a_acknowledge", "u_core.*handshake.b_request", "u_core.*handshake.b_acknowledge"]
reason = "Gray-coded FIFO pointers and credit count, event toggles and reset handshake levels, each captured by a two-flop sync_cell; wr_published[5] is the top bit of the 6-bit pointer (depth 32), which synthesis shares between the binary and the Gray count"

[[crossing]]
scheme = "qualified"
from   = ["u_core.*.gen_entry[*].word"]
reason = "FIFO entries are read only once the synchronized write pointer, published after the whole entry or cell was written, covers them"

# Scan added in the layout
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
stage  = "layout"
reason = "flops are replaced by scan flops and stitched into eight chains after synthesis, and the scan-out multiplexer inputs are rewired then"
