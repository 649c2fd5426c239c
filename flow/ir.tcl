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

# Buffers that repair added after the grid have no supply connection yet.
# Without this, PSM leaves their power out of the estimate.
global_connect

# The platform gives M8 and M9 no resistance, which stops the solver
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload run of the bench gives the activity of the registers, the
# ports and the clock gates (flow/activity.py). Without it, logic switches
# at a fixed rate. Each macro draws its estimated 3 mW either way.
set supply   0.63
set workload $build/workload.vcd
estimate_parasitics -placement
if {![file exists $workload]} {
  set switching 0.2
  set_power_activity -global -activity $switching
  set_power_activity -input -activity $switching
}

# The clock gates that flow/clone_gates.tcl copied by region are not in the
# synthesized netlist that the workload names. A copy has the clock, enable
# and scan enable of its gate, so each of its pins is added to the workload
# as a second name of the gate pin's signal. Without this the timer would
# propagate the copy's output from its enable, at up to several times the
# gate's rate. (set_power_activity on the copies' pins was tried first: on
# some clock pins the timer kept its propagated rate and changed only the
# duty.)
proc gate_copies {} {
  set gates [dict create]
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    dict set gates [get_full_name $cell] 1
  }
  set copies [dict create]
  foreach name [dict keys $gates] {
    if {![regexp {^(.*)_region_[0-9]+$} $name -> original]} continue
    if {![dict exists $gates $original]} {
      error "ir: clock gate copy $name has no gate $original"
    }
    dict set copies $name $original
  }
  return $copies
}

# Writes the workload with the copies' pins added, each as a signal of its
# own that repeats every change of its gate pin's signal (the timer's VCD
# reader keeps one name for an identifier). Returns the count added.
proc add_copies_to_workload {from to copies} {
  set signal_of [dict create]
  set input  [open $from]
  set output [open $to w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\$var wire 1 (\S+) (\S+) \$end$} $line -> code pin]} {
      dict set signal_of $pin $code
    }
    # The copies go into the design's scope, ahead of its end
    if {[string match {$upscope*} $line]} {
      break
    }
    puts $output $line
  }
  set codes [dict create]
  dict for {pin code} $signal_of {
    dict set codes $code 1
  }
  set repeats [dict create]
  set added 0
  set next 0
  dict for {copy original} $copies {
    foreach port {CLK ENA SE GCLK} {
      if {![dict exists $signal_of "$original/$port"]} {
        error "ir: the workload has no signal for $original/$port"
      }
      while {[dict exists $codes [set code "c[incr next]c"]]} {}
      dict set codes $code 1
      dict lappend repeats [dict get $signal_of "$original/$port"] $code
      puts $output "\$var wire 1 $code $copy/$port \$end"
      incr added
    }
  }
  puts $output $line
  while {[gets $input line] >= 0} {
    puts $output $line
    set value [string index $line 0]
    if {$value in {0 1 x z}} {
      set code [string range $line 1 end]
      if {[dict exists $repeats $code]} {
        foreach repeat [dict get $repeats $code] {
          puts $output "$value$repeat"
        }
      }
    }
  }
  close $input
  close $output
  return $added
}

# Every copied pin must have taken the workload's activity. The rates are
# not compared: for a gate's output the timer was seen to read a rate other
# than that of its signal (8.78e8 against 1.37e9 transitions a second for
# lane 0's pair gate, whose copy, with the same changes, read 1.37e9).
proc check_copy_activity {copies} {
  set checked 0
  dict for {copy original} $copies {
    foreach port {CLK ENA SE GCLK} {
      lassign [get_property [sta::find_pin "$original/$port"] activity] density duty origin
      lassign [get_property [sta::find_pin "$copy/$port"] activity] copied copied_duty copied_origin
      # The clock pins take the clock's rate whatever the workload says
      if {$port eq "CLK" ? $copied_origin ne $origin : $copied_origin ne "vcd"} {
        error "ir: $copy/$port reads $copied $copied_duty ($copied_origin), its gate $density $duty ($origin)"
      }
      incr checked
    }
  }
  return $checked
}

if {[file exists $workload]} {
  set copies [gate_copies]
  set workload_copies $build/workload_copies.vcd
  set added [add_copies_to_workload $workload $workload_copies $copies]
  read_vcd -scope vireo_ehn_tb/dut $workload_copies
  puts "ir: [dict size $copies] clock gate copies read with their gates' workload signals, $added pins added, [check_copy_activity $copies] annotated"
}
report_activity_annotation > $reports/ir_activity.txt

set channel [open $reports/ir_activity.txt]
set annotated   0
set unannotated 0
foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} [read $channel]] {
  if {$origin eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
close $channel
puts [format "ir: activity from %s, %d of %d pins annotated (%.1f %%)" \
  [expr {[file exists $workload] ? $workload : "a fixed rate"}] $annotated \
  [expr {$annotated + $unannotated}] [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]]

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

# The feed points are written for the sign-off's [power] table. They lie on
# the straps of this database, so the fragment is made again from every
# database whose outline or grid differs.
set sources_toml [open $reports/power_sources.toml w]
puts $sources_toml "# [string repeat - 75]"
puts $sources_toml "# vireo_ehn.power.toml    Bump feed points for the \[power\] table"
puts $sources_toml "# [string repeat - 75]"
puts $sources_toml ""
puts $sources_toml "# Generated by flow/ir.tcl from the legal placement. Copy it to signoff/"
puts $sources_toml "# whenever the outline or the grid changes."
puts $sources_toml ""
puts $sources_toml "\[power\]"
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
