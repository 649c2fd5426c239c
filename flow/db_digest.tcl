# ---------------------------------------------------------------------------
# db_digest.tcl    Sorted listing of a database, to compare two builds
# ---------------------------------------------------------------------------
#
# DIGEST_DB is the database and DIGEST_OUT the listing. One line per
# instance (name, master, location, orientation, placement status), one per
# instance pin with its net, one per port with its net, and, where the
# database holds them, one per net with the layer and box of each of
# its global-route guides and one per net with its detailed wire's
# encoding (each entry's operation code and datum).
# The lines are sorted, so that two databases built alike give equal files
# whatever order the database keeps; flow/db_digest.py then compares two
# listings and prints the first differences by kind.

proc fail {message} {
  puts "FAIL db_digest: $message"
  exit 1
}

foreach name {DIGEST_DB DIGEST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DIGEST_DB)]} {
  fail "no database $::env(DIGEST_DB)"
}

read_db $::env(DIGEST_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(DIGEST_DB)"
}

set lines {}
set counts [dict create inst 0 pin 0 port 0 guide 0 wire 0]

foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  lappend lines [format "inst %s %s %d %d %s %s" $name [[$inst getMaster] getName] \
    $x $y [$inst getOrient] [$inst getPlacementStatus]]
  dict incr counts inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend lines [format "pin %s/%s %s" $name [[$iterm getMTerm] getName] [$net getName]]
    dict incr counts pin
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  lappend lines [format "port %s %s" [$bterm getName] $net_name]
  dict incr counts port
}

foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides]} {
    set boxes {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend boxes [format "%s:%d,%d,%d,%d" [[$guide getLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lines [format "guide %s %s" [$net getName] [join [lsort $boxes] " "]]
    dict incr counts guide
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # The wire's own encoding: each entry's operation code and datum
    set entries {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend entries "[$wire getOpcode $index]:[$wire getData $index]"
    }
    lappend lines [format "wire %s %d %s" [$net getName] $count [join $entries " "]]
    dict incr counts wire
  }
}

set channel [open $::env(DIGEST_OUT) w]
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel
puts "db_digest: $::env(DIGEST_DB): [dict get $counts inst] instances, [dict get $counts pin] instance pins,\
 [dict get $counts port] ports, [dict get $counts guide] nets with guides, [dict get $counts wire] nets with wires"
