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

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Placement, the tree and routing can give another result at another thread
# count, so those stages run at the counts that built the present layout.
PLACE_THREADS  ?= 8
TREE_THREADS   ?= 8
GROUTE_THREADS ?= 8
ROUTE_THREADS  ?= 12

openroad_at = openroad -no_init -no_splash -threads $(1) -exit

# ---------------------------------------------------------------------------
# Content stamps of the committed inputs
# ---------------------------------------------------------------------------

# A stage depends on the stamps of the committed files that it reads, not on
# the files, so that a fresh checkout of the same content (new file dates)
# does not rebuild a kept build folder. A stamp holds the file's SHA-256 and
# is rewritten, with a new date, only when the content changes. A new stamp
# takes the file's own date, so that outputs already built from that file
# stay current.
STAMPS := $(FLOW_BUILD)/stamps
src     = $(addprefix $(STAMPS)/,$(1))

$(STAMPS)/%: %
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $< | cut -d ' ' -f 1); \
	if [ ! -f $@ ]; then echo $$sum > $@; touch -r $< $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; echo "stamp: $< changed"; fi

.PRECIOUS: $(STAMPS)/%

# Constraints that the flow stages read
FUNC_SDC := constraints/vireo_ehn_func.sdc constraints/vireo_ehn_common.sdc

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
include flow/back.mk
include flow/route.mk
include flow/clock.mk
include flow/digest.mk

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
	diff -r -x '*.pyc' -x 'scan_*' -x 'clock_*' -x 'floorplan_*' build/cases tests/cases

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/legal.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/legal.odb --out build/signoff/early

ci: model function legalize check_floorplan slvt early four_state scan_case check_scan tap_mbist_rtl tap_mbist_read_held \
    bench_snap_copy_inverted clock_pending_case floorplan_pending_case

# ---------------------------------------------------------------------------
# Netlist simulations
# ---------------------------------------------------------------------------

SIM_NETLIST  ?= $(FLOW_BUILD)/synth.v
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS  ?= $(FLOW_BUILD)/reports/scan_chains.json
SCAN_CASE    := tests/cases/scan_pair.v --top scan_pair --expect-chains 2 \
                --source rtl/ehn_tap.sv --source rtl/ehn_sync.sv

.PHONY: four_state gate_bench scan_shift scan_shift_qdelay scan_case tap_mbist

four_state: $(SIM_NETLIST)
	$(PYTHON) sim/four_state.py $(SIM_NETLIST)

gate_bench: $(SIM_NETLIST)
	$(PYTHON) sim/gate_bench.py $(SIM_NETLIST)

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) sim/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# The same shift with 100 ps on every flip-flop and latch output. The kit's
# models have no delay, and on the routed netlist a register clocked through
# more tree buffers than the one before it on its chain can take that
# register's new value in the same time step; this run separates such races
# from a wrong chain. scan_shift itself stays as it is.
scan_shift_qdelay: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) sim/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --q-delay-ns 0.1 --work build/sim/scan_shift_qdelay

# The small two-chain case passes, and the same case with two cells listed
# out of order must fail.
scan_case:
	$(PYTHON) sim/scan_shift.py $(SCAN_CASE) --chains tests/cases/scan_pair.json --work build/sim/scan_pair
	! $(PYTHON) sim/scan_shift.py $(SCAN_CASE) --chains tests/cases/scan_pair_swapped.json --work build/sim/scan_pair_swapped

# BYPASS, IDCODE and BIST runs, with a stuck cell planted in macros 6 and 9,
# and two runs on the status crossing with the cell in macro 6: chained runs
# with tck restarted across the end of the first, and captures on the tck
# edges after a core reset. The same build must then fail a run that plants
# the cell in macro 6 and expects macro 5, on the status read.
TAP_MBIST_WORK := build/sim/tap_mbist

tap_mbist: $(SIM_NETLIST)
	$(PYTHON) sim/tap_mbist.py $(SIM_NETLIST) --work $(TAP_MBIST_WORK)
	! $(PYTHON) sim/tap_mbist.py $(SIM_NETLIST) --work $(TAP_MBIST_WORK) --reuse --runs mbist_expect_miss
	grep -q "^ERROR .*MBIST_STATUS 0001000000011: .*fail macros 0000100000" $(TAP_MBIST_WORK)/mbist_expect_miss_start_1.log

# The same runs on the RTL. A copy of the RTL with the BIST read enable held
# at 1 must then fail its BIST runs, with a non-zero count of cycles in which
# a macro reads and writes one address.
TAP_MBIST_RTL_WORK  := build/sim/tap_mbist_rtl
TAP_MBIST_READ_WORK := build/sim/tap_mbist_read_held

.PHONY: tap_mbist_rtl tap_mbist_read_held

tap_mbist_rtl:
	$(PYTHON) sim/tap_mbist.py --rtl rtl --work $(TAP_MBIST_RTL_WORK)

tap_mbist_read_held:
	rm -rf $(TAP_MBIST_READ_WORK)/rtl
	mkdir -p $(TAP_MBIST_READ_WORK)
	cp -r rtl $(TAP_MBIST_READ_WORK)/rtl
	sed -i -e "s/^      bist_ren <= 1'b0;$$/      bist_ren <= 1'b1;/" \
	  -e "s/^      bist_ren <= issue & op_read;$$/      bist_ren <= 1'b1;/" $(TAP_MBIST_READ_WORK)/rtl/ehn_mbist.sv
	test $$(grep -c "^      bist_ren <= 1'b1;$$" $(TAP_MBIST_READ_WORK)/rtl/ehn_mbist.sv) -eq 2
	$(PYTHON) sim/tap_mbist.py --rtl $(TAP_MBIST_READ_WORK)/rtl --work $(TAP_MBIST_READ_WORK)/sim --runs mbist_pass > $(TAP_MBIST_READ_WORK)/tap_mbist.out; \
	  status=$$?; cat $(TAP_MBIST_READ_WORK)/tap_mbist.out; test $$status -eq 1
	grep -q "^FAIL same address: [1-9][0-9]* read-and-write cycles on one address in 3 BIST runs" $(TAP_MBIST_READ_WORK)/tap_mbist.out

# The bench's ring reset run on a copy of the RTL whose ring node loads its
# snapshot registers in every cycle but the copy cycle: after a ring reset
# they then read the core's last snapshot, not 0, and the run must fail on
# those reads. sign-off's bench runs the same test on the RTL, where it passes.
BENCH_SNAP_WORK := build/sim/bench_snap_copy_inverted

.PHONY: bench_snap_copy_inverted

bench_snap_copy_inverted:
	rm -rf $(BENCH_SNAP_WORK)/rtl
	mkdir -p $(BENCH_SNAP_WORK)
	cp -r rtl $(BENCH_SNAP_WORK)/rtl
	sed -i -e "s/^    end else if (snap_copy) begin$$/    end else if (!(snap_copy)) begin/" $(BENCH_SNAP_WORK)/rtl/ehn_ring_node.sv
	test $$(grep -c "^    end else if (!(snap_copy)) begin$$" $(BENCH_SNAP_WORK)/rtl/ehn_ring_node.sv) -eq 1
	$(PYTHON) sim/rtl_bench.py --rtl $(BENCH_SNAP_WORK)/rtl --work $(BENCH_SNAP_WORK)/sim --runs reset_ring > $(BENCH_SNAP_WORK)/rtl_bench.out; \
	  status=$$?; cat $(BENCH_SNAP_WORK)/rtl_bench.out; test $$status -eq 1
	grep -q "^FAIL rtl_bench +test=reset_ring" $(BENCH_SNAP_WORK)/rtl_bench.out
	grep -q "ring read 10: status 0 data [0-9a-f]*[1-9a-f][0-9a-f]*, expected status 0 data 00000000" $(BENCH_SNAP_WORK)/rtl_bench.out

# ---------------------------------------------------------------------------
# Mutant proofs
# ---------------------------------------------------------------------------

# A mutant is proved equal to the RTL at every output of its scope, or a
# rule bounds the cycles in which its edit takes effect, from the zero
# state. The same flow must report an observable mutant and a broken rule.
MUTANT_WORK := build/mutants/proof

.PHONY: mutant_proofs

mutant_proofs:
	$(PYTHON) formal/prove_mutant.py look_position --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py walk_no_chunk --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py cut_short --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py bist_read --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py walk_shadow --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py walk_reason --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py walk_checker --work $(MUTANT_WORK)
	$(PYTHON) formal/prove_mutant.py bad_emit --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_walk_no_chunk --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_cut_short --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_walk_shadow --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_walk_reason --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_walk_checker --work $(MUTANT_WORK); test $$? -eq 1
	$(PYTHON) formal/prove_mutant.py bad_bist_read --work $(MUTANT_WORK); test $$? -eq 1
