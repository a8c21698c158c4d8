# ============================================================================
# tou_bank.toml : Lookup bank sign-off configuration
# ============================================================================

include = "signoff/tou_bank.limits.toml"
design  = "designs/tou_bank.json"

[files]
synth = "build/tou_bank/1_synth.v"
odb   = "build/tou_bank/6_final.odb"
gds   = "build/tou_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes and port budgets
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tou_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tou_bank_shift.sdc"]

# 65% of the period outside the partition in func, 4.0 ns in shift
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "tou_sensor"
model = ["tb/tou_sensor_model.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Fields that the bank's messages never use in full (Chiredzi-TOU interface
# specification, sections 3.1 and 3.2)
[[allow]]
what   = "constant_output"
names  = ["req_opcode[3]", "srsp_resp[1]", "wb_resp[0]"]
reason = "the bank's requests are opcodes 1 to 4, its snoop responses RESP_I or RESP_SC, and its CopyBackWrData WRESP_I or WRESP_UD"

[[allow]]
what   = "unread_input"
names  = ["cmp_resp"]
reason = "the completion's opcode implies the granted state, and a CompDBIDResp's resp field is ignored"
