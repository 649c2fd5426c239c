# ---------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to the M9 bump straps
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# M8 and M9 carry only the grid, so their straps are as wide as the kit
# allows (2 um) at the 1 um spacing that width needs. The macro columns
# straddle the die's vertical centre line, which is also a bump column, so
# one VDD and one VSS strap sit a quarter pitch either side of it.
set center_x   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_x     [expr {[$core xMin] / double($dbu)}]
set top_pitch  6.0
set top_width  2.0
set top_space  [expr {$top_pitch / 2.0 - $top_width}]
set top_offset [expr {fmod($center_x - $top_pitch / 4.0 - $top_width / 2.0 - $core_x + 10 * $top_pitch, $top_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_space -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_space -pitch $top_pitch -offset $top_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# Each macro draws 3 mW on 234 um2, so M5 straps every 1.08 um cross each
# M4 supply stripe of the macro several times.
define_pdn_grid -name macros -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
