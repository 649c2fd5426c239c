# ---------------------------------------------------------------------------
# eco_clock.tcl    Clock balance by flavor on the routed database
# ---------------------------------------------------------------------------

# ECO_STEP=clock_fast and ECO_STEP=clock of flow/eco.tcl, on the extracted
# parasitics of the routed database, one corner a session: the fast
# session writes each clk register's arrival and each tree cell's delay,
# and the slow session decides. The tree stage balances the clk tree on
# placement estimates, and the routed wires move some branches: in run
# eco_192t the registers of one copy of the lane 3 pair-table gate arrived
# 33.3 ps earlier routed than estimated, and the ingress user-data branches
# 45.1 ps before the mean. This step moves such branches back by flavor
# swaps of the tree cells above them (buffers and clock gates), which
# change no wire.
#
# Every clk register lies in a window around the mean clock arrival (the
# mean that the port budgets take, over every register of the clock), at
# each corner: eco_clock_windows gives how far after it (late) and before
# it (early), and the port registers' window either way. A register
# outside the window moves toward the mean: the cells above it, nearest the
# registers first, go one step faster or slower, each only if no register
# under it leaves its window on the other side at either corner after the
# estimated move, and the side of those registers that loses setup keeps
# eco_clock_keep at the slow corner. The candidate lines are those of the
# branch moves of the setup step, one a cell, so the hold step of
# flow/eco.tcl guards hold at the fast corner.
#
# The macros' clock pins have their own buffer each (flow/cts.tcl); a macro
# less than eco_clock_macro early at the slow corner gets that buffer one
# step faster, if its inputs keep eco_clock_keep of setup.

# Windows in ps from the mean, by corner. The slow corner's 30 and 40 ps
# keep the skew inside the 83 ps of specification section 11.2.1; the fast
# corner's 16 and 28 ps keep it inside 50 ps, with the latest registers
# near the routed insertion delay of the layout before the repairs.
set eco_clock_windows {
  slow {late 30.0 early 40.0 port 28.0}
  fast {late 16.0 early 28.0 port 17.0}
}
set eco_clock_macro 44.0

# Setup that a clock move leaves, in ps at the slow corner. A timing round
# follows each clock round and repairs every endpoint under the setup
# margin of flow/eco.tcl (3 ps), and the estimate of a move is larger than
# the move measured after it (8.7 ps against 6.7 to 7.1 ps on the port
# branches of run eco_192t), so 6 ps covers the error of the estimate. With
# the 10 ps of eco_branch_keep, the cell above the latest registers at FF
# of run eco_192v (egress window sums, 19.3 ps after the mean; the two
# cells below it are SLVT already) stayed held back for one output
# register with 14.3 ps of setup, and the FF insertion delay stayed 1.5 ps
# over the figure of the layout before the repairs.
set eco_clock_keep 6.0

# Share of a cell's delay moved by one step, by direction, corner and the
# cell's present flavor (flow/eco_vt.tcl gives the ratios: R to L 0.79 and
# L to SL 0.84 at SS, 0.85 and 0.88 at FF)
set eco_clock_share {
  faster {slow {R 0.21 L 0.16} fast {R 0.15 L 0.12}}
  slower {slow {SL 0.19 L 0.27} fast {SL 0.14 L 0.18}}
}

proc eco_clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc eco_clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc eco_clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

# Tree cells from the driver of a clock pin's net up to the clock port
proc eco_clock_path {iterm} {
  set path {}
  set inst [eco_clock_net_driver [$iterm getNet]]
  while {$inst ne ""} {
    if {![regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]} break
    lappend path $inst
    set net [[$inst findITerm [eco_clock_input $inst]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set inst [eco_clock_net_driver $net]
  }
  return $path
}

proc eco_clock_mid_pin {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "INF"} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Delay of a tree cell, input to output, midway between early and late
proc eco_clock_cell_delay {inst} {
  set name [$inst getName]
  set out [eco_clock_mid_pin [get_pins "$name/[eco_clock_output $inst]"]]
  set in [eco_clock_mid_pin [get_pins "$name/[eco_clock_input $inst]"]]
  if {$out eq "" || $in eq ""} {
    return 0.0
  }
  return [expr {max(0.0, $out - $in)}]
}

proc eco_clock_master {inst direction} {
  global eco_faster eco_slower
  set name [[$inst getMaster] getName]
  set vt [eco_flavor $name]
  set steps [expr {$direction eq "faster" ? $eco_faster : $eco_slower}]
  if {$vt eq "" || ![dict exists $steps $vt]} {
    return ""
  }
  set master [eco_swap_name $name [dict get $steps $vt]]
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    return ""
  }
  return $master
}

set block [ord::get_db_block]
set fast_file $build/${eco_tag}_clock_fast.txt

# Clock registers of clk: the flip-flops, and the macros apart
proc eco_clock_registers {} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "fakeregfile_64x64"} {
      lappend macros $pin
    } elseif {[string match DFF* $ref] || [string match SDF* $ref]} {
      lappend flops $pin
    }
  }
  return [list $flops $macros]
}

# ---------------------------------------------------------------------------
# Fast corner: arrivals and cell delays for the slow session
# ---------------------------------------------------------------------------

if {$eco_step eq "clock_fast"} {
  load_timing $build/$eco_base
  lassign [eco_clock_registers] flops macros
  set channel [open $fast_file w]
  puts $channel [list mean [mean_clock_arrival clk]]
  set cells [dict create]
  foreach pin [concat $flops $macros] {
    set mid [eco_clock_mid_pin $pin]
    if {$mid eq ""} {
      puts "eco: no clk arrival at [get_full_name $pin] at the fast corner"
      exit 1
    }
    puts $channel [list register [get_full_name [get_cells -of_objects $pin]] $mid]
    foreach node [eco_clock_path [sta::sta_to_db_pin $pin]] {
      dict set cells [$node getName] $node
    }
  }
  dict for {name node} $cells {
    puts $channel [list cell $name [eco_clock_cell_delay $node]]
  }
  close $channel
  puts "eco: clock fast corner, [llength $flops] registers, [llength $macros] macro pins, [dict size $cells] tree cells written"
  exit 0
}

# ---------------------------------------------------------------------------
# Slow corner: the moves
# ---------------------------------------------------------------------------

load_timing $build/$eco_base
set out [open $candidates_file w]
if {$eco_level eq "none"} {
  close $out
  exit 0
}
if {![file exists $fast_file]} {
  puts "eco: no fast-corner file $fast_file"
  exit 1
}
set fast_mid [dict create]
set fast_delay [dict create]
set channel [open $fast_file r]
while {[gets $channel line] >= 0} {
  switch -- [lindex $line 0] {
    mean     { set fast_mean [lindex $line 1] }
    register { dict set fast_mid [lindex $line 1] [lindex $line 2] }
    cell     { dict set fast_delay [lindex $line 1] [lindex $line 2] }
    default  { puts "eco: unparsed line in $fast_file: $line"; exit 1 }
  }
}
close $channel
if {![info exists fast_mean]} {
  puts "eco: no mean in $fast_file"
  exit 1
}
set mean [mean_clock_arrival clk]
lassign [eco_clock_registers] flops macro_pins

# Registers, their offsets from the mean at each corner, and the worst
# setup slack of their inputs and of their outputs at the slow corner
set port_names [dict create]
foreach inst [eco_port_registers] {
  dict set port_names [get_full_name $inst] 1
}
set offset    [dict create]
set in_slack  [dict create]
set out_slack [dict create]
set is_port   [dict create]
set reg_path  [dict create]
set node_regs [dict create]
foreach pin $flops {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set mid [eco_clock_mid_pin $pin]
  if {$mid eq "" || ![dict exists $fast_mid $name]} {
    puts "eco: no clk arrival at [get_full_name $pin]"
    exit 1
  }
  dict set offset $name slow [expr {$mid - $mean}]
  dict set offset $name fast [expr {[dict get $fast_mid $name] - $fast_mean}]
  dict set in_slack $name [eco_pins_slack [eco_register_pins [list $inst] in] slack_max]
  dict set out_slack $name [eco_pins_slack [eco_register_pins [list $inst] out] slack_max]
  dict set is_port $name [dict exists $port_names $name]
  set path [eco_clock_path [sta::sta_to_db_pin $pin]]
  dict set reg_path $name $path
  foreach node $path {
    dict lappend node_regs $node $name
  }
}

proc eco_clock_window {name corner side} {
  global is_port eco_clock_windows
  if {[dict get $is_port $name]} {
    return [dict get $eco_clock_windows $corner port]
  }
  return [dict get $eco_clock_windows $corner $side]
}

proc eco_clock_range {} {
  global offset
  set text {}
  foreach corner {slow fast} {
    set values [lmap {name entry} $offset {dict get $entry $corner}]
    lappend text [format "%.1f to %.1f ps at %s" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
  }
  return [join $text ", "]
}

# How far a register lies outside its window in a direction, summed over
# the corners, the fast corner's ps counted 1.6 times; 0 if inside
proc eco_clock_outside {name direction} {
  global offset
  set sum 0.0
  foreach corner {slow fast} weight {1.0 1.6} {
    set value [dict get $offset $name $corner]
    if {$direction eq "faster"} {
      set excess [expr {$value - [eco_clock_window $name $corner late]}]
    } else {
      set excess [expr {-[eco_clock_window $name $corner early] - $value}]
    }
    set sum [expr {$sum + $weight * max(0.0, $excess)}]
  }
  return $sum
}

puts [format "eco: clock %d registers, mean %.1f ps at slow and %.1f ps at fast; %s from it" \
        [dict size $offset] $mean $fast_mean [eco_clock_range]]

# Registers outside the window, farthest first
set outside {}
dict for {name entry} $offset {
  set late [eco_clock_outside $name faster]
  set early [eco_clock_outside $name slower]
  if {$late > 0 && $early == 0} {
    lappend outside [list $name faster $late]
  } elseif {$early > 0 && $late == 0} {
    lappend outside [list $name slower $early]
  }
}
set moved [dict create]
set move_count {faster 0 slower 0}
set held {window 0 setup 0}
foreach entry [lsort -real -decreasing -index 2 $outside] {
  lassign $entry name direction
  foreach node [dict get $reg_path $name] {
    if {[eco_clock_outside $name $direction] == 0} break
    if {[dict exists $moved $node]} continue
    set master [eco_clock_master $node $direction]
    if {$master eq ""} continue
    set vt [eco_flavor [[$node getMaster] getName]]
    if {![dict exists $fast_delay [$node getName]]} {
      puts "eco: no fast-corner delay for [$node getName]"
      exit 1
    }
    set move [dict create \
      slow [expr {[dict get $eco_clock_share $direction slow $vt] * [eco_clock_cell_delay $node]}] \
      fast [expr {[dict get $eco_clock_share $direction fast $vt] * [dict get $fast_delay [$node getName]]}]]
    if {[dict get $move slow] <= 0.0} continue
    set sign [expr {$direction eq "faster" ? -1.0 : 1.0}]
    # No register under the cell leaves its window on the other side, and
    # each keeps setup on the side that the move costs
    set fits ""
    foreach reg [dict get $node_regs $node] {
      foreach corner {slow fast} {
        set after [expr {[dict get $offset $reg $corner] + $sign * [dict get $move $corner]}]
        if {$direction eq "faster" ? $after < -[eco_clock_window $reg $corner early]
                                   : $after > [eco_clock_window $reg $corner late]} {
          set fits window
        }
      }
      if {$fits ne ""} break
      set slack [dict get [expr {$direction eq "faster" ? $in_slack : $out_slack}] $reg]
      if {$slack - [dict get $move slow] < $eco_clock_keep} {
        set fits setup
        break
      }
    }
    if {$fits ne ""} {
      dict incr held $fits
      continue
    }
    dict set moved $node 1
    dict incr move_count $direction
    set key [expr {$direction eq "faster" ? "in_slack" : "out_slack"}]
    foreach reg [dict get $node_regs $node] {
      foreach corner {slow fast} {
        dict set offset $reg $corner [expr {[dict get $offset $reg $corner] + $sign * [dict get $move $corner]}]
      }
      dict set $key $reg [expr {[dict get [set $key] $reg] - [dict get $move slow]}]
    }
    set registers [lmap reg [dict get $node_regs $node] {get_cells $reg}]
    set hold_side [eco_register_pins $registers [expr {$direction eq "faster" ? "out" : "in"}]]
    puts $out [list branch clock $direction [format %.1f [dict get $move slow]] [list [$node getName] $master] \
                 [lmap pin $hold_side {get_full_name $pin}]]
  }
}
puts [format "eco: clock %d registers outside the window, %d cells faster, %d slower, held back %d for the window and %d for setup; estimated %s from the mean" \
        [llength $outside] [dict get $move_count faster] [dict get $move_count slower] \
        [dict get $held window] [dict get $held setup] [eco_clock_range]]

# Macros: each macro's two clock pins share its own buffer
set macro_moves 0
set seen_buffers [dict create]
foreach pin $macro_pins {
  set mid [eco_clock_mid_pin $pin]
  if {$mid eq ""} continue
  set early [expr {$mean - $mid}]
  set buffer [eco_clock_net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffer eq "" || [dict exists $seen_buffers $buffer]} continue
  dict set seen_buffers $buffer 1
  if {$early >= $eco_clock_macro} continue
  set master [eco_clock_master $buffer faster]
  if {$master eq ""} continue
  set vt [eco_flavor [[$buffer getMaster] getName]]
  set move [expr {[dict get $eco_clock_share faster slow $vt] * [eco_clock_cell_delay $buffer]}]
  set macro [get_cells -of_objects $pin]
  set inputs {}
  set outputs {}
  foreach macro_pin [get_pins -of_objects $macro] {
    if {[get_property $macro_pin is_register_clock]} continue
    if {[get_property $macro_pin direction] eq "input"} {
      lappend inputs $macro_pin
    } else {
      lappend outputs $macro_pin
    }
  }
  set slack [eco_pins_slack $inputs slack_max]
  puts [format "eco: clock macro %s %.1f ps early, buffer %s %.1f ps faster, input setup %.1f ps" \
          [get_full_name $macro] $early [$buffer getName] $move $slack]
  if {$slack - $move < $eco_clock_keep} continue
  puts $out [list branch macro faster [format %.1f $move] [list [$buffer getName] $master] \
               [lmap pin $outputs {get_full_name $pin}]]
  incr macro_moves
}
close $out
puts "eco: clock $macro_moves macro buffers faster"
