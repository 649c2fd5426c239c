# ---------------------------------------------------------------------------
# Makefile    Vireo-EHN build from RTL to placed database
# ---------------------------------------------------------------------------

export NUM_THREADS     ?= 4
export FLOW_HOME       ?= /opt/orfs/flow
export FLOW_BUILD      ?= build/flow
export CLOCK_PERIOD_PS ?= 833
export VERILOG_DEFINES ?=
export RTL_FILES       ?= rtl/ehn_pkg.sv $(filter-out rtl/ehn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PYTHON ?= python3

.PHONY: synth scan floorplan pdn place legalize ir check_floorplan slvt clean_flow \
        model vectors function early ci

synth:           $(FLOW_BUILD)/synth.v
scan:            $(FLOW_BUILD)/scan.odb
floorplan:       $(FLOW_BUILD)/floorplan.odb
pdn:             $(FLOW_BUILD)/pdn.odb
place:           $(FLOW_BUILD)/place.odb
legalize:        $(FLOW_BUILD)/legal.odb
ir:              $(FLOW_BUILD)/reports/ir.txt
check_floorplan: $(FLOW_BUILD)/reports/check_floorplan.txt
slvt:            $(FLOW_BUILD)/reports/slvt.txt

include flow/stages.mk

clean_flow:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Verification and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/vireo_ehn.toml

# Reference model self-check, and the committed vectors against a fresh run
model:
	$(PYTHON) model/test_model.py
	rm -rf build/cases
	$(PYTHON) model/gen_vectors.py --out build/cases
	diff -r -x '*.pyc' build/cases tests/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/legal.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/legal.odb --out build/signoff/early

ci: model function legalize check_floorplan slvt early
