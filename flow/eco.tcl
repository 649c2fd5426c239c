# ---------------------------------------------------------------------------
# eco.tcl    Timing and slew ECO on the routed database
# ---------------------------------------------------------------------------

# Threshold-voltage swaps on the extracted parasitics of the routed
# database (flow/eco_vt.tcl). A swap changes no wire, so the parasitics stay
# valid and the database needs no new routing. The parasitics come from
# flow/extract.tcl, run in a session of its own: extract_parasitics drops
# the router's wire patches (minimum area and the like) from the database
# that it works on.
#
# The stage runs in sessions of one corner each, as sign-off times the
# block; with both corners in one session the port budgets, which follow
# the registers' mean clock arrival, were taken from another reference
# register than sign-off's, and the ECO missed two scan_in paths that
# sign-off failed.
#
#   ECO_STEP=clock_fast, ECO_STEP=clock
#                    fast, then slow corner: clock balance by flavor
#                    (flow/eco_clock.tcl); writes the candidate swaps
#   ECO_STEP=setup   slow corner: endpoints under the setup margin and pins
#                    over the slew limit; writes the candidate swaps
#   ECO_STEP=hold    fast corner: keeps the candidates that leave hold its
#                    guard, adds the fast corner's slew candidates; writes
#                    the swap list
#   ECO_STEP=swap    applies the swap list to the base, writes the result
#   ECO_STEP=report  with ECO_CORNER=slow or fast: times the result
#                    (ECO_DB=route times the base)
#
# A round starts from ECO_BASE (default route.odb) and writes ECO_OUT
# (default eco.odb), both in the build folder; a second round starts from
# the first round's result. Every round keeps its own candidate and swap
# lists.
#
# Candidates:
#   data   each combinational cell on a path that misses setup, one step
#          faster (R to L, L to SL)
#   branch where no cell of the path can move, the clock branch of the
#          launching register one step faster, or else that of the
#          capturing register one step slower (useful skew; only branches
#          that clock flip-flops alone, see eco_clock_branch)
#   slew   the driver of a pin over the slew limit, one step faster
# Flip-flops, latches, clock gates, tie cells and macros are never swapped.
#
# ECO_REPAIR=none writes the routed database unchanged.

source flow/eco_vt.tcl

set eco_step setup
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne ""} {
  set eco_step $::env(ECO_STEP)
}
set eco_level vt
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} {
  set eco_level $::env(ECO_REPAIR)
}
if {$eco_level ni {none vt}} {
  puts "eco: unknown ECO_REPAIR $eco_level"
  exit 1
}

switch -- $eco_step {
  clock      { set flow_corners {slow} }
  clock_fast { set flow_corners {fast} }
  setup   { set flow_corners {slow} }
  hold    { set flow_corners {fast} }
  swap    { set flow_corners {slow} }
  report  {
    if {![info exists ::env(ECO_CORNER)] || $::env(ECO_CORNER) ni {slow fast}} {
      puts "eco: ECO_STEP=report needs ECO_CORNER slow or fast"
      exit 1
    }
    set flow_corners [list $::env(ECO_CORNER)]
  }
  default {
    puts "eco: unknown ECO_STEP $eco_step"
    exit 1
  }
}
source flow/common.tcl

# Margins in ps (pin slacks and arrivals from get_property are in the
# SDC's unit, ps; path and worst slacks from the timer are in seconds). Setup: endpoints under eco_setup_margin are repaired.
# A data swap is kept only if the worst hold slack through the cell, less
# the estimated loss, stays at eco_hold_keep or more. A branch move is
# kept only if the branch registers' other side keeps eco_branch_keep of
# setup and eco_hold_keep of hold after the estimated move.
set eco_setup_margin 3
set eco_hold_keep    8
set eco_branch_keep  10
set eco_paths        2000

# Port registers: the limit is 5 percent of the period from the mean
# (41.65 ps); branches beyond eco_port_target move toward the mean, and no
# register may end beyond eco_port_limit on the other side.
set eco_port_target 33
set eco_port_limit  33

set eco_base route.odb
if {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne ""} {
  set eco_base $::env(ECO_BASE)
}
set eco_out eco.odb
if {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne ""} {
  set eco_out $::env(ECO_OUT)
}
set eco_tag [file rootname $eco_out]
set candidates_file $build/${eco_tag}_candidates.txt
set swaps_file      $build/${eco_tag}_swaps.txt

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# The parasitics are read before the SDC: the port budgets take their
# reference register from the mean clock arrival when the SDC is read, and
# read ahead of the parasitics the SDC took another register than sign-off
# (u_scanner.jump_exit[181], 21.7 ps earlier than sign-off's), so the ECO
# read setup +6.0 ps where sign-off read -16.0 ps on scan_in[3] (run
# signoff_k).
proc load_timing {db} {
  global build sdc_func platform
  read_db $db
  source $platform/setRC.tcl
  read_spef $build/route.spef
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

proc timing_reports {tag corner} {
  global reports
  report_checks -path_delay max -group_path_count 5 > $reports/${::eco_tag}_${tag}_setup_$corner.txt
  report_checks -path_delay min -group_path_count 5 > $reports/${::eco_tag}_${tag}_hold_$corner.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/${::eco_tag}_${tag}_electrical_$corner.txt
  set slew_count [llength [eco_slew_pins]]
  set out [open $reports/${::eco_tag}_${tag}_summary_$corner.txt w]
  if {$corner eq "slow"} {
    puts $out "setup_wns_ps [format %.1f [ps [sta::worst_slack_cmd max]]]"
    puts $out "setup_tns_ps [format %.1f [ps [sta::total_negative_slack_cmd max]]]"
  } else {
    puts $out "hold_wns_ps [format %.1f [ps [sta::worst_slack_cmd min]]]"
    puts $out "hold_tns_ps [format %.1f [ps [sta::total_negative_slack_cmd min]]]"
  }
  puts $out "slew_pins_over $slew_count"
  close $out
  puts "eco: $::eco_tag $tag $corner [string map {"\n" ", "} [string trim [exec cat $reports/${::eco_tag}_${tag}_summary_$corner.txt]]]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

if {$eco_step eq "report"} {
  set corner $::env(ECO_CORNER)
  if {[info exists ::env(ECO_DB)] && $::env(ECO_DB) eq "route"} {
    load_timing $build/$eco_base
    timing_reports before $corner
  } else {
    load_timing $build/$eco_out
    timing_reports after $corner
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Clock balance: candidates at the slow corner (flow/eco_clock.tcl)
# ---------------------------------------------------------------------------

if {$eco_step in {clock clock_fast}} {
  source flow/eco_clock.tcl
  exit 0
}

# ---------------------------------------------------------------------------
# Setup: candidates at the slow corner
# ---------------------------------------------------------------------------

if {$eco_step eq "setup"} {
  load_timing $build/$eco_base
  set out [open $candidates_file w]
  if {$eco_level eq "none"} {
    close $out
    exit 0
  }
  set ends [find_timing_paths -path_delay max -group_path_count $eco_paths \
              -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
  # Path pins are copied out first: a property query afterwards can free
  # the path ends (signal 11 in sta::Path::vertex).
  set end_paths {}
  foreach end $ends {
    lappend end_paths [lmap pin [[$end path] pins] {get_full_name $pin}]
  }
  set data_count 0
  set branch_count 0
  set stuck 0
  set seen {}
  foreach names $end_paths {
    # A port's name has no '/'; its instance is ""
    set pins {}
    set insts {}
    foreach name $names {
      if {[string first / $name] < 0} {
        lappend pins [get_ports $name]
        lappend insts ""
      } else {
        set pin [get_pins $name]
        lappend pins $pin
        lappend insts [get_cells -of_objects $pin]
      }
    }
    # The timer lists a path's pins from either end: the endpoint is the
    # data input of a register, and the launching register is the one
    # whose clock pin is on the path
    set first [lindex $pins 0]
    if {[lindex $insts 0] ne "" && [get_property $first direction] eq "input"
        && ![get_property $first is_register_clock]
        && ([eco_is_register [get_property [lindex $insts 0] ref_name]]
            || [string match fakeregfile* [get_property [lindex $insts 0] ref_name]])} {
      set pins [lreverse $pins]
      set insts [lreverse $insts]
    }
    set start_inst ""
    foreach pin $pins inst $insts {
      if {$inst ne "" && [get_property $pin is_register_clock]} {
        set start_inst $inst
        break
      }
    }
    set end_inst [lindex $insts end]
    set end_slack [get_property [lindex $pins end] slack_max]
    set need [expr {$eco_setup_margin - $end_slack}]
    set movable 0
    foreach inst $insts {
      if {$inst eq ""} continue
      if {![eco_swappable $inst]} continue
      set master [eco_step_master $inst faster]
      if {$master eq ""} continue
      incr movable
      set name [get_full_name $inst]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set gain [expr {[dict get $eco_gain_share slow] * [eco_cell_delay $inst max]}]
      puts $out [format "data %s %s %.1f" $name $master $gain]
      incr data_count
    }
    # Useful skew where the data path has nothing left to swap
    if {$movable > 0} continue
    set done 0
    foreach {side inst direction} [list launch $start_inst faster capture $end_inst slower] {
      if {$done || $inst eq ""} continue
      set chain [eco_clock_branch $inst]
      if {$chain eq {}} continue
      set registers [eco_branch_registers $chain]
      if {$registers eq {}} {
        puts "eco: $side branch of [get_full_name $inst] also clocks $eco_branch_other"
        continue
      }
      set share [dict get [expr {$direction eq "faster" ? $eco_gain_share : $eco_loss_share}] slow]
      lassign [eco_branch_masters $chain $direction $share [expr {$need + 2.0}] $seen] masters move
      set other [eco_register_pins $registers [expr {$side eq "launch" ? "in" : "out"}]]
      set other_slack [eco_pins_slack $other slack_max]
      puts [format "eco: %s branch of %s: %d buffers, move %.1f ps of %.1f needed, other side setup %.1f ps" \
              $side [get_full_name $inst] [expr {[llength $masters] / 2}] $move $need $other_slack]
      if {$masters eq {} || $move < $need} continue
      # The other side of the branch registers loses the move: paths into
      # them when their clock comes earlier, paths out of them when later
      if {$other_slack - $move < $eco_branch_keep} continue
      set hold_side [eco_register_pins $registers [expr {$side eq "launch" ? "out" : "in"}]]
      puts $out [format "branch %s %s %.1f {%s} {%s}" $side $direction $move $masters \
                   [lmap pin $hold_side {get_full_name $pin}]]
      foreach {name master} $masters {
        dict set seen $name 1
      }
      incr branch_count
      set done 1
    }
    if {!$done} {
      incr stuck
      puts "eco: no swap reaches [get_full_name [lindex $pins end]] ([format %.1f $end_slack] ps)"
    }
  }
  # Port-register skew: branches whose port registers lie more than
  # eco_port_target from the mean move toward it
  set registers [eco_port_registers]
  set mids {}
  foreach inst $registers {
    set mid [eco_clock_mid $inst]
    if {$mid ne ""} {
      dict set mids [get_full_name $inst] $mid
    }
  }
  # The mean over every register of the clock, as the port budgets take it
  set mean [mean_clock_arrival clk]
  set spread [expr {max([tcl::mathfunc::max {*}[dict values $mids]] - $mean, $mean - [tcl::mathfunc::min {*}[dict values $mids]])}]
  puts [format "eco: %d port registers, mean clock arrival %.1f ps, farthest %.1f ps from it" \
          [dict size $mids] $mean $spread]
  # Group the registers out of the window by branch
  set branches {}
  set branch_chain {}
  dict for {name mid} $mids {
    set offset [expr {$mid - $mean}]
    if {abs($offset) <= $eco_port_target} continue
    set chain [eco_clock_branch [get_cells $name]]
    if {$chain eq {}} continue
    set key [get_full_name [lindex $chain 0]]
    dict lappend branches $key $offset
    dict set branch_chain $key $chain
  }
  set port_count 0
  set port_stuck 0
  dict for {key offsets} $branches {
    set late [expr {[tcl::mathfunc::max {*}$offsets] > 0}]
    set early [expr {[tcl::mathfunc::min {*}$offsets] < 0}]
    if {$late && $early} {
      puts "eco: port branch $key has registers beyond both sides"
      continue
    }
    set direction [expr {$late ? "faster" : "slower"}]
    set need [expr {$late ? [tcl::mathfunc::max {*}$offsets] - $eco_port_target
                          : -$eco_port_target - [tcl::mathfunc::min {*}$offsets]}]
    set chain [dict get $branch_chain $key]
    set registers [eco_branch_registers $chain]
    if {$registers eq {}} {
      puts "eco: port branch $key also clocks $eco_branch_other"
      continue
    }
    set share [dict get [expr {$direction eq "faster" ? $eco_gain_share : $eco_loss_share}] slow]
    lassign [eco_branch_masters $chain $direction $share [expr {$need + 2.0}] $seen] masters move
    if {$masters eq {}} {
      incr port_stuck
      continue
    }
    # No port register of the branch may leave the window on the other
    # side. A move shorter than the need leaves the branch's registers
    # beyond the window on their own side, nearer the mean: that move is
    # kept.
    set other_side 0
    foreach inst $registers {
      set name [get_full_name $inst]
      if {![dict exists $mids $name]} continue
      set offset [expr {[dict get $mids $name] - $mean + ($direction eq "faster" ? -$move : $move)}]
      if {($direction eq "faster" && $offset < -$eco_port_limit)
          || ($direction eq "slower" && $offset > $eco_port_limit)} {
        set other_side 1
      }
    }
    set other [eco_register_pins $registers [expr {$direction eq "faster" ? "in" : "out"}]]
    set other_slack [eco_pins_slack $other slack_max]
    puts [format "eco: port branch %s %s: %d buffers, move %.1f ps of %.1f needed, other side setup %.1f ps%s" \
            $key $direction [expr {[llength $masters] / 2}] $move $need $other_slack \
            [expr {$other_side ? ", a register would leave the window" : ""}]]
    if {$other_side} continue
    if {$other_slack - $move < $eco_branch_keep} {
      incr port_stuck
      continue
    }
    foreach {name master} $masters {
      dict set seen $name 1
    }
    set hold_side [eco_register_pins $registers [expr {$direction eq "faster" ? "out" : "in"}]]
    puts $out [format "branch port %s %.1f {%s} {%s}" $direction $move $masters \
                 [lmap pin $hold_side {get_full_name $pin}]]
    if {$move < $need} {
      puts [format "eco: port branch %s moves %.1f of %.1f ps" $key $move $need]
    }
    incr port_count
  }
  puts "eco: [dict size $branches] branches with port registers beyond $eco_port_target ps,\
        $port_count moved, $port_stuck held back"

  set slew_count 0
  foreach pin [eco_slew_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    if {![eco_swappable $inst]} continue
    set master [eco_step_master $inst faster]
    if {$master eq ""} continue
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    puts $out [format "slew %s %s %.1f" $name $master 0.0]
    incr slew_count
  }
  close $out
  puts "eco: setup [llength $end_paths] endpoints under $eco_setup_margin ps, $data_count data candidates,\
        $branch_count branch moves, $stuck endpoints without a move, $slew_count slew candidates"
  exit 0
}

# ---------------------------------------------------------------------------
# Hold: guard at the fast corner
# ---------------------------------------------------------------------------

if {$eco_step eq "hold"} {
  load_timing $build/$eco_base
  set in [open $candidates_file r]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  set out [open $swaps_file w]
  if {$eco_level eq "none"} {
    close $out
    exit 0
  }
  set kept 0
  set dropped 0
  set seen {}
  foreach line $lines {
    if {$line eq ""} continue
    set kind [lindex $line 0]
    if {$kind in {data slew}} {
      lassign $line kind name master
      set inst [get_cells $name]
      set loss [expr {[dict get $eco_gain_share fast] * [eco_cell_delay $inst min]}]
      if {[eco_inst_slack $inst slack_min] - $loss < $eco_hold_keep} {
        incr dropped
        continue
      }
      puts $out [list $name $master]
      dict set seen $name 1
      incr kept
    } elseif {$kind eq "branch"} {
      lassign $line kind side direction move masters hold_pins
      set loss 0.0
      set share [dict get [expr {$direction eq "faster" ? $eco_gain_share : $eco_loss_share}] fast]
      foreach {name master} $masters {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
          puts "eco: branch candidate names [llength $cell] cells for $name"
          exit 1
        }
        set loss [expr {$loss + $share * [eco_cell_delay $cell min]}]
      }
      set pins {}
      foreach name $hold_pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          puts "eco: branch candidate names [llength $pin] pins for $name"
          exit 1
        }
        lappend pins $pin
      }
      if {[eco_pins_slack $pins slack_min] - $loss < $eco_hold_keep} {
        incr dropped
        continue
      }
      foreach {name master} $masters {
        if {[dict exists $seen $name]} continue
        puts $out [list $name $master]
        dict set seen $name 1
        incr kept
      }
    } else {
      puts "eco: unknown candidate line: $line"
      exit 1
    }
  }
  # Slew at the fast corner
  set slew_count 0
  foreach pin [eco_slew_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $seen $name] || ![eco_swappable $inst]} continue
    set master [eco_step_master $inst faster]
    if {$master eq ""} continue
    set loss [expr {[dict get $eco_gain_share fast] * [eco_cell_delay $inst min]}]
    if {[eco_inst_slack $inst slack_min] - $loss < $eco_hold_keep} continue
    puts $out [list $name $master]
    dict set seen $name 1
    incr slew_count
  }
  close $out
  puts "eco: hold kept $kept swaps, dropped $dropped candidates, added $slew_count fast-corner slew swaps"
  exit 0
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

read_db $build/$eco_base
set block [ord::get_db_block]
set db [ord::get_db]
set in [open $swaps_file r]
set lines [split [string trim [read $in]] "\n"]
close $in
set changed 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco: swap list names an unknown cell or master: $line"
    exit 1
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    puts "eco: $name: $master_name differs in outline from [$old getName]"
    exit 1
  }
  $inst swapMaster $master
  incr changed
}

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
puts "eco: swap $changed cells changed flavor"
puts [format "eco: SLVT %d of %d cells, %.1f percent" $slvt $total [expr {100.0 * $slvt / $total}]]
check_placement
write_db $build/$eco_out
