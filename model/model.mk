# -----------------------------------------------------------------------------
# model.mk : Murphi model checks, run outside CI
# -----------------------------------------------------------------------------

MODEL_OUT     := build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_CHECK   := MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) bash model/check_model.sh

.PHONY: model model-tool

# Debian package rumur, installed here when missing and run as root
model-tool:
	@if ! command -v rumur > /dev/null; then \
	    if [ "$$(id -u)" = 0 ]; then \
	        apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }; \
	    fi; \
	fi
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@rumur --version

# The design must pass. Each variant after it switches off one fix and must
# stop on the error that the fix prevents.
model: model-tool
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.txt
	@status=0; \
	$(MODEL_CHECK) model/fabric_link.m     fabric_link             -                   "pass"                                  $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/egress_pipeline.m egress_pipeline         -                   "pass"                                  $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/egress_pipeline.m pipeline_no_forwarding  FORWARD_SOURCES=0   "byte operation missed the newest cell group" $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/egress_pipeline.m pipeline_short_history  FORWARD_SOURCES=2   "context read met a write on the same edge"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/egress_pipeline.m pipeline_no_search      PENDING_SEARCH=false "byte read before its cell's write landed"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_1            FAULT=1             "no credit counted twice"               $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_2            FAULT=2             "cell corrupted in the transmit FIFO"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_3            FAULT=3             "transmit port read an empty entry"     $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_4            FAULT=4             "lost cells not seen in the sequence"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_5            FAULT=5             "data placed under a stale structure"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_6            FAULT=6             "data placed under a stale structure"   $(MODEL_OUT) || status=1; \
	$(MODEL_CHECK) model/fabric_link.m     link_fault_7            FAULT=7             "no credit counted twice"               $(MODEL_OUT) || status=1; \
	if [ $$status -ne 0 ]; then echo "model: FAIL (see $(MODEL_OUT)/summary.txt)"; exit 1; fi; \
	echo "model: PASS"
