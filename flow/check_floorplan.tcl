# ---------------------------------------------------------------------------
# check_floorplan.tcl    Placed design and flow settings against floorplan targets
# ---------------------------------------------------------------------------

# Targets of the specification
# The outline is sized at 46 percent; port buffers, electrical repair and
# setup repair at placement add up to about five points before the clock tree.
set target_utilization 46.0
set utilization_low    45.0
set utilization_high   51.0
set target_aspect      1.30
set band_low           40.0
set band_high          60.0
set channel_low        10.0
set channel_high       14.0
set min_halo           1.0
set top_signal_layer   M7

set build    $::env(FLOW_BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/legal.odb"}]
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

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set settings {}
set channel [open flow/common.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set\s+(\w+)\s+(\S+)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

foreach {name expected} [list utilization [expr {$target_utilization / 100.0}] aspect_ratio $target_aspect] {
  set value [dict get $settings $name]
  verdict "setting $name" [expr {abs($value - $expected) < 1e-6}] "$value, target $expected"
}
set layers [dict get $settings signal_layers]
verdict "setting signal_layers" [expr {$layers eq "M1-$top_signal_layer"}] "$layers, target M1-$top_signal_layer"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_height / $core_width}]
verdict "aspect ratio" [expr {abs($aspect - $target_aspect) <= 0.01}] \
  [format "%.3f (core %.2f x %.2f um), target %.2f, within 0.01" $aspect $core_width $core_height $target_aspect]

# Utilization, with taps and macros as cells
set cell_area 0.0
set unplaced  0
set macros    {}
set cells     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
verdict "utilization" [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f percent, target %.0f (%.1f to %.1f)" $utilization $target_utilization $utilization_low $utilization_high]
verdict "placement" [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

verdict "macro count" [expr {[llength $macros] == 10}] "[llength $macros] macros"

set core_x  [um [$core xMin]]
set core_y  [um [$core yMin]]
set site_w  0.054
set row_h   0.27
set west_edges {}
set east_edges {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set x_low  [um [$box xMin]]
  set x_high [um [$box xMax]]

  # Column: pins on the left edge in R0 and on the right edge in MY
  set low_pct  [expr {100.0 * ($x_low - $core_x) / $core_width}]
  set high_pct [expr {100.0 * ($x_high - $core_x) / $core_width}]
  verdict "macro band $name" [expr {$low_pct >= $band_low && $high_pct <= $band_high}] \
    [format "%.1f to %.1f percent of the width" $low_pct $high_pct]

  set middle [expr {$core_x + $core_width / 2.0}]
  if {$x_high <= $middle} {
    verdict "macro orientation $name" [expr {$orient eq "MY"}] "$orient in the west column, MY expected"
    lappend west_edges $x_high
  } else {
    verdict "macro orientation $name" [expr {$orient eq "R0"}] "$orient in the east column, R0 expected"
    lappend east_edges $x_low
  }

  # Placement grid
  set x_steps [expr {($x_low - $core_x) / $site_w}]
  set y_steps [expr {([um [$box yMin]] - $core_y) / $row_h}]
  verdict "macro grid $name" [expr {abs($x_steps - round($x_steps)) < 1e-3 && abs($y_steps - round($y_steps)) < 1e-3}] \
    [format "origin (%.3f, %.3f)" $x_low [um [$box yMin]]]

  # Halo
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "macro halo $name" 0 "no halo"
  } else {
    set smallest [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    verdict "macro halo $name" [expr {$smallest >= $min_halo}] [format "%.2f um at least, target at least %.1f um" $smallest $min_halo]
  }
}

if {[llength $west_edges] == 5 && [llength $east_edges] == 5} {
  set channel_width [expr {[tcl::mathfunc::min {*}$east_edges] - [tcl::mathfunc::max {*}$west_edges]}]
  verdict "macro channel" [expr {$channel_width >= $channel_low && $channel_width <= $channel_high}] \
    [format "%.2f um between the columns, target %.1f to %.1f um" $channel_width $channel_low $channel_high]
} else {
  verdict "macro columns" 0 "[llength $west_edges] west and [llength $east_edges] east, five each expected"
}

# Keep-outs: no standard cell within a macro's halo
set intruders 0
foreach inst $macros {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set x_low  [expr {[$box xMin] - [$halo xMin]}]
  set y_low  [expr {[$box yMin] - [$halo yMin]}]
  set x_high [expr {[$box xMax] + [$halo xMax]}]
  set y_high [expr {[$box yMax] + [$halo yMax]}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x_low && [$cell_box xMin] < $x_high && [$cell_box yMax] > $y_low && [$cell_box yMin] < $y_high} {
      incr intruders
    }
  }
}
verdict "macro keep-outs" [expr {$intruders == 0}] "$intruders cells inside a halo"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set misplaced {}
set signal_layer_limit [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name:none"
    continue
  }
  switch -glob -- $name {
    s_axis_*   { set wanted west }
    m_axis_*   { set wanted east }
    ring_in_*  -
    ring_out_* { set wanted north }
    default    { set wanted south }
  }
  set side [side_of $bterm]
  if {$side ne $wanted} {
    lappend misplaced "$name:$side"
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $signal_layer_limit} {
    lappend high_pins $name
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
verdict "pin layers" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_signal_layer"

# Bus order and matching heights on the stream edges
set order_faults 0
set height_faults 0
set last_y -1
foreach field {tdata tkeep tuser tlast tvalid} width {512 64 64 1 1} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set suffix [expr {$width == 1 ? "" : "\[$bit\]"}]
    set west [$block findBTerm s_axis_$field$suffix]
    set east [$block findBTerm m_axis_$field$suffix]
    if {$west eq "NULL" || $east eq "NULL"} {
      incr order_faults
      continue
    }
    set y [pin_y $west]
    if {$y <= $last_y} {
      incr order_faults
    }
    if {$y != [pin_y $east]} {
      incr height_faults
    }
    set last_y $y
  }
}
verdict "stream bus order" [expr {$order_faults == 0}] "$order_faults pins out of south-to-north order"
verdict "stream heights" [expr {$height_faults == 0}] "$height_faults output bits not level with their input bits"

# ---------------------------------------------------------------------------
# Supply layers
# ---------------------------------------------------------------------------

# Only the grid may use M8 and M9
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    incr high_signal
  }
}
verdict "special wires" [expr {$high_signal == 0}] "$high_signal special wires on signal nets"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
