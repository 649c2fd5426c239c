# ---------------------------------------------------------------------------
# stages.mk    One rule for each stage of the flow
# ---------------------------------------------------------------------------

PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD     := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
LOG          := $(FLOW_BUILD)/logs

# Run-time copies of the zipped Liberty files, for ABC
LIB_GROUPS := AO INVBUF OA SIMPLE
LIB_VTS    := LVT RVT SLVT
LIB_COPIES := $(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),\
                $(patsubst %.lib.gz,$(FLOW_BUILD)/lib/%.lib,$(notdir $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
                $(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(FLOW_BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_BUILD)/lib/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis
$(FLOW_BUILD)/synth.v: $(call src,flow/synth.tcl $(RTL_FILES)) $(LIB_COPIES)
	@mkdir -p $(LOG)
	/usr/bin/time -f "synth %e s" yosys -c flow/synth.tcl -l $(LOG)/synth.log > /dev/null
	$(PYTHON) flow/count_cells.py $(FLOW_BUILD)/reports/synth_stat.txt > $(FLOW_BUILD)/reports/cells_by_unit.txt
	cat $(FLOW_BUILD)/reports/cells_by_unit.txt

# Scan flop swap
$(FLOW_BUILD)/scan.odb: $(call src,flow/scan_swap.tcl flow/common.tcl) $(FLOW_BUILD)/synth.v
	/usr/bin/time -f "scan %e s" $(OPENROAD) -log $(LOG)/scan.log flow/scan_swap.tcl > /dev/null

# Floorplan, pins and macros
$(FLOW_BUILD)/floorplan.odb: $(call src,flow/floorplan.tcl flow/common.tcl) $(FLOW_BUILD)/scan.odb
	/usr/bin/time -f "floorplan %e s" $(OPENROAD) -log $(LOG)/floorplan.log flow/floorplan.tcl > /dev/null

# Power grid
$(FLOW_BUILD)/pdn.odb: $(call src,flow/pdn.tcl flow/common.tcl) $(FLOW_BUILD)/floorplan.odb
	/usr/bin/time -f "pdn %e s" $(OPENROAD) -log $(LOG)/pdn.log flow/pdn.tcl > /dev/null

# Global placement
$(FLOW_BUILD)/place.odb: $(call src,flow/place.tcl flow/common.tcl $(FUNC_SDC)) $(FLOW_BUILD)/pdn.odb
	/usr/bin/time -f "place %e s" $(call openroad_at,$(PLACE_THREADS)) -log $(LOG)/place.log flow/place.tcl > /dev/null

# Estimated wire density of the global placement
$(FLOW_BUILD)/reports/place_wire_density.txt: $(call src,flow/wire_density.tcl flow/common.tcl) $(FLOW_BUILD)/place.odb
	DENSITY_DB=$(FLOW_BUILD)/place.odb DENSITY_OUT=$@ $(OPENROAD) -log $(LOG)/wire_density.log flow/wire_density.tcl > /dev/null
	cat $@

# Legalized placement
$(FLOW_BUILD)/legal.odb: $(call src,flow/legalize.tcl flow/clone_gates.tcl flow/common.tcl flow/rc_estimate.tcl $(FUNC_SDC)) $(FLOW_BUILD)/place.odb
	/usr/bin/time -f "legalize %e s" $(call openroad_at,$(PLACE_THREADS)) -log $(LOG)/legalize.log flow/legalize.tcl > /dev/null
	$(PYTHON) flow/check_log.py $(LOG)/legalize.log $(FLOW_BUILD)/reports/legal_check_setup.txt

# Workload activity from the RTL bench, named by the netlist's registers
$(FLOW_BUILD)/workload.vcd: $(call src,flow/activity.py design.json $(RTL_FILES) tb/vireo_ehn_tb.sv \
                              models/fakeregfile_64x64.sv $(wildcard tests/cases/workload.*)) $(FLOW_BUILD)/synth.v
	/usr/bin/time -f "activity %e s" $(PYTHON) flow/activity.py > $(LOG)/activity.log
	cat $(LOG)/activity.log

# Static IR estimate at the first placement
$(FLOW_BUILD)/reports/ir.txt: $(call src,flow/ir.tcl flow/common.tcl $(FUNC_SDC)) $(FLOW_BUILD)/legal.odb $(FLOW_BUILD)/workload.vcd
	/usr/bin/time -f "ir %e s" $(OPENROAD) -log $(LOG)/ir.log flow/ir.tcl > /dev/null
	grep -E "^ir:|Net |Supply voltage|Worstcase voltage|Average|Worstcase IR|Percentage drop|Total power" $(LOG)/ir.log > $@
	cat $@
	cmp $(FLOW_BUILD)/reports/power_sources.toml signoff/vireo_ehn.power.toml || \
	  (echo "ir: signoff/vireo_ehn.power.toml does not match this placement's bumps"; exit 1)

# Floorplan targets. flow/floorplan_pending.py decides: a miss passes only
# while signoff/pending lists its item with a figure no better than the
# measured one, as sign-off treats its own rows.
FLOORPLAN_PENDING ?= signoff/pending

$(FLOW_BUILD)/reports/check_floorplan.txt: $(call src,flow/check_floorplan.tcl flow/floorplan_pending.py flow/common.tcl) \
    $(FLOW_BUILD)/legal.odb
	$(OPENROAD) -log $(LOG)/check_floorplan.log flow/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(LOG)/check_floorplan.log; \
	  $(PYTHON) flow/floorplan_pending.py $(LOG)/check_floorplan.log:$$status $(FLOORPLAN_PENDING)
	grep -E "^(PASS|FAIL|check_floorplan)" $(LOG)/check_floorplan.log > $@

# The decision on committed log lines (tests/cases/floorplan_*): a
# utilization miss passes with a row of its figure, and fails without a row,
# with a row of a better figure, with a row for an item that passes, and on
# a log whose check stopped before its closing count.
FLOORPLAN_CASES := tests/cases

.PHONY: floorplan_pending_case

floorplan_pending_case:
	@mkdir -p $(LOG)
	$(PYTHON) flow/floorplan_pending.py $(FLOORPLAN_CASES)/floorplan_miss.log:1 $(FLOORPLAN_CASES)/floorplan_rows.txt
	! $(PYTHON) flow/floorplan_pending.py $(FLOORPLAN_CASES)/floorplan_miss.log:1 /dev/null
	! $(PYTHON) flow/floorplan_pending.py $(FLOORPLAN_CASES)/floorplan_miss.log:1 \
	  $(FLOORPLAN_CASES)/floorplan_better_row.txt > $(LOG)/floorplan_pending_better.txt
	cat $(LOG)/floorplan_pending_better.txt
	grep -q "^FAIL check_floorplan: FAIL utilization: 51.3 percent.*worse than the figure 51.1" $(LOG)/floorplan_pending_better.txt
	! $(PYTHON) flow/floorplan_pending.py $(FLOORPLAN_CASES)/floorplan_miss.log:1 $(FLOORPLAN_CASES)/floorplan_passing_row.txt
	! $(PYTHON) flow/floorplan_pending.py $(FLOORPLAN_CASES)/floorplan_stopped.log:1 $(FLOORPLAN_CASES)/floorplan_rows.txt

# SLVT share of the placed cells
$(FLOW_BUILD)/reports/slvt.txt: $(call src,flow/count_slvt.tcl flow/common.tcl) $(FLOW_BUILD)/legal.odb
	$(OPENROAD) -log $(LOG)/count_slvt.log flow/count_slvt.tcl > /dev/null

# Layout picture of the legal placement, committed as doc/placement.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_BUILD)/picture_boxes.txt: $(call src,flow/picture.tcl flow/common.tcl) $(FLOW_BUILD)/legal.odb
	$(OPENROAD) -log $(LOG)/picture.log flow/picture.tcl > /dev/null

picture: $(FLOW_BUILD)/picture_boxes.txt
	$(KLAYOUT_PYTHON) flow/picture.py $< doc/placement.png
.PHONY: picture
