# ---------------------------------------------------------------------------
# eco_vt.tcl    Threshold-voltage swap ECO on a routed database
# ---------------------------------------------------------------------------

# Procedures of the ECO stage (flow/eco.tcl). A cell of ASAP7 has the same
# outline and the same pin shapes in its L, R and SL flavors, so a swap
# between flavors changes no wire: the extracted parasitics of the routed
# database stay valid, and the layout needs no new routing.
#
# Setup: each combinational cell on a path that misses setup at the slow
# corner moves one step faster (R to L, L to SL), unless the worst hold
# slack through its pins is below eco_hold_guard. Hold: each combinational
# cell on a path that misses hold moves one step slower (SL to L, L to R),
# unless the worst setup slack through its pins is below eco_setup_guard.
# Flip-flops, latches, clock-tree cells, tie cells and macros are not
# swapped, so scan shift paths and the clock trees keep their timing.

set eco_faster {R L  L SL}
set eco_slower {SL L  L R}

# The flavor of a master name, or "" for a name outside the kit's pattern
proc eco_flavor {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    return $vt
  }
  return ""
}

proc eco_swap_name {name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" out
  return $out
}

# Combinational cells of the data path that may be swapped
proc eco_swappable {inst} {
  set cell [get_property $inst ref_name]
  if {[eco_flavor $cell] eq ""} {
    return 0
  }
  foreach pattern {DFF* SDF* DLL* DHL* ICG* TIE* TAPCELL* FILLER* DECAP*} {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  # Cells of the clock network
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# Worst slack of a kind through the pins of an instance, in ps
proc eco_inst_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin $kind]
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc eco_path_insts {path_delay slack_max group_count} {
  set insts {}
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $group_count \
              -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      dict set insts [get_full_name $inst] $inst
    }
  }
  return [list [llength $ends] $insts]
}

proc eco_swap {inst vt} {
  set name [eco_swap_name [get_property $inst ref_name] $vt]
  set lib_cell [get_lib_cells -quiet */$name]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell $inst [lindex $lib_cell 0]
  return 1
}

# One direction of swaps, pass by pass, until no endpoint is left or no
# cell can move. Returns the number of swaps.
proc eco_vt_passes {direction margin guard max_passes group_count} {
  global eco_faster eco_slower
  if {$direction eq "setup"} {
    set path_delay max
    set steps $eco_faster
    set guard_kind slack_min
  } else {
    set path_delay min
    set steps $eco_slower
    set guard_kind slack_max
  }
  set total 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [eco_path_insts $path_delay $margin $group_count] end_count insts
    if {$end_count == 0} {
      puts "eco: $direction pass $pass: no endpoint under $margin ps"
      break
    }
    set swapped 0
    dict for {name inst} $insts {
      if {![eco_swappable $inst]} continue
      set vt [eco_flavor [get_property $inst ref_name]]
      if {![dict exists $steps $vt]} continue
      if {[eco_inst_slack $inst $guard_kind] < $guard} continue
      incr swapped [eco_swap $inst [dict get $steps $vt]]
    }
    incr total $swapped
    puts [format "eco: %s pass %d: %d endpoints under %s ps, %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps" \
            $direction $pass $end_count $margin $swapped \
            [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}
