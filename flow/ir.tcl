# ---------------------------------------------------------------------------
# ir.tcl    Static IR estimate from the bump array
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/legal.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The platform gives M8 and M9 no resistance, which stops the solver
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Before the workload exists, logic switches at a fixed rate and each macro
# draws its estimated 3 mW.
set switching 0.2
set supply    0.63
set_power_activity -global -activity $switching
set_power_activity -input -activity $switching
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
report_power > $reports/ir_power.txt

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# One 50 um array, VDD and VSS alternating in both directions. A column runs
# up the die's centre line over the macro channel and the rows are offset
# 25 um from the centre. Each bump feeds every crossing of its net's M8 and
# M9 straps under its 16 um pad.
set pad_size  16.0
set die_x     [expr {[$die xMax] / double($dbu)}]
set die_y     [expr {[$die yMax] / double($dbu)}]
set center_x  [expr {$die_x / 2.0}]
set center_y  [expr {$die_y / 2.0}]

proc strap_centres {net layer vertical dbu} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -unique -real $centres]
}

set sources_toml [open $reports/power_sources.toml w]
foreach net_name {VDD VSS} parity {0 1} voltage [list $supply 0.0] {
  set net     [$block findNet $net_name]
  set columns [strap_centres $net M9 1 $dbu]
  set rows    [strap_centres $net M8 0 $dbu]

  set file    $build/ir_$net_name.vsrc
  set channel [open $file w]
  set points  {}
  set bumps   0
  for {set i -10} {$i <= 10} {incr i} {
    set bump_x [expr {$center_x + $i * $bump_pitch}]
    if {$bump_x < 0 || $bump_x > $die_x} continue
    for {set j -10} {$j <= 10} {incr j} {
      set bump_y [expr {$center_y - $bump_pitch / 2.0 + $j * $bump_pitch}]
      if {$bump_y < 0 || $bump_y > $die_y} continue
      if {($i + $j + 100) % 2 != $parity} continue
      incr bumps
      foreach x $columns {
        if {abs($x - $bump_x) > $pad_size / 2.0} continue
        foreach y $rows {
          if {abs($y - $bump_y) > $pad_size / 2.0} continue
          puts $channel [format "%.3f, %.3f, 0.5, %.3f" $x $y $voltage]
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  close $channel
  puts $sources_toml "sources.$net_name = \[[join $points {, }]\]"
  puts "ir: $net_name $bumps bumps, [llength $points] feed points"
  if {[llength $points] == 0} {
    error "ir: no feed point for $net_name"
  }

  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $file \
    -error_file $reports/ir_$net_name.error \
    -voltage_file $reports/ir_$net_name.voltage.csv
}
close $sources_toml
