# ---------------------------------------------------------------------------
# legalize.tcl    Electrical repair, legal placement and placed timing
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
source flow/rc_estimate.tcl
set_routing_layers -signal $signal_layers -clock M4-M7

# ---------------------------------------------------------------------------
# Clock gates by region
# ---------------------------------------------------------------------------

source flow/clone_gates.tcl

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Port buffers keep the pins' loads off the internal nets, and repair_design
# buffers the long select and enable nets (scan_en, BIST data, rotation
# amount) that the placer leaves unbuffered.
# The mode's case analysis holds scan_en constant, and buffer_ports and
# repair_design skip a constant net, so it is lifted while scan_en gets its
# port buffer and the 27,000-pin scan-enable net its buffer tree.
# BUFx16f and BUFx24 are kept out of this repair, which with them filled the
# core over the floorplan's window (51.3 percent). Without them and with
# BUFx2 port buffers the repair adds 312 um2 less (run legal_w), and the
# setup repair below and after the tree can still size up to them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_dont_use {BUFx16f_* BUFx24_*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {BUFx16f_* BUFx24_*}
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement

# ---------------------------------------------------------------------------
# Setup repair at the slow corner
# ---------------------------------------------------------------------------

# The mapped netlist has weak drivers on the lanes' loop paths; sizing and
# buffering them here judges the placement on the timing it can reach. The
# passes and the share of endpoints are bounded to keep the stage short.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 4
detailed_placement
check_placement -verbose

# Repair buffers are added after the grid, so their supply pins are joined
# to VDD and VSS here.
global_connect

write_db $build/legal.odb

# ---------------------------------------------------------------------------
# Placed timing at the slow corner, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area > $reports/legal_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/legal_electrical.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/legal_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/legal_hold.txt
report_tns > $reports/legal_summary.txt
report_wns >> $reports/legal_summary.txt
report_worst_slack -max >> $reports/legal_summary.txt
report_worst_slack -min >> $reports/legal_summary.txt
check_setup -verbose > $reports/legal_check_setup.txt
