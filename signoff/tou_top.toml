# ============================================================================
# tou_top.toml : Top-level sign-off configuration
# ============================================================================

include = "signoff/tou_top.limits.toml"
design  = "design.json"

# The top's layout holds both partitions' GDS, about 160,000 cells in all,
# so every tool gets three times its usual time
patience = 3

[files]
synth = "build/tou_top/1_synth.v"
odb   = "build/tou_top/6_final.odb"
gds   = "build/tou_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tou_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tou_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Partitions, sensor and SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name = "tou_bank"
lef  = "build/tou_bank/views/tou_bank.lef"
gds  = "build/tou_bank/6_final.gds"
lib  = { slow = "build/tou_bank/views/tou_bank_ss.lib", typical = "build/tou_bank/views/tou_bank_tt.lib", fast = "build/tou_bank/views/tou_bank_ff.lib" }

[[macro]]
name = "tou_rowbuf"
lef  = "build/tou_rowbuf/views/tou_rowbuf.lef"
gds  = "build/tou_rowbuf/6_final.gds"
lib  = { slow = "build/tou_rowbuf/views/tou_rowbuf_ss.lib", typical = "build/tou_rowbuf/views/tou_rowbuf_tt.lib", fast = "build/tou_rowbuf/views/tou_rowbuf_ff.lib" }

[[macro]]
name  = "tou_sensor"
lef   = "views/tou_sensor.lef"
lib   = { slow = "views/tou_sensor_ss.lib", typical = "views/tou_sensor_tt.lib", fast = "views/tou_sensor_ff.lib" }
model = ["tb/tou_sensor_model.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ----------------------------------------------------------------------------

# Run generations is not listed, because it needs TOU_GEN_COUNT_BITS, and the
# mutants check reads the RTL through Yosys without an extra bench's defines.
# The probe bench is not listed either, because the mutants check flattens
# the design that it reaches into. Runs that miss the tile rate are listed in
# signoff/pending and run in make check-probes, since coverage and mutants
# cannot run while a listed run fails.
[[extra_bench]]
top      = "tou_tb"
files    = ["tb/tou_sensor_env.sv", "tb/tou_ref_model.sv", "tb/tou_l2_model.sv", "tb/tou_dispatch_model.sv",
            "tb/tou_array_model.sv", "tb/tou_ring_master.sv", "tb/tou_tb.sv"]
plusargs = ["+test=squash_storm", "+test=squash_race", "+test=snoop_rate", "+test=mixed_rate",
            "+test=ring_cross_reset", "+test=park_wake", "+test=request_order", "+test=reserve_bypass",
            "+test=first_inject", "+test=overflow_full", "+test=mixed_latency", "+test=store_rate",
            "+test=scattered_rate", "+test=load_latency_rate", "+test=one_set_rate", "+test=mixed_steady",
            "+test=mix_llls_rate +latency=2", "+test=mix_llls_rate", "+test=mix_llls_rate +latency=23",
            "+test=mix_load_stores_rate +latency=2", "+test=mix_load_stores_rate +latency=8",
            "+test=mix_lss_rate +latency=2", "+test=mix_lss_rate +latency=8", "+test=mix_lss_rate +latency=23",
            "+test=storm_behind_stores", "+test=store_block_rate", "+test=one_set_store_rate",
            "+test=scattered_store_rate", "+test=snoop_data_behind_loads"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted at any time and released through tou_reset_sync"

# Partition output bits that every bank ties low, so the banks' timing
# views carry no arc to them
[[crossing]]
scheme = "static"
from   = ["u_bank*.srsp_resp", "u_bank*.wb_resp"]
modes  = ["func"]
reason = "srsp_resp[1] and wb_resp[0] are tied low in each bank, since its snoop responses are RESP_I or RESP_SC and its CopyBackWrData WRESP_I or WRESP_UD"

# Scan inputs pass straight to the partitions' chains
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_in is captured only while scan_en is 1, which the functional mode holds at 0"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cross_req*"]
modes  = ["func"]
reason = "ring request level of the four-phase register handshake, into u_registers.u_request_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cross_write*", "u_ring.cross_wdata*", "u_ring.response_addr*"]
modes  = ["func"]
reason = "set by the ring node before it raises its request and changed only after it has seen the acknowledge or core_alive low, or after its own reset. The core takes them only in the first cycle in which u_request_sync shows the request, with its acknowledge low and core_alive high. A ring reset drops the request and leaves them unchanged, the core can take them at most one core cycle after that, and the node loads them again no earlier than two ring cycles later"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.cross_ack*", "u_registers.core_alive*"]
modes  = ["func"]
reason = "core acknowledge and core_alive levels of the four-phase register handshake, into u_ring.u_core_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.cross_status*", "u_registers.cross_rdata*"]
modes  = ["func"]
reason = "loaded only in the cycle in which the core raises its acknowledge, and never in a core reset. The acknowledge has no reset and stays high until u_request_sync shows the request low, so the values hold through a core reset. The ring takes them only in the first cycle in which u_core_sync shows the acknowledge, before it drops its request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Fields that the unit never uses in full (Chiredzi-TOU interface
# specification, sections 3.1, 3.2, 3.4 and 4.1)
[[allow]]
what   = "constant_output"
names  = ["l2_req_opcode[3]", "l2_req_txnid[7]", "l2_rsp0_snp_resp[1]", "l2_rsp1_snp_resp[1]"]
reason = "requests are opcodes 1 to 4, bit 7 of a TxnID is always 0, and snoop responses are RESP_I or RESP_SC"

[[allow]]
what   = "unread_input"
names  = ["disp_desc[63]", "disp_desc[64]", "disp_desc[65]", "disp_desc[66]", "disp_desc[67]",
          "disp_desc[68]", "disp_desc[69]", "disp_desc[70]", "disp_desc[71]", "disp_desc[72]",
          "disp_desc[73]", "disp_desc[74]", "disp_desc[75]", "disp_desc[76]", "disp_desc[77]",
          "disp_desc[78]", "disp_desc[79]", "disp_desc[80]", "disp_desc[81]", "disp_desc[82]",
          "disp_desc[83]", "disp_desc[84]", "disp_desc[85]", "disp_desc[86]", "disp_desc[87]",
          "disp_desc[88]", "disp_desc[89]", "disp_desc[90]", "disp_desc[91]", "disp_desc[92]",
          "disp_desc[93]", "disp_desc[94]", "disp_desc[95]"]
reason = "bits 95 to 63 of a descriptor are reserved and ignored"
