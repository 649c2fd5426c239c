# ---------------------------------------------------------------------------
# scan_swap.tcl    Replace core and ring flops by scan flops
# ---------------------------------------------------------------------------

source flow/common.tcl

read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------

# scan_replace fails on ASAP7, so each DFFHQNxN becomes SDFHxN of the same
# flavor, with its name and connections kept. The TAP is left alone, because
# it stays off the chains and runs on its own asynchronous reset.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_tap.* $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst

  # Until the chains are stitched, each flop shifts its own output
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept TAP flops kept"
if {$swapped == 0} {
  error "scan_swap: no flop swapped"
}

write_db $build/scan.odb
