# -----------------------------------------------------------------------------
# flow.mk : vtsar_chip from RTL to the final layout
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================
FLOW_BUILD   ?= build/flow
# The router's result depends on its thread count, so the count is pinned and
# written into every stage's stamp. The release is built at 14 (releases 8
# and 9); releases 1 to 7 were built at 8.
FLOW_THREADS ?= 14
FLOW_SDC     ?= constraints/func/vtsar_chip.sdc
FLOW_SHIFT_SDC ?= constraints/shift/vtsar_chip.sdc
FLOW_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOW_RESULTS = $(FLOW_BUILD)/results/vtsar_chip
FLOW_LOGS    = $(FLOW_BUILD)/logs
FLOW_REPORTS = $(FLOW_BUILD)/reports
ORFS_WORK    = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/vtsar_chip/base

# The platform lists sg13g2_slgcp_1 as a cell not to use and appends to any
# list in the design's own config, so the list is given on the command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  VERILOG_FILES="$(abspath $(FLOW_RTL))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_ENV = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS))
OPENROAD = $(FLOW_ENV) FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SHIFT_SDC=$(abspath $(FLOW_SHIFT_SDC)) openroad -exit -no_init -threads $(FLOW_THREADS)

FLOW_SETTINGS = flow/settings.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)

.PHONY: synth floorplan place cts grt route flow-final flow-final-image flow-timing flow-check flow-check-cases flow-images flow-ci flow-clean

synth:      $(FLOW_RESULTS)/1_synth.v
floorplan:  $(FLOW_RESULTS)/2_4_power.odb
place:      $(FLOW_RESULTS)/3_3_place.odb
cts:        $(FLOW_RESULTS)/4_cts.odb
grt:        $(FLOW_RESULTS)/5_1_grt.odb
route:      $(FLOW_RESULTS)/5_2_route.odb
flow-final: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds

# =============================================================================
# Content stamps
# =============================================================================
# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp holding the checksums of its scripts, and the
# stamp is rewritten only when they differ. Outputs of earlier stages count
# by date, since a stage only rewrites them when it runs.
FLOW_STAMPS = $(FLOW_BUILD)/stamps

STAGE_INPUTS_synth      = $(FLOW_RTL) flow/config.mk $(FLOW_SDC)
STAGE_INPUTS_floorplan  = flow/floorplan.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_pad_ring   = flow/pad_ring.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_macros     = flow/macros.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_power      = flow/power.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_gpl        = flow/global_place.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_scan       = flow/scan.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_place      = flow/place.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_cts        = flow/cts.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_shift_hold = flow/shift_hold.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_grt        = flow/grt.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_route      = flow/route.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco        = flow/eco.tcl flow/clock_trim.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_size   = flow/eco_size.tcl flow/clock_trim.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_hold   = flow/eco_hold.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_setup  = flow/eco_setup.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_fanout = flow/eco_fanout.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_fix    = flow/eco_fix.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_final  = flow/eco_final.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_clock  = flow/eco_clock.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_close  = flow/eco_close.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_trim   = flow/eco_trim.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_repair = flow/eco_close.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_twin   = flow/eco_twin.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_settle = flow/eco_close.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_last   = flow/eco_last.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_eco_trunks = flow/eco_trunks.tcl $(FLOW_SETTINGS)
STAGE_INPUTS_final      = flow/final.tcl $(FLOW_SETTINGS)

.PHONY: flow-stamp-check
.PRECIOUS: $(FLOW_STAMPS)/%.sum
$(FLOW_STAMPS)/%.sum: flow-stamp-check
	@mkdir -p $(FLOW_STAMPS)
	@{ echo "threads $(FLOW_THREADS)"; sha256sum $(STAGE_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# =============================================================================
# Synthesis
# =============================================================================
# Yosys's ABC can hang with a long TMPDIR.
$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	TMPDIR=/tmp $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	python3 scripts/count_cells.py $(ORFS_WORK)/reports/ihp-sg13g2/vtsar_chip/base/synth_stat.txt | tee $(FLOW_REPORTS)/synth_cells.txt

# =============================================================================
# Floorplan
# =============================================================================
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.v $(FLOW_STAMPS)/floorplan.sum
	$(OPENROAD) -log $(FLOW_LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_RESULTS)/2_2_pad_ring.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/pad_ring.sum
	$(OPENROAD) -log $(FLOW_LOGS)/2_2_pad_ring.log flow/pad_ring.tcl

$(FLOW_RESULTS)/2_3_macros.odb: $(FLOW_RESULTS)/2_2_pad_ring.odb $(FLOW_STAMPS)/macros.sum
	$(OPENROAD) -log $(FLOW_LOGS)/2_3_macros.log flow/macros.tcl

$(FLOW_RESULTS)/2_4_power.odb: $(FLOW_RESULTS)/2_3_macros.odb $(FLOW_STAMPS)/power.sum
	$(OPENROAD) -log $(FLOW_LOGS)/2_4_power.log flow/power.tcl

# =============================================================================
# Placement
# =============================================================================
$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/2_4_power.odb $(FLOW_STAMPS)/gpl.sum
	$(OPENROAD) -log $(FLOW_LOGS)/3_1_global_place.log flow/global_place.tcl

$(FLOW_RESULTS)/3_2_scan.odb: $(FLOW_RESULTS)/3_1_global_place.odb $(FLOW_STAMPS)/scan.sum
	$(OPENROAD) -log $(FLOW_LOGS)/3_2_scan.log flow/scan.tcl

$(FLOW_RESULTS)/3_3_place.odb: $(FLOW_RESULTS)/3_2_scan.odb $(FLOW_STAMPS)/place.sum
	$(OPENROAD) -log $(FLOW_LOGS)/3_3_place.log flow/place.tcl

# =============================================================================
# Clock tree and routing
# =============================================================================
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_3_place.odb $(FLOW_STAMPS)/cts.sum
	$(OPENROAD) -log $(FLOW_LOGS)/4_cts.log flow/cts.tcl

$(FLOW_RESULTS)/4_2_shift_hold.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/shift_hold.sum
	$(OPENROAD) -log $(FLOW_LOGS)/4_2_shift_hold.log flow/shift_hold.tcl

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_STAMPS)/grt.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_1_grt.log flow/grt.tcl

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_2_route.log flow/route.tcl

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_3_eco.log flow/eco.tcl

$(FLOW_RESULTS)/5_4_eco_size.odb: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_STAMPS)/eco_size.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_4_eco_size.log flow/eco_size.tcl

$(FLOW_RESULTS)/5_5_eco_hold.odb: $(FLOW_RESULTS)/5_4_eco_size.odb $(FLOW_STAMPS)/eco_hold.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_5_eco_hold.log flow/eco_hold.tcl

$(FLOW_RESULTS)/5_6_eco_setup.odb: $(FLOW_RESULTS)/5_5_eco_hold.odb $(FLOW_STAMPS)/eco_setup.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_6_eco_setup.log flow/eco_setup.tcl

$(FLOW_RESULTS)/5_7_eco_fanout.odb: $(FLOW_RESULTS)/5_6_eco_setup.odb $(FLOW_STAMPS)/eco_fanout.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_7_eco_fanout.log flow/eco_fanout.tcl

$(FLOW_RESULTS)/5_8_eco_fix.odb: $(FLOW_RESULTS)/5_7_eco_fanout.odb $(FLOW_STAMPS)/eco_fix.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_8_eco_fix.log flow/eco_fix.tcl

$(FLOW_RESULTS)/5_9_eco_final.odb: $(FLOW_RESULTS)/5_8_eco_fix.odb $(FLOW_STAMPS)/eco_final.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_9_eco_final.log flow/eco_final.tcl

$(FLOW_RESULTS)/5_10_eco_clock.odb: $(FLOW_RESULTS)/5_9_eco_final.odb $(FLOW_STAMPS)/eco_clock.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_10_eco_clock.log flow/eco_clock.tcl

$(FLOW_RESULTS)/5_11_eco_close.odb: $(FLOW_RESULTS)/5_10_eco_clock.odb $(FLOW_STAMPS)/eco_close.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_11_eco_close.log flow/eco_close.tcl

$(FLOW_RESULTS)/5_12_eco_trim.odb: $(FLOW_RESULTS)/5_11_eco_close.odb $(FLOW_STAMPS)/eco_trim.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_12_eco_trim.log flow/eco_trim.tcl

# The hold and setup ECO once more, on the trim ECO's changes
$(FLOW_RESULTS)/5_13_eco_repair.odb: $(FLOW_RESULTS)/5_12_eco_trim.odb $(FLOW_STAMPS)/eco_repair.sum
	FLOW_ECO_IN=5_12_eco_trim FLOW_ECO_OUT=5_13_eco_repair $(OPENROAD) -log $(FLOW_LOGS)/5_13_eco_repair.log flow/eco_close.tcl

$(FLOW_RESULTS)/5_15_eco_twin.odb: $(FLOW_RESULTS)/5_13_eco_repair.odb $(FLOW_STAMPS)/eco_twin.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_15_eco_twin.log flow/eco_twin.tcl

# The hold and setup ECO once more, on the twin's clock change
$(FLOW_RESULTS)/5_16_eco_settle.odb: $(FLOW_RESULTS)/5_15_eco_twin.odb $(FLOW_STAMPS)/eco_settle.sum
	FLOW_ECO_IN=5_15_eco_twin FLOW_ECO_OUT=5_16_eco_settle $(OPENROAD) -log $(FLOW_LOGS)/5_16_eco_settle.log flow/eco_close.tcl

# A driver of its own for an output port behind a hold buffer, and a buffer
# for a driver over its slew or capacitance limit
$(FLOW_RESULTS)/5_17_eco_last.odb: $(FLOW_RESULTS)/5_16_eco_settle.odb $(FLOW_STAMPS)/eco_last.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_17_eco_last.log flow/eco_last.tcl

# The trunks at full width into every pin, once no stage routes them again
$(FLOW_RESULTS)/5_18_eco_trunks.odb: $(FLOW_RESULTS)/5_17_eco_last.odb $(FLOW_STAMPS)/eco_trunks.sum
	$(OPENROAD) -log $(FLOW_LOGS)/5_18_eco_trunks.log flow/eco_trunks.tcl

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_18_eco_trunks.odb $(FLOW_STAMPS)/final.sum
	$(OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/final.tcl

# =============================================================================
# Layout stream
# =============================================================================
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SRAM_VIEWS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
               $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LAYOUT_GDS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
               $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
               $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

SRAM_MACROS  = $(basename $(notdir $(filter $(SRAM_VIEWS)/%,$(LAYOUT_GDS))))

# The SRAM abstracts name bit cells whose layout is inside the SRAM views.
SRAM_BITKIT  = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The kit's own Activ and GatPoly step flattens every device and ran for over
# half an hour on this die, so the kit fills only the metals and those two
# layers are filled by scripts/fill_active.py around the placed cells.
FLOW_FILL_ARGS ?= -rd no_activ

# The technology file finds its LEFs relative to the DEF's folder, so it is
# generated for the results folder. Cell views are merged, then the kit's
# seal ring is added at the die edge, the keep-out is marked as no-fill for
# every layer, and the kit's metal fill goes inside the ring. Inside the core
# the kit's metal fill is replaced by the denser fill of scripts/fill_metal.py,
# and the Activ and GatPoly fill follows.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(FLOW_BUILD)/objects
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $(abspath $(FLOW_BUILD))/objects/klayout.lyt \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(FLOW_RESULTS)) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(FLOW_LOGS)/6_1_merge.log 2>&1
	GDS_ALLOW_EMPTY='$(SRAM_BITKIT)' klayout -zz -rd design_name=vtsar_chip -rd in_def=$(abspath $(FLOW_RESULTS))/6_final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(abspath $(FLOW_RESULTS))/6_1_merged.gds \
	  -rd tech_file=$(abspath $(FLOW_BUILD))/objects/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/6_1_merge.log 2>&1
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000.0}' $(FLOW_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(abspath $(FLOW_RESULTS))/6_1_merged.gds -rd output=$(abspath $(FLOW_RESULTS))/6_2_sealed.gds \
	  > $(FLOW_LOGS)/6_2_seal.log 2>&1
	klayout -zz -r scripts/keep_out_nofill.py -rd def_file=$(abspath $(FLOW_RESULTS))/6_final.def \
	  -rd input=$(abspath $(FLOW_RESULTS))/6_2_sealed.gds -rd output=$(abspath $(FLOW_RESULTS))/6_3_marked.gds \
	  > $(FLOW_LOGS)/6_3_nofill.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $(FLOW_RESULTS))/6_4_metal_fill.gds $(FLOW_FILL_ARGS) \
	  $(abspath $(FLOW_RESULTS))/6_3_marked.gds > $(FLOW_LOGS)/6_4_fill.log 2>&1
	klayout -zz -r scripts/fill_metal.py -rd def_file=$(abspath $(FLOW_RESULTS))/6_final.def \
	  -rd macros="$(SRAM_MACROS)" -rd input=$(abspath $(FLOW_RESULTS))/6_4_metal_fill.gds \
	  -rd output=$(abspath $(FLOW_RESULTS))/6_5_core_fill.gds > $(FLOW_LOGS)/6_5_fill_metal.log 2>&1
	klayout -zz -r scripts/fill_active.py -rd input=$(abspath $(FLOW_RESULTS))/6_5_core_fill.gds \
	  -rd output=$(abspath $@) > $(FLOW_LOGS)/6_6_fill_active.log 2>&1
	test -s $@

# =============================================================================
# Reports and checks
# =============================================================================
flow-timing: $(FLOW_RESULTS)/3_3_place.odb
	$(OPENROAD) -log $(FLOW_LOGS)/timing.log flow/timing.tcl

# Both modes' constraints must time every endpoint and name only real objects.
flow-check: $(FLOW_RESULTS)/3_3_place.odb
	for mode in func shift; do \
	  $(FLOW_ENV) FLOW_SDC=$(abspath constraints/$$mode/vtsar_chip.sdc) \
	    openroad -exit -no_init -log $(FLOW_LOGS)/check_flow_$$mode.log flow/check_flow.tcl || exit 1; \
	done
	! grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(FLOW_LOGS)/check_flow_func.log $(FLOW_LOGS)/check_flow_shift.log
	FLOW_DB=$(abspath $(FLOW_RESULTS)/3_3_place.odb) openroad -exit -no_init -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# A pad moved to the wrong side must fail the floorplan check.
flow-check-cases: $(FLOW_RESULTS)/3_3_place.odb
	! FLOW_DB=$(abspath $(FLOW_RESULTS)/3_3_place.odb) FLOW_DEF=tests/cases/floorplan_moved_pad.def \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_moved_pad.log 2>&1
	grep -q "FAIL pin side of every signal port (egress_data\[0\])" $(FLOW_LOGS)/check_moved_pad.log
	@echo "Moved pad caught by the floorplan check"

# Pictures for the documents: floorplan with grid, and the placed core
flow-images: $(FLOW_RESULTS)/3_3_place.odb
	mkdir -p $(FLOW_BUILD)/views doc/images
	for stage in 2_4_power 3_3_place; do \
	  $(FLOW_ENV) FLOW_VIEWS=$(abspath $(FLOW_BUILD)/views) FLOW_STAGE=$$stage \
	    openroad -exit -no_init -log $(FLOW_LOGS)/views_$$stage.log flow/write_views.tcl || exit 1; \
	done
	klayout -zz -r scripts/layout_image.py -rd view=$(FLOW_BUILD)/views/2_4_power.txt -rd png=doc/images/floorplan.png
	klayout -zz -r scripts/layout_image.py -rd view=$(FLOW_BUILD)/views/3_3_place.txt -rd png=doc/images/placement.png

# =============================================================================
# Continuous integration
# =============================================================================
# Thread count is pinned so that runs compare; the early sign-off judges
# both modes' constraints on the placed database.
flow-ci:
	rm -rf $(FLOW_BUILD)
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_THREADS=6 flow-check flow-check-cases
	signoff run signoff/vtsar_chip.toml --early $(FLOW_RESULTS)/3_3_place.odb --out $(FLOW_BUILD)/signoff_early

flow-clean:
	rm -rf $(FLOW_BUILD)

# Picture of the routed, sealed and filled chip
flow-final-image: $(FLOW_RESULTS)/6_final.gds
	klayout -zz -nc -rx -r scripts/gds_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds -rd png=doc/images/routed.png
