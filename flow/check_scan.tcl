# ---------------------------------------------------------------------------
# check_scan.tcl    Scan chains traced in the database against targets
# ---------------------------------------------------------------------------

set chain_count    12
set length_spread  2.0

set build    $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/stitch.odb"}]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  global port_of_net
  if {[info exists port_of_net($net)]} {
    return $port_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set port [clock_port [[$driver findITerm A] getNet]]
      }
    }
  }
  set port_of_net($net) $port
  return $port
}

# Shift loads of a net, through repair buffers and inverters: a flop's SI,
# a lockup latch's D or a scan-out gate's A, each with its inversion
proc shift_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads [list $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend loads [list $inst $inverted]
    } elseif {[regexp {(^|\.)u_scan_out_\d+$} [$inst getName]] && $pin eq "A"} {
      lappend loads [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[shift_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend loads {*}[shift_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $loads
}

proc first_stage {name} {
  return [regexp {u_sync[^.]*\.stage_q\\?\[0\\?\]} $name]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set lengths {}
set visited [dict create]
set chains_found 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict "chain $index" 0 "no net on scan_in\[$index\]"
    continue
  }

  set net       [$port getNet]
  set inverted  0
  set flops     {}
  set clocks    {}
  set lockups   0
  set pending   ""
  set problem   ""
  set end       ""
  while {$problem eq "" && $end eq ""} {
    set loads [shift_loads $net $inverted]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] shift loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] inst inverted
    set master [[$inst getMaster] getName]
    set name   [$inst getName]

    if {[regexp {(^|\.)u_scan_out_\d+$} $name]} {
      set end $name
    } elseif {[string match DLL* $master]} {
      if {$pending ne ""} {
        set problem "two lockup latches in a row at $name"
      }
      set pending [list $name [clock_port [[$inst findITerm CLK] getNet]]]
      set net [[$inst findITerm Q] getNet]
      incr lockups
    } else {
      if {[dict exists $visited $name]} {
        set problem "$name is reached twice"
        break
      }
      dict set visited $name $index
      if {[string match u_tap.* $name]} {
        set problem "TAP flop $name is on the chain"
      }
      set clock [clock_port [[$inst findITerm CLK] getNet]]
      set previous [lindex $clocks end]
      if {$previous ne "" && $previous ne $clock} {
        if {$pending eq ""} {
          set problem "no lockup latch between $previous and $clock before $name"
        } elseif {[lindex $pending 1] ne $previous} {
          set problem "lockup [lindex $pending 0] is clocked by [lindex $pending 1], not $previous"
        }
      } elseif {$pending ne ""} {
        set problem "lockup [lindex $pending 0] inside one domain"
      }
      set pending ""
      lappend flops $name
      lappend clocks $clock
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      set problem "open shift path after $name"
    }
  }

  if {$problem eq "" && ![regexp "(^|\\.)u_scan_out_$index\$" $end]} {
    set problem "ends on $end, not u_scan_out_$index"
  }
  if {$problem eq "" && [first_stage [lindex $flops end]]} {
    set problem "ends on synchronizer first stage [lindex $flops end]"
  }
  set domains [lsort -unique $clocks]
  verdict "chain $index" [expr {$problem eq ""}] [expr {$problem eq "" ?
    "[llength $flops] flops, [llength $domains] clock domains ($domains), $lockups lockup latches, inverting $inverted" : $problem}]
  if {$problem eq ""} {
    lappend lengths [llength $flops]
    incr chains_found
  }
}

# ---------------------------------------------------------------------------
# Totals
# ---------------------------------------------------------------------------

verdict "chain count" [expr {$chains_found == $chain_count}] "$chains_found traced, $chain_count required"

if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
  verdict "chain lengths" [expr {$spread <= $length_spread}] \
    [format "%d to %d flops, %.2f percent apart, at most %.1f" $shortest $longest $spread $length_spread]
} else {
  verdict "chain lengths" 0 "no chain traced"
}

set on_chains [dict size $visited]
verdict "scan flops on chains" [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops"

if {$failures} {
  puts "check_scan: $failures failed"
  exit 1
}
puts "check_scan: all passed"
