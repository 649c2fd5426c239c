# ---------------------------------------------------------------------------
# eco_vt.tcl    Threshold-voltage swap ECO on a routed database
# ---------------------------------------------------------------------------

# Procedures of the ECO stage (flow/eco.tcl). A cell of ASAP7 has the same
# outline and the same pin shapes in its L, R and SL flavors, so a swap
# between flavors changes no wire: the extracted parasitics of the routed
# database stay valid, and the layout needs no new routing.
#
# Each decision is taken on the timing of the unchanged routed database,
# with one corner loaded in a session, as sign-off times it: the slow
# corner finds the setup and slew candidates, the fast corner holds back
# those that would break hold. The delay that a swap gains or loses is
# estimated from the cell's delay in the session and the flavor ratios
# below, which come from the kit's Liberty (BUFx4, BUFx12, BUFx24 and
# HB4xp67, cell_rise at the table's third index): at SS, R to L takes 0.79
# of the delay and L to SL 0.84; at FF 0.85 and 0.88.

set eco_faster {R L  L SL}
set eco_slower {SL L  L R}

# Share of a cell's delay gained by one step faster, and lost by one step
# slower, at each corner (rounded up from the ratios above)
set eco_gain_share {slow 0.21 fast 0.15}
set eco_loss_share {slow 0.27 fast 0.18}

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

# The master one step in a direction (faster or slower), or ""
proc eco_step_master {inst direction} {
  global eco_faster eco_slower
  set cell [get_property $inst ref_name]
  set vt [eco_flavor $cell]
  set steps [expr {$direction eq "faster" ? $eco_faster : $eco_slower}]
  if {$vt eq "" || ![dict exists $steps $vt]} {
    return ""
  }
  set name [eco_swap_name $cell [dict get $steps $vt]]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc eco_is_register {cell} {
  foreach pattern {DFF* SDF* DLL* DHL* ICG*} {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Combinational cells of the data path that may be swapped
proc eco_swappable {inst} {
  set cell [get_property $inst ref_name]
  if {[eco_flavor $cell] eq ""} {
    return 0
  }
  if {[eco_is_register $cell]} {
    return 0
  }
  foreach pattern {TIE* TAPCELL* FILLER* DECAP*} {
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

# Worst slack of a kind (slack_max or slack_min) over a list of pins, in
# ps; 1e9 where no path is timed
proc eco_pins_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $kind]
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc eco_inst_slack {inst kind} {
  return [eco_pins_slack [get_pins -of_objects $inst] $kind]
}

# Latest arrival of a kind (max or min) at a pin, in ps, or "" if none
proc eco_pin_arrival {pin kind} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Delay of a cell in the session, in ps: latest output arrival less the
# latest input arrival (0 where either is untimed). A clock gate's delay is
# that of its clock arc, since its enable arrives later than its clock.
proc eco_cell_delay {inst kind} {
  set in ""
  set out ""
  set pins [get_pins -of_objects $inst]
  if {[string match ICG* [get_property $inst ref_name]]} {
    set pins [list [get_pins "[get_full_name $inst]/CLK"] [get_pins "[get_full_name $inst]/GCLK"]]
  }
  foreach pin $pins {
    set value [eco_pin_arrival $pin $kind]
    if {$value eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      if {$out eq "" || $value > $out} { set out $value }
    } elseif {$in eq "" || $value > $in} {
      set in $value
    }
  }
  if {$in eq "" || $out eq "" || $out < $in} {
    return 0
  }
  return [expr {$out - $in}]
}

# The buffers that clock only one branch of the tree: the driver of the
# register's clock net and the buffers above it whose output net has one
# load. Swapping them moves the clock of that branch's registers alone.
proc eco_clock_branch {register} {
  set clock_pin ""
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    return {}
  }
  set chain {}
  set net [get_nets -of_objects $clock_pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set inst [get_cells -of_objects $drivers]
    set cell [get_property $inst ref_name]
    if {![string match BUF* $cell] || [eco_flavor $cell] eq ""} break
    lappend chain $inst
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
  }
  return $chain
}

# Registers clocked by a branch (the loads of its lowest buffer): flip-flops
# and scan lockup latches; the tree builder's dummy load inverters are passed
# over. {} if a load is anything else (a clock gate or a buffer), and the
# cell's name in eco_branch_other.
set eco_branch_other ""
proc eco_branch_registers {chain} {
  global eco_branch_other
  set leaf [lindex $chain 0]
  set net [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    # The tree builder's dummy loads: inverters whose output drives nothing
    if {[string match INV* $cell]} {
      set out_net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      if {$out_net eq "" || [llength [get_pins -quiet -of_objects $out_net -filter "direction == input"]] == 0} {
        continue
      }
    }
    if {![string match DFF* $cell] && ![string match SDF* $cell] && ![string match DLL* $cell]
        && ![string match DHL* $cell]} {
      set eco_branch_other "[get_full_name $inst] ($cell)"
      return {}
    }
    lappend registers $inst
  }
  return $registers
}

# The lowest buffers of a branch whose estimated move reaches the need:
# a list of name, master and the move, or {} with no buffer to swap
proc eco_branch_masters {chain direction share need seen} {
  set masters {}
  set move 0.0
  foreach buffer $chain {
    if {$move >= $need} break
    set name [get_full_name $buffer]
    if {[dict exists $seen $name]} continue
    set master [eco_step_master $buffer $direction]
    if {$master eq ""} continue
    set move [expr {$move + $share * [eco_cell_delay $buffer max]}]
    lappend masters $name $master
  }
  return [list $masters $move]
}

# Data inputs and outputs of registers
proc eco_register_pins {registers side} {
  set pins {}
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} continue
      set dir [get_property $pin direction]
      if {($side eq "in" && $dir eq "input") || ($side eq "out" && $dir eq "output")} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Pins over the slew limit, from the checker's own report
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> name slack]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        puts "eco: slew report names an unknown pin $name"
        exit 1
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Registers on the core clock's port paths: those that the stream and scan
# inputs reach and those that reach the stream and scan outputs, as the
# timer traces them (flip-flops only; the macros are left out)
proc eco_port_registers {} {
  set found {}
  foreach cell [concat \
      [get_fanout -from [get_ports {s_axis_* scan_in*}] -flat -endpoints_only -only_cells] \
      [get_fanin -to [get_ports {m_axis_* scan_out*}] -flat -startpoints_only -only_cells]] {
    set ref [get_property $cell ref_name]
    if {![string match DFF* $ref] && ![string match SDF* $ref]} continue
    dict set found [get_full_name $cell] $cell
  }
  return [dict values $found]
}

# Clock arrival of a register's rising edge, midway between early and
# late, in ps, or "" where the clock pin is untimed
proc eco_clock_mid {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "INF"} {
      return ""
    }
    return [expr {($late + $early) / 2.0}]
  }
  return ""
}
