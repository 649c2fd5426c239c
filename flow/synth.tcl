# ---------------------------------------------------------------------------
# synth.tcl    Yosys synthesis to mixed-Vt ASAP7 cells
# ---------------------------------------------------------------------------

yosys -import

set design    vireo_ehn
set build     $::env(FLOW_BUILD)
set lib_dir   $build/lib
set reports   $build/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first, so flops and tie cells are LVT; ABC then picks among all
# three flavors by delay.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_*.lib]] {
    lappend liberty_files $file
  }
}
set macro_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

foreach file [concat $liberty_files [list $macro_liberty]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Platform bars plus DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach define [split [string trim $::env(VERILOG_DEFINES)]] {
  lappend slang_args -D $define
}
foreach cell {fakeregfile_64x64} {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

# Every unit keeps its own module, so cells can be counted by unit and
# equal registers of different lanes are never merged.
#
# The steps of 'synth -noabc' are written out so that every optimization runs
# with -keepdc. The registers carry no initial value, so without it opt_merge
# joins registers whose inputs are equal and opt_dff replaces a register whose
# next state is constant by that constant; the netlist's registers would then
# no longer match the RTL's one for one. FSM extraction is left out for the
# same reason: it re-encodes state registers.
hierarchy -check -top $design
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap
opt -keepdc -fast
hierarchy -check
check
opt -keepdc -purge

splitnets
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------------------
# Technology mapping
# ---------------------------------------------------------------------------

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt -keepdc

setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_liberty
check -assert -mapped

flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
