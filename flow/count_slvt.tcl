# ---------------------------------------------------------------------------
# count_slvt.tcl    SLVT share of the placed standard cells
# ---------------------------------------------------------------------------

source flow/common.tcl

set limit_percent 35.0
set database      $build/legal.odb
if {[info exists ::env(SLVT_DATABASE)]} {
  set database $::env(SLVT_DATABASE)
}
read_db $database

# Taps, macros, filler and decaps are not standard cells of the logic
set total 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]
      || [string match "FILLER*" [$master getName]]
      || [string match "DECAP*" [$master getName]]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$total == 0} {
  error "count_slvt: no standard cells in $database"
}
set share [expr {100.0 * $slvt / $total}]
set line  [format "SLVT %d of %d placed cells, %.1f percent (limit %.0f)" $slvt $total $share $limit_percent]
puts $line
set channel [open $reports/slvt.txt w]
puts $channel $line
close $channel
if {$share > $limit_percent} {
  error "count_slvt: SLVT share over the limit"
}
