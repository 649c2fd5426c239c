# ---------------------------------------------------------------------------
# vireo_ehn_common.sdc    Mode-independent interface and crossing constraints
# ---------------------------------------------------------------------------

# The mode file sets scan_shift and test_mode and creates the clocks first.

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

# Scan enable, also the SE pin of every clock gate. Shift mode leaves it
# free, so that its paths to the SE pins are timed there against its budget,
# with the functional paths at the shift clock beside them.
if {!$scan_shift} {
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode is bit 0 of the TAP scan-control register, held by the tester
# through the TAP, so it is fixed at its flop output. That flop has only QN.
set test_mode_flop [get_cells u_tap.test_mode*]
if {[llength $test_mode_flop] != 1} {
  error "vireo_ehn_common.sdc: expected one test-mode flop, found [llength $test_mode_flop]"
}
set test_mode_pin [get_pins -of_objects $test_mode_flop -filter "direction == output"]
if {[get_property $test_mode_pin lib_pin_name] eq "QN"} {
  set_case_analysis [expr {1 - $test_mode}] $test_mode_pin
} else {
  set_case_analysis $test_mode $test_mode_pin
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The delay-line macro has a typical view only. Its delays and its setup
# and hold checks are derated by 10 percent. A check takes -cell_check, since
# -cell_delay reaches only the delay arcs.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_period  [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set tck_period  [get_property [get_clocks tck] period]

# Ingress stream, west edge
set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 300 [get_ports s_axis_*]
set_input_delay  {*}$core_edge -min 0   [get_ports s_axis_*]

# Egress stream, east edge
set_output_delay {*}$core_edge -max 415 [get_ports m_axis_*]
set_output_delay {*}$core_edge -min 0   [get_ports m_axis_*]

# Register ring, north edge
set ring_edge   [at_mean_arrival ring_clk]
set ring_budget [expr {0.45 * $ring_period}]
set_input_delay  {*}$ring_edge -max $ring_budget [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0            [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0            [get_ports ring_out_*]

# Scan pins, timed on the core clock that shifts the chains
set scan_budget [expr {0.5 * $clk_period}]
set_input_delay  {*}$core_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_edge -min 0            [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0            [get_ports scan_out*]

# TAP pins
set tap_edge   [at_mean_arrival tck]
set tap_budget [expr {0.5 * $tck_period}]
set_input_delay  {*}$tap_edge -max $tap_budget [get_ports {tdi tms}]
set_input_delay  {*}$tap_edge -min 0           [get_ports {tdi tms}]

# trst_n is timed against tck so that recovery and removal at the TAP's
# asynchronous reset pins are checked. The TDO flop is released by the
# falling edge, so the release must arrive within the first quarter period.
set reset_budget [expr {0.25 * $tck_period}]
set_input_delay  {*}$tap_edge -max $reset_budget [get_ports trst_n]
set_input_delay  {*}$tap_edge -min 0             [get_ports trst_n]

# TDO launches on the falling edge of tck and the next device samples it on
# the rising edge, half a period later. Its budget is therefore counted from
# the falling edge, or no layout could meet it.
set_output_delay {*}$tap_edge -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_edge -clock_fall -min 0           [get_ports tdo]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Every crossing is bounded by the core period, the shortest clock period of
# any pair that it joins, and has no hold check, since its clocks have no
# phase relation. Synchronizer first stages and the held transfer registers
# are found by name. A first stage is stage_q[0] of an ehn_sync, matched as
# stage_q*0* because the netlist escapes its brackets.
set crossing_bound $clk_period

# Reset pins are asynchronous to every clock. They reach the reset
# synchronizers, and in test mode every synchronous reset through the bypass.
# Each gets a zero input delay on its own clock only so that the timer has a
# start point for the bound.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set reset_pins [get_ports {rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# TAP to core and core to TAP: the MBIST start level, and the done, fail
# and running levels, into their synchronizers.
set tap_sync_pins  [get_pins -of_objects [get_cells {u_mbist.u_sync_*stage_q*0* u_tap.u_sync_*stage_q*0*}] -filter "lib_pin_name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -to $tap_sync_pins
set_false_path -hold -to $tap_sync_pins

# Ring to core and core to ring: request and acknowledge levels into their
# synchronizers, the policy held in the ring's transfer register while the
# request is high, and the counters held in the core's snapshot register
# while the acknowledge is high. In shift mode every scan flop takes SI, so
# these paths carry no data there and keep the same bound. Timed as ordinary
# paths in shift, they missed hold by the difference between the two trees'
# insertion delays.
set ring_sync_pins [get_pins -of_objects [get_cells {u_core_regs.u_sync_*stage_q*0* u_ring_node.u_sync_*stage_q*0*}] -filter "lib_pin_name == D"]
set policy_held    [get_cells {u_ring_node.policy_xfer*}]
set counters_held  [get_cells {u_core_regs.snap_counters*}]
set_max_delay $crossing_bound -ignore_clock_latency -to $ring_sync_pins
set_false_path -hold -to $ring_sync_pins
set_max_delay $crossing_bound -ignore_clock_latency -from $policy_held -to [get_clocks clk]
set_false_path -hold -from $policy_held -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $counters_held -to [get_clocks ring_clk]
set_false_path -hold -from $counters_held -to [get_clocks ring_clk]

if {!$scan_shift} {
  # A scan lockup latch drives the SI pin of the first flop of the next
  # clock domain. The SI setup check does not depend on SE, so outside shift
  # the timer pairs the latch's clk edge with a ring_clk edge 1.5 ps later.
  # The path carries no data there and is bounded like the other crossings.
  # The latches exist only once the chains are stitched.
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
  }
}
