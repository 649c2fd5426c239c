# ---------------------------------------------------------------------------
# scan_chains.tcl    Scan-chain description traced from the final database
# ---------------------------------------------------------------------------

set design  vireo_ehn
set build   $::env(FLOW_BUILD)
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
file mkdir $handoff

read_db $build/final.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist tracing
# ---------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates, buffers and
# inverters of the tree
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
      } else {
        error "scan_chains: clock net [$net getName] is driven by $master"
      }
    }
  }
  if {$port eq ""} {
    error "scan_chains: clock net [$net getName] has no driver"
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

# The output port behind a net, through buffers
proc output_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [output_port [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# Names as the netlist and the test tools give them, without the escapes
# that the database keeps in front of brackets
proc plain {name} {
  return [string map {\\ ""} $name]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  error "scan_chains: no scan_in ports"
}

set chains {}
set visited [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in  "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set port [$block findBTerm $scan_in]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_chains: no net on $scan_in"
  }

  set net      [$port getNet]
  set inverted 0
  set elements {}
  set flops    0
  while {1} {
    set loads [shift_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "scan_chains: chain $index has [llength $loads] shift loads on net [$net getName]"
    }
    lassign [lindex $loads 0] inst inverted
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {(^|\.)u_scan_out_\d+$} $name]} {
      break
    }
    if {[dict exists $visited $name]} {
      error "scan_chains: $name is reached twice"
    }
    dict set visited $name $index

    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {[string match DLL* $master]} {
      lappend elements [list lockup - $clock $inverted D Q $master [plain $name]]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list flop $flops $clock $inverted SI QN $master [plain $name]]
      incr flops
      set net [[$inst findITerm QN] getNet]
      set inverted [expr {!$inverted}]
    }
    if {$net eq "NULL"} {
      error "scan_chains: open shift path after $name"
    }
  }

  # The scan-out gate is an AND with test mode, so it does not invert; its
  # port buffer follows it
  set ends_on [output_port [[$inst findITerm Y] getNet]]
  if {$ends_on ne $scan_out} {
    error "scan_chains: chain $index ends on [$inst getName] driving '$ends_on', not $scan_out"
  }
  lappend chains [list $index $scan_in $scan_out $flops $inverted $elements]
}

# ---------------------------------------------------------------------------
# Description
# ---------------------------------------------------------------------------

set path    $handoff/${design}_scan_chains.txt
set channel [open $path w]
puts $channel "# $design scan chains, traced from the final database by flow/scan_chains.tcl"
puts $channel "#"
puts $channel "# Every chain shifts on the rising edge of clk and ring_clk with scan_en at 1"
puts $channel "# and test_mode set through the TAP. Position 0 is next to scan_in. A scan"
puts $channel "# flop takes SI and drives QN, so each one inverts. A lockup latch (DLL,"
puts $channel "# transparent while its clock is low) takes D and drives Q, holds no bit"
puts $channel "# and does not invert. The inverted column says whether the element's scan"
puts $channel "# input carries the complement of the bit applied at scan_in."
puts $channel "#"
puts $channel "#        chain  scan_in       scan_out       length  lockups  inverting"
foreach chain $chains {
  lassign $chain index scan_in scan_out flops inverted elements
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  puts $channel [format "chain    %-5d  %-12s  %-12s  %6d  %7d  %s" \
    $index $scan_in $scan_out $flops $lockups [expr {$inverted ? "yes" : "no"}]]
}
puts $channel "#"
puts $channel "#        chain  position  kind    clock     inverted  in  out  cell                    instance"
foreach chain $chains {
  lassign $chain index scan_in scan_out flops inverted elements
  foreach element $elements {
    lassign $element kind position clock element_inverted in out master name
    puts $channel [format "element  %-5d  %-8s  %-6s  %-8s  %-8d  %-2s  %-3s  %-22s  %s" \
      $index $position $kind $clock $element_inverted $in $out $master $name]
  }
}
close $channel

set total [dict size $visited]
puts "scan_chains: $chain_count chains, $total elements written to $path"
