# ---------------------------------------------------------------------------
# vireo_ehn.toml    Sign-off configuration of the Vireo-EHN block
# ---------------------------------------------------------------------------

include = "signoff/vireo_ehn.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vireo_ehn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vireo_ehn_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vireo_ehn_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/vireo_ehn_bist.sdc"]

# ---------------------------------------------------------------------------
# Delay-line macro
# ---------------------------------------------------------------------------

# The kit's Verilog model of this macro has the wrong ports, so the
# project's own model stands in for it.
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Drivers and loads as the SDC sets them on every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# trst_n is timed against tck for recovery and removal at the TAP. The
# falling-edge TDO register takes it half a period early, so its budget is
# a quarter of the period.
[[timing.port]]
name      = ["trst_n"]
input_pct = [0, 25]
