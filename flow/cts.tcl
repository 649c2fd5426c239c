# ---------------------------------------------------------------------------
# cts.tcl    Clock trees and the early macro clock
# ---------------------------------------------------------------------------

set flow_corners {slow fast}
source flow/common.tcl

read_db $build/stitch.odb
read_sdc $sdc_func
source $platform/setRC.tcl
source flow/rc_estimate.tcl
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
# Branch balance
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

# The tree builder hangs the clock gates on a tree of their own and then
# balances that tree against the free registers by its mean arrival only,
# which left gated branches up to 50 ps early at the slow corner and the
# free register tree 190 ps wide. Branches are brought up to a common
# target by delay buffers ahead of them: first each clock gate, by the mean
# of its registers, then each leaf net. Only delay is added, so the target
# is set at the upper quartile of the register arrivals. The fast corner
# sets the count of buffers because hold is judged there, and the slow
# corner follows, since buffer and tree delays scale alike between them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc driver_pin {inst} {
  return [get_pins "[$inst getName]/[expr {[is_gate $inst] ? "GCLK" : "Y"}]"]
}

proc gate_of {inst} {
  while {![is_gate $inst]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set inst [net_driver $net]
  }
  return $inst
}

# Leaf nets by driver, with their registers and the mean wire delay from
# the driver to them
sta::find_timing
set leaves [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne ""} {
    dict lappend leaves $driver $pin
  }
}
set leaf_wire [dict create]
dict for {driver pins} $leaves {
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set arrival [mid_arrival $pin $corner]
      if {$arrival eq ""} {
        error "cts: no clk arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + $arrival}]
    }
    set source [mid_arrival [driver_pin $driver] $corner]
    if {$source eq ""} {
      error "cts: no clk arrival at [$driver getName]"
    }
    dict set leaf_wire $driver $corner [expr {$sum / [llength $pins] - $source}]
  }
}

proc leaf_arrivals {} {
  global leaves leaf_wire
  set arrivals [dict create]
  dict for {driver pins} $leaves {
    foreach corner {slow fast} {
      dict set arrivals $driver $corner \
        [expr {[mid_arrival [driver_pin $driver] $corner] + [dict get $leaf_wire $driver $corner]}]
    }
  }
  return $arrivals
}

# Upper quartile of the register arrivals
proc quartile {arrivals corner} {
  global leaves
  set weighted {}
  set total 0
  dict for {driver pins} $leaves {
    lappend weighted [list [dict get $arrivals $driver $corner] [llength $pins]]
    incr total [llength $pins]
  }
  set count 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr count [lindex $entry 1]
    if {$count >= 0.75 * $total} {
      return [lindex $entry 0]
    }
  }
}

set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_count 0
proc delay_ahead {inst count} {
  global block delay_buffer balance_count
  set iterm [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_balance_$balance_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_balance_$balance_count]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    incr balance_count
  }
}

# A leaf driver whose net also feeds tree cells (the tree builder hangs
# sub-branches on some nets that clock registers) is padded after its
# output, on its register loads alone: delay ahead of it would also delay
# the sub-branches, which the balance brings to the target by their own
# offsets. With delay ahead of such drivers (run back_192u) the latest
# registers, ungated registers of the lane 2 scanner, sat 36 ps after the
# target at the slow corner, behind two delay buffers ahead of the leaf
# driver above them. Returns the last buffer, which drives the registers.
proc feeds_tree {inst} {
  set net [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^(BUF|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc delay_registers {inst count} {
  global block delay_buffer balance_count leaves
  set source [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
  set registers [lmap pin [dict get $leaves $inst] {sta::sta_to_db_pin $pin}]
  lassign [$inst getLocation] x y
  set buffer ""
  for {set step 0} {$step < $count} {incr step} {
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_balance_$balance_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_balance_$balance_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
    incr balance_count
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $source
  }
  return $buffer
}

# Mean offset of each branch from a target, weighted by its registers
proc branch_offsets {level arrivals corner target} {
  global leaves
  set sums    [dict create]
  set weights [dict create]
  dict for {driver pins} $leaves {
    set branch [expr {$level eq "gate" ? [gate_of $driver] : $driver}]
    if {$branch eq ""} continue
    dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0.0)
                                 + [llength $pins] * ([dict get $arrivals $driver $corner] - $target)}]
    dict incr weights $branch [llength $pins]
  }
  set offsets [dict create]
  dict for {branch weight} $weights {
    dict set offsets $branch [expr {[dict get $sums $branch] / $weight}]
  }
  return $offsets
}

# Late branches move up the tree before the balance. The tree builder
# hangs some clock gates 10 to 12 cells deep, behind up to seven of its
# delay buffers, and those branches ran up to 70 ps after the register
# mean at the slow corner, which delay ahead of the other branches could
# only match. A branch later than the target by more than the window at
# either corner is fed from the input net of the buffer that drives it,
# first at the clock gates and then at the leaf buffers, at most twice. A
# move that takes the clock-pin slew of the moved input over 50 ps goes
# back.
set late_window_slow 15.0
set late_window_fast 8.0
set late_slew_limit  50.0
set arrivals [leaf_arrivals]
set target_slow [quartile $arrivals slow]
set target_fast [quartile $arrivals fast]
foreach {level pass} {gate 1 gate 2 leaf 1 leaf 2} {
  set slow_offsets [branch_offsets $level $arrivals slow $target_slow]
  set fast_offsets [branch_offsets $level $arrivals fast $target_fast]
  set moves {}
  dict for {branch fast_offset} $fast_offsets {
    if {$fast_offset <= $late_window_fast && [dict get $slow_offsets $branch] <= $late_window_slow} continue
    if {$level eq "leaf" && [is_gate $branch]} continue
    set iterm [$branch findITerm [expr {[is_gate $branch] ? "CLK" : "A"}]]
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    lappend moves $branch $iterm $net
  }
  estimate_parasitics -placement
  sta::find_timing
  set returned 0
  foreach {branch iterm net} $moves {
    set pin [get_pins "[$branch getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $late_slew_limit} {
      $iterm disconnect
      $iterm connect $net
      incr returned
    }
  }
  if {$returned} {
    estimate_parasitics -placement
    sta::find_timing
  }
  set arrivals [leaf_arrivals]
  puts [format "cts: late %s pass %d, %d branches moved up, %d moved back for slew" \
    $level $pass [expr {[llength $moves] / 3 - $returned}] $returned]
}

set target_slow [quartile $arrivals slow]
set target_fast [quartile $arrivals fast]
puts [format "cts: branch target %.1f ps slow, %.1f ps fast" $target_slow $target_fast]

# A buffer's delay is first guessed high, so that no branch is pushed past
# the target, and then taken from the branches of the previous pass.
set step_delay     14.0
set balance_window 6.0
foreach {level pass} {gate 1 gate 2 leaf 1 leaf 2} {
  set offsets [dict create]
  set weights [dict create]
  set sample  [dict create]
  dict for {driver pins} $leaves {
    set branch [expr {$level eq "gate" ? [gate_of $driver] : $driver}]
    if {$branch eq ""} continue
    set offset [expr {[dict get $arrivals $driver fast] - $target_fast}]
    if {![dict exists $offsets $branch]} {
      dict set offsets $branch 0.0
    }
    dict set offsets $branch [expr {[dict get $offsets $branch] + [llength $pins] * $offset}]
    dict incr weights $branch [llength $pins]
    dict set sample $branch $driver
  }

  set changed {}
  set inserted 0
  set padded_after 0
  dict for {branch weight} $weights {
    set offset [expr {[dict get $offsets $branch] / $weight}]
    if {$offset >= -$balance_window} continue
    set count [expr {max(1, int(round(-$offset / $step_delay)))}]
    set driver [dict get $sample $branch]
    if {$level eq "leaf" && [feeds_tree $branch]} {
      set last [delay_registers $branch $count]
      dict set leaves $last [dict get $leaves $branch]
      dict unset leaves $branch
      dict set leaf_wire $last [dict get $leaf_wire $branch]
      dict unset leaf_wire $branch
      dict set arrivals $last [dict get $arrivals $branch]
      set driver $last
      incr padded_after
    } else {
      delay_ahead $branch $count
    }
    lappend changed $driver [dict get $arrivals $driver fast] $count
    incr inserted $count
  }

  estimate_parasitics -placement
  sta::find_timing
  set arrivals [leaf_arrivals]
  set gains {}
  foreach {driver before count} $changed {
    lappend gains [expr {([dict get $arrivals $driver fast] - $before) / $count}]
  }
  if {[llength $gains]} {
    set step_delay [expr {max(4.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
  puts [format "cts: %s pass %d, %d buffers ahead of %d branches (%d of them after a driver that also feeds tree cells), %.1f ps a buffer at fast" \
    $level $pass $inserted [expr {[llength $changed] / 3}] $padded_after $step_delay]
}

# ---------------------------------------------------------------------------
# Late branches by flavor
# ---------------------------------------------------------------------------

# The delay balance only adds delay, so the branches still later than the
# target set the insertion delay and the skew. The tree builder hangs some
# clock gates behind its own delay buffers (delaybuf_*), and the late moves
# above go back for slew where the parent net is long: in run back_192s the
# registers of the egress bank gate's region 6 copy sat up to 55 ps after
# the target at the slow corner, behind four such buffers, and those of the
# egress history copies of regions 4 to 6 up to 48 ps. The cells above a
# branch later than late_keep (buffers and clock gates) move to a faster
# flavor, R to L or L to SL. The flavors share outline and pins, so the
# placement does not change. A cell moves only if no branch under it falls
# more than late_floor below the target after the estimated gain; the cells
# nearest the registers go first. Each pass moves a cell one step and is
# timed again.
set flavor_faster {R L L SL}
set flavor_gain   {slow {R 0.21 L 0.16} fast {R 0.15 L 0.12}}
set late_keep     {slow 10.0 fast 6.0}
set late_floor    {slow 10.0 fast 6.0}

proc cell_flavor {inst} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return ""
}

proc input_pin_name {inst} {
  return [expr {[is_gate $inst] ? "CLK" : "A"}]
}

# The tree cells from a leaf driver up to the clock port
proc path_up {inst} {
  set path {}
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|ICG)} $master]} break
    lappend path $inst
    set net [[$inst findITerm [input_pin_name $inst]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set inst [net_driver $net]
  }
  return $path
}

proc cell_delay {inst corner} {
  set out [mid_arrival [driver_pin $inst] $corner]
  set in  [mid_arrival [get_pins "[$inst getName]/[input_pin_name $inst]"] $corner]
  if {$out eq "" || $in eq ""} {
    return 0.0
  }
  return [expr {max(0.0, $out - $in)}]
}

set leaf_paths [dict create]
set node_leaves [dict create]
dict for {driver pins} $leaves {
  set path [path_up $driver]
  dict set leaf_paths $driver $path
  foreach node $path {
    dict lappend node_leaves $node $driver
  }
}

foreach pass {1 2} {
  set arrivals [leaf_arrivals]
  set targets [dict create slow [quartile $arrivals slow] fast [quartile $arrivals fast]]
  set offsets [dict create]
  set late {}
  dict for {driver pins} $leaves {
    set excess -1e9
    foreach corner {slow fast} {
      set offset [expr {[dict get $arrivals $driver $corner] - [dict get $targets $corner]}]
      dict set offsets $driver $corner $offset
      set excess [expr {max($excess, $offset - [dict get $late_keep $corner])}]
    }
    if {$excess > 0} {
      lappend late [list $driver $excess]
    }
  }
  set moved_now [dict create]
  set swaps 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    set driver [lindex $entry 0]
    foreach node [dict get $leaf_paths $driver] {
      set need 0
      foreach corner {slow fast} {
        if {[dict get $offsets $driver $corner] > [dict get $late_keep $corner]} {
          set need 1
        }
      }
      if {!$need} break
      if {[dict exists $moved_now $node]} continue
      set vt [cell_flavor $node]
      if {![dict exists $flavor_faster $vt]} continue
      set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_(SL|L|R)$} [[$node getMaster] getName] \
                                             "_ASAP7_75t_[dict get $flavor_faster $vt]"]]
      if {$master eq "NULL"} continue
      set gains [dict create]
      foreach corner {slow fast} {
        dict set gains $corner [expr {[dict get $flavor_gain $corner $vt] * [cell_delay $node $corner]}]
      }
      set fits 1
      foreach leaf [dict get $node_leaves $node] {
        foreach corner {slow fast} {
          if {[dict get $offsets $leaf $corner] - [dict get $gains $corner] < -[dict get $late_floor $corner]} {
            set fits 0
          }
        }
      }
      if {!$fits} continue
      $node swapMaster $master
      dict set moved_now $node 1
      incr swaps
      foreach leaf [dict get $node_leaves $node] {
        foreach corner {slow fast} {
          dict set offsets $leaf $corner [expr {[dict get $offsets $leaf $corner] - [dict get $gains $corner]}]
        }
      }
    }
  }
  estimate_parasitics -placement
  sta::find_timing
  set arrivals [leaf_arrivals]
  set latest {}
  foreach corner {slow fast} {
    set worst -1e9
    dict for {driver pins} $leaves {
      set worst [expr {max($worst, [dict get $arrivals $driver $corner] - [dict get $targets $corner])}]
    }
    lappend latest $worst
  }
  puts [format "cts: late flavor pass %d, %d late branches, %d cells one step faster, latest branch %.1f ps slow %.1f ps fast after the target" \
    $pass [llength $late] $swaps {*}$latest]
}

# ---------------------------------------------------------------------------
# Early macro clock
# ---------------------------------------------------------------------------

# Mean arrival at the core registers, from the SDC's helper
set register_mean [mean_clock_arrival clk fast]
set register_mean_slow [mean_clock_arrival clk slow]

# The macros' clock is 40 ps early at the fast corner and 72 ps at the slow
# corner, the middles of the budget's windows (30 to 50 ps and 50 to 100 ps),
# which leaves their inputs' 55 ps of hold to one hold buffer. Taps chosen
# at the fast corner alone put a macro on a net of the delay balance only
# 37.1 ps early at the slow corner (run back_192s), since the balance
# buffers slow down more between the corners than the tree buffers.
set macro_early 40.0
set macro_early_slow 72.0
set target [expr {$register_mean - $macro_early}]
set target_slow [expr {$register_mean_slow - $macro_early_slow}]
puts [format "cts: clk register mean %.1f ps at fast, %.1f ps at slow, macro target %.1f ps, %.1f ps" \
  $register_mean $register_mean_slow $target $target_slow]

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
  set time_slow [mid_arrival [get_pins "[$inst getName]/Y"] slow]
  if {$time eq "" || $time_slow eq ""} continue
  set points {}
  foreach iterm [$net getITerms] {
    lappend points {*}[[$iterm getInst] getLocation]
  }
  lappend taps [list $net [list $time $time_slow] $points]
}

# The tree net, among those whose driver leaves the given times (fast and
# slow), with the best mix of arrival at both corners and distance to the
# macro's clock pins
proc nearest_tap {x y times_wanted} {
  global taps dbu
  lassign $times_wanted time_wanted time_wanted_slow
  set best ""
  foreach tap $taps {
    lassign $tap net times points
    lassign $times time time_slow
    set distance ""
    foreach {tap_x tap_y} $points {
      set span [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance eq "" || $span < $distance} {
        set distance $span
      }
    }
    set cost [expr {abs($time - $time_wanted) + 0.6 * abs($time_slow - $time_wanted_slow) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $times $distance]
    }
  }
  return [lrange $best 1 end]
}

# Each macro gets its own buffer at its clock pins, so the long branch to
# the macro loads no register's tree net. The tap is chosen for a guessed
# buffer and wire delay first, then once more for the delay measured.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $clock_buffer]
# The macros are taken in the order of their instance names, so that a
# build numbers the buffers alike whatever the memory addresses of the
# database handles.
set macro_by_name [dict create]
foreach entry $macro_pins {
  set inst [lindex $entry 0]
  dict set macro_by_name [$inst getName] $inst
}
set macros [lmap name [lsort [dict keys $macro_by_name]] {dict get $macro_by_name $name}]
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
  lassign [nearest_tap $x $y [list [expr {$target - 15.0}] [expr {$target_slow - 25.0}]]] tap time distance
  [$buffer findITerm A] connect $tap
  dict set macro_taps [$inst getName] [list $buffer $x $y $tap $time]
  incr index
}
global_connect

foreach pass {1 2} {
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk fast]
  set register_mean_slow [mean_clock_arrival clk slow]
  set target [expr {$register_mean - $macro_early}]
  set target_slow [expr {$register_mean_slow - $macro_early_slow}]
  dict for {name entry} $macro_taps {
    lassign $entry buffer x y tap times
    set arrival [mid_arrival [get_pins "$name/wclk"] fast]
    set arrival_slow [mid_arrival [get_pins "$name/wclk"] slow]
    set delay [expr {$arrival - [lindex $times 0]}]
    set delay_slow [expr {$arrival_slow - [lindex $times 1]}]
    puts [format "cts: pass %d, %s on %s, %.1f ps early at fast, %.1f ps at slow" \
      $pass $name [$tap getName] [expr {$register_mean - $arrival}] [expr {$register_mean_slow - $arrival_slow}]]
    if {$pass == 2} continue
    lassign [nearest_tap $x $y [list [expr {$target - $delay}] [expr {$target_slow - $delay_slow}]]] tap time distance
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap
    dict set macro_taps $name [list $buffer $x $y $tap $time]
  }
}

# ---------------------------------------------------------------------------
# Stream port registers
# ---------------------------------------------------------------------------

# The stream registers at the west and east edges, and the first and last
# flop of every scan chain, must lie within 30 ps of
# the mean arrival at both corners. An early register gets a buffer ahead of
# its clock pin, shared with the early registers on its net, and a late one
# moves up once to the input net of the buffer that drives it, if that
# net's driver is near and the net takes no more than four such registers.
# Unbounded moves loaded tree nets to 400 ps of slew. The window is 25 ps,
# so the registers stay inside 30 ps as the mean moves.
set port_window 25.0
set move_reach  [expr {40 * $dbu}]
set slew_limit  65.0
set port_pins {}
# The scan ends are traced through every arc, since the SDC holds scan_en
# and test_mode constant and the timing arcs would stop at them.
foreach cell [concat \
    [get_fanout -from [get_ports {s_axis_* scan_in*}] -flat -endpoints_only -only_cells -trace_arcs all] \
    [get_fanin -to [get_ports {m_axis_* scan_out*}] -flat -startpoints_only -only_cells -trace_arcs all]] {
  if {[get_property $cell ref_name] eq "fakeregfile_64x64"} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] && [mid_arrival $pin slow] ne ""} {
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
  set moved_now {}
  set returned 0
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
      lappend moved_now $pin $iterm $net $parent
      incr moved
    }
  }

  # A move that spoils the clock-pin slew goes back
  estimate_parasitics -placement
  foreach {pin iterm net parent} $moved_now {
    if {[get_property $pin slew_max] > $slew_limit} {
      $iterm disconnect
      $iterm connect $net
      dict incr moves_per_net $parent -1
      incr moved -1
      incr returned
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
  puts "cts: pass $pass, [llength $port_pins] stream registers, [dict size $early_by_net] early nets buffered, $moved late registers moved up, $returned moved back for slew"
}
global_connect

# ---------------------------------------------------------------------------
# Clock-pin slew
# ---------------------------------------------------------------------------

# The tree builder leaves a few leaf nets up to 100 um long, whose far
# registers miss the clock-pin slew limit of 60 ps at the typical corner.
# The far half of the loads of such a net moves to a second buffer of the
# driver's type, fed from the driver's input net, so the branch keeps its
# depth. The limit here is at the slow corner, whose slew is the larger.
foreach pass {1 2} {
  estimate_parasitics -placement
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }
  set split 0
  foreach net $slow_nets {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "cts: clock net [$net getName] misses the slew limit and has no buffer to split"
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 2]
      incr sum_y [lindex $load 3]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${pass}_$split]
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_split_${pass}_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $branch
    foreach load $far {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
  }
  puts "cts: slew pass $pass, [llength $slow_nets] clock nets over $slew_limit ps at slow, $split split"
}
global_connect

# ---------------------------------------------------------------------------
# Scan order by clock leaf
# ---------------------------------------------------------------------------

# The chains are stitched in placement order before the tree exists, so
# neighbours on a chain often hang on different leaf nets, and the SI hold
# check of such a pair sees the on-chip variation of two whole branches.
# Each clock-domain segment of a chain is therefore put in a new order that
# keeps neighbours on one leaf net where that costs little wire. Every chain
# keeps its flops, its lockup latch and its two ends, so lengths and
# crossings do not change.
proc shift_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI")
        || ([string match DLL* $master] && $pin eq "D")
        || ([regexp {(^|\.)u_scan_out_\d+$} [$inst getName]] && $pin eq "A")} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[shift_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc first_stage {name} {
  return [regexp {u_sync[^.]*\.stage_q\\?\[0\\?\]} $name]
}

# The clock port behind a clock net, through the tree and the clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "cts: clock net [$net getName] has no driver"
  }
  set input [expr {[is_gate $driver] ? "CLK" : "A"}]
  return [clock_root [[$driver findITerm $input] getNet]]
}

# Greedy walk from the segment start: the next flop is the nearest one
# left, where one on another leaf net counts 60 um farther. The segment's
# last flop stays last, so each chain still ends next to its scan_out pin. Grouping each
# leaf net whole gave the same share of shift paths within one leaf net
# (86 percent) for six times the scan wire of the placement order, since a
# leaf net spans up to 50 um. This walk needs half as much wire again.
set leaf_penalty [expr {60 * $dbu}]

proc leaf_order {flops} {
  global leaf_penalty
  foreach flop $flops {
    lassign [$flop getLocation] x($flop) y($flop)
    set leaf($flop) [[$flop findITerm CLK] getNet]
  }
  if {[llength $flops] < 3} {
    return $flops
  }
  set current [lindex $flops 0]
  set remaining [lrange $flops 1 end-1]
  set order [list $current]
  while {[llength $remaining]} {
    set best_index 0
    set best_cost ""
    set index 0
    foreach flop $remaining {
      set cost [expr {abs($x($flop) - $x($current)) + abs($y($flop) - $y($current))}]
      if {$leaf($flop) ne $leaf($current)} {
        set cost [expr {$cost + $leaf_penalty}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    set current [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    lappend order $current
  }
  return [concat $order [list [lindex $flops end]]]
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}

set description {}
set shift_paths 0
set leaf_paths  0
for {set index 0} {$index < $chain_count} {incr index} {

  # Present chain, as segments of flops between lockup latches
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set start_net ""
  set segments {}
  set lockups  {}
  set flops    {}
  while {1} {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      error "cts: chain $index has [llength $loads] shift loads on [$net getName]"
    }
    set load [lindex $loads 0]
    if {$start_net eq ""} {
      set start_net [$load getNet]
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {(^|\.)u_scan_out_\d+$} [$inst getName]]} {
      set gate $inst
      break
    }
    if {[string match DLL* $master]} {
      lappend segments $flops
      lappend lockups $inst
      set flops {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend segments $flops

  set ordered [lmap segment $segments {leaf_order $segment}]

  # A synchronizer first stage moves back from the chain end
  set tail [lindex $ordered end]
  set last [expr {[llength $tail] - 1}]
  set swap $last
  while {$swap > 0 && [first_stage [[lindex $tail $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set moved [lindex $tail $swap]
    set tail [lreplace $tail $swap $swap [lindex $tail $last]]
    set tail [lreplace $tail $last $last $moved]
    lset ordered end $tail
  }

  # Restitch
  foreach segment $ordered {
    foreach flop $segment {
      [$flop findITerm SI] disconnect
    }
  }
  foreach lockup $lockups {
    [$lockup findITerm D] disconnect
  }
  [$gate findITerm A] disconnect

  set shift_net $start_net
  set names {}
  set segment_entries {}
  set previous_leaf ""
  foreach segment $ordered lockup [concat $lockups {""}] {
    set first [llength $names]
    foreach flop $segment {
      [$flop findITerm SI] connect $shift_net
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne ""} {
        incr shift_paths
        if {$leaf eq $previous_leaf} {
          incr leaf_paths
        }
      }
      set previous_leaf $leaf
      set shift_net [[$flop findITerm QN] getNet]
      lappend names [$flop getName]
    }
    set last_flop [lindex $segment end]
    set clock [clock_root [[$last_flop findITerm CLK] getNet]]
    if {$lockup ne ""} {
      [$lockup findITerm D] connect $shift_net
      set lockup_clock [$lockup findITerm CLK]
      $lockup_clock disconnect
      $lockup_clock connect [[$last_flop findITerm CLK] getNet]
      $lockup setLocation {*}[$last_flop getLocation]
      set shift_net [[$lockup findITerm Q] getNet]
      set previous_leaf ""
    }
    lappend segment_entries [list $clock $first [expr {[llength $names] - 1}] \
      [expr {$lockup eq "" ? "" : [$lockup getName]}]]
  }
  [$gate findITerm A] connect $shift_net

  lappend description [list $index $names [lmap lockup $lockups {$lockup getName}] $segment_entries]
}
puts "cts: $leaf_paths of $shift_paths shift paths within one clock leaf net"

# Buffers that fed only a shift input now drive nothing
set removed 1
set removed_total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  incr removed_total $removed
}
puts "cts: $removed_total unloaded shift buffers removed"

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------

# The new shift wires, and the test_mode net to the scan-out gates. The
# SDC holds test_mode by case analysis, and repair_design leaves a constant
# net alone (960 ps of slew on it after the first tree), so the case is
# lifted here. The reports below read the SDC again.
set test_mode_pin [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
unset_case_analysis $test_mode_pin
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
check_placement -verbose

write_db $build/cts.odb

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} [string map {\\\[ \[ \\\] \]} $text]]\""
}

proc json_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [json_string $item]
  }
  return "\[[join $quoted {, }]\]"
}

set channel [open $reports/scan_chains.json w]
puts $channel "{\"design\": \"$design\","
puts $channel " \"inversion\": \"every scan flop shifts its QN into the next SI, so each flop inverts; lockup latches and the scan_out gates do not\","
puts $channel " \"chains\": \["
set entries {}
foreach chain $description {
  lassign $chain index names lockups segments
  set length [llength $names]
  set inverting [expr {$length % 2 ? "true" : "false"}]
  set segment_entries {}
  foreach segment $segments {
    lassign $segment clock first last lockup
    set lockup_value [expr {$lockup eq "" ? "null" : [json_string $lockup]}]
    lappend segment_entries "{\"clock\": \"$clock\", \"first\": $first, \"last\": $last, \"lockup\": $lockup_value}"
  }
  set entry "  {\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\",\n"
  append entry "   \"length\": $length, \"inverting\": $inverting,\n"
  append entry "   \"segments\": \[[join $segment_entries {, }]\],\n"
  append entry "   \"lockups\": [json_list $lockups],\n"
  append entry "   \"cells\": [json_list $names]}"
  lappend entries $entry
}
puts $channel [join $entries ",\n"]
puts $channel " \]}"
close $channel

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
