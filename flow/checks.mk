# -----------------------------------------------------------------------------
# checks.mk : the project's own layout checks and their failing cases
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
# The checks read the final database and the sign-off run's IR and SPEF
# files. They build nothing, so a missing input fails its check.
CHECK_WORK    ?= build/checks
CHECK_THREADS ?= 2
CHECK_DB      ?= $(FLOW_RESULTS)/6_final.odb
CHECK_PLACED  ?= $(FLOW_RESULTS)/3_3_place.odb
CHECK_GDS     ?= $(FLOW_RESULTS)/6_final.gds
SIGNOFF_OUT   ?= build/signoff/vtsar_chip
CHECK_SPEF    ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
TECH_LEF       = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# The machine's Python with the klayout module, or python3 where it is unset
PYTHON_EXE    ?= python3

CHECK_OPENROAD = CHECK_WORK=$(abspath $(CHECK_WORK)) CHECK_SPEF=$(abspath $(CHECK_SPEF)) \
  openroad -exit -no_init -threads $(CHECK_THREADS)

OWN_CHECKS = supply-em clock-trunks clock-targets signal-layers utilization topmetal2

.PHONY: own-checks own-checks-cases $(addprefix check-,$(OWN_CHECKS)) $(addprefix case-,$(OWN_CHECKS))

# =============================================================================
# Checks
# =============================================================================
# Every check runs, and the count of misses decides.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# Straps, rails and via arrays come from the database, currents from the
# sign-off run's IR analysis of each supply net.
SUPPLY_SHAPES = $(CHECK_WORK)/supply_shapes.tsv
WRITE_SHAPES  = CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SHAPES=$(abspath $(SUPPLY_SHAPES)) \
  $(CHECK_OPENROAD) scripts/supply_shapes.tcl > $(CHECK_WORK)/supply_shapes.log 2>&1 \
  || { tail -5 $(CHECK_WORK)/supply_shapes.log; exit 1; }

check-supply-em:
	mkdir -p $(CHECK_WORK)
	$(WRITE_SHAPES)
	set -o pipefail; python3 scripts/check_supply_em.py --lef $(TECH_LEF) --shapes $(SUPPLY_SHAPES) \
	  $(SIGNOFF_OUT)/ir | tee $(CHECK_WORK)/supply_em.log

check-clock-trunks:
	mkdir -p $(CHECK_WORK)
	set -o pipefail; CHECK_DB=$(abspath $(CHECK_DB)) $(CHECK_OPENROAD) scripts/check_clock_trunks.tcl \
	  | tee $(CHECK_WORK)/clock_trunks.log | grep -Ev '^\[INFO|^\[WARNING RCX'

check-clock-targets:
	mkdir -p $(CHECK_WORK)
	set -o pipefail; CHECK_DB=$(abspath $(CHECK_DB)) $(CHECK_OPENROAD) scripts/check_clock_targets.tcl \
	  | tee $(CHECK_WORK)/clock_targets.log | grep -Ev '^\[INFO|^\[WARNING RCX'

check-signal-layers:
	mkdir -p $(CHECK_WORK)
	set -o pipefail; CHECK_DB=$(abspath $(CHECK_DB)) $(CHECK_OPENROAD) scripts/check_signal_layers.tcl \
	  | tee $(CHECK_WORK)/signal_layers.log | grep -Ev '^\[INFO'

check-utilization:
	mkdir -p $(CHECK_WORK)
	set -o pipefail; CHECK_DB=$(abspath $(CHECK_PLACED)) $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	  | tee $(CHECK_WORK)/utilization.log | grep -Ev '^\[INFO'
	set -o pipefail; CHECK_REPORT_ONLY=1 CHECK_DB=$(abspath $(CHECK_DB)) $(CHECK_OPENROAD) scripts/check_utilization.tcl \
	  | tee -a $(CHECK_WORK)/utilization.log | grep -Ev '^\[INFO'

# The kit's TopMetal2 spacing beside wide lines (rule TM2.bR) on the final
# GDS, seal ring, fill and the kit's cells included.
check-topmetal2:
	mkdir -p $(CHECK_WORK)
	set -o pipefail; $(PYTHON_EXE) scripts/check_topmetal2.py --top vtsar_chip $(CHECK_GDS) \
	  | tee $(CHECK_WORK)/topmetal2.log

# =============================================================================
# Failing cases
# =============================================================================
# Each check must fail on its bad input, for the reason that the input
# carries.
own-checks-cases: $(addprefix case-,$(OWN_CHECKS))
	@echo "Every own check failed on its bad input"

case-supply-em:
	mkdir -p $(CHECK_WORK)/case_supply_em
	$(WRITE_SHAPES)
	python3 tests/cases/supply_current_raised.py $(SIGNOFF_OUT)/ir $(CHECK_WORK)/case_supply_em \
	  > $(CHECK_WORK)/case_supply_em/raised.txt
	! python3 scripts/check_supply_em.py --lef $(TECH_LEF) --shapes $(SUPPLY_SHAPES) $(CHECK_WORK)/case_supply_em \
	  > $(CHECK_WORK)/case_supply_em.log 2>&1
	grep "^FAIL Metal1 " $(CHECK_WORK)/case_supply_em.log | grep -qF "$$(cat $(CHECK_WORK)/case_supply_em/raised.txt)"
	@echo "Raised supply current caught: $$(cat $(CHECK_WORK)/case_supply_em/raised.txt)"

case-clock-trunks:
	mkdir -p $(CHECK_WORK)
	! CHECK_CASE=$(abspath tests/cases/clock_trunk_single_width.tcl) CHECK_DB=$(abspath $(CHECK_DB)) \
	  $(CHECK_OPENROAD) scripts/check_clock_trunks.tcl > $(CHECK_WORK)/case_clock_trunks.log 2>&1
	grep -Eq "^FAIL core_clk net [^ ]+ at double width: 2 of 2 segments narrower" $(CHECK_WORK)/case_clock_trunks.log
	@echo "Single-width clock trunk caught"

case-clock-targets:
	mkdir -p $(CHECK_WORK)
	! CHECK_CASE=$(abspath tests/cases/clock_targets_shifted.tcl) CHECK_DB=$(abspath $(CHECK_DB)) \
	  $(CHECK_OPENROAD) scripts/check_clock_targets.tcl > $(CHECK_WORK)/case_clock_targets.log 2>&1
	sed -n 's/^Case: \([^ ]*\) .*/\1/p' $(CHECK_WORK)/case_clock_targets.log > $(CHECK_WORK)/case_clock_targets.pins
	test $$(wc -l < $(CHECK_WORK)/case_clock_targets.pins) -eq 2
	while read -r pin; do grep -F "FAIL $$pin " $(CHECK_WORK)/case_clock_targets.log | grep -q ' -[0-9.]* ns ahead' || exit 1; \
	done < $(CHECK_WORK)/case_clock_targets.pins
	@echo "Shifted SRAM clocks caught"

# The routed case moves one wire segment to TopMetal1. The placed database,
# which has no wires, must fail as well.
case-signal-layers:
	mkdir -p $(CHECK_WORK)
	! CHECK_CASE=$(abspath tests/cases/signal_wire_top_metal.tcl) CHECK_DB=$(abspath $(CHECK_DB)) \
	  $(CHECK_OPENROAD) scripts/check_signal_layers.tcl > $(CHECK_WORK)/case_signal_layers.log 2>&1
	net=$$(sed -n 's/^Case: \([^ ]*\) segment .*/\1/p' $(CHECK_WORK)/case_signal_layers.log); \
	test -n "$$net" && grep -F "FAIL net $$net: " $(CHECK_WORK)/case_signal_layers.log | grep -q "(TopMetal1 segment"
	! CHECK_DB=$(abspath $(CHECK_PLACED)) $(CHECK_OPENROAD) scripts/check_signal_layers.tcl \
	  > $(CHECK_WORK)/case_signal_layers_placed.log 2>&1
	grep -q "^FAIL 0 routed signal and clock nets" $(CHECK_WORK)/case_signal_layers_placed.log
	@echo "Signal wire on TopMetal1 caught: $$(sed -n 's/^Case: //p' $(CHECK_WORK)/case_signal_layers.log)"
	@echo "Database without wires caught: $(notdir $(CHECK_PLACED))"

case-utilization:
	mkdir -p $(CHECK_WORK)
	! CHECK_CASE=$(abspath tests/cases/utilization_extra_cells.tcl) CHECK_DB=$(abspath $(CHECK_PLACED)) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_WORK)/case_utilization.log 2>&1
	grep -Eq "^FAIL utilization 5[6-9]\.[0-9]+% of 3_3_place.odb" $(CHECK_WORK)/case_utilization.log
	@echo "Extra cells on the placed database caught"

# Two of the five line pairs of the case break TM2.bR, and the check must
# name both. The kit's deck then runs its topmetal2 table on the same layout,
# which exits non-zero when it finds a marker, and the places of its TM2.bR
# markers are printed beside the check's.
TM2_CASE = $(CHECK_WORK)/case_topmetal2
KIT_DRC  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

case-topmetal2:
	rm -rf $(TM2_CASE) && mkdir -p $(TM2_CASE)
	$(PYTHON_EXE) tests/cases/topmetal2_wide_space.py $(TM2_CASE)/case.gds vtsar_chip > $(TM2_CASE)/expected.txt
	test $$(wc -l < $(TM2_CASE)/expected.txt) -eq 2
	! $(PYTHON_EXE) scripts/check_topmetal2.py --top vtsar_chip $(TM2_CASE)/case.gds > $(TM2_CASE)/check.log 2>&1
	grep -q "^FAIL TM2.bR: 2 of " $(TM2_CASE)/check.log
	while read -r place; do grep "^FAIL TM2.bR: " $(TM2_CASE)/check.log | grep -qF "$$place" || exit 1; \
	done < $(TM2_CASE)/expected.txt
	@echo "Wide TopMetal2 lines too close caught at $$(paste -sd ' ' $(TM2_CASE)/expected.txt)"
	$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(TM2_CASE))/case.gds --topcell=vtsar_chip --table=topmetal2 \
	  --no_density --run_dir=$(abspath $(TM2_CASE))/kit > $(TM2_CASE)/kit.log 2>&1 || true
	grep -q "Executing rule TM2.bR" $(TM2_CASE)/kit/case_vtsar_chip_topmetal2.log
	python3 scripts/lyrdb_places.py TM2.bR $(TM2_CASE)/kit/case_vtsar_chip_topmetal2.lyrdb > $(TM2_CASE)/kit.txt
	@echo "The kit's deck on the same layout: $$(wc -l < $(TM2_CASE)/kit.txt) TM2.bR markers $$(paste -sd ' ' $(TM2_CASE)/kit.txt)"
