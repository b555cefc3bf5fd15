# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of vtsar_chip
# -----------------------------------------------------------------------------
SHELL   := /bin/bash
CONFIG  := signoff/vtsar_chip.toml
THREADS ?= 8
# Extra arguments of the whole signoff run, such as --record
SIGNOFF_ARGS ?=

.PHONY: all ci signoff-ci signoff drc-extra clean

all: ci

# Fast checks on the sources
signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

# Everything CI runs, with a pass count
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Whole sign-off from a clean checkout, then the project's own netlist and
# layout checks on its results and the hand-off views
signoff: flow-final
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# The kit's extra DRC rules, which a whole run leaves out, on the final GDS
drc-extra:
	signoff run $(CONFIG) -D decks=extra --only drc -j $(THREADS) --out build/signoff/drc-extra

clean:
	rm -rf build/*

include flow/flow.mk
include model/model.mk
include tb/tb.mk
include tb/netlist.mk
include flow/checks.mk
include flow/reports.mk
include flow/views.mk
