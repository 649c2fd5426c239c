# ---------------------------------------------------------------------------
# common.tcl    Technology, libraries and settings for every stage
# ---------------------------------------------------------------------------

set design   vireo_ehn
set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Technology and cells
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# Slow corner only; the macro has a typical view alone, which the SDC derates
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $build/lib/asap7sc7p5t_*_${vt}_SS_*.lib]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

set site             asap7sc7p5t
set utilization      0.46
set aspect_ratio     1.3
set core_margin      2.16
set macro_channel    12.0
set macro_halo_x     2.16
set macro_halo_y     1.08
set signal_layers    M1-M7
set bump_pitch       50.0
set tap_cell         TAPCELL_ASAP7_75t_L
set sdc_func         constraints/vireo_ehn_func.sdc
