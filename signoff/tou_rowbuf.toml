# ============================================================================
# tou_rowbuf.toml : Row buffer sign-off configuration
# ============================================================================

include = "signoff/tou_rowbuf.limits.toml"
design  = "designs/tou_rowbuf.json"

[files]
synth = "build/tou_rowbuf/1_synth.v"
odb   = "build/tou_rowbuf/6_final.odb"
gds   = "build/tou_rowbuf/6_final.gds"

# ----------------------------------------------------------------------------
# Modes and port budgets
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tou_rowbuf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tou_rowbuf_shift.sdc"]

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

# The top passes the whole snoop data request to the row buffer, channel bit
# included, and counts the answers of each channel itself. SnpRespData for a
# snoop of either channel leaves on l2_wdat (Chiredzi-TOU interface
# specification, section 3.1), so the row buffer has no use for the bit.
[[allow]]
what   = "unread_input"
names  = ["sdat_chan"]
reason = "SnpRespData of either snoop channel leaves on l2_wdat, and the top counts each channel's answers itself"
