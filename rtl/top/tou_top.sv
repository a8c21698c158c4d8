// ============================================================================
// tou_top.sv : Chiredzi-TOU top level
// ============================================================================

module tou_top
  import tou_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [24:0]           scan_in,
  output logic [24:0]           scan_out,

  output logic                  l2_link_req,
  input  logic                  l2_link_ack,

  output logic                  l2_req_valid,
  output logic [3:0]            l2_req_opcode,
  output logic [TXN_BITS-1:0]   l2_req_txnid,
  output logic [LINE_BITS-1:0]  l2_req_addr,
  input  logic                  l2_req_crd,

  input  logic                  l2_snp0_valid,
  input  logic [1:0]            l2_snp0_opcode,
  input  logic [TXN_BITS-1:0]   l2_snp0_txnid,
  input  logic [LINE_BITS-1:0]  l2_snp0_addr,
  output logic                  l2_snp0_crd,
  input  logic                  l2_snp1_valid,
  input  logic [1:0]            l2_snp1_opcode,
  input  logic [TXN_BITS-1:0]   l2_snp1_txnid,
  input  logic [LINE_BITS-1:0]  l2_snp1_addr,
  output logic                  l2_snp1_crd,

  output logic                  l2_rsp0_snp_valid,
  output logic [TXN_BITS-1:0]   l2_rsp0_snp_txnid,
  output logic [1:0]            l2_rsp0_snp_resp,
  output logic                  l2_rsp0_ack_valid,
  output logic [TXN_BITS-1:0]   l2_rsp0_ack_txnid,
  input  logic                  l2_rsp0_crd,
  output logic                  l2_rsp1_snp_valid,
  output logic [TXN_BITS-1:0]   l2_rsp1_snp_txnid,
  output logic [1:0]            l2_rsp1_snp_resp,
  output logic                  l2_rsp1_ack_valid,
  output logic [TXN_BITS-1:0]   l2_rsp1_ack_txnid,
  input  logic                  l2_rsp1_crd,

  input  logic                  l2_rdat_valid,
  input  logic [1:0]            l2_rdat_opcode,
  input  logic [TXN_BITS-1:0]   l2_rdat_txnid,
  input  logic [TXN_BITS-1:0]   l2_rdat_dbid,
  input  logic [1:0]            l2_rdat_resp,
  input  logic                  l2_rdat_beat,
  input  logic [BEAT_BITS-1:0]  l2_rdat_data,
  output logic                  l2_rdat_crd,

  output logic                  l2_wdat_valid,
  output logic [1:0]            l2_wdat_opcode,
  output logic [TXN_BITS-1:0]   l2_wdat_txnid,
  output logic [1:0]            l2_wdat_resp,
  output logic                  l2_wdat_beat,
  output logic [BEAT_BITS-1:0]  l2_wdat_data,
  input  logic                  l2_wdat_crd,

  input  logic                  disp_valid,
  output logic                  disp_ready,
  input  logic [DESC_BITS-1:0]  disp_desc,

  output logic                  arr_out_valid,
  input  logic                  arr_out_ready,
  output logic [BEAT_BITS-1:0]  arr_out_data,
  output logic [SLOT_BITS-1:0]  arr_out_slot,
  output logic [ROW_BITS-1:0]   arr_out_row,
  output logic                  arr_out_beat,
  output logic                  arr_out_squash,
  output logic                  arr_out_final,

  input  logic                  arr_in_valid,
  output logic                  arr_in_ready,
  input  logic [BEAT_BITS-1:0]  arr_in_data,
  input  logic [SLOT_BITS-1:0]  arr_in_slot,
  input  logic [ROW_BITS-1:0]   arr_in_row,
  input  logic                  arr_in_beat,

  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data
);

  // ============================================================================
  // Resets
  // ============================================================================

  // Each synchronizer output passes two plain flops before it drives any
  // synchronous reset, so that no reset net comes straight from the
  // asynchronous clear. l2_link_req falls on the third core edge.

  logic       core_rst_sync_n;
  logic       ring_rst_sync_n;
  logic [1:0] core_reset_pipe;
  logic [1:0] ring_reset_pipe;
  logic       core_rst_n_q;
  logic       ring_rst_n_q;

  tou_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  tou_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[0], core_rst_sync_n};
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_pipe <= {ring_reset_pipe[0], ring_rst_sync_n};
  end

  assign core_rst_n_q = core_reset_pipe[1];
  assign ring_rst_n_q = ring_reset_pipe[1];

  // ============================================================================
  // Input port flops
  // ============================================================================

  logic                 link_ack_q;
  logic                 req_crd_q;
  logic [1:0]           snp_valid_q;
  logic [1:0]           snp_opcode_q [2];
  logic [TXN_BITS-1:0]  snp_txnid_q [2];
  logic [LINE_BITS-1:0] snp_addr_q [2];
  logic [1:0]           rsp_crd_q;
  logic                 rdat_valid_q;
  logic [1:0]           rdat_opcode_q;
  logic [TXN_BITS-1:0]  rdat_txnid_q;
  logic [TXN_BITS-1:0]  rdat_dbid_q;
  logic [1:0]           rdat_resp_q;
  logic                 rdat_beat_q;
  logic [BEAT_BITS-1:0] rdat_data_q;
  logic                 wdat_crd_q;
  logic                 disp_valid_q;
  logic [DESC_BITS-1:0] disp_desc_q;
  logic                 arr_in_valid_q;
  logic [BEAT_BITS-1:0] arr_in_data_q;
  logic [SLOT_BITS-1:0] arr_in_slot_q;
  logic [ROW_BITS-1:0]  arr_in_row_q;
  logic                 arr_in_beat_q;
  logic                 ring_in_valid_q;
  logic [15:0]          ring_in_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      link_ack_q     <= 1'b0;
      req_crd_q      <= 1'b0;
      snp_valid_q    <= '0;
      rsp_crd_q      <= '0;
      rdat_valid_q   <= 1'b0;
      wdat_crd_q     <= 1'b0;
      disp_valid_q   <= 1'b0;
      arr_in_valid_q <= 1'b0;
    end else begin
      link_ack_q     <= l2_link_ack;
      req_crd_q      <= l2_req_crd;
      snp_valid_q    <= {l2_snp1_valid, l2_snp0_valid};
      rsp_crd_q      <= {l2_rsp1_crd, l2_rsp0_crd};
      rdat_valid_q   <= l2_rdat_valid;
      wdat_crd_q     <= l2_wdat_crd;
      disp_valid_q   <= disp_valid;
      arr_in_valid_q <= arr_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    snp_opcode_q[0] <= l2_snp0_opcode;
    snp_txnid_q[0]  <= l2_snp0_txnid;
    snp_addr_q[0]   <= l2_snp0_addr;
    snp_opcode_q[1] <= l2_snp1_opcode;
    snp_txnid_q[1]  <= l2_snp1_txnid;
    snp_addr_q[1]   <= l2_snp1_addr;
    rdat_opcode_q   <= l2_rdat_opcode;
    rdat_txnid_q    <= l2_rdat_txnid;
    rdat_dbid_q     <= l2_rdat_dbid;
    rdat_resp_q     <= l2_rdat_resp;
    rdat_beat_q     <= l2_rdat_beat;
    rdat_data_q     <= l2_rdat_data;
    disp_desc_q     <= disp_desc;
    arr_in_data_q   <= arr_in_data;
    arr_in_slot_q   <= arr_in_slot;
    arr_in_row_q    <= arr_in_row;
    arr_in_beat_q   <= arr_in_beat;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_q) begin
      ring_in_valid_q <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
  end

  // ============================================================================
  // Sensor
  // ============================================================================

  // The droop flop has nothing in front of it so that it can sit beside the
  // sensor and capture the alert in the cycle that launches it
  logic       droop_alert;
  logic [7:0] temp_code;
  logic       droop_q;
  logic [7:0] temp_q;

  tou_sensor u_sensor (
    .clk         (core_clk),
    .ring_clk    (ring_clk),
    .droop_alert (droop_alert),
    .temp_code   (temp_code)
  );

  always_ff @(posedge core_clk) begin
    droop_q <= droop_alert;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_q) begin
      temp_q <= '0;
    end else begin
      temp_q <= temp_code;
    end
  end

  // ============================================================================
  // Partition signals
  // ============================================================================

  logic [3:0]                rowq_valid;
  logic [LINE_BITS-1:0]      rowq_line;
  logic                      rowq_store;
  logic [SLOT_BITS-1:0]      rowq_slot;
  logic [DEP_BITS-1:0]       rowq_row;
  logic [GEN_BITS-1:0]       rowq_gen;
  logic [3:0]                rowq_crd;
  logic [3:0]                snpq_valid;
  logic [1:0]                snpq_opcode [4];
  logic [TXN_BITS-1:0]       snpq_txnid [4];
  logic [3:0]                snpq_chan;
  logic [LINE_BITS-1:0]      snpq_line [4];
  logic [3:0]                snpq_crd;
  logic [3:0]                cmp_valid;
  logic [1:0]                cmp_opcode;
  logic [ENTRY_BITS-1:0]     cmp_entry;
  logic [TXN_BITS-1:0]       cmp_dbid;
  logic [1:0]                cmp_resp;
  logic [SLOTS*GEN_BITS-1:0] slot_gen;
  logic [SLOTS-1:0]          slot_active;
  logic [SLOT_BITS-1:0]      oldest_slot;
  logic [1:0]                ecc_inject [4];

  logic [3:0]                bank_req_valid;
  logic [3:0]                bank_req_opcode [4];
  logic [ENTRY_BITS-1:0]     bank_req_entry [4];
  logic [LINE_BITS-1:0]      bank_req_line [4];
  logic [SLOT_BITS-1:0]      bank_req_slot [4];
  logic [DEP_BITS-1:0]       bank_req_row [4];
  logic [3:0]                bank_req_live;
  logic [3:0]                bank_req_crd;
  logic [3:0]                srsp_valid;
  logic [3:0]                srsp_chan;
  logic [TXN_BITS-1:0]       srsp_txnid [4];
  logic [1:0]                srsp_resp [4];
  logic [3:0]                sdat_valid;
  logic [3:0]                sdat_chan;
  logic [TXN_BITS-1:0]       sdat_txnid [4];
  logic [SLOT_BITS-1:0]      sdat_slot [4];
  logic [DEP_BITS-1:0]       sdat_row [4];
  logic [3:0]                ack_valid;
  logic [TXN_BITS-1:0]       ack_dbid [4];
  logic [3:0]                lost_valid;
  logic [ENTRY_BITS-1:0]     lost_entry [4];
  logic [3:0]                wb_valid;
  logic [TXN_BITS-1:0]       wb_dbid [4];
  logic [SLOT_BITS-1:0]      wb_slot [4];
  logic [DEP_BITS-1:0]       wb_row [4];
  logic [1:0]                wb_resp [4];
  logic [3:0]                sq_valid;
  logic [SLOT_BITS-1:0]      sq_slot [4];
  logic [GEN_BITS-1:0]       sq_gen [4];
  logic [DEP_BITS-1:0]       sq_row [4];
  logic [3:0]                rowdone_valid;
  logic [SLOT_BITS-1:0]      rowdone_slot [4];
  logic [DEP_BITS-1:0]       rowdone_row [4];
  logic [3:0]                clear_done;
  logic [3:0]                scrub_pass;
  logic [3:0]                ecc_corr;
  logic [3:0]                ecc_uncorr;
  logic [3:0]                ecc_inject_done;

  logic                      rd_valid;
  logic [SLOT_BITS-1:0]      rd_slot;
  logic [DEP_BITS-1:0]       rd_row;
  logic                      rd_beat;
  logic [BEAT_BITS-1:0]      rd_data;
  logic                      ain_valid;
  logic [SLOT_BITS-1:0]      ain_slot;
  logic [ROW_BITS-1:0]       ain_row;
  logic                      ain_beat;
  logic [BEAT_BITS-1:0]      ain_data;
  logic                      ain_crd;
  logic                      tile_start_valid;
  logic [SLOT_BITS-1:0]      tile_start_slot;
  logic                      tile_start_store;
  logic [GEN_TAG_BITS-1:0]   tile_start_gen;
  logic                      tile_start_stride0;
  logic                      rb_sdat_valid;
  logic                      rb_sdat_chan;
  logic [TXN_BITS-1:0]       rb_sdat_txnid;
  logic [SLOT_BITS-1:0]      rb_sdat_slot;
  logic [DEP_BITS-1:0]       rb_sdat_row;
  logic                      rb_sdat_crd;
  logic                      rb_wb_valid;
  logic [TXN_BITS-1:0]       rb_wb_dbid;
  logic [SLOT_BITS-1:0]      rb_wb_slot;
  logic [DEP_BITS-1:0]       rb_wb_row;
  logic [1:0]                rb_wb_resp;
  logic                      rb_event_valid;
  logic                      rb_event_rowdone;
  logic [SLOT_BITS-1:0]      rb_event_slot;
  logic [GEN_TAG_BITS-1:0]   rb_event_gen;
  logic [DEP_BITS-1:0]       rb_event_row;
  logic                      rb_sq_valid;
  logic                      rb_rowdone_valid;
  logic                      rb_wdat_crd;
  logic                      rb_link_up;
  logic                      aout_ready;
  logic                      wd_valid;
  logic [1:0]                wd_opcode;
  logic [TXN_BITS-1:0]       wd_txnid;
  logic [1:0]                wd_resp;
  logic                      wd_beat;
  logic [BEAT_BITS-1:0]      wd_data;
  logic                      aout_valid;
  logic [BEAT_BITS-1:0]      aout_data;
  logic [SLOT_BITS-1:0]      aout_slot;
  logic [ROW_BITS-1:0]       aout_row;
  logic                      aout_beat;
  logic                      aout_squash;
  logic                      aout_final;
  logic                      aout_cancel_valid;
  logic [SLOT_BITS-1:0]      aout_cancel_slot;
  logic                      aout_verdict_valid;
  logic [SLOT_BITS-1:0]      aout_verdict_slot;
  logic                      aout_verdict_final;
  logic                      srow_valid;
  logic [SLOT_BITS-1:0]      srow_slot;
  logic [ROW_BITS-1:0]       srow_row;
  logic                      tile_done_valid;
  logic [SLOT_BITS-1:0]      tile_done_slot;

  // ============================================================================
  // Link and credits
  // ============================================================================

  logic       all_clear;
  logic       link_ok;
  logic       link_up;
  logic       link_req_next;
  logic [1:0] snoop_leave;
  logic [1:0] snoop_credit_next;
  logic       rdat_credit_next;
  logic       rdat_taken;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      all_clear   <= 1'b0;
      rb_link_up  <= 1'b0;
      rb_wdat_crd <= 1'b0;
    end else begin
      all_clear   <= (clear_done == '1);
      rb_link_up  <= link_ok;
      rb_wdat_crd <= link_ok && wdat_crd_q;
    end
  end

  // Flits that arrive while the link is down are dropped without a credit
  assign rdat_taken = link_ok && rdat_valid_q;

  tou_top_link u_link (
    .clk               (core_clk),
    .rst_n             (core_rst_n_q),
    .all_clear         (all_clear),
    .link_ack          (link_ack_q),
    .snoop_leave       (snoop_leave),
    .rdat_taken        (rdat_taken),
    .link_req_next     (link_req_next),
    .link_ok           (link_ok),
    .link_up           (link_up),
    .snoop_credit_next (snoop_credit_next),
    .rdat_credit_next  (rdat_credit_next)
  );

  // ============================================================================
  // Request split
  // ============================================================================

  logic       disp_ready_next;
  logic       pause;
  logic [3:0] tiles_in_flight;

  tou_top_split u_split (
    .clk                (core_clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid_q),
    .disp_desc          (disp_desc_q),
    .disp_ready         (disp_ready),
    .disp_ready_next    (disp_ready_next),
    .link_up            (link_up),
    .all_clear          (all_clear),
    .droop              (droop_q),
    .pause              (pause),
    .tile_done_valid    (tile_done_valid),
    .tile_done_slot     (tile_done_slot),
    .srow_valid         (srow_valid),
    .srow_slot          (srow_slot),
    .srow_row           (srow_row),
    .tile_start_valid   (tile_start_valid),
    .tile_start_slot    (tile_start_slot),
    .tile_start_store   (tile_start_store),
    .tile_start_gen     (tile_start_gen),
    .tile_start_stride0 (tile_start_stride0),
    .rowq_valid         (rowq_valid),
    .rowq_line          (rowq_line),
    .rowq_store         (rowq_store),
    .rowq_slot          (rowq_slot),
    .rowq_row           (rowq_row),
    .rowq_gen           (rowq_gen),
    .rowq_crd           (rowq_crd),
    .scrub_pass         (scrub_pass),
    .slot_gen           (slot_gen),
    .slot_active        (slot_active),
    .oldest_slot        (oldest_slot),
    .tiles_in_flight    (tiles_in_flight)
  );

  // ============================================================================
  // Snoop distribution
  // ============================================================================

  // An uncontended dataless answer leaves its bank six cycles after its
  // snoop is accepted, so seven places per bank and channel sustain one
  // snoop per cycle on a channel. The eighth lets answers fall a cycle
  // behind, as when an answer waits for its squash, without losing a cycle
  // of snoops.
  localparam int SRSP_DEPTH   = 8;
  localparam int ANSWER_DEPTH = 8;
  localparam int SRSP_FILL    = $clog2(SRSP_DEPTH + 1);
  localparam int FILL_BITS    = $clog2(ANSWER_DEPTH + 1);

  logic [1:0]           answers [4][2];
  logic [SRSP_FILL-1:0] srsp_fill [4][2];
  logic [FILL_BITS-1:0] answer_fill [4];
  logic [FILL_BITS-1:0] sdat_fill [4];
  logic [FILL_BITS-1:0] event_fill [4];

  // Snoop data and row events share one reservation per bank, held against
  // the fuller of their queues
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 2; c++) begin
        answers[b][c] = 2'(srsp_valid[b] && (srsp_chan[b] == 1'(c))) + 2'(sdat_valid[b] && (sdat_chan[b] == 1'(c)));
      end
      answer_fill[b] = (event_fill[b] > sdat_fill[b]) ? event_fill[b] : sdat_fill[b];
    end
  end

  tou_top_snoop #(
    .SRSP_DEPTH   (SRSP_DEPTH),
    .ANSWER_DEPTH (ANSWER_DEPTH)
  ) u_snoop (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .snoop_valid  (snp_valid_q & {2{link_ok}}),
    .snoop_opcode (snp_opcode_q),
    .snoop_txnid  (snp_txnid_q),
    .snoop_line   (snp_addr_q),
    .snoop_leave  (snoop_leave),
    .snpq_valid   (snpq_valid),
    .snpq_opcode  (snpq_opcode),
    .snpq_txnid   (snpq_txnid),
    .snpq_chan    (snpq_chan),
    .snpq_line    (snpq_line),
    .snpq_crd     (snpq_crd),
    .answers      (answers),
    .srsp_fill    (srsp_fill),
    .answer_fill  (answer_fill)
  );

  // ============================================================================
  // Response merge
  // ============================================================================

  logic [3:0]          ack_sent;
  logic [3:0]          ack_left;
  logic [1:0]          answer_left [4];
  logic [1:0]          squash_passed [4];
  logic [1:0]          squash_left [4];
  logic [1:0]          rsp_snp_valid;
  logic [TXN_BITS-1:0] rsp_snp_txnid [2];
  logic [1:0]          rsp_snp_resp [2];
  logic [1:0]          rsp_ack_valid;
  logic [TXN_BITS-1:0] rsp_ack_txnid [2];

  tou_top_response #(
    .SRSP_DEPTH (SRSP_DEPTH)
  ) u_response (
    .clk           (core_clk),
    .rst_n         (core_rst_n_q),
    .scan_en       (scan_en),
    .link_ok       (link_ok),
    .srsp_valid    (srsp_valid),
    .srsp_chan     (srsp_chan),
    .srsp_txnid    (srsp_txnid),
    .srsp_resp     (srsp_resp),
    .srsp_squash   (sq_valid),
    .squash_passed (squash_passed),
    .ack_valid     (ack_valid),
    .ack_dbid      (ack_dbid),
    .srsp_fill     (srsp_fill),
    .ack_sent      (ack_sent),
    .ack_left      (ack_left),
    .answer_left   (answer_left),
    .squash_left   (squash_left),
    .rsp_crd       (rsp_crd_q),
    .rsp_snp_valid (rsp_snp_valid),
    .rsp_snp_txnid (rsp_snp_txnid),
    .rsp_snp_resp  (rsp_snp_resp),
    .rsp_ack_valid (rsp_ack_valid),
    .rsp_ack_txnid (rsp_ack_txnid)
  );

  // Row buffer streams from the banks. Snoop data passes its merge without
  // a register because a data answer also crosses the row buffer and has
  // two cycles fewer to reach the pins.
  localparam int SDAT_BITS    = 1 + TXN_BITS + SLOT_BITS + DEP_BITS;
  localparam int WB_BITS      = TXN_BITS + SLOT_BITS + DEP_BITS + 2;
  localparam int EVENT_BITS   = 2 + SLOT_BITS + GEN_TAG_BITS + DEP_BITS;

  logic [SDAT_BITS-1:0]  sdat_in [4];
  logic [WB_BITS-1:0]    wb_in [4];
  logic [3:0]            event_valid;
  logic [EVENT_BITS-1:0] event_in [4];
  logic [3:0]            event_taken;
  logic [EVENT_BITS-1:0] event_taken_data;
  logic                  rb_event_chan;

  // A squash and a row done come from different snoops, so a bank never
  // sends both in one cycle and they share one queue. A squash leaves the
  // bank with its snoop's SnpResp_I and carries that answer's channel, which
  // the row buffer does not take. It also carries only the low bits of its
  // generation. It reaches the row buffer within about 40 cycles, and a
  // slot completes at most one tile in that time, because every tile moves
  // 64 beats through one of the array ports.
  for (genvar b = 0; b < 4; b++) begin : g_stream
    assign sdat_in[b]     = {sdat_chan[b], sdat_txnid[b], sdat_slot[b], sdat_row[b]};
    assign wb_in[b]       = {wb_dbid[b], wb_slot[b], wb_row[b], wb_resp[b]};
    assign event_valid[b] = sq_valid[b] || rowdone_valid[b];
    assign event_in[b]    = rowdone_valid[b] ? {2'b10, rowdone_slot[b], GEN_TAG_BITS'(0), rowdone_row[b]}
                                             : {1'b0, srsp_chan[b], sq_slot[b], sq_gen[b][GEN_TAG_BITS-1:0], sq_row[b]};
  end

  // Snoop data requests wait here while the row buffer's queue is full, and
  // the snoop throttle counts them in the fullest answer queue
  localparam int SDAT_CREDITS = 2;

  logic [1:0] sdat_credit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      sdat_credit <= 2'(SDAT_CREDITS);
    end else begin
      sdat_credit <= sdat_credit + 2'(rb_sdat_crd) - 2'(rb_sdat_valid);
    end
  end

  tou_top_merge #(
    .WIDTH      (SDAT_BITS),
    .DEPTH      (ANSWER_DEPTH),
    .REGISTERED (1'b0)
  ) u_sdat_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (sdat_valid),
    .in_data    (sdat_in),
    .out_ready  (sdat_credit != '0),
    .out_valid  (rb_sdat_valid),
    .out_data   ({rb_sdat_chan, rb_sdat_txnid, rb_sdat_slot, rb_sdat_row}),
    .taken      (),
    .taken_data (),
    .fill       (sdat_fill)
  );

  tou_top_merge #(
    .WIDTH      (EVENT_BITS),
    .DEPTH      (ANSWER_DEPTH),
    .REGISTERED (1'b1)
  ) u_event_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (event_valid),
    .in_data    (event_in),
    .out_ready  (1'b1),
    .out_valid  (rb_event_valid),
    .out_data   ({rb_event_rowdone, rb_event_chan, rb_event_slot, rb_event_gen, rb_event_row}),
    .taken      (event_taken),
    .taken_data (event_taken_data),
    .fill       (event_fill)
  );

  assign rb_sq_valid      = rb_event_valid && !rb_event_rowdone;
  assign rb_rowdone_valid = rb_event_valid && rb_event_rowdone;

  // Squashes passed by the merge, per bank and channel
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      squash_passed[b] = '0;
      if (event_taken[b] && !event_taken_data[EVENT_BITS-1]) begin
        squash_passed[b][event_taken_data[EVENT_BITS-2]] = 1'b1;
      end
    end
  end

  // Write-backs follow CompDBIDResp flits, which reach the banks one a
  // cycle, so at most one bank sends one in a cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      rb_wb_valid <= 1'b0;
    end else begin
      rb_wb_valid <= |wb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (wb_valid[b]) begin
        {rb_wb_dbid, rb_wb_slot, rb_wb_row, rb_wb_resp} <= wb_in[b];
      end
    end
  end

  // The checks wait for a first reset edge, because core_rst_n_q comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  wb_check : assert property (@(posedge core_clk) disable iff (!core_rst_n_q || !reset_seen) $onehot0(wb_valid));

  // Every squash leaves its bank together with the SnpResp_I of its snoop,
  // and is at the row buffer's input no later than the cycle in which that
  // answer goes into the l2_rsp output flip-flops. The check counts, per
  // bank and channel, the squashes that have reached the row buffer and the
  // answers of squashing snoops that have gone to the pins.
  logic [3:0] squash_source;
  logic [4:0] squash_lead [4][2];
  logic [1:0] squash_arriving [4];

  always_ff @(posedge core_clk) begin
    squash_source <= event_taken;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 2; c++) begin
        squash_arriving[b][c] = rb_sq_valid && squash_source[b] && (rb_event_chan == 1'(c));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 2; c++) begin
        if (!core_rst_n_q) begin
          squash_lead[b][c] <= '0;
        end else begin
          squash_lead[b][c] <= squash_lead[b][c] + 5'(squash_arriving[b][c]) - 5'(squash_left[b][c]);
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_squash_check
    squash_answer_check : assert property (@(posedge core_clk) disable iff (!core_rst_n_q || !reset_seen)
      !(sq_valid[b] && !(srsp_valid[b] && (srsp_resp[b] == RESP_I))));

    for (genvar c = 0; c < 2; c++) begin : g_channel
      squash_order_check : assert property (@(posedge core_clk) disable iff (!core_rst_n_q || !reset_seen)
        !(squash_left[b][c] && !squash_arriving[b][c] && (squash_lead[b][c] == '0)));
    end
  end

  // ============================================================================
  // Requests and completions
  // ============================================================================

  logic                 req_valid_next;
  logic [3:0]           req_opcode_next;
  logic [TXN_BITS-1:0]  req_txnid_next;
  logic [LINE_BITS-1:0] req_addr_next;

  logic                 wb_sent;
  logic                 wb_full;

  // A write-back is closed when its first beat leaves the row buffer
  assign wb_sent = wd_valid && (wd_opcode == WDAT_COPYBACK) && !wd_beat;

  tou_top_request u_request (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .link_ok         (link_ok),
    .slot_gen        (slot_gen),
    .slot_active     (slot_active),
    .oldest_slot     (oldest_slot),
    .tile_done_valid (tile_done_valid),
    .tile_done_slot  (tile_done_slot),
    .ack_valid       (ack_valid),
    .ack_sent        (ack_sent),
    .ack_left        (ack_left),
    .srsp_valid      (srsp_valid),
    .srsp_chan       (srsp_chan),
    .srsp_resp       (srsp_resp),
    .answer_left     (answer_left),
    .lost_valid      (lost_valid),
    .lost_entry      (lost_entry),
    .wb_sent         (wb_sent),
    .wb_full         (wb_full),
    .req_valid       (bank_req_valid),
    .req_opcode      (bank_req_opcode),
    .req_entry       (bank_req_entry),
    .req_line        (bank_req_line),
    .req_slot        (bank_req_slot),
    .req_row         (bank_req_row),
    .req_live        (bank_req_live),
    .req_crd         (bank_req_crd),
    .l2_credit       (req_crd_q),
    .l2_req_valid    (req_valid_next),
    .l2_req_opcode   (req_opcode_next),
    .l2_req_txnid    (req_txnid_next),
    .l2_req_addr     (req_addr_next),
    .rdat_valid      (rdat_taken),
    .rdat_opcode     (rdat_opcode_q),
    .rdat_txnid      (rdat_txnid_q),
    .rdat_dbid       (rdat_dbid_q),
    .rdat_resp       (rdat_resp_q),
    .rdat_beat       (rdat_beat_q),
    .rdat_data       (rdat_data_q),
    .rd_valid        (rd_valid),
    .rd_slot         (rd_slot),
    .rd_row          (rd_row),
    .rd_beat         (rd_beat),
    .rd_data         (rd_data),
    .cmp_valid       (cmp_valid),
    .cmp_opcode      (cmp_opcode),
    .cmp_entry       (cmp_entry),
    .cmp_dbid        (cmp_dbid),
    .cmp_resp        (cmp_resp)
  );

  // ============================================================================
  // Array ports
  // ============================================================================

  logic arr_in_ready_next;

  // Beats go from the input flops straight to the row buffer, which has an
  // entry reserved for every cycle of arr_in_ready
  tou_top_array_in u_array_in (
    .clk        (core_clk),
    .rst_n      (core_rst_n_q),
    .in_valid   (arr_in_valid_q),
    .ready_pin  (arr_in_ready),
    .hold       (wb_full),
    .ready_next (arr_in_ready_next),
    .ain_valid  (ain_valid),
    .ain_crd    (ain_crd)
  );

  assign ain_data = arr_in_data_q;
  assign ain_slot = arr_in_slot_q;
  assign ain_row  = arr_in_row_q;
  assign ain_beat = arr_in_beat_q;

  tou_top_array_out u_array_out (
    .clk            (core_clk),
    .rst_n          (core_rst_n_q),
    .scan_en        (scan_en),
    .aout_valid     (aout_valid),
    .aout_data      (aout_data),
    .aout_slot      (aout_slot),
    .aout_row       (aout_row),
    .aout_beat      (aout_beat),
    .aout_squash    (aout_squash),
    .aout_final     (aout_final),
    .aout_ready     (aout_ready),
    .cancel_valid   (aout_cancel_valid),
    .cancel_slot    (aout_cancel_slot),
    .verdict_valid  (aout_verdict_valid),
    .verdict_slot   (aout_verdict_slot),
    .verdict_final  (aout_verdict_final),
    .arr_out_ready  (arr_out_ready),
    .arr_out_valid  (arr_out_valid),
    .arr_out_data   (arr_out_data),
    .arr_out_slot   (arr_out_slot),
    .arr_out_row    (arr_out_row),
    .arr_out_beat   (arr_out_beat),
    .arr_out_squash (arr_out_squash),
    .arr_out_final  (arr_out_final)
  );

  // ============================================================================
  // Registers and ring node
  // ============================================================================

  logic        cross_req;
  logic [2:0]  cross_addr;
  logic        cross_write;
  logic [15:0] cross_wdata;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [15:0] cross_rdata;
  logic        core_alive;
  logic        ring_out_valid_next;
  logic [15:0] ring_out_data_next;

  tou_top_registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .link_up         (link_up),
    .all_clear       (all_clear),
    .droop           (droop_q),
    .tiles_in_flight (tiles_in_flight),
    .tile_done       (tile_done_valid),
    .bank_srsp       (srsp_valid),
    .bank_sdat       (sdat_valid),
    .bank_squash     (sq_valid),
    .bank_ecc_corr   (ecc_corr),
    .bank_ecc_uncorr (ecc_uncorr),
    .ecc_inject_done (ecc_inject_done),
    .pause           (pause),
    .ecc_inject      (ecc_inject),
    .cross_req       (cross_req),
    .cross_addr      (cross_addr),
    .cross_write     (cross_write),
    .cross_wdata     (cross_wdata),
    .cross_ack       (cross_ack),
    .cross_status    (cross_status),
    .cross_rdata     (cross_rdata),
    .core_alive      (core_alive)
  );

  tou_top_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n_q),
    .scan_en        (scan_en),
    .in_valid       (ring_in_valid_q),
    .in_data        (ring_in_data_q),
    .temp           (temp_q),
    .out_valid_next (ring_out_valid_next),
    .out_data_next  (ring_out_data_next),
    .cross_req      (cross_req),
    .cross_addr     (cross_addr),
    .cross_write    (cross_write),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_status   (cross_status),
    .cross_rdata    (cross_rdata),
    .core_alive     (core_alive)
  );

  // ============================================================================
  // Output port flops
  // ============================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q) begin
      l2_link_req       <= 1'b0;
      l2_req_valid      <= 1'b0;
      l2_req_opcode     <= '0;
      l2_snp0_crd       <= 1'b0;
      l2_snp1_crd       <= 1'b0;
      l2_rsp0_snp_valid <= 1'b0;
      l2_rsp0_snp_resp  <= '0;
      l2_rsp0_ack_valid <= 1'b0;
      l2_rsp1_snp_valid <= 1'b0;
      l2_rsp1_snp_resp  <= '0;
      l2_rsp1_ack_valid <= 1'b0;
      l2_rdat_crd       <= 1'b0;
      l2_wdat_valid     <= 1'b0;
      l2_wdat_opcode    <= '0;
      l2_wdat_resp      <= '0;
      l2_wdat_beat      <= 1'b0;
      disp_ready        <= 1'b0;
      arr_in_ready      <= 1'b0;
    end else begin
      l2_link_req       <= link_req_next;
      l2_req_valid      <= req_valid_next;
      l2_req_opcode     <= req_opcode_next;
      l2_snp0_crd       <= snoop_credit_next[0];
      l2_snp1_crd       <= snoop_credit_next[1];
      l2_rsp0_snp_valid <= rsp_snp_valid[0];
      l2_rsp0_snp_resp  <= rsp_snp_resp[0];
      l2_rsp0_ack_valid <= rsp_ack_valid[0];
      l2_rsp1_snp_valid <= rsp_snp_valid[1];
      l2_rsp1_snp_resp  <= rsp_snp_resp[1];
      l2_rsp1_ack_valid <= rsp_ack_valid[1];
      l2_rdat_crd       <= rdat_credit_next;
      l2_wdat_valid     <= wd_valid;
      l2_wdat_opcode    <= wd_opcode;
      l2_wdat_resp      <= wd_resp;
      l2_wdat_beat      <= wd_beat;
      disp_ready        <= disp_ready_next;
      arr_in_ready      <= arr_in_ready_next;
    end
  end

  always_ff @(posedge core_clk) begin
    l2_req_txnid      <= req_txnid_next;
    l2_req_addr       <= req_addr_next;
    l2_rsp0_snp_txnid <= rsp_snp_txnid[0];
    l2_rsp0_ack_txnid <= rsp_ack_txnid[0];
    l2_rsp1_snp_txnid <= rsp_snp_txnid[1];
    l2_rsp1_ack_txnid <= rsp_ack_txnid[1];
    l2_wdat_txnid     <= wd_txnid;
    l2_wdat_data      <= wd_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_q) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_out_valid_next;
      ring_out_data  <= ring_out_data_next;
    end
  end

  // ============================================================================
  // Partitions
  // ============================================================================

  assign scan_out[24:20] = '0;

  tou_bank u_bank0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .rowq_valid      (rowq_valid[0]),
    .rowq_line       (rowq_line),
    .rowq_store      (rowq_store),
    .rowq_slot       (rowq_slot),
    .rowq_row        (rowq_row),
    .rowq_gen        (rowq_gen),
    .rowq_crd        (rowq_crd[0]),
    .snpq_valid      (snpq_valid[0]),
    .snpq_opcode     (snpq_opcode[0]),
    .snpq_txnid      (snpq_txnid[0]),
    .snpq_chan       (snpq_chan[0]),
    .snpq_line       (snpq_line[0]),
    .snpq_crd        (snpq_crd[0]),
    .cmp_valid       (cmp_valid[0]),
    .cmp_opcode      (cmp_opcode),
    .cmp_entry       (cmp_entry),
    .cmp_dbid        (cmp_dbid),
    .cmp_resp        (cmp_resp),
    .slot_gen        (slot_gen),
    .slot_active     (slot_active),
    .oldest_slot     (oldest_slot),
    .ecc_inject      (ecc_inject[0]),
    .req_valid       (bank_req_valid[0]),
    .req_opcode      (bank_req_opcode[0]),
    .req_entry       (bank_req_entry[0]),
    .req_line        (bank_req_line[0]),
    .req_slot        (bank_req_slot[0]),
    .req_row         (bank_req_row[0]),
    .req_live        (bank_req_live[0]),
    .req_crd         (bank_req_crd[0]),
    .srsp_valid      (srsp_valid[0]),
    .srsp_chan       (srsp_chan[0]),
    .srsp_txnid      (srsp_txnid[0]),
    .srsp_resp       (srsp_resp[0]),
    .sdat_valid      (sdat_valid[0]),
    .sdat_chan       (sdat_chan[0]),
    .sdat_txnid      (sdat_txnid[0]),
    .sdat_slot       (sdat_slot[0]),
    .sdat_row        (sdat_row[0]),
    .ack_valid       (ack_valid[0]),
    .ack_dbid        (ack_dbid[0]),
    .lost_valid      (lost_valid[0]),
    .lost_entry      (lost_entry[0]),
    .wb_valid        (wb_valid[0]),
    .wb_dbid         (wb_dbid[0]),
    .wb_slot         (wb_slot[0]),
    .wb_row          (wb_row[0]),
    .wb_resp         (wb_resp[0]),
    .sq_valid        (sq_valid[0]),
    .sq_slot         (sq_slot[0]),
    .sq_gen          (sq_gen[0]),
    .sq_row          (sq_row[0]),
    .rowdone_valid   (rowdone_valid[0]),
    .rowdone_slot    (rowdone_slot[0]),
    .rowdone_row     (rowdone_row[0]),
    .clear_done      (clear_done[0]),
    .scrub_pass      (scrub_pass[0]),
    .ecc_corr        (ecc_corr[0]),
    .ecc_uncorr      (ecc_uncorr[0]),
    .ecc_inject_done (ecc_inject_done[0])
  );

  tou_bank u_bank1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .rowq_valid      (rowq_valid[1]),
    .rowq_line       (rowq_line),
    .rowq_store      (rowq_store),
    .rowq_slot       (rowq_slot),
    .rowq_row        (rowq_row),
    .rowq_gen        (rowq_gen),
    .rowq_crd        (rowq_crd[1]),
    .snpq_valid      (snpq_valid[1]),
    .snpq_opcode     (snpq_opcode[1]),
    .snpq_txnid      (snpq_txnid[1]),
    .snpq_chan       (snpq_chan[1]),
    .snpq_line       (snpq_line[1]),
    .snpq_crd        (snpq_crd[1]),
    .cmp_valid       (cmp_valid[1]),
    .cmp_opcode      (cmp_opcode),
    .cmp_entry       (cmp_entry),
    .cmp_dbid        (cmp_dbid),
    .cmp_resp        (cmp_resp),
    .slot_gen        (slot_gen),
    .slot_active     (slot_active),
    .oldest_slot     (oldest_slot),
    .ecc_inject      (ecc_inject[1]),
    .req_valid       (bank_req_valid[1]),
    .req_opcode      (bank_req_opcode[1]),
    .req_entry       (bank_req_entry[1]),
    .req_line        (bank_req_line[1]),
    .req_slot        (bank_req_slot[1]),
    .req_row         (bank_req_row[1]),
    .req_live        (bank_req_live[1]),
    .req_crd         (bank_req_crd[1]),
    .srsp_valid      (srsp_valid[1]),
    .srsp_chan       (srsp_chan[1]),
    .srsp_txnid      (srsp_txnid[1]),
    .srsp_resp       (srsp_resp[1]),
    .sdat_valid      (sdat_valid[1]),
    .sdat_chan       (sdat_chan[1]),
    .sdat_txnid      (sdat_txnid[1]),
    .sdat_slot       (sdat_slot[1]),
    .sdat_row        (sdat_row[1]),
    .ack_valid       (ack_valid[1]),
    .ack_dbid        (ack_dbid[1]),
    .lost_valid      (lost_valid[1]),
    .lost_entry      (lost_entry[1]),
    .wb_valid        (wb_valid[1]),
    .wb_dbid         (wb_dbid[1]),
    .wb_slot         (wb_slot[1]),
    .wb_row          (wb_row[1]),
    .wb_resp         (wb_resp[1]),
    .sq_valid        (sq_valid[1]),
    .sq_slot         (sq_slot[1]),
    .sq_gen          (sq_gen[1]),
    .sq_row          (sq_row[1]),
    .rowdone_valid   (rowdone_valid[1]),
    .rowdone_slot    (rowdone_slot[1]),
    .rowdone_row     (rowdone_row[1]),
    .clear_done      (clear_done[1]),
    .scrub_pass      (scrub_pass[1]),
    .ecc_corr        (ecc_corr[1]),
    .ecc_uncorr      (ecc_uncorr[1]),
    .ecc_inject_done (ecc_inject_done[1])
  );

  tou_bank u_bank2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .rowq_valid      (rowq_valid[2]),
    .rowq_line       (rowq_line),
    .rowq_store      (rowq_store),
    .rowq_slot       (rowq_slot),
    .rowq_row        (rowq_row),
    .rowq_gen        (rowq_gen),
    .rowq_crd        (rowq_crd[2]),
    .snpq_valid      (snpq_valid[2]),
    .snpq_opcode     (snpq_opcode[2]),
    .snpq_txnid      (snpq_txnid[2]),
    .snpq_chan       (snpq_chan[2]),
    .snpq_line       (snpq_line[2]),
    .snpq_crd        (snpq_crd[2]),
    .cmp_valid       (cmp_valid[2]),
    .cmp_opcode      (cmp_opcode),
    .cmp_entry       (cmp_entry),
    .cmp_dbid        (cmp_dbid),
    .cmp_resp        (cmp_resp),
    .slot_gen        (slot_gen),
    .slot_active     (slot_active),
    .oldest_slot     (oldest_slot),
    .ecc_inject      (ecc_inject[2]),
    .req_valid       (bank_req_valid[2]),
    .req_opcode      (bank_req_opcode[2]),
    .req_entry       (bank_req_entry[2]),
    .req_line        (bank_req_line[2]),
    .req_slot        (bank_req_slot[2]),
    .req_row         (bank_req_row[2]),
    .req_live        (bank_req_live[2]),
    .req_crd         (bank_req_crd[2]),
    .srsp_valid      (srsp_valid[2]),
    .srsp_chan       (srsp_chan[2]),
    .srsp_txnid      (srsp_txnid[2]),
    .srsp_resp       (srsp_resp[2]),
    .sdat_valid      (sdat_valid[2]),
    .sdat_chan       (sdat_chan[2]),
    .sdat_txnid      (sdat_txnid[2]),
    .sdat_slot       (sdat_slot[2]),
    .sdat_row        (sdat_row[2]),
    .ack_valid       (ack_valid[2]),
    .ack_dbid        (ack_dbid[2]),
    .lost_valid      (lost_valid[2]),
    .lost_entry      (lost_entry[2]),
    .wb_valid        (wb_valid[2]),
    .wb_dbid         (wb_dbid[2]),
    .wb_slot         (wb_slot[2]),
    .wb_row          (wb_row[2]),
    .wb_resp         (wb_resp[2]),
    .sq_valid        (sq_valid[2]),
    .sq_slot         (sq_slot[2]),
    .sq_gen          (sq_gen[2]),
    .sq_row          (sq_row[2]),
    .rowdone_valid   (rowdone_valid[2]),
    .rowdone_slot    (rowdone_slot[2]),
    .rowdone_row     (rowdone_row[2]),
    .clear_done      (clear_done[2]),
    .scrub_pass      (scrub_pass[2]),
    .ecc_corr        (ecc_corr[2]),
    .ecc_uncorr      (ecc_uncorr[2]),
    .ecc_inject_done (ecc_inject_done[2])
  );

  tou_bank u_bank3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n_q),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .rowq_valid      (rowq_valid[3]),
    .rowq_line       (rowq_line),
    .rowq_store      (rowq_store),
    .rowq_slot       (rowq_slot),
    .rowq_row        (rowq_row),
    .rowq_gen        (rowq_gen),
    .rowq_crd        (rowq_crd[3]),
    .snpq_valid      (snpq_valid[3]),
    .snpq_opcode     (snpq_opcode[3]),
    .snpq_txnid      (snpq_txnid[3]),
    .snpq_chan       (snpq_chan[3]),
    .snpq_line       (snpq_line[3]),
    .snpq_crd        (snpq_crd[3]),
    .cmp_valid       (cmp_valid[3]),
    .cmp_opcode      (cmp_opcode),
    .cmp_entry       (cmp_entry),
    .cmp_dbid        (cmp_dbid),
    .cmp_resp        (cmp_resp),
    .slot_gen        (slot_gen),
    .slot_active     (slot_active),
    .oldest_slot     (oldest_slot),
    .ecc_inject      (ecc_inject[3]),
    .req_valid       (bank_req_valid[3]),
    .req_opcode      (bank_req_opcode[3]),
    .req_entry       (bank_req_entry[3]),
    .req_line        (bank_req_line[3]),
    .req_slot        (bank_req_slot[3]),
    .req_row         (bank_req_row[3]),
    .req_live        (bank_req_live[3]),
    .req_crd         (bank_req_crd[3]),
    .srsp_valid      (srsp_valid[3]),
    .srsp_chan       (srsp_chan[3]),
    .srsp_txnid      (srsp_txnid[3]),
    .srsp_resp       (srsp_resp[3]),
    .sdat_valid      (sdat_valid[3]),
    .sdat_chan       (sdat_chan[3]),
    .sdat_txnid      (sdat_txnid[3]),
    .sdat_slot       (sdat_slot[3]),
    .sdat_row        (sdat_row[3]),
    .ack_valid       (ack_valid[3]),
    .ack_dbid        (ack_dbid[3]),
    .lost_valid      (lost_valid[3]),
    .lost_entry      (lost_entry[3]),
    .wb_valid        (wb_valid[3]),
    .wb_dbid         (wb_dbid[3]),
    .wb_slot         (wb_slot[3]),
    .wb_row          (wb_row[3]),
    .wb_resp         (wb_resp[3]),
    .sq_valid        (sq_valid[3]),
    .sq_slot         (sq_slot[3]),
    .sq_gen          (sq_gen[3]),
    .sq_row          (sq_row[3]),
    .rowdone_valid   (rowdone_valid[3]),
    .rowdone_slot    (rowdone_slot[3]),
    .rowdone_row     (rowdone_row[3]),
    .clear_done      (clear_done[3]),
    .scrub_pass      (scrub_pass[3]),
    .ecc_corr        (ecc_corr[3]),
    .ecc_uncorr      (ecc_uncorr[3]),
    .ecc_inject_done (ecc_inject_done[3])
  );

  tou_rowbuf u_rowbuf (
    .clk                (core_clk),
    .rst_n              (core_rst_n_q),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .rd_valid           (rd_valid),
    .rd_slot            (rd_slot),
    .rd_row             (rd_row),
    .rd_beat            (rd_beat),
    .rd_data            (rd_data),
    .ain_valid          (ain_valid),
    .ain_slot           (ain_slot),
    .ain_row            (ain_row),
    .ain_beat           (ain_beat),
    .ain_data           (ain_data),
    .ain_crd            (ain_crd),
    .tile_start_valid   (tile_start_valid),
    .tile_start_slot    (tile_start_slot),
    .tile_start_store   (tile_start_store),
    .tile_start_gen     (tile_start_gen),
    .tile_start_stride0 (tile_start_stride0),
    .sdat_valid         (rb_sdat_valid),
    .sdat_chan          (rb_sdat_chan),
    .sdat_txnid         (rb_sdat_txnid),
    .sdat_slot          (rb_sdat_slot),
    .sdat_row           (rb_sdat_row),
    .sdat_crd           (rb_sdat_crd),
    .wb_valid           (rb_wb_valid),
    .wb_dbid            (rb_wb_dbid),
    .wb_slot            (rb_wb_slot),
    .wb_row             (rb_wb_row),
    .wb_resp            (rb_wb_resp),
    .sq_valid           (rb_sq_valid),
    .sq_slot            (rb_event_slot),
    .sq_gen             (rb_event_gen),
    .sq_row             (rb_event_row),
    .rowdone_valid      (rb_rowdone_valid),
    .rowdone_slot       (rb_event_slot),
    .rowdone_row        (rb_event_row),
    .wdat_crd           (rb_wdat_crd),
    .link_up            (rb_link_up),
    .aout_ready         (aout_ready),
    .verdict_valid      (aout_verdict_valid),
    .verdict_slot       (aout_verdict_slot),
    .verdict_final      (aout_verdict_final),
    .wd_valid           (wd_valid),
    .wd_opcode          (wd_opcode),
    .wd_txnid           (wd_txnid),
    .wd_resp            (wd_resp),
    .wd_beat            (wd_beat),
    .wd_data            (wd_data),
    .aout_valid         (aout_valid),
    .aout_data          (aout_data),
    .aout_slot          (aout_slot),
    .aout_row           (aout_row),
    .aout_beat          (aout_beat),
    .aout_squash        (aout_squash),
    .aout_final         (aout_final),
    .cancel_valid       (aout_cancel_valid),
    .cancel_slot        (aout_cancel_slot),
    .srow_valid         (srow_valid),
    .srow_slot          (srow_slot),
    .srow_row           (srow_row),
    .tile_done_valid    (tile_done_valid),
    .tile_done_slot     (tile_done_slot)
  );

endmodule
