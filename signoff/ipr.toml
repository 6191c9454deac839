# ============================================================================
# ipr.toml : sign-off configuration of ipr
# ============================================================================

include  = "signoff/ipr.limits.toml"
design   = "design.json"

# About 110,000 cells after the tree, so every tool gets three times its
# default time-out
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ipr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ipr_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports in functional mode, held to the core interfaces' budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks and resets
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan shift, every port launched and sampled by the tester
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q_reg"]
to     = ["u_reg_port.u_req_sync.sync_stage1_reg"]
gated_by = ["u_cfg_reset_sync.reset_stage2_reg"]
reason = "register-port request level, held until the acknowledge returns; gated by the register-port reset"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_reset_sync.reset_stage2_reg"]
to     = ["u_reg_port.u_req_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "synchronized register-port reset, holds the request into the core at 0 from its assertion and reaches the core only through the request synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_reg"]
to     = ["u_reg_port.u_ack_sync.sync_stage1_reg"]
reason = "core acknowledge level, held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q_reg", "u_reg_port.address_q*", "u_reg_port.write_data_q*"]
to     = ["u_regs.access_*"]
reason = "held by the port while the request is high, copied once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata*"]
to     = ["u_reg_port.read_data_q*"]
reason = "held by the core while its acknowledge is high, copied once the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchronizer in each domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latch are inserted by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "lockup latch of chain 15, between the register-port and core flops"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# VDD and VSS are fed over the block's M9 strap pins, where the top joins
# them, so no other feed points are given.
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Bench runs beyond design.json's twelve
# ----------------------------------------------------------------------------

# Cycles of each macroblock kind held to the recorded rates, so that a change
# that costs a cycle a macroblock fails
[[extra_bench]]
top      = "ipr_tb"
files    = ["tb/ipr_protocol_check.sv", "tb/ipr_tb.sv"]
plusargs = ["+test=rate"]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "ipr_pkg"
text   = ["if (kind == KIND_I8X8) begin"]
reason = "the arm ends in return, and Verilator never counts an if arm that returns from a function; every intra 8x8 macroblock takes it and is compared at the ports"

[[coverage.exclude]]
module = "ipr_iq_seq"
text   = ["if (hold) begin", "if (!hold) op_q <= next_op;"]
reason = "hold keeps an operation for its second pass, which only builds of fewer than 8 lanes have; at 8 lanes it is constant 0"

[[coverage.exclude]]
module = "ipr_itx4"
text   = ["stored[k] <= s2_slot_data"]
reason = "at 8 lanes every slot is valid in each cycle that stores, so a slot is left unwritten only in builds of fewer than 8 lanes"

[[coverage.exclude]]
module = "ipr_itx8"
text   = ["stored[k] <= s2_slot_data"]
reason = "at 8 lanes every slot is valid in each cycle that stores, so a slot is left unwritten only in builds of fewer than 8 lanes"
