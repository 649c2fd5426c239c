# ---------------------------------------------------------------------------
# clone_gates.tcl    Clock gates cloned by placed region
# ---------------------------------------------------------------------------

# A clock gate whose registers spread over a large box gets one clone for
# each region of them, with the same clock, enable and scan enable. The
# egress window's gates each clocked 512 to 2,048 registers over the full
# die height, and their trees set the insertion delay of the whole clk tree.
# The registers are split by halves at the median along the longer side of
# their box, until a box is at most gate_region_span um wide plus high or
# a half would hold fewer than gate_region_sinks registers.

set gate_region_span  80.0
set gate_region_sinks 32

set clone_block [ord::get_db_block]
set clone_dbu   [$clone_block getDbUnitsPerMicron]

# Centre of a sink's instance, in database units. The instance name breaks
# ties in the sort, so that the split does not follow memory addresses.
proc sink_point {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getName]
}

proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc split_sinks {sinks} {
  global gate_region_span gate_region_sinks clone_dbu
  lassign [sink_box $sinks] x0 y0 x1 y1
  set span [expr {double(($x1 - $x0) + ($y1 - $y0)) / $clone_dbu}]
  set count [llength $sinks]
  if {$span <= $gate_region_span || $count < 2 * $gate_region_sinks} {
    return [list $sinks]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lsort -index 3 $sinks]]
  set half [expr {$count / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
         [split_sinks [lrange $sorted $half end]]
}

# Origin that puts an instance at the centre of a region's box
proc region_origin {inst sinks} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  set master [$inst getMaster]
  list [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
}

# ---------------------------------------------------------------------------
# Clones
# ---------------------------------------------------------------------------

set gate_names {}
foreach inst [$clone_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_names [$inst getName]
  }
}

set gates_split 0
set clones_added 0
foreach name [lsort $gate_names] {
  set gate [$clone_block findInst $name]
  set output [$gate findITerm GCLK]
  set clock_net [$output getNet]
  if {$clock_net eq "NULL"} {
    error "clone_gates: clock gate $name has no output net"
  }

  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [sink_point $iterm]
  }
  if {[llength $sinks] == 0} {
    error "clone_gates: clock gate $name drives no register"
  }

  set regions [split_sinks $sinks]
  if {[llength $regions] == 1} continue
  lassign [region_origin $gate [lindex $regions 0]] x y
  $gate setLocation $x $y

  incr gates_split
  set master [$gate getMaster]
  set inputs [lmap pin {CLK ENA SE} {[$gate findITerm $pin] getNet}]
  set index 0
  foreach region [lrange $regions 1 end] {
    incr index
    set clone [odb::dbInst_create $clone_block $master "${name}_region_$index"]
    set net [odb::dbNet_create $clone_block "[$clock_net getName]_region_$index"]
    $net setSigType [$clock_net getSigType]
    foreach pin {CLK ENA SE} input $inputs {
      [$clone findITerm $pin] connect $input
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $region {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [region_origin $clone $region] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones_added
  }
  puts [format "clone_gates: %s split into %d regions of %s registers" $name \
    [llength $regions] [join [lmap region $regions {llength $region}] /]]
}

puts "clone_gates: $gates_split of [llength $gate_names] clock gates split, $clones_added clones added"
