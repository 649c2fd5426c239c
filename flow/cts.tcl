# ---------------------------------------------------------------------------
# cts.tcl    Clock trees and the early macro clock
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common.tcl

read_db $build/stitch.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock M4-M7

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan wires
# ---------------------------------------------------------------------------

# The chain ends run from the north bands to the south-edge scan pins
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The macros come off the tree and are clocked early from a tree net after
# it, because the tree builder would give them a tree of their own.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Buffers every 60 um narrowed the register arrivals of a trial tree at
# the slow corner (5th to 95th percentile) from 87 ps with the tool's own
# spacing to 56 ps.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -distance_between_buffers 60 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early macro clock
# ---------------------------------------------------------------------------

# Latest and earliest rising arrival of a clock at a pin, in ps
proc clock_arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} continue
    if {$path_corner ne $corner || $clock ne "clk"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc mid_arrival {pin corner} {
  set early [clock_arrival $pin $corner min]
  set late  [clock_arrival $pin $corner max]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the core registers, fast corner, from the SDC's helper
set register_mean [mean_clock_arrival clk fast]

# The macros' clock is 40 ps early at the fast corner (about 80 ps at the
# slow corner), which leaves their inputs' 55 ps of hold to one hold buffer.
set macro_early 40.0
set target [expr {$register_mean - $macro_early}]
puts [format "cts: clk register mean %.1f ps at fast, macro target %.1f ps" $register_mean $target]

# Only buffers between the clk pin and the clock gates qualify, since the
# macros have no clock gate of their own
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
  set net [[$inst findITerm Y] getNet]
  set time [mid_arrival [get_pins "[$inst getName]/Y"] fast]
  if {$time eq ""} continue
  set points {}
  foreach iterm [$net getITerms] {
    lappend points {*}[[$iterm getInst] getLocation]
  }
  lappend taps [list $net $time $points]
}

# The tree net, among those whose driver leaves the given time, with the
# best mix of arrival and distance to the macro's clock pins
proc nearest_tap {x y time_wanted} {
  global taps dbu
  set best ""
  foreach tap $taps {
    lassign $tap net time points
    set distance ""
    foreach {tap_x tap_y} $points {
      set span [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance eq "" || $span < $distance} {
        set distance $span
      }
    }
    set cost [expr {abs($time - $time_wanted) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time $distance]
    }
  }
  return [lrange $best 1 end]
}

# Each macro gets its own buffer at its clock pins, so the long branch to
# the macro loads no register's tree net. The tap is chosen for a guessed
# buffer and wire delay first, then once more for the delay measured.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $clock_buffer]
set macros [lsort -unique [lmap entry $macro_pins {lindex $entry 0}]]
set macro_taps {}
set index 0
foreach inst $macros {
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $net
  }
  lassign [nearest_tap $x $y [expr {$target - 15.0}]] tap time distance
  [$buffer findITerm A] connect $tap
  dict set macro_taps [$inst getName] [list $buffer $x $y $tap $time]
  incr index
}
global_connect

foreach pass {1 2} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk fast]
  set target [expr {$register_mean - $macro_early}]
  dict for {name entry} $macro_taps {
    lassign $entry buffer x y tap time
    set arrival [mid_arrival [get_pins "$name/wclk"] fast]
    set delay [expr {$arrival - $time}]
    puts [format "cts: pass %d, %s on %s, %.1f ps early" \
      $pass $name [$tap getName] [expr {$register_mean - $arrival}]]
    if {$pass == 2} continue
    lassign [nearest_tap $x $y [expr {$target - $delay}]] tap time distance
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap
    dict set macro_taps $name [list $buffer $x $y $tap $time]
  }
}

# ---------------------------------------------------------------------------
# Stream port registers
# ---------------------------------------------------------------------------

# The stream registers at the west and east edges must lie within 30 ps of
# the mean arrival at both corners. An early register gets a buffer ahead of
# its clock pin, shared with the early registers on its net, and a late one
# moves up once to the input net of the buffer that drives it, if that
# net's driver is near and the net takes no more than four such registers.
# Unbounded moves loaded tree nets to 400 ps of slew. The window is 25 ps,
# so the registers stay inside 30 ps as the mean moves.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set port_window 25.0
set move_reach  [expr {40 * $dbu}]
set port_pins {}
foreach cell [concat \
    [get_fanout -from [get_ports s_axis_*] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports m_axis_*] -flat -startpoints_only -only_cells]] {
  if {[get_property $cell ref_name] eq "fakeregfile_64x64"} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend port_pins $pin
    }
  }
}

set added 0
set moved_pins {}
set moves_per_net {}
foreach pass {1 2} {
  estimate_parasitics -placement
  set slow_mean [mean_clock_arrival clk slow]
  set fast_mean [mean_clock_arrival clk fast]
  set early_by_net {}
  set moved 0
  foreach pin $port_pins {
    set offsets [list \
      [expr {[mid_arrival $pin slow] - $slow_mean}] \
      [expr {[mid_arrival $pin fast] - $fast_mean}]]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[tcl::mathfunc::min {*}$offsets] < -$port_window} {
      dict lappend early_by_net [$net getName] $iterm
    } elseif {[tcl::mathfunc::max {*}$offsets] > $port_window
              && [lsearch -exact $moved_pins $iterm] < 0} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set parent [[$driver findITerm A] getNet]
      set source [net_driver $parent]
      if {$source eq ""} continue
      lassign [$source getLocation] source_x source_y
      lassign [[$iterm getInst] getLocation] x y
      if {abs($source_x - $x) + abs($source_y - $y) > $move_reach} continue
      if {[dict exists $moves_per_net $parent] && [dict get $moves_per_net $parent] >= 4} continue
      dict incr moves_per_net $parent
      $iterm disconnect
      $iterm connect $parent
      lappend moved_pins $iterm
      incr moved
    }
  }
  dict for {net_name iterms} $early_by_net {
    set first [[lindex $iterms 0] getInst]
    lassign [$first getLocation] x y
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_port_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_port_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr added
  }
  puts "cts: pass $pass, [llength $port_pins] stream registers, [dict size $early_by_net] early nets buffered, $moved late registers moved up"
}
global_connect

detailed_placement
check_placement -verbose

write_db $build/cts.odb

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func

set channel [open $reports/cts_macro_clock.txt w]
puts $channel [format "%-40s %-32s %10s %10s %10s %10s" \
  macro net fast_ps early_ps slow_ps early_ps]
set slow_mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
dict for {name entry} $macro_taps {
  set net  [[lindex $entry 3] getName]
  set fast [mid_arrival [get_pins "$name/wclk"] fast]
  set slow [mid_arrival [get_pins "$name/wclk"] slow]
  puts $channel [format "%-40s %-32s %10.1f %10.1f %10.1f %10.1f" \
    $name $net $fast [expr {$fast_mean - $fast}] $slow [expr {$slow_mean - $slow}]]
}
puts $channel [format "register mean: %.1f ps fast, %.1f ps slow" $fast_mean $slow_mean]
close $channel

report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 > $reports/cts_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 > $reports/cts_hold_$corner.txt
}
report_tns > $reports/cts_summary.txt
report_wns >> $reports/cts_summary.txt
report_worst_slack -max >> $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
