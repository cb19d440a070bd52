# ============================================================================
# aktau_rcd.toml : sign-off configuration of the aktau_rcd block
# ============================================================================

include = "signoff/aktau_rcd.limits.toml"
design  = "design.json"
patience = 4

# -D flow=FOLDER judges another build of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ============================================================================
# Modes, main first
# ============================================================================

[[mode]]
name = "ddr7200"
sdc  = ["constraints/ddr7200.sdc"]

[[mode]]
name = "ddr4800"
sdc  = ["constraints/ddr4800.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Clocks beyond the specification's list
# ============================================================================

# The fabric root after its mux, kept apart from the port clock because in
# shift it carries the 10 ns scan clock
[[timing.clock]]
name           = ["fabric_root"]
modes          = ["ddr7200", "ddr4800"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name           = ["fabric_root"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.core_source_off[*]_reg", "u_clock_control.fabric_source_off[*]_reg",
          "u_clock_control.core_source[2].u_reset_sync.lane[0].stage[2].reset_flop.u_flop",
          "u_clock_control.fabric_source[1].u_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason = "root mux off flags and the scan sources' held flags, two flops on each other source's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_control.core_source_running[*]_reg", "u_clock_control.fabric_source_running[*]_reg"]
reason = "mux running flags, two flops on the root clock ahead of its reset release"

[[crossing]]
scheme = "synchroniser"
from   = ["grade_select_reg", "u_clock_control.u_core_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason = "grade select and core reset level, two flops on each PHY source clock and on the fabric root"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
reason = "asynchronous reset pins, asserted at once and released through two flops on each clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ahb_port.request_toggle_reg", "u_control_registers.acknowledge_toggle_reg",
            "u_control_registers.core_released_reg"]
gated_by = ["u_clock_control.u_core_reset_sync.lane[0].stage[2].reset_flop.u_flop",
            "u_clock_control.u_core_reset_in_fabric_sync.lane[0].stage[2].reset_flop.u_flop",
            "u_clock_control.u_fabric_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason   = "register request and acknowledge toggles and the released flag, two flops on the receiving root"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_control.u_core_reset_in_fabric_sync.lane[0].stage[2].reset_flop.u_flop"]
gated_by = ["u_clock_control.u_core_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason   = "fabric's view of the core reset back into core, two flops that hold register accesses until fabric has seen the reset end"

[[crossing]]
scheme = "reset"
from   = ["u_clock_control.u_core_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason = "core reset sets fabric's view of it at once while fabric is also in reset, released through the view's own two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_port.request_write_reg", "u_ahb_port.request_address[*]_reg", "u_ahb_port.request_wdata[*]_reg"]
reason = "request fields held from before the request toggle until its acknowledge, loaded by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_control_registers.acknowledge_rdata[*]_reg", "u_control_registers.acknowledge_error_reg"]
reason = "read data and error held while the toggles are equal, loaded by the synchronized acknowledge"

[[crossing]]
scheme   = "synchroniser"
from     = ["seq_grade"]
gated_by = ["u_clock_control.u_core_reset_sync.lane[0].stage[2].reset_flop.u_flop"]
reason   = "asynchronous grade request from the test sequencer, two flops on core"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs the port ignores: each beat is decoded alone, protection is unused, and BUSY is answered as IDLE, so only htrans[1] is read"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched in the flow, at placement and again by clock leaf after the tree"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# Hand-off views, committed as built by make views
[[rebuilt]]
committed = "views/aktau_rcd.lef"
built     = "build/views/aktau_rcd.lef"

[[rebuilt]]
committed = "views/aktau_rcd_*.lib"
built     = "build/views/aktau_rcd_*.lib"

[[rebuilt]]
committed = "views/aktau_rcd_*.sdc"
built     = "build/views/aktau_rcd_*.sdc"

[[rebuilt]]
committed = "views/aktau_rcd_pins.txt"
built     = "build/views/aktau_rcd_pins.txt"
