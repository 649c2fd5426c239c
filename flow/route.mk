# ---------------------------------------------------------------------------
# route.mk    Routing, filler, GDS and hand-off views
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: groute route eco final gds handoff signoff

groute: $(FLOW_BUILD)/groute.odb
route:  $(FLOW_BUILD)/route.odb
eco:    $(FLOW_BUILD)/eco.odb
final:  $(FLOW_BUILD)/final.odb
gds:    $(FLOW_BUILD)/final.gds

# Global routing, then repair on its parasitics at both corners. Each log
# must hold a final congestion report with no overflow.
define check_overflow
	@overflow=$$(grep -A12 "GRT-0096" $(1) | awk '/^Total/ { value = $$NF } END { print value }'); \
	  if [ -z "$$overflow" ]; then echo "groute: no congestion report in $(1)"; exit 1; fi; \
	  if [ "$$overflow" != "0" ]; then echo "groute: overflow $$overflow in $(1)"; exit 1; fi; \
	  echo "groute: no overflow in $(1)"
endef

GROUTE_REPAIR ?= timing
export GROUTE_REPAIR

$(FLOW_BUILD)/groute_raw.odb: $(call src,flow/groute.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) $(FLOW_BUILD)/repair.odb
	/usr/bin/time -f "groute %e s" $(call openroad_at,$(GROUTE_THREADS)) -log $(LOG)/groute.log flow/groute.tcl > /dev/null
	$(call check_overflow,$(LOG)/groute.log)

# The clock tree nets are routed again alone, and every other net around
# them, in two sessions (flow/clock_groute.tcl).
$(FLOW_BUILD)/groute_clock.odb: $(call src,flow/clock_groute.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) \
                                $(FLOW_BUILD)/groute_raw.odb
	CLOCK_GROUTE_STEP=trees /usr/bin/time -f "clock_groute trees %e s" \
	  $(call openroad_at,$(GROUTE_THREADS)) -log $(LOG)/clock_groute_trees.log flow/clock_groute.tcl > /dev/null
	CLOCK_GROUTE_STEP=signals /usr/bin/time -f "clock_groute signals %e s" \
	  $(call openroad_at,$(GROUTE_THREADS)) -log $(LOG)/clock_groute_signals.log flow/clock_groute.tcl > /dev/null
	$(call check_overflow,$(LOG)/clock_groute_signals.log)

$(FLOW_BUILD)/groute.odb: $(call src,flow/groute_repair.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) \
                          $(FLOW_BUILD)/groute_clock.odb
	/usr/bin/time -f "groute_repair %e s" $(call openroad_at,$(GROUTE_THREADS)) -log $(LOG)/groute_repair.log flow/groute_repair.tcl > /dev/null
	$(PYTHON) flow/check_log.py $(LOG)/groute_repair.log $(FLOW_BUILD)/reports/groute_check_setup.txt
	$(call check_overflow,$(LOG)/groute_repair.log)

# Filler, then detailed routing
DROUTE_END_ITER ?= 64
export DROUTE_END_ITER

$(FLOW_BUILD)/route.odb: $(call src,flow/droute.tcl flow/common.tcl) $(FLOW_BUILD)/groute.odb
	/usr/bin/time -f "droute %e s" $(call openroad_at,$(ROUTE_THREADS)) -log $(LOG)/droute.log flow/droute.tcl > /dev/null
	grep -E "^droute:" $(LOG)/droute.log

# Parasitics of the routed database, in a session that writes no database
$(FLOW_BUILD)/route.spef: $(call src,flow/extract.tcl flow/common.tcl) $(FLOW_BUILD)/route.odb
	/usr/bin/time -f "extract %e s" $(OPENROAD) -log $(LOG)/extract.log flow/extract.tcl > /dev/null
	grep -E "^extract:" $(LOG)/extract.log

# Timing ECO on those parasitics: threshold-voltage swaps (flow/eco.tcl)
ECO_REPAIR ?= vt
export ECO_REPAIR

# ECO_REPAIR=route runs the resizer on the routed database and routes the
# changed nets again (flow/eco_route.tcl, runs/eco_recipe.rst). It has run
# on the kit's gcd only, and costs this block about two hours at 12 threads.
ifeq ($(ECO_REPAIR),route)
$(FLOW_BUILD)/eco.odb: $(call src,flow/eco_route.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) \
                       $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef
	/usr/bin/time -f "eco_route %e s" $(OPENROAD) -log $(LOG)/eco_route.log flow/eco_route.tcl > /dev/null
	grep -E "^eco_route:" $(LOG)/eco_route.log
	grep -q "^eco_route: 0 router violations, 0 signal nets without wires" $(LOG)/eco_route.log
	ECO_STEP=extract $(OPENROAD) -log $(LOG)/eco_route_extract.log flow/eco_route.tcl > /dev/null
	ECO_STEP=report $(OPENROAD) -log $(LOG)/eco_route_report.log flow/eco_route.tcl > /dev/null
	grep -E "^eco_route:" $(LOG)/eco_route_report.log
else
# One corner a session, as sign-off times the block: candidates at the
# slow corner, the hold guard at the fast corner, the swaps, then the
# timing before and after at each corner (two sessions side by side).
# Clock rounds balance the clock tree on the routed parasitics
# (flow/eco_clock.tcl) and timing rounds repair setup and slew. The rounds
# run in the order eco_clock_1, eco_1, eco_clock_2, eco_2, eco, each from
# the last one's result: a cell moves one flavor step a round, a clock
# move is held back where the registers' setup would fall under its keep,
# which the timing round after it can restore, and a swap's gain is an
# estimate, so a branch move of one round can leave an endpoint a fraction
# of a ps short, which only a later round reaches.
ECO_RUN = $(OPENROAD) -log $(LOG)/$(1)_$(2).log flow/eco.tcl > /dev/null

define eco_round
	ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=report ECO_CORNER=slow ECO_DB=route $(call ECO_RUN,$(1),before_slow) & pid=$$!; \
	  ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=$(3) $(call ECO_RUN,$(1),$(3)); status=$$?; \
	  wait $$pid && exit $$status
	ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=report ECO_CORNER=fast ECO_DB=route $(call ECO_RUN,$(1),before_fast) & pid=$$!; \
	  ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=hold $(call ECO_RUN,$(1),hold); status=$$?; \
	  wait $$pid && exit $$status
	ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=swap $(call ECO_RUN,$(1),swap)
	ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=report ECO_CORNER=slow $(call ECO_RUN,$(1),after_slow) & pid=$$!; \
	  ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=report ECO_CORNER=fast $(call ECO_RUN,$(1),after_fast); status=$$?; \
	  wait $$pid && exit $$status
	grep -h -E "^eco:" $(LOG)/$(1)_$(3).log $(LOG)/$(1)_hold.log $(LOG)/$(1)_swap.log \
	  $(LOG)/$(1)_before_slow.log $(LOG)/$(1)_before_fast.log $(LOG)/$(1)_after_slow.log $(LOG)/$(1)_after_fast.log \
	  | grep -v "^eco: port branch"
endef

# A clock round first writes the fast corner's arrivals and delays of its
# base (clock_fast), which its slow session reads.
define eco_clock_round
	ECO_BASE=$(2) ECO_OUT=$(1).odb ECO_STEP=clock_fast $(call ECO_RUN,$(1),clock_fast)
	grep -h -E "^eco:" $(LOG)/$(1)_clock_fast.log
	$(call eco_round,$(1),$(2),clock)
endef

$(FLOW_BUILD)/eco_clock_1.odb: $(call src,flow/eco.tcl flow/eco_clock.tcl flow/eco_vt.tcl flow/common.tcl $(FUNC_SDC)) \
                               $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef
	$(call eco_clock_round,eco_clock_1,route.odb)

$(FLOW_BUILD)/eco_1.odb: $(FLOW_BUILD)/eco_clock_1.odb
	$(call eco_round,eco_1,eco_clock_1.odb,setup)

$(FLOW_BUILD)/eco_clock_2.odb: $(FLOW_BUILD)/eco_1.odb
	$(call eco_clock_round,eco_clock_2,eco_1.odb)

$(FLOW_BUILD)/eco_2.odb: $(FLOW_BUILD)/eco_clock_2.odb
	$(call eco_round,eco_2,eco_clock_2.odb,setup)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_2.odb
	$(call eco_round,eco,eco_2.odb,setup)
endif

# Final database, DEF and netlist
$(FLOW_BUILD)/final.odb: $(call src,flow/finish.tcl flow/common.tcl) $(FLOW_BUILD)/eco.odb
	/usr/bin/time -f "finish %e s" $(OPENROAD) -log $(LOG)/finish.log flow/finish.tcl > /dev/null

$(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb

# GDS from the final DEF and the cell layouts. The delay-line macro has no
# layout in the kit, so its cell is allowed to stay empty.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	cp $(TECH_LEF) $(FLOW_BUILD)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $(FLOW_BUILD)/klayout_tech.lef $(CELL_LEFS) \
	  --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz \
	  -rd design_name=vireo_ehn \
	  -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/gds.log 2>&1 || (tail -20 $(LOG)/gds.log; exit 1)

# Layout picture of the routed block for the README, drawn from the GDS
ROUTE_PICTURE ?= doc/layout.png

route_picture: $(call src,flow/route_picture.py) $(FLOW_BUILD)/final.gds
	@mkdir -p $(dir $(ROUTE_PICTURE))
	/usr/bin/time -f "route_picture %e s %M kB" $(KLAYOUT_PYTHON) flow/route_picture.py \
	  $(FLOW_BUILD)/final.gds $(ROUTE_PICTURE) --tech $(FLOW_BUILD)/klayout.lyt --lef $(CELL_LEFS)
.PHONY: route_picture

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and scan chains
# ---------------------------------------------------------------------------

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_LOG ?= $(LOG)
export HANDOFF_DIR

SDC_SOURCES     := $(call src,constraints/vireo_ehn_common.sdc) /opt/signoff/sdc.tcl
HANDOFF_CORNERS := typical fast
HANDOFF_MODES   := shift capture bist
HANDOFF_VIEWS   := $(foreach corner,slow $(HANDOFF_CORNERS),$(HANDOFF_DIR)/vireo_ehn_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vireo_ehn_$(mode).sdc) \
                   $(HANDOFF_DIR)/vireo_ehn_scan_chains.txt \
                   $(HANDOFF_DIR)/vireo_ehn.gds $(HANDOFF_DIR)/vireo_ehn.v

.PHONY: handoff_scan_case

# The slow functional session extracts the parasitics and writes the SPEF,
# the abstract and the functional SDC with its timing model. The other
# corners and modes read that SPEF, each in a session of its own.
$(HANDOFF_DIR)/vireo_ehn_slow.lib: $(call src,flow/handoff.tcl flow/common.tcl constraints/vireo_ehn_func.sdc) $(SDC_SOURCES) \
                                   $(FLOW_BUILD)/final.odb
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG)
	HANDOFF_CORNER=slow /usr/bin/time -f "handoff slow %e s" \
	  $(OPENROAD) -log $(HANDOFF_LOG)/handoff_slow.log flow/handoff.tcl > /dev/null

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vireo_ehn_$(corner).lib): $(HANDOFF_DIR)/vireo_ehn_%.lib: \
    $(call src,flow/handoff.tcl flow/common.tcl constraints/vireo_ehn_func.sdc) $(SDC_SOURCES) \
    $(HANDOFF_DIR)/vireo_ehn_slow.lib $(FAST_LIB_COPIES) $(TYPICAL_LIB_COPIES)
	HANDOFF_CORNER=$* /usr/bin/time -f "handoff $* %e s" \
	  $(OPENROAD) -log $(HANDOFF_LOG)/handoff_$*.log flow/handoff.tcl > /dev/null

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/vireo_ehn_$(mode).sdc): $(HANDOFF_DIR)/vireo_ehn_%.sdc: \
    $(call src,flow/handoff.tcl flow/common.tcl constraints/vireo_ehn_%.sdc) $(SDC_SOURCES) $(HANDOFF_DIR)/vireo_ehn_slow.lib
	HANDOFF_CORNER=slow HANDOFF_MODE=$* /usr/bin/time -f "handoff $* %e s" \
	  $(OPENROAD) -log $(HANDOFF_LOG)/handoff_$*.log flow/handoff.tcl > /dev/null

# Scan chains traced from the final database, held to the chains that the
# shift simulation reads and to the final netlist
$(HANDOFF_DIR)/vireo_ehn_scan_chains.txt: $(call src,flow/scan_chains.tcl flow/check_scan_chains.py) $(FLOW_BUILD)/final.odb \
                                          $(FLOW_BUILD)/final.v $(FLOW_BUILD)/reports/scan_chains.json
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG)
	$(OPENROAD) -log $(HANDOFF_LOG)/handoff_scan.log flow/scan_chains.tcl > /dev/null
	$(PYTHON) flow/check_scan_chains.py $@ $(FLOW_BUILD)/reports/scan_chains.json $(FLOW_BUILD)/final.v \
	  > $(HANDOFF_LOG)/check_scan_chains.txt || (cat $(HANDOFF_LOG)/check_scan_chains.txt; rm -f $@; exit 1)
	cat $(HANDOFF_LOG)/check_scan_chains.txt

# The same check on a copy that lacks the last flop of chain 5 must fail
# on that chain.
handoff_scan_case: $(HANDOFF_DIR)/vireo_ehn_scan_chains.txt
	tac $< | awk '!done && $$1 == "element" && $$2 == 5 && $$4 == "flop" { done = 1; next } { print }' | tac \
	  > $(HANDOFF_LOG)/scan_chains_short.txt
	! $(PYTHON) flow/check_scan_chains.py $(HANDOFF_LOG)/scan_chains_short.txt $(FLOW_BUILD)/reports/scan_chains.json \
	  $(FLOW_BUILD)/final.v > $(HANDOFF_LOG)/check_scan_chains_short.txt
	grep "^FAIL chain 5:" $(HANDOFF_LOG)/check_scan_chains_short.txt

$(HANDOFF_DIR)/vireo_ehn.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vireo_ehn.v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS) handoff_scan_case
	ls -l $(HANDOFF_DIR)

# ---------------------------------------------------------------------------
# Full sign-off and the project's own checks on the final netlist
# ---------------------------------------------------------------------------

# Every check runs even when an earlier one fails, and the target fails if
# any did. SIGNOFF OPEN (every miss listed in signoff/pending) exits 0.
# SIGNOFF_RELEASE=1 makes the sign-off run a release run (--release: the
# release bars, under which a listed sign-off item fails too), so that one
# run of sign-off serves make signoff and the release. The project's own
# checks run beside the sign-off run, which reads the build folder in place
# and writes only to build/signoff/full; its verdict is printed when it
# ends.
SIGNOFF_RELEASE ?=
SIGNOFF_FLAGS   := $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

signoff: $(FLOW_BUILD)/final.gds handoff
	@mkdir -p build/signoff; status=0; \
	echo "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full (log build/signoff/full.log)"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full > build/signoff/full.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) -k four_state gate_bench tap_mbist SIM_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) scan_shift SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) scan_shift_qdelay SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) -k check_floorplan slvt check_scan || status=1; \
	$(MAKE) -k clock_report_tree clock_report_route || status=1; \
	wait $$signoff_pid || status=1; \
	echo "signoff run $(SIGNOFF_FLAGS) ended:"; \
	grep -E "^(PASS|FAIL|SIGNOFF)" build/signoff/full.log || status=1; \
	exit $$status
