# ----------------------------------------------------------------------------
# fairmont_sar_1100.toml : sign-off configuration of the 1.1 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/fairmont_sar.limits.toml"
design  = "build/rev6/src/design.json"

# As for release 1.2: the timing audit alone takes 65 to 180 minutes.
patience = 4.5

[files]
synth = "build/grade_1100/flow/synth/fairmont_sar.v"
def   = "build/grade_1100/flow/final/fairmont_sar.def"
gds   = "build/grade_1100/flow/final/fairmont_sar.gds"

# The grade is laid out afresh from revision 6's RTL, so only the boundary
# is held to release 1.2's routed block.
[frozen]
start  = "build/flow/final/fairmont_sar.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2 in the chip floorplan, so its outline, ports, pin shapes and places and pin order must be release 1.2's"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fairmont_sar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fairmont_sar.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, and the two low address bits are ignored"

# ============================================================================
# Coverage
# ============================================================================

# The functional testbench never selects the scan clock. The shift path is
# exercised on the final netlist by the project's scan shift simulation.
[[coverage.exclude]]
module = "sar_clock_mux"
text   = ["scan_mode ? clk_scan : clk_func"]
reason = "the scan clock arm is used only in shift mode, which the scan shift simulation covers on the netlist"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "outside pins, each synchronised by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_reg_bridge.core_ready"]
reason = "four-phase request and acknowledge levels, and the core-ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.request_write", "u_reg_bridge.request_addr", "u_reg_bridge.request_wdata", "u_reg_bridge.hold_data"]
reason = "held steady while the synchronised request or acknowledge that enables their capture is high"

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# The specification budgets the scan ports only for shift. In func the
# chain ends still need a delay, or they are unconstrained endpoints: they
# take the client budget on clk_core, and the clk_reg chain the register
# port's budget.
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]
