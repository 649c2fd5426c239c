# ---------------------------------------------------------------------------
# vireo_ehn.toml    Sign-off configuration of the Vireo-EHN block
# ---------------------------------------------------------------------------

include = ["signoff/vireo_ehn.limits.toml", "signoff/vireo_ehn.power.toml"]
design  = "design.json"
patience = 4

# The database can be taken from an earlier stage while the layout is being
# built (signoff run ... -D stage=legal --only crossings).
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$stage.odb"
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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# The reserved status bits m_axis_tuser[63:62] (specification section 3.9)
# come from output registers whose next state is 0. Synthesis keeps those
# registers (flow/synth.tcl), so the outputs are not tied constants and need
# no [[allow]] entry.

# ---------------------------------------------------------------------------
# Crossings (specification section 9.3)
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.core_ready", "u_core_regs.policy_ack", "u_core_regs.reload_req",
          "u_core_regs.snap_ack", "u_mbist.done", "u_mbist.fail_macro", "u_mbist.mbist_active",
          "u_ring_node.policy_req", "u_ring_node.snap_req", "u_tap.mbist_start"]
reason = "handshake and status levels, each through a two-stage ehn_sync. The TAP takes done and the fail bits together only when two successive synchronized samples agree, and a fail bit changes only while done is 0 or in the cycle that clears done"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.stage_q", "u_ring_reset_core.u_sync.stage_q"]
reason = "the ring reset pin, asserted asynchronously and released through ehn_reset_sync in each domain"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage_q", "u_core_reset_ring.u_sync.stage_q"]
reason = "the core reset pin, asserted asynchronously and released through ehn_reset_sync in each domain"

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed so that the tester controls every reset directly; the tester holds ring_rst_n static through capture. rst_n is held at 1 by case analysis in the capture SDC (specification 8.3), so it starts no crossing there"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "the shift SDC leaves scan_en free so that its paths are timed, but the tester holds scan_en at 1 through shift, so every scan flop takes its SI pin and the reset pins, which bypass the synchronizers in test mode, reach no D input there"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.snap_counters"]
to     = ["u_ring_node.snapshot_q"]
reason = "counter snapshot, held while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.policy_xfer"]
to     = ["u_core_regs.policy"]
reason = "policy bits, held in the transfer register while the synchronized request is high"

# ---------------------------------------------------------------------------
# Scan (specification section 8.3)
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement, so scan_in and scan_out are rewired in the layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between clk and ring_clk"
