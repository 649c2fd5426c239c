# ---------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed database, both corners
# ---------------------------------------------------------------------------

# Timing ECO on extracted parasitics of the routed database, at both
# corners. The parasitics come from flow/extract.tcl, run in a session of its
# own: extract_parasitics drops the router's wire patches (minimum area and
# the like) from the database that it works on, so no database is written in
# a session that extracts.
#
# ECO_REPAIR=vt swaps cells between threshold-voltage flavors
# (flow/eco_vt.tcl): faster on paths that miss setup, slower on paths that
# miss hold. No wire changes, so the parasitics stay valid and the database
# needs no new routing. ECO_REPAIR=none writes the routed database unchanged,
# with the timing reports.
#
# The resizer's repair_timing is not used on the routed database. With the
# global routes loaded from the database (global_route -start_incremental)
# it stops with RSZ-0074, a global-route tree that reaches one of a net's
# two pins; it did so on this block after a full global route too. With
# extracted parasitics alone and no global routes it crashed (signal 11).
# The last two were seen on the kit's small example design (gcd).

set flow_corners {slow fast}
source flow/common.tcl
source flow/eco_vt.tcl

set eco_level vt
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  set eco_level $::env(ECO_REPAIR)
}
if {$eco_level ni {none vt}} {
  puts "eco: unknown ECO_REPAIR $eco_level"
  exit 1
}

# Margins in ps: the setup swaps aim at eco_setup_margin and leave alone a
# cell through which hold has less than eco_hold_guard; the hold swaps aim
# at eco_hold_margin and leave alone a cell through which setup has less
# than eco_setup_guard.
set eco_setup_margin 0
set eco_hold_margin  2
set eco_hold_guard   15
set eco_setup_guard  20
set eco_passes       8
set eco_paths        5000

# ECO_STEP=report times the written ECO database in a new session. Within
# the session that swaps, the worst slack read after replace_cell did not
# agree with the path reports (-1,007.5 against -194.4 ps on the frozen
# RTL), so the figures after the swaps come from a session of their own.
set eco_step swap
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne ""} {
  set eco_step $::env(ECO_STEP)
}

if {$eco_step eq "report"} {
  read_db $build/eco.odb
} else {
  read_db $build/route.odb
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}

proc timing_reports {tag} {
  global reports
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 > $reports/eco_${tag}_setup_$corner.txt
    report_checks -scenes $corner -path_delay min -group_path_count 5 > $reports/eco_${tag}_hold_$corner.txt
  }
  set out [open $reports/eco_${tag}_summary.txt w]
  puts $out "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
  puts $out "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
  puts $out "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
  puts $out "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]]"
  close $out
  puts "eco: $tag [exec cat $reports/eco_${tag}_summary.txt]"
}

if {$eco_step eq "report"} {
  timing_reports after
  exit 0
}

timing_reports before
if {$eco_level eq "none"} {
  write_db $build/eco.odb
  exit 0
}

# Masters of every cell before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set setup_swaps [eco_vt_passes setup $eco_setup_margin $eco_hold_guard $eco_passes $eco_paths]
set hold_swaps  [eco_vt_passes hold $eco_hold_margin $eco_setup_guard $eco_passes $eco_paths]

# Every change is a master of the same outline at the same place
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: cell $name was added"
    exit 1
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco: $setup_swaps setup swaps, $hold_swaps hold swaps, $changed cells changed flavor"

# SLVT share of the standard cells, as flow/count_slvt.tcl counts it
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]
      || [string match "FILLER*" [$master getName]]
      || [string match "DECAP*" [$master getName]]} continue
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
puts [format "eco: SLVT %d of %d cells, %.1f percent" $slvt $total [expr {100.0 * $slvt / $total}]]
check_placement
write_db $build/eco.odb
timing_reports swap_session
