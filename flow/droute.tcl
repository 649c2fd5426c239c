# ---------------------------------------------------------------------------
# droute.tcl    Detailed routing on M1 to M7
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/groute.odb

# The router's layer range matches the global route. M1 is reached only
# through pin access, and M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -via_in_pin_bottom_layer M1 \
  -via_in_pin_top_layer M1 \
  -droute_end_iter 64 \
  -or_seed 1 \
  -output_drc $reports/droute_drc.rpt \
  -output_maze $build/droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $build/route.odb

set block [ord::get_db_block]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "droute: $open_nets signal nets without wires"
