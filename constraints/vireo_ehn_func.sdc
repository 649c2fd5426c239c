# ---------------------------------------------------------------------------
# vireo_ehn_func.sdc    Functional mode constraints
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 4000  [get_ports ring_clk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 25   [get_clocks clk]
set_clock_uncertainty -setup 120  [get_clocks ring_clk]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold  8    [get_clocks {clk ring_clk tck}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

set scan_shift 0
set test_mode  0

source constraints/vireo_ehn_common.sdc
