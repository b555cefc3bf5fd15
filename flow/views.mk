# -----------------------------------------------------------------------------
# views.mk : hand-off views of the chip and their read-back
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
# The views come from the final database and GDS, and the read-back holds
# their timing to the sign-off run's report of that database. Nothing here
# builds them, so a missing input fails.
VIEWS_DB      ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT   ?= build/signoff/vtsar_chip
VIEWS_OUT     ?= build/views
VIEWS_WORK    ?= $(VIEWS_OUT)_work
VIEWS_THREADS ?= 4
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES    = func shift
PINOUT_DOC     = doc/pinout_table.rst

VIEWS_ENV      = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
                 VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_SIGNOFF=$(abspath $(SIGNOFF_OUT))
VIEWS_OPENROAD = $(VIEWS_ENV) openroad -exit -no_init -no_splash
VIEWS_STA      = $(VIEWS_ENV) sta -no_init -no_splash -exit

VIEWS_WRITTEN  = $(addprefix $(VIEWS_OUT)/vtsar_chip,.lef .v _lvs.v $(VIEWS_CORNERS:%=_%.spef))
VIEWS_SDC      = $(VIEWS_MODES:%=$(VIEWS_OUT)/vtsar_chip_%.sdc)
VIEWS_LIBS     = $(VIEWS_CORNERS:%=$(VIEWS_OUT)/vtsar_chip_%.lib)
VIEWS_FILES    = $(VIEWS_WRITTEN) $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_OUT)/vtsar_chip.gds

VIEWS_TIMING   = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_WORK)/timing_$(mode)_%.log))
VIEW_CHECKS    = lef lvs gds timing model pinout

.PHONY: views views-files views-cases pinout-table views-force $(addprefix view-check-,$(VIEW_CHECKS))

# =============================================================================
# Views
# =============================================================================
# Every read-back runs, and the count of misses decides.
views:
	@$(MAKE) --no-print-directory -j $(VIEWS_THREADS) views-files
	@failed=0; \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory view-check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "views: $$failed of $(words $(VIEW_CHECKS)) read-backs failed"; \
	[ $$failed -eq 0 ]

views-files: $(VIEWS_FILES)

# The database path is kept in a file, so that another VIEWS_DB rewrites the views.
$(VIEWS_WORK)/database: views-force
	@mkdir -p $(@D) $(VIEWS_OUT)
	@echo "$(abspath $(VIEWS_DB))" | cmp -s - $@ || echo "$(abspath $(VIEWS_DB))" > $@

$(VIEWS_WRITTEN) &: $(VIEWS_WORK)/database $(wildcard $(VIEWS_DB)) scripts/views_write.tcl scripts/views_settings.tcl \
  flow/settings.tcl
	@test -f $(VIEWS_DB) || { echo "FAIL no final database $(VIEWS_DB)"; exit 1; }
	@echo "Writing the abstract, netlists and SPEF of $(VIEWS_DB)"
	@$(VIEWS_OPENROAD) -threads $(VIEWS_THREADS) -log $(VIEWS_WORK)/write.log scripts/views_write.tcl > /dev/null \
	  || { tail -5 $(VIEWS_WORK)/write.log; exit 1; }

# The sign-off run reads the committed SDC and then propagates every clock.
$(VIEWS_OUT)/vtsar_chip_%.sdc: constraints/%/vtsar_chip.sdc
	@mkdir -p $(@D)
	@{ cat $<; printf '\n%s\n%s\n%s\n%s\n' \
	  "# =============================================================================" \
	  "# Routed clock tree" \
	  "# =============================================================================" \
	  "set_propagated_clock [all_clocks]"; } > $@

# Each corner's model has an early twin for hold analysis (read_liberty -min).
$(VIEWS_LIBS): $(VIEWS_OUT)/vtsar_chip_%.lib: $(VIEWS_OUT)/vtsar_chip_%.spef $(VIEWS_OUT)/vtsar_chip.v \
  $(VIEWS_OUT)/vtsar_chip_func.sdc scripts/views_model.tcl
	@VIEWS_CORNER=$* $(VIEWS_STA) scripts/views_model.tcl > $(VIEWS_WORK)/write_model_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_WORK)/write_model_$*.log; exit 1; }
	@tail -1 $(VIEWS_WORK)/write_model_$*.log

$(VIEWS_OUT)/vtsar_chip.gds: $(VIEWS_WORK)/database $(wildcard $(VIEWS_GDS))
	@test -f $(VIEWS_GDS) || { echo "FAIL no final GDS $(VIEWS_GDS)"; exit 1; }
	cp $(VIEWS_GDS) $@

# =============================================================================
# Read-back
# =============================================================================
view-check-lef:
	@mkdir -p $(VIEWS_WORK)
	@set -o pipefail; $(VIEWS_OPENROAD) -threads 1 scripts/views_readback_lef.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/lef.log | grep -E '^(PASS|FAIL|ABSTRACT)'

view-check-lvs:
	@mkdir -p $(VIEWS_WORK)
	@set -o pipefail; $(VIEWS_OPENROAD) -threads 1 scripts/views_readback_lvs.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/lvs.log | grep -E '^(PASS|FAIL|LVS NETLIST)'

view-check-gds:
	@mkdir -p $(VIEWS_WORK)
	@set -o pipefail; $(PYTHON_EXE) scripts/views_readback_gds.py --lef $(VIEWS_OUT)/vtsar_chip.lef \
	  $(VIEWS_OUT)/vtsar_chip.gds | tee $(VIEWS_WORK)/gds.log

# Six sessions, one for each mode and corner; the functional ones also
# write each port's slacks for the model's read-back.
view-check-timing:
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_TIMING) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/ports_%.tsv)
	@$(MAKE) --no-print-directory -k -j $(VIEWS_THREADS) $(VIEWS_TIMING)

$(VIEWS_WORK)/timing_%.log:
	@set -o pipefail; mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2-); \
	VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports_$$corner.tsv \
	  $(VIEWS_STA) scripts/views_readback_timing.tcl > $@.new 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $@.new; \
	[ $$status -eq 0 ] && mv $@.new $@

view-check-model:
	@mkdir -p $(VIEWS_WORK)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports_$$corner.tsv \
	    $(VIEWS_STA) scripts/views_readback_model.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $(VIEWS_WORK)/model_$$corner.log || tail -3 $(VIEWS_WORK)/model_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# The committed table must be what the generator makes of this database.
view-check-pinout:
	@mkdir -p $(VIEWS_WORK)
	@PINOUT_TABLE=$(abspath $(VIEWS_WORK))/pinout_table.rst $(VIEWS_OPENROAD) -threads 1 scripts/pinout_table.tcl \
	  > $(VIEWS_WORK)/pinout.log 2>&1 || { tail -5 $(VIEWS_WORK)/pinout.log; exit 1; }
	@diff $(PINOUT_DOC) $(VIEWS_WORK)/pinout_table.rst > $(VIEWS_WORK)/pinout.diff \
	  || { head -20 $(VIEWS_WORK)/pinout.diff; echo "FAIL $(PINOUT_DOC) differs from $(VIEWS_DB) (make pinout-table)"; exit 1; }
	@echo "PASS $(PINOUT_DOC) equals the table of $(VIEWS_DB)"

pinout-table:
	PINOUT_TABLE=$(abspath $(PINOUT_DOC)) $(VIEWS_OPENROAD) -threads 1 scripts/pinout_table.tcl | grep '^Pinout'

# =============================================================================
# Failing cases
# =============================================================================
# Each read-back must fail on its bad input, for the reason that the input
# carries. They run on the views that make views wrote.
views-cases:
	mkdir -p $(VIEWS_WORK)/cases
	sed -f tests/cases/lef_pin_removed.sed $(VIEWS_OUT)/vtsar_chip.lef > $(VIEWS_WORK)/cases/pin_removed.lef
	! VIEWS_LEF=$(abspath $(VIEWS_WORK))/cases/pin_removed.lef $(VIEWS_OPENROAD) -threads 1 scripts/views_readback_lef.tcl \
	  > $(VIEWS_WORK)/cases/lef.log 2>&1
	grep -q '^FAIL 75 pins for 76 ports, each on its bond pad: egress_data\[3\] missing$$' $(VIEWS_WORK)/cases/lef.log
	@echo "Abstract without the egress_data[3] pin caught"
	sed -f tests/cases/lvs_supply_moved.sed $(VIEWS_OUT)/vtsar_chip_lvs.v > $(VIEWS_WORK)/cases/supply_moved_lvs.v
	! VIEWS_LVS=$(abspath $(VIEWS_WORK))/cases/supply_moved_lvs.v $(VIEWS_OPENROAD) -threads 1 scripts/views_readback_lvs.tcl \
	  > $(VIEWS_WORK)/cases/lvs.log 2>&1
	grep -q '^FAIL [0-9]* supply pins, .* 1 wrong: u_core/cellizer/cell_assembly_0/macro VDDARRAY! on VSS, database VDD$$' \
	  $(VIEWS_WORK)/cases/lvs.log
	@echo "LVS netlist with the array supply of one SRAM on VSS caught"
	python3 tests/cases/liberty_setup_shifted.py $(VIEWS_OUT)/vtsar_chip_slow_1p08V_125C.lib \
	  $(VIEWS_WORK)/cases/setup_shifted.lib > $(VIEWS_WORK)/cases/shifted.txt
	! VIEWS_CORNER=slow_1p08V_125C VIEWS_LIB=$(abspath $(VIEWS_WORK))/cases/setup_shifted.lib \
	  VIEWS_PORTS=$(abspath $(VIEWS_WORK))/ports_slow_1p08V_125C.tsv \
	  $(VIEWS_STA) scripts/views_readback_model.tcl > $(VIEWS_WORK)/cases/model.log 2>&1
	grep '^FAIL' $(VIEWS_WORK)/cases/model.log | grep -qF "$$(cat $(VIEWS_WORK)/cases/shifted.txt)"
	@echo "Model with a shifted setup arc caught: $$(cat $(VIEWS_WORK)/cases/shifted.txt)"
	! VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C VIEWS_SPEF=$(abspath $(VIEWS_OUT))/vtsar_chip_typ_1p20V_25C.spef \
	  $(VIEWS_STA) scripts/views_readback_timing.tcl > $(VIEWS_WORK)/cases/timing.log 2>&1
	grep -q '^FAIL setup func  slow_1p08V_125C' $(VIEWS_WORK)/cases/timing.log
	@echo "Typical SPEF timed as the slow corner caught"
	! $(VIEWS_ENV) VIEWS_SIGNOFF=$(abspath tests/cases/signoff_hold_missing) VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
	  sta -no_init -no_splash -exit scripts/views_readback_timing.tcl > $(VIEWS_WORK)/cases/report.log 2>&1
	grep -q '^FAIL sign-off report of $(notdir $(VIEWS_DB)) with sha256' $(VIEWS_WORK)/cases/report.log
	@echo "Sign-off report of another database caught"
	$(PYTHON_EXE) tests/cases/gds_extra_top_cell.py $(VIEWS_OUT)/vtsar_chip.gds $(VIEWS_WORK)/cases/two_tops.gds
	! $(PYTHON_EXE) scripts/views_readback_gds.py --lef $(VIEWS_OUT)/vtsar_chip.lef $(VIEWS_WORK)/cases/two_tops.gds \
	  > $(VIEWS_WORK)/cases/gds.log 2>&1
	grep -q '^FAIL one top cell vtsar_chip (2: ' $(VIEWS_WORK)/cases/gds.log
	@echo "GDS with a second top cell caught"
	sed -f tests/cases/pinout_drive_changed.sed $(PINOUT_DOC) > $(VIEWS_WORK)/cases/pinout_table.rst
	! $(MAKE) --no-print-directory view-check-pinout PINOUT_DOC=$(VIEWS_WORK)/cases/pinout_table.rst \
	  > $(VIEWS_WORK)/cases/pinout.log 2>&1
	grep -q '^< 3 .*``bist_done``.*8 mA' $(VIEWS_WORK)/cases/pinout.log
	@echo "Pinout table with a wrong drive caught"
	@echo "Every view read-back failed on its bad input (7 cases)"
