# -----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for vtsar_chip
# -----------------------------------------------------------------------------
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = vtsar_chip
export DESIGN_NICKNAME = vtsar_chip
export PLATFORM        = ihp-sg13g2

# =============================================================================
# Kit views
# =============================================================================
KIT_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS  = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef

export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Synthesis maps at the slow corner, where the design is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================
# ABC's buffers are removed at the start of flow/floorplan.tcl, which stands
# for REMOVE_ABC_BUFFERS.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573
export SDC_FILE               = $(REPO_ROOT)/constraints/func/vtsar_chip.sdc
