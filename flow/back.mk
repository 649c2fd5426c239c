# ---------------------------------------------------------------------------
# back.mk    Scan stitching, clock trees and repair after the tree
# ---------------------------------------------------------------------------

.PHONY: stitch check_scan cts repair

stitch:     $(FLOW_BUILD)/stitch.odb
check_scan: $(FLOW_BUILD)/reports/check_scan.txt
cts:        $(FLOW_BUILD)/cts.odb
repair:     $(FLOW_BUILD)/repair.odb

OPENROAD_TREE := $(call openroad_at,$(TREE_THREADS))

# Run-time copies of the fast Liberty for the two-corner stages. The kit
# ships the SIMPLE RVT FF view twice, as 211120 and 250407, with the same
# content, so the 250407 file is left out to load the library once.
FAST_LIB_COPIES := $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),\
                     $(patsubst %.lib.gz,$(FLOW_BUILD)/lib/%.lib,$(notdir $(filter-out %_250407.lib.gz,\
                       $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz))))) \
                     $(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# Typical Liberty, for the clock-pin slew limit
TYPICAL_LIB_COPIES := $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),\
                        $(patsubst %.lib.gz,$(FLOW_BUILD)/lib/%.lib,$(notdir \
                          $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))) \
                        $(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# Scan chains
$(FLOW_BUILD)/stitch.odb: $(call src,flow/scan_stitch.tcl flow/common.tcl) $(FLOW_BUILD)/legal.odb
	/usr/bin/time -f "stitch %e s" $(OPENROAD) -log $(LOG)/stitch.log flow/scan_stitch.tcl > /dev/null
	grep -E "^scan_stitch:" $(LOG)/stitch.log

# Chain targets, ahead of the clock tree
$(FLOW_BUILD)/reports/check_scan.txt: $(call src,flow/check_scan.tcl) $(FLOW_BUILD)/stitch.odb
	$(OPENROAD) -log $(LOG)/check_scan.log flow/check_scan.tcl > /dev/null || \
	  (grep -E "^(PASS|FAIL|check_scan)" $(LOG)/check_scan.log; exit 1)
	grep -E "^(PASS|FAIL|check_scan)" $(LOG)/check_scan.log > $@
	cat $@

# Clock trees, and the chains again once put in order of clock leaf
$(FLOW_BUILD)/cts.odb: $(call src,flow/cts.tcl flow/common.tcl flow/rc_estimate.tcl flow/check_scan.tcl $(FUNC_SDC)) \
                       $(FLOW_BUILD)/reports/check_scan.txt $(FAST_LIB_COPIES)
	/usr/bin/time -f "cts %e s" $(OPENROAD_TREE) -log $(LOG)/cts.log flow/cts.tcl > /dev/null
	grep -E "^cts:" $(LOG)/cts.log
	CHECK_DB=$@ $(OPENROAD) -log $(LOG)/check_scan_cts.log flow/check_scan.tcl > /dev/null || \
	  (grep -E "^(PASS|FAIL|check_scan)" $(LOG)/check_scan_cts.log; rm -f $@; exit 1)
	grep -E "^(PASS|FAIL|check_scan)" $(LOG)/check_scan_cts.log > $(FLOW_BUILD)/reports/check_scan_cts.txt
	cat $(FLOW_BUILD)/reports/check_scan_cts.txt

# The tree stage also writes the scan chains in their new order, which the
# shift simulation and the hand-off check read; this rule names the stage
# that makes them, so that a parallel make (-j) waits for it.
$(FLOW_BUILD)/reports/scan_chains.json: $(FLOW_BUILD)/cts.odb
	test -f $@

# Setup and hold repair at both corners
$(FLOW_BUILD)/repair.odb: $(call src,flow/repair.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) \
                          $(FLOW_BUILD)/cts.odb $(FAST_LIB_COPIES) $(TYPICAL_LIB_COPIES)
	/usr/bin/time -f "repair %e s" $(OPENROAD_TREE) -log $(LOG)/repair.log flow/repair.tcl > /dev/null
	$(PYTHON) flow/check_log.py $(LOG)/repair.log $(FLOW_BUILD)/reports/repair_check_setup.txt
	CLOCK_SLEW=1 $(OPENROAD) -log $(LOG)/clock_slew.log flow/repair.tcl > /dev/null
	cat $(FLOW_BUILD)/reports/repair_summary.txt $(FLOW_BUILD)/reports/repair_clock_slew.txt
