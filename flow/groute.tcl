# ---------------------------------------------------------------------------
# groute.tcl    Global routing and repair on routed estimates
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common.tcl

read_db $build/repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

# Signals stop at M7 and clocks start at M4. M2 and M3 carry most of the
# pin access, so they keep more spare capacity than the upper layers. At
# 0.45 and 0.35 on M2 and M3 the router had not removed its overflow after
# 27 extra passes. At 0.25 on M2 and M3 and 0.15 above, five passes left
# 34 overflowing edges, at the egress window's edge beside the macros.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports/groute_congestion.rpt \
  -allow_congestion \
  -verbose
write_db $build/groute_raw.odb

# ---------------------------------------------------------------------------
# Repair on global-route parasitics, both corners
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_summary.txt
report_worst_slack -min >> $reports/groute_summary.txt

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 6
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/groute_congestion_timing.rpt

write_db $build/groute.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 > $reports/groute_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 > $reports/groute_hold_$corner.txt
}
report_tns > $reports/groute_summary.txt
report_worst_slack -max >> $reports/groute_summary.txt
report_worst_slack -min >> $reports/groute_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area > $reports/groute_area.txt
check_setup -verbose > $reports/groute_check_setup.txt
