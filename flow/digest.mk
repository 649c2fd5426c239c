# ---------------------------------------------------------------------------
# digest.mk    Listings of the stage databases, to compare two builds
# ---------------------------------------------------------------------------

# A sorted listing of each stage database (flow/db_digest.tcl): instances
# with master, location and orientation, pin connections, ports, global-route
# guides and detailed wires. make digest_compare DIGEST_OTHER=DIR compares
# each listing with the one of the same name in DIR (another build's
# build/flow/digest) and fails on the first stage that differs.
DIGEST_DIR    := $(FLOW_BUILD)/digest
DIGEST_STAGES ?= cts repair groute route final
DIGEST_OTHER  ?=

.PHONY: digest digest_compare

$(DIGEST_DIR)/%.txt: $(call src,flow/db_digest.tcl) $(FLOW_BUILD)/%.odb
	@mkdir -p $(@D) $(LOG)
	DIGEST_DB=$(FLOW_BUILD)/$*.odb DIGEST_OUT=$@ /usr/bin/time -f "digest $* %e s" \
	  $(OPENROAD) -log $(LOG)/digest_$*.log flow/db_digest.tcl > /dev/null
	grep -E "^db_digest:" $(LOG)/digest_$*.log

digest: $(foreach stage,$(DIGEST_STAGES),$(DIGEST_DIR)/$(stage).txt)

digest_compare: digest
	@test -n "$(DIGEST_OTHER)" || { echo "digest_compare: set DIGEST_OTHER"; exit 1; }
	@for stage in $(DIGEST_STAGES); do \
	  echo "== $$stage"; \
	  $(PYTHON) flow/db_digest.py $(DIGEST_DIR)/$$stage.txt $(DIGEST_OTHER)/$$stage.txt || exit 1; \
	done
