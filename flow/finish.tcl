# ---------------------------------------------------------------------------
# finish.tcl    Filler cells, supply connection and final views
# ---------------------------------------------------------------------------

source flow/common.tcl

read_db $build/route.odb

# ---------------------------------------------------------------------------
# Filler and decap cells
# ---------------------------------------------------------------------------

# Decaps go in first, where space allows, then plain fillers close the
# remaining gaps. Both keep every row's wells continuous.
set fillers {}
foreach vt {R} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement

global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v

report_design_area > $reports/final_area.txt
