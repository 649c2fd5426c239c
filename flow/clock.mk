# ---------------------------------------------------------------------------
# clock.mk    Clock insertion delay and skew reports
# ---------------------------------------------------------------------------

.PHONY: clock_report_tree clock_report_route clock_report_ideal

CLOCK_SESSION    := openroad -no_init -no_splash -threads 2 -exit
CLOCK_CORNERS    := slow fast
CLOCK_ROUTE_SPEF ?= $(FLOW_BUILD)/route.spef

# One session for each corner, run one after the other. Every corner runs
# even when an earlier one fails. The databases are not made from here, so
# that a report never starts a rebuild of the flow; the script fails on a
# missing database or SPEF. flow/clock_pending.py then decides: a budget
# miss passes only while signoff/pending lists it under the report's name
# (clock_report_tree or clock_report_route) with its clock, kind, figure and
# corner, as check_floorplan treats its miss; a session that did not run,
# an unparsed line and a row whose item passes fail.
CLOCK_PENDING ?= signoff/pending

define clock_report
	@mkdir -p $(LOG); logs=; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_CORNER=$$corner \
	  CLOCK_OUT=$(FLOW_BUILD)/reports/clock_$(1)_$$corner.txt \
	    $(CLOCK_SESSION) -log $(LOG)/clock_$(1)_$$corner.log flow/clock_report.tcl > /dev/null; \
	  logs="$$logs $(LOG)/clock_$(1)_$$corner.log:$$?"; \
	  grep -E "^(PASS|FAIL)" $(LOG)/clock_$(1)_$$corner.log; \
	done; \
	$(PYTHON) flow/clock_pending.py clock_report_$(1) $(CLOCK_PENDING) $$logs
endef

# Repaired tree on placement parasitics
clock_report_tree:
	$(call clock_report,tree,$(FLOW_BUILD)/repair.odb,)

# Final database on the parasitics extracted from the route
clock_report_route:
	$(call clock_report,route,$(FLOW_BUILD)/final.odb,$(CLOCK_ROUTE_SPEF))

# The legalized database has no clock tree, so the report must refuse it
clock_report_ideal:
	@mkdir -p $(LOG)
	! CLOCK_DB=$(FLOW_BUILD)/legal.odb CLOCK_OUT=$(FLOW_BUILD)/reports/clock_ideal_slow.txt \
	  $(CLOCK_SESSION) -log $(LOG)/clock_ideal_slow.log flow/clock_report.tcl > /dev/null
	grep -E "^FAIL clock_report: .* no clock tree is built" $(LOG)/clock_ideal_slow.log

# The decision on committed report lines (tests/cases/clock_*): the misses
# pass with the rows that list them, and fail without a row, with a row for
# an item that passes, with rows whose figures are better than the measured
# ones (an "at most" and an "at least" item), and for a session that
# stopped with an error.
CLOCK_CASES := tests/cases

.PHONY: clock_pending_case

clock_pending_case:
	@mkdir -p $(LOG)
	$(PYTHON) flow/clock_pending.py clock_report_tree $(CLOCK_CASES)/clock_pending_rows.txt \
	  $(CLOCK_CASES)/clock_tree_slow.log:1 $(CLOCK_CASES)/clock_tree_fast.log:1
	! $(PYTHON) flow/clock_pending.py clock_report_tree /dev/null \
	  $(CLOCK_CASES)/clock_tree_slow.log:1 $(CLOCK_CASES)/clock_tree_fast.log:1
	! $(PYTHON) flow/clock_pending.py clock_report_tree $(CLOCK_CASES)/clock_pending_passing_row.txt \
	  $(CLOCK_CASES)/clock_tree_slow.log:1 $(CLOCK_CASES)/clock_tree_fast.log:1
	! $(PYTHON) flow/clock_pending.py clock_report_tree $(CLOCK_CASES)/clock_pending_better_rows.txt \
	  $(CLOCK_CASES)/clock_tree_slow.log:1 $(CLOCK_CASES)/clock_tree_fast.log:1 > $(LOG)/clock_pending_better.txt
	cat $(LOG)/clock_pending_better.txt
	grep -q "^FAIL clock_report_tree: FAIL clk registers insertion_max: 525.2 ps, .*worse than the 520.0 ps" $(LOG)/clock_pending_better.txt
	grep -q "^FAIL clock_report_tree: FAIL clk macros early_min: 38.7 ps, .*worse than the 40.0 ps" $(LOG)/clock_pending_better.txt
	! $(PYTHON) flow/clock_pending.py clock_report_tree $(CLOCK_CASES)/clock_pending_rows.txt \
	  $(CLOCK_CASES)/clock_tree_slow.log:1 $(CLOCK_CASES)/clock_error.log:1
