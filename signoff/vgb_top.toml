# ============================================================================
# vgb_top.toml : sign-off configuration of the top level
# ============================================================================

# The supply feed points are generated from the routed layout (make
# top-sources): the chip's grid joins each M9 strap along its length.
include = ["signoff/vgb_top.limits.toml", "signoff/vgb_top.sources.toml"]
design  = "designs/vgb_top.json"

# The mutant analysis that sets aside register-file and clock-gate changes
# did not finish on the flat block within the standard time-outs.
patience = 4

# ============================================================================
# Files
# ============================================================================

# The netlist before the scan swap, which the [[inserted]] entry accounts
# for, and the routed layout as DEF and its GDS with the partitions merged.
[files]
synth = "build/vgb_top/1_synth.v"
def   = "build/vgb_top/final/vgb_top.def"
gds   = "build/vgb_top/final/vgb_top.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "vgb_part"
lef  = "build/vgb_part/final/vgb_part.lef"
gds  = "build/vgb_part/final/vgb_part.gds"
lib  = { slow = "build/vgb_part/final/vgb_part_SS.lib", typical = "build/vgb_part/final/vgb_part_TT.lib", fast = "build/vgb_part/final/vgb_part_FF.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/vgb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vgb_top.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped to scan and stitched after placement"

# ============================================================================
# Crossings
# ============================================================================

# Both resets are asynchronous inputs (Interface Specification, section 5).
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clk_rst.u_core_rst_sync.meta", "u_clk_rst.u_core_rst_sync.q",
          "u_clk_rst.u_vox_rst_sync.meta", "u_clk_rst.u_vox_rst_sync.q"]
reason = "two-stage reset synchronizers that assert at once and release on core_clk"

[[crossing]]
scheme = "reset"
from   = ["csr_rst_n"]
to     = ["u_clk_rst.u_csr_rst_sync.meta", "u_clk_rst.u_csr_rst_sync.q"]
reason = "two-stage reset synchronizer that asserts at once and releases on csr_clk"

# The divider's synchronizer is cleared only while both resets are asserted.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
to     = ["u_clk_rst.u_divider_rst_sync.meta", "u_clk_rst.u_divider_rst_sync.q"]
reason = "two-stage reset synchronizer of the csr_clk divider that releases on core_clk"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_csr_rresp"]
reason = "every read is answered OKAY (Interface Specification, 2.1 and 3.3)"

[[allow]]
what   = "unread_input"
names  = ["s_csr_araddr[0]", "s_csr_araddr[1]", "s_csr_awaddr[0]", "s_csr_awaddr[1]"]
reason = "address bits [1:0] are ignored (Interface Specification, 3.1)"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# The clock pin is driven by the clock generator's buffer beside the corner.
[[timing.port]]
name   = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

# Asynchronous resets, bounded by set_max_delay alone.
[[timing.port]]
name   = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# The forwarded clock loads the AXI4-Lite master's clock pin.
[[timing.port]]
name    = "csr_clk_out"
load_ff = 4.0

# Scan ports carry no data in functional mode, so all but 10 ps of the
# period is left on chip there. In shift mode the tester takes 2 ns of the
# 5 ns period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_ns   = [0.0, 0.010]
output_ns  = [0.0, 0.010]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_ns   = [0.0, 2.0]
output_ns  = [0.0, 2.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4.0

# In shift mode the functional ports keep the specification's budgets. The
# AXI4-Lite ports count there from the mean arrival of csr_clk, since pin
# timing against the forwarded clock is the locked functional entry's alone.
[[timing.port]]
name      = "s_evt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.290]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_vox_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "s_csr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
