# ---------------------------------------------------------------------------
# vireo_ehn_shift.sdc    Scan shift mode constraints
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives clk and ring_clk from one 100 MHz clock, so the two are
# timed together and chains may cross between them behind lockup latches.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 300  [get_clocks {clk ring_clk}]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold  8    [get_clocks {clk ring_clk tck}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set scan_shift 1
set test_mode  1

source constraints/vireo_ehn_common.sdc
