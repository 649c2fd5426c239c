# ---------------------------------------------------------------------------
# place.tcl    Global placement and first timing
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/pdn.odb
read_sdc $sdc_func
source $platform/setRC.tcl

# The platform's clock wire is 51 ohm/um; the tree will run on M5 at 19
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock M4-M7

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Placement density sits above the 46 percent utilization, so the gather
# band can spread while the parse logic stays compact west of the macros.
global_placement \
  -density 0.60 \
  -pad_left 1 \
  -pad_right 1 \
  -routability_driven

write_db $build/place.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_tns > $reports/place_summary.txt
report_wns >> $reports/place_summary.txt
report_worst_slack -max >> $reports/place_summary.txt
report_worst_slack -min >> $reports/place_summary.txt
check_setup -verbose > $reports/place_check_setup.txt
