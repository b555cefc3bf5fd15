# -----------------------------------------------------------------------------
# reports.mk : IR maps, sign-off excerpts, power and timing records
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================
# The generators read a finished sign-off folder, the global route log and
# the own checks' logs. They build nothing, so a missing input fails its
# target.
SIGNOFF_OUT  ?= build/signoff/vtsar_chip
GRT_LOG      ?= $(FLOW_LOGS)/5_1_grt.log
IMAGE_DIR    ?= doc/images
EXCERPT_DIR  ?= runs
REPORT_WORK  ?= build/reports
RUN          ?=
POWER_LEFS    = $(filter $(SRAM_VIEWS)/%,$(LAYOUT_LEFS))

.PHONY: report-images report-excerpts report-power-integrity report-cases \
  report-setup-hold-cells report-setup-hold-cells-case report-clock-tree report-clock-tree-case

# =============================================================================
# Generated files
# =============================================================================
report-images:
	mkdir -p $(IMAGE_DIR)
	python3 scripts/ir_map.py --report $(SIGNOFF_OUT)/report.json \
	  $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(IMAGE_DIR)/ir_vdd.png \
	  $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IMAGE_DIR)/ir_vss.png

report-excerpts:
	@test -n "$(RUN)" || { echo "RUN must name the run, as in make report-excerpts RUN=release3"; exit 1; }
	mkdir -p $(EXCERPT_DIR)
	python3 scripts/report_excerpts.py --run $(RUN) --congestion $(GRT_LOG) \
	  $(SIGNOFF_OUT) $(EXCERPT_DIR)/$(RUN)_reports.rst

# Reads the logs of make check-supply-em and make check-clock-trunks on the
# same sign-off folder, and the IR maps of make report-images.
report-power-integrity:
	@test -n "$(RUN)" || { echo "RUN must name the run, as in make report-power-integrity RUN=release11"; exit 1; }
	mkdir -p $(EXCERPT_DIR)
	python3 scripts/power_integrity.py --run $(RUN) --images $(IMAGE_DIR) \
	  --supply-em $(CHECK_WORK)/supply_em.log --clock-trunks $(CHECK_WORK)/clock_trunks.log \
	  $(addprefix --macro-lef ,$(POWER_LEFS)) $(SIGNOFF_OUT) $(EXCERPT_DIR)/power_integrity.rst

# =============================================================================
# Hold cells on setup paths
# =============================================================================
# Reads a run's final database and the SPEF files of its sign-off folder,
# each corner in a session of its own, so that no clock latency mixes
# corners. A run folder is named by FLOW_BUILD and SIGNOFF_OUT, and its
# constraints by FLOW_SDC.
HOLD_CELLS_DB  ?= $(FLOW_RESULTS)/6_final.odb
HOLD_CELLS_DIR ?= $(REPORT_WORK)/setup_hold_cells
SLOW_SPEF      ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAST_SPEF      ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
REPORT_THREADS ?= 2
HOLD_CELLS_OUT  = $(abspath $(HOLD_CELLS_DIR))/$(RUN)

HOLD_CELLS_OPENROAD = REPORT_DB=$(abspath $(HOLD_CELLS_DB)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  openroad -exit -no_init -threads $(REPORT_THREADS) scripts/report_setup_hold_cells.tcl

report-setup-hold-cells:
	@test -n "$(RUN)" || { echo "RUN must name the run, as in make report-setup-hold-cells RUN=release-1.0"; exit 1; }
	mkdir -p $(HOLD_CELLS_DIR)
	rm -f $(HOLD_CELLS_OUT).txt $(HOLD_CELLS_OUT).cells
	set -o pipefail; REPORT_CORNER=slow REPORT_SPEF=$(abspath $(SLOW_SPEF)) REPORT_TABLE=$(HOLD_CELLS_OUT).txt \
	  REPORT_CELLS=$(HOLD_CELLS_OUT).cells $(HOLD_CELLS_OPENROAD) | tee $(HOLD_CELLS_OUT).slow.log | grep -Ev '^\[INFO'
	set -o pipefail; REPORT_CORNER=fast REPORT_SPEF=$(abspath $(FAST_SPEF)) REPORT_TABLE=$(HOLD_CELLS_OUT).txt \
	  REPORT_CELLS=$(HOLD_CELLS_OUT).cells $(HOLD_CELLS_OPENROAD) | tee $(HOLD_CELLS_OUT).fast.log | grep -Ev '^\[INFO'

# A SPEF whose name map matches no net of the database leaves every driver
# without parasitics. The case needs a finished run, so CI leaves it out.
report-setup-hold-cells-case:
	mkdir -p $(REPORT_WORK)
	rm -f $(REPORT_WORK)/case_hold_cells.txt $(REPORT_WORK)/case_hold_cells.cells
	sed '1,/^\*PORTS/ s/^\(\*[0-9][0-9]* \)/\1case_/' $(SLOW_SPEF) > $(REPORT_WORK)/case_renamed.spef
	! REPORT_CORNER=slow REPORT_SPEF=$(abspath $(REPORT_WORK))/case_renamed.spef \
	  REPORT_TABLE=$(abspath $(REPORT_WORK))/case_hold_cells.txt REPORT_CELLS=$(abspath $(REPORT_WORK))/case_hold_cells.cells \
	  $(HOLD_CELLS_OPENROAD) > $(REPORT_WORK)/case_hold_cells.log 2>&1
	grep -Eq "^FAIL [0-9]+ drivers without parasitics from .*case_renamed.spef" $(REPORT_WORK)/case_hold_cells.log
	test ! -e $(REPORT_WORK)/case_hold_cells.txt
	@echo "SPEF of other net names caught"

# =============================================================================
# Clock trees
# =============================================================================
# Clock buffers, register arrivals, port registers and clock power of the
# tree database (placement estimates) and of the final one (the sign-off's
# slow SPEF). Power takes the sign-off folder's workload activity.
TREE_DIR      ?= $(REPORT_WORK)/clock_tree
TREE_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
TREE_OUT       = $(abspath $(TREE_DIR))/$(RUN)
TREE_OPENROAD  = FLOW_SDC=$(abspath $(FLOW_SDC)) TREE_ACTIVITY=$(abspath $(TREE_ACTIVITY)) \
  openroad -exit -no_init -threads $(REPORT_THREADS) scripts/report_clock_tree.tcl

report-clock-tree:
	@test -n "$(RUN)" || { echo "RUN must name the run, as in make report-clock-tree RUN=release-1.1"; exit 1; }
	mkdir -p $(TREE_DIR)
	set -o pipefail; TREE_DB=$(abspath $(FLOW_RESULTS))/4_cts.odb TREE_PARASITICS=placement \
	  TREE_REPORT=$(TREE_OUT)_4_cts.txt $(TREE_OPENROAD) > $(TREE_OUT)_4_cts.log 2>&1
	set -o pipefail; TREE_DB=$(abspath $(FLOW_RESULTS))/6_final.odb TREE_PARASITICS=$(abspath $(SLOW_SPEF)) \
	  TREE_REPORT=$(TREE_OUT)_6_final.txt $(TREE_OPENROAD) > $(TREE_OUT)_6_final.log 2>&1
	@grep -A4 "^Clock network power" $(TREE_OUT)_4_cts.txt $(TREE_OUT)_6_final.txt

# A missing activity file fails the report.
report-clock-tree-case:
	mkdir -p $(REPORT_WORK)
	! TREE_DB=$(abspath $(FLOW_RESULTS))/4_cts.odb TREE_PARASITICS=placement TREE_REPORT=$(abspath $(REPORT_WORK))/case_tree.txt \
	  FLOW_SDC=$(abspath $(FLOW_SDC)) TREE_ACTIVITY=$(abspath $(REPORT_WORK))/no_activity.tcl \
	  openroad -exit -no_init -threads 1 scripts/report_clock_tree.tcl > $(REPORT_WORK)/case_tree.log 2>&1
	grep -q "^FAIL not readable: .*no_activity.tcl" $(REPORT_WORK)/case_tree.log
	@echo "Clock tree report without its activity file caught"

# =============================================================================
# Failing cases
# =============================================================================
# Each generator must stop on its bad input, with the reason that the input
# carries.
report-cases:
	mkdir -p $(REPORT_WORK)
	rm -f $(REPORT_WORK)/case_ir.png $(REPORT_WORK)/case_excerpts.rst
	! python3 scripts/ir_map.py --supply 1.08 --die 2881 2881 tests/cases/ir_broken_row/VDD.voltage.csv \
	  $(REPORT_WORK)/case_ir.png > $(REPORT_WORK)/case_ir.log 2>&1
	grep -q "VDD.voltage.csv:4: 5 fields instead of 6" $(REPORT_WORK)/case_ir.log
	test ! -e $(REPORT_WORK)/case_ir.png
	@echo "Voltage row without its voltage caught"
	! python3 scripts/report_excerpts.py --run case tests/cases/signoff_hold_missing \
	  $(REPORT_WORK)/case_excerpts.rst > $(REPORT_WORK)/case_excerpts.log 2>&1
	grep -q "no hold/shift/fast_1p32V_m40C item in the slack check" $(REPORT_WORK)/case_excerpts.log
	test ! -e $(REPORT_WORK)/case_excerpts.rst
	@echo "Missing hold slack of one mode and corner caught"
	printf '%s\n' 'VDD: 426607 resistors in VDD.current.csv' \
	  'PASS Metal1     ratio 0.868: 0.292 mA/um of 0.336 in a 0.44 um followpin of VSS from (356.05, 2268.00) to (364.80, 2268.00)' \
	  > $(REPORT_WORK)/case_supply_em.log
	rm -f $(REPORT_WORK)/case_power.rst
	! python3 scripts/power_integrity.py --run case --supply-em $(REPORT_WORK)/case_supply_em.log \
	  --clock-trunks $(REPORT_WORK)/case_supply_em.log --macro-lef $(REPORT_WORK)/case_supply_em.log \
	  tests/cases/signoff_hold_missing $(REPORT_WORK)/case_power.rst > $(REPORT_WORK)/case_power.log 2>&1
	grep -q "case_supply_em.log: no verdict line, so the check did not finish" $(REPORT_WORK)/case_power.log
	test ! -e $(REPORT_WORK)/case_power.rst
	@echo "Supply electromigration log cut short caught"
