# ---------------------------------------------------------------------------
# picture.tcl    Instance boxes by unit for the layout picture
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/legal.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set channel [open $build/picture_boxes.txt w]

puts $channel [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Unit of an instance: the first level of its hierarchical name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name "."] 0]
  if {$unit eq $name} {
    set unit top
  }
  set box [$inst getBBox]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
