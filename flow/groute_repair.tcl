# ---------------------------------------------------------------------------
# groute_repair.tcl    Repair on global-route parasitics, both corners
# ---------------------------------------------------------------------------

# GROUTE_REPAIR selects how far the repair goes: "timing" (the default)
# mends slew and capacitance, then setup and hold; "design" mends slew and
# capacitance only, so that detailed routing can start on a database whose
# timing is still to be mended by the ECO stage on the routed database.
#
# The incremental routes of this session see only the nets that the repair
# changed, not the routes stored in the database, so their congestion
# report counts those nets alone.

set flow_corners {slow fast}
source flow/common.tcl

set repair_level timing
if {[info exists ::env(GROUTE_REPAIR)] && $::env(GROUTE_REPAIR) ne ""} {
  set repair_level $::env(GROUTE_REPAIR)
}
if {$repair_level ni {design timing}} {
  puts "groute_repair: unknown GROUTE_REPAIR $repair_level"
  exit 1
}

read_db $build/groute_clock.odb
source $platform/setRC.tcl
source flow/rc_estimate.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# buffer_ports at legal placement leaves out a port whose net is constant
# under the SDC's case analysis: the 12 scan_out ports, driven by the
# scan-out AND gates that test_mode holds at 0 in func mode. Each signal
# port whose net reaches anything but one buffer gets one here, placed at
# the port's x and the driver's y; the clock ports have their own trees.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1
        && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    lappend found $bterm
  }
  return $found
}

# The buffers are made in the database, since insert_buffer stops with a
# floating-point exception in the legalizer (Opendp::pointOffMacro) when
# no detailed placement has run in the session. They are placed with the
# design repair below: a global-route session of their own ahead of it
# left the resizer's routes incomplete (RSZ-0074 in repair_design).
proc insert_port_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set count 0
  foreach bterm [unbuffered_ports] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [llength [$net getITerms]] != 1} {
      puts "groute_repair: port [$bterm getName] is unbuffered and not a single-driver output"
      exit 1
    }
    set driver_pin [lindex [$net getITerms] 0]
    set driver [$driver_pin getInst]
    set box [$bterm getBBox]
    set name port_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $driver_pin disconnect
    $driver_pin connect $buffer_net
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [lindex [$driver getLocation] 1]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "groute_repair: $count port buffers inserted"
}

# Scan-enable nets whose far SE pins the estimate puts over the limit less
# the gap that routing adds are split in two: the loads on the far side of
# the bounding box's median, across its longer side, move to a new buffer
# at their centre. These nets carry 40 to 90 loads each. On the
# extraction of route_192j the worst slew of the 432 scan-enable nets came
# out a median 41 ps and at most 130 ps above this estimate, so the limit
# is 320 ps less 130 ps and a 10 ps margin. Slews are in ps.
proc scan_enable_nets_over {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr loads
      }
    }
    if {$loads < 16} continue
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      lappend found $net
    }
  }
  return $found
}

proc split_net {net master index} {
  set block [ord::get_db_block]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq {}} {
    return 0
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    set location [[$iterm getInst] getLocation]
    lappend xs [lindex $location 0]
    lappend ys [lindex $location 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set median [lindex [expr {$axis == 0 ? $xs : $ys}] [expr {[llength $loads] / 2}]]
  set driver_side [expr {[lindex [[$driver getInst] getLocation] $axis] >= $median}]

  set moved {}
  foreach iterm $loads {
    if {([lindex [[$iterm getInst] getLocation] $axis] >= $median) != $driver_side} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }
  set x 0
  set y 0
  foreach iterm $moved {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set name scan_enable_split_$index
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  return [llength $moved]
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

# The parasitics are estimated before the SDC is read, as sign-off reads
# the extraction first: the SDC's port budgets count from the register
# whose clock arrival is nearest the mean, found when it is read. Read
# before any parasitics, it found another register than sign-off did, and
# the ECO stage, so ordered, read a scan_in path at +6.0 ps that sign-off
# read at -16.0 ps (run signoff_k).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
report_worst_slack -max > $reports/groute_raw_summary.txt
report_worst_slack -min >> $reports/groute_raw_summary.txt

# The corrected estimate still reads global-route paths 26 ps faster on
# average than extraction (runs/rc_estimate.rst), which is the setup margin
# here, with room for the slew that routing adds. Hold reads 23 ps better
# where the clock nets' own routes differ, but a hold margin of 35 ps left
# 31,511 endpoints to repair, nearly every scan shift path, and the repair
# had not ended after 30 minutes (run groute_192j), so hold keeps 15 ps.
#
# The case analysis holds scan_en and test_mode constant, and repair_design
# leaves a constant net alone, so the scan-enable and test-mode trees kept
# the buffering of legal placement and the tree stage; sign-off times them
# in shift mode, where routing took their far pins to 340 ps (run
# signoff_k). Both cases are lifted for this repair and set again after it,
# as the SDC sets them.
#
# The slew margin is 30 percent. In run route_192q one select net of ten
# loads over 110 um, already driven by an SLVT buffer, read 235 ps here and
# 328 ps after routing, which no flavor swap of the ECO can take back.
set test_mode_pin [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
if {[llength $test_mode_pin] != 1} {
  puts "groute_repair: expected one test-mode flop output, found [llength $test_mode_pin]"
  exit 1
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode_pin
repair_design -slew_margin 30 -cap_margin 10
set scan_enable_limit 180
set split_nets [scan_enable_nets_over $scan_enable_limit]
set_case_analysis 0 [get_ports scan_en]
if {[get_property $test_mode_pin lib_pin_name] eq "QN"} {
  set_case_analysis 1 $test_mode_pin
} else {
  set_case_analysis 0 $test_mode_pin
}
global_route -start_incremental
insert_port_buffers
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set split_index 0
set split_loads 0
foreach net $split_nets {
  incr split_loads [split_net $net $split_master $split_index]
  incr split_index
}
puts "groute_repair: [llength $split_nets] scan-enable nets over $scan_enable_limit ps split, $split_loads loads moved"
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/groute_congestion_design.rpt
set left [llength [unbuffered_ports]]
if {$left != 0} {
  puts "groute_repair: $left signal ports still unbuffered"
  exit 1
}

if {$repair_level eq "timing"} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 25 -repair_tns 50 -max_passes 6
  # Hold repair may not cost setup. Allowed to, it put four 85 to 140 ps
  # hold buffers on one option-scanner path and took setup from -67.5 to
  # -271.6 ps on the placement of the gather band.
  repair_timing -hold -hold_margin 15

  # Sign-off times scan_en in shift, with the same input delays against the
  # same clock trees. Its short branches by the port missed hold there
  # against late register clocks (-28.8 ps at FF after the tree of run
  # back_192s, 47 pins under 15 ps). With its case lifted, hold repair pads
  # those branches. The setup that this session reads on scan_en is not the
  # shift mode's (416.5 ps of budget against 5.0 ns), hence the flag.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 15 -allow_setup_violations
  report_checks -path_delay min -from [get_ports scan_en] -format end -group_path_count 5 > $reports/groute_scan_enable_hold.txt

  # Nets over the slew repair's target remain after timing repair; whether
  # the first repair left them or timing repair made them is not traced.
  # In run route_192v two ten-load nets, one driven by a BUFx6f SLVT of
  # synthesis with its loads over 70 x 90 um, read 281 and 234 ps here and
  # 357 and 334 ps routed, over the 320 ps limit at SS. A second slew
  # repair, with the same margins and both cases lifted as for the first,
  # buffers them here: on the global route of groute_192v, a trial of this
  # repair with the cases set found 6 nets and inserted 8 buffers, and
  # those far pins then read 143 and 87 ps.
  unset_case_analysis $test_mode_pin
  repair_design -slew_margin 30 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  if {[get_property $test_mode_pin lib_pin_name] eq "QN"} {
    set_case_analysis 1 $test_mode_pin
  } else {
    set_case_analysis 0 $test_mode_pin
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose -congestion_report_file $reports/groute_congestion_timing.rpt
}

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
unset_case_analysis [get_ports scan_en]
unset_case_analysis $test_mode_pin
report_check_types -max_slew -max_capacitance -violators > $reports/groute_electrical_test.txt
report_design_area > $reports/groute_area.txt
check_setup -verbose > $reports/groute_check_setup.txt
