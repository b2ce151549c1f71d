# ==========================================================================
# lewes_rpl.toml  Sign-off configuration of the top level
# ==========================================================================

include = "signoff/lewes_rpl.limits.toml"
design  = "designs/lewes_rpl.json"

[files]
synth = "build/lewes_rpl/synth.v"
odb   = "build/lewes_rpl/final.odb"
gds   = "build/lewes_rpl/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lewes_rpl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lewes_rpl_shift.sdc"]

# --------------------------------------------------------------------------
# Test port budget in the functional mode
# --------------------------------------------------------------------------

# Scan paths exist in the functional mode too, because the scan flops' SI
# arcs hold whatever scan_en is. They keep the shift mode's 45% share.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.409]
output_ns = [0.0, 0.409]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Hardened replay partition, four copies
[[macro]]
name = "rpl_link"
lef  = "build/rpl_link/abstract/rpl_link.lef"
gds  = "build/rpl_link/final.gds"
lib  = { slow = "build/rpl_link/abstract/rpl_link_ss.lib", typical = "build/rpl_link/abstract/rpl_link_tt.lib", fast = "build/rpl_link/abstract/rpl_link_ff.lib" }

# The kit ships an empty stub for this one, so the project's model stands in
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The kit's model ORs the write data into the word, so the project's stands in
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Inside the partition: the kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Inside the partition: the kit's model ORs the write data into the word
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains through the partitions are added after placement, and the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# The partitions sample the raw reset in their own reset_sync, which their
# own sign-off run checks; the top cannot see inside them
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_link*.core_rst_n"]
reason = "raw core reset into the hardened partitions, each of which synchronizes it with its own reset_sync (crossings check of the rpl_link run)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_reg_port.core_down*"]
reason = "raw core reset, through an OR with scan_mode, on the asynchronous set of the register port's core_down pair, so that no acknowledge is taken once a core reset has begun (Lewes-RPL Interface Specification, section 9.1); its release is taken through the pair, whose first stage loads a constant 0"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
reason = "raw resets, each sampled by a reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request"]
reason = "the core's four-phase request, synchronized into core_clk by u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ack"]
reason = "the core's acknowledge level, synchronized into reg_clk by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_ready"]
reason = "the core's ready flag, low from a core reset until the core has seen the request low, synchronized into reg_clk by u_ready_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["core_irq"]
reason = "the interrupt level, synchronized into reg_clk by u_irq_sync"

[[crossing]]
scheme = "qualified"
from   = ["core_write", "core_addr", "core_wdata"]
reason = "captured in reg_clk on the rising request and held until reg_ack falls, and loaded by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["core_rdata"]
reason = "written by the core only at the end of a read and never reset, so held from its acknowledge until the request has fallen and risen again, across a core reset too; loaded into reg_clk through a clock gate enabled by the request and the synchronized acknowledge"
