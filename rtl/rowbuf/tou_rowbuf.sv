// ============================================================================
// tou_rowbuf.sv : Chiredzi-TOU row buffer partition
// ============================================================================

module tou_rowbuf
  import tou_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,

  input  logic                     rd_valid,
  input  logic [SLOT_BITS-1:0]     rd_slot,
  input  logic [DEP_BITS-1:0]      rd_row,
  input  logic                     rd_beat,
  input  logic [BEAT_BITS-1:0]     rd_data,

  input  logic                     ain_valid,
  input  logic [SLOT_BITS-1:0]     ain_slot,
  input  logic [ROW_BITS-1:0]      ain_row,
  input  logic                     ain_beat,
  input  logic [BEAT_BITS-1:0]     ain_data,
  output logic                     ain_crd,

  input  logic                     tile_start_valid,
  input  logic [SLOT_BITS-1:0]     tile_start_slot,
  input  logic                     tile_start_store,
  input  logic [GEN_TAG_BITS-1:0]  tile_start_gen,
  input  logic                     tile_start_stride0,

  input  logic                     sdat_valid,
  input  logic                     sdat_chan,
  input  logic [TXN_BITS-1:0]      sdat_txnid,
  input  logic [SLOT_BITS-1:0]     sdat_slot,
  input  logic [DEP_BITS-1:0]      sdat_row,
  output logic                     sdat_crd,

  input  logic                     wb_valid,
  input  logic [TXN_BITS-1:0]      wb_dbid,
  input  logic [SLOT_BITS-1:0]     wb_slot,
  input  logic [DEP_BITS-1:0]      wb_row,
  input  logic [1:0]               wb_resp,

  input  logic                     sq_valid,
  input  logic [SLOT_BITS-1:0]     sq_slot,
  input  logic [GEN_TAG_BITS-1:0]  sq_gen,
  input  logic [DEP_BITS-1:0]      sq_row,

  input  logic                     rowdone_valid,
  input  logic [SLOT_BITS-1:0]     rowdone_slot,
  input  logic [DEP_BITS-1:0]      rowdone_row,

  input  logic                     wdat_crd,
  input  logic                     link_up,
  input  logic                     aout_ready,
  input  logic                     verdict_valid,
  input  logic [SLOT_BITS-1:0]     verdict_slot,
  input  logic                     verdict_final,

  output logic                     wd_valid,
  output logic [1:0]               wd_opcode,
  output logic [TXN_BITS-1:0]      wd_txnid,
  output logic [1:0]               wd_resp,
  output logic                     wd_beat,
  output logic [BEAT_BITS-1:0]     wd_data,

  output logic                     aout_valid,
  output logic [BEAT_BITS-1:0]     aout_data,
  output logic [SLOT_BITS-1:0]     aout_slot,
  output logic [ROW_BITS-1:0]      aout_row,
  output logic                     aout_beat,
  output logic                     aout_squash,
  output logic                     aout_final,
  output logic                     cancel_valid,
  output logic [SLOT_BITS-1:0]     cancel_slot,

  output logic                     srow_valid,
  output logic [SLOT_BITS-1:0]     srow_slot,
  output logic [ROW_BITS-1:0]      srow_row,

  output logic                     tile_done_valid,
  output logic [SLOT_BITS-1:0]     tile_done_slot
);

  // Queue sizes. L2 data has no flow control, and the scheduler keeps its
  // queue within two beats. Array data is sent against five credits. Each
  // of these two queues needs one entry more than it ever holds.
  localparam int RD_DEPTH      = 3;
  localparam int AIN_DEPTH     = 6;
  localparam int RD_COUNT_BITS = $clog2(RD_DEPTH + 1);
  localparam int AOUT_PTR_BITS = 2;
  localparam int SDAT_PTR_BITS = 1;

  // Write-backs are bounded by the top, which holds WriteBackFull requests
  // while 32 write-backs are open
  localparam int WB_PTR_BITS   = 5;

  // The flow stitches the chains
  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // The beat queues take rd and ain into their entries directly
  logic                     rst_n_q;
  logic                     tile_start_valid_q;
  logic [SLOT_BITS-1:0]     tile_start_slot_q;
  logic                     tile_start_store_q;
  logic [GEN_TAG_BITS-1:0]  tile_start_gen_q;
  logic                     tile_start_stride0_q;
  logic                     sdat_valid_q;
  logic [TXN_BITS-1:0]      sdat_txnid_q;
  logic [SLOT_BITS-1:0]     sdat_slot_q;
  logic [DEP_BITS-1:0]      sdat_row_q;
  logic                     wb_valid_q;
  logic [TXN_BITS-1:0]      wb_dbid_q;
  logic [SLOT_BITS-1:0]     wb_slot_q;
  logic [DEP_BITS-1:0]      wb_row_q;
  logic [1:0]               wb_resp_q;
  logic                     sq_valid_q;
  logic [SLOT_BITS-1:0]     sq_slot_q;
  logic [GEN_TAG_BITS-1:0]  sq_gen_q;
  logic [DEP_BITS-1:0]      sq_row_q;
  logic                     rowdone_valid_q;
  logic [SLOT_BITS-1:0]     rowdone_slot_q;
  logic [DEP_BITS-1:0]      rowdone_row_q;
  logic                     wdat_crd_q;
  logic                     link_up_q;
  logic                     aout_ready_q;
  logic                     verdict_valid_q;
  logic [SLOT_BITS-1:0]     verdict_slot_q;
  logic                     verdict_final_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tile_start_valid_q <= 1'b0;
      sdat_valid_q       <= 1'b0;
      wb_valid_q         <= 1'b0;
      sq_valid_q         <= 1'b0;
      rowdone_valid_q    <= 1'b0;
      wdat_crd_q         <= 1'b0;
      link_up_q          <= 1'b0;
      aout_ready_q       <= 1'b0;
      verdict_valid_q    <= 1'b0;
    end else begin
      tile_start_valid_q <= tile_start_valid;
      sdat_valid_q       <= sdat_valid;
      wb_valid_q         <= wb_valid;
      sq_valid_q         <= sq_valid;
      rowdone_valid_q    <= rowdone_valid;
      wdat_crd_q         <= wdat_crd;
      link_up_q          <= link_up;
      aout_ready_q       <= aout_ready;
      verdict_valid_q    <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_start_slot_q    <= tile_start_slot;
    tile_start_store_q   <= tile_start_store;
    tile_start_gen_q     <= tile_start_gen;
    tile_start_stride0_q <= tile_start_stride0;
    sdat_txnid_q         <= sdat_txnid;
    sdat_slot_q          <= sdat_slot;
    sdat_row_q           <= sdat_row;
    wb_dbid_q            <= wb_dbid;
    wb_slot_q            <= wb_slot;
    wb_row_q             <= wb_row;
    wb_resp_q            <= wb_resp;
    sq_slot_q            <= sq_slot;
    sq_gen_q             <= sq_gen;
    sq_row_q             <= sq_row;
    rowdone_slot_q       <= rowdone_slot;
    rowdone_row_q        <= rowdone_row;
    verdict_slot_q       <= verdict_slot;
    verdict_final_q      <= verdict_final;
  end

  // ==========================================================================
  // Input queues
  // ==========================================================================

  logic                     rd_head_valid;
  logic [SLOT_BITS-1:0]     rd_head_slot;
  logic [DEP_BITS-1:0]      rd_head_row;
  logic                     rd_head_beat;
  logic                     rd_next_beat;
  logic [BEAT_BITS-1:0]     rd_head_data;
  logic [RD_COUNT_BITS-1:0] rd_occupancy;
  logic                     rd_pop;

  tou_rowbuf_inq #(
    .WIDTH    (SLOT_BITS + DEP_BITS + 1 + BEAT_BITS),
    .DEPTH    (RD_DEPTH),
    .NEXT_BIT (BEAT_BITS)
  ) u_rd_queue (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (rd_valid),
    .in_data    ({rd_slot, rd_row, rd_beat, rd_data}),
    .pop        (rd_pop),
    .head_valid (rd_head_valid),
    .head_data  ({rd_head_slot, rd_head_row, rd_head_beat, rd_head_data}),
    .next_bit   (rd_next_beat),
    .occupancy  (rd_occupancy)
  );

  logic                     ain_head_valid;
  logic [SLOT_BITS-1:0]     ain_head_slot;
  logic [ROW_BITS-1:0]      ain_head_row;
  logic                     ain_head_beat;
  logic [BEAT_BITS-1:0]     ain_head_data;
  logic                     ain_pop;

  tou_rowbuf_inq #(
    .WIDTH (SLOT_BITS + ROW_BITS + 1 + BEAT_BITS),
    .DEPTH (AIN_DEPTH)
  ) u_ain_queue (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .in_valid   (ain_valid),
    .in_data    ({ain_slot, ain_row, ain_beat, ain_data}),
    .pop        (ain_pop),
    .head_valid (ain_head_valid),
    .head_data  ({ain_head_slot, ain_head_row, ain_head_beat, ain_head_data}),
    .next_bit   (),
    .occupancy  ()
  );

  // Each beat written returns its credit to the top
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ain_crd <= 1'b0;
    end else begin
      ain_crd <= ain_pop;
    end
  end

  logic                     sdat_head_valid;
  logic [TXN_BITS-1:0]      sdat_head_txnid;
  logic [SLOT_BITS-1:0]     sdat_head_slot;
  logic [DEP_BITS-1:0]      sdat_head_row;
  logic                     sdat_take;
  logic                     sdat_next_valid;
  logic [TXN_BITS-1:0]      sdat_next_txnid;
  logic [SLOT_BITS-1:0]     sdat_next_slot;
  logic [DEP_BITS-1:0]      sdat_next_row;

  // An empty queue is passed by from the port register, so a snoop data
  // read starts in the cycle after the request arrives
  assign sdat_next_valid = sdat_head_valid || sdat_valid_q;
  assign sdat_next_txnid = sdat_head_valid ? sdat_head_txnid : sdat_txnid_q;
  assign sdat_next_slot  = sdat_head_valid ? sdat_head_slot : sdat_slot_q;
  assign sdat_next_row   = sdat_head_valid ? sdat_head_row : sdat_row_q;

  tou_rowbuf_fifo #(
    .WIDTH    (TXN_BITS + SLOT_BITS + DEP_BITS),
    .PTR_BITS (SDAT_PTR_BITS)
  ) u_sdat_fifo (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (sdat_valid_q && (sdat_head_valid || !sdat_take)),
    .push_data  ({sdat_txnid_q, sdat_slot_q, sdat_row_q}),
    .pop        (sdat_take && sdat_head_valid),
    .head_valid (sdat_head_valid),
    .head_data  ({sdat_head_txnid, sdat_head_slot, sdat_head_row}),
    .count      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sdat_crd <= 1'b0;
    end else begin
      sdat_crd <= sdat_take;
    end
  end

  logic                     wb_head_valid;
  logic [TXN_BITS-1:0]      wb_head_dbid;
  logic [SLOT_BITS-1:0]     wb_head_slot;
  logic [DEP_BITS-1:0]      wb_head_row;
  logic [1:0]               wb_head_resp;
  logic [WB_PTR_BITS:0]     wb_count;
  logic                     wb_pop;

  tou_rowbuf_fifo #(
    .WIDTH    (TXN_BITS + SLOT_BITS + DEP_BITS + 2),
    .PTR_BITS (WB_PTR_BITS)
  ) u_wb_fifo (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (wb_valid_q),
    .push_data  ({wb_dbid_q, wb_slot_q, wb_row_q, wb_resp_q}),
    .pop        (wb_pop),
    .head_valid (wb_head_valid),
    .head_data  ({wb_head_dbid, wb_head_slot, wb_head_row, wb_head_resp}),
    .count      (wb_count)
  );

  // ==========================================================================
  // Tile state and drain
  // ==========================================================================

  logic [SLOTS-1:0][(1<<ROW_BITS)-1:0] arrived;
  logic [SLOTS-1:0][(1<<ROW_BITS)-1:0] redo;
  logic [SLOTS-1:0]                    squash_hit;
  logic [SLOTS-1:0]                    stride0;
  logic [SLOTS-1:0]                    first_done;
  logic [SLOTS-1:0]                    replay_allowed;

  logic                     rd_written_valid;
  logic [SLOT_BITS-1:0]     rd_written_slot;
  logic [DEP_BITS-1:0]      rd_written_row;
  logic                     rd_written_beat;
  logic                     ain_written_valid;
  logic [SLOT_BITS-1:0]     ain_written_slot;
  logic [ROW_BITS-1:0]      ain_written_row;
  logic                     ain_written_beat;
  logic                     sent_valid;
  logic                     sent_snoop;
  logic                     sent_lost;
  logic [SLOT_BITS-1:0]     sent_slot;
  logic [DEP_BITS-1:0]      sent_row;

  logic                     drain_take;
  logic                     cand_ready;
  logic [SLOT_BITS-1:0]     cand_slot;
  logic [ROW_BITS-1:0]      cand_row;
  logic [ROW_BITS-1:0]      cand_addr_row;
  logic                     cand_beat;
  logic                     cand_replay;
  logic                     issue_final;

  tou_rowbuf_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .start_valid      (tile_start_valid_q),
    .start_slot       (tile_start_slot_q),
    .start_store      (tile_start_store_q),
    .start_gen        (tile_start_gen_q),
    .start_stride0    (tile_start_stride0_q),
    .rd_write_valid   (rd_written_valid),
    .rd_write_slot    (rd_written_slot),
    .rd_write_row     (rd_written_row),
    .rd_write_beat    (rd_written_beat),
    .ain_write_valid  (ain_written_valid),
    .ain_write_slot   (ain_written_slot),
    .ain_write_row    (ain_written_row),
    .ain_write_beat   (ain_written_beat),
    .sq_valid         (sq_valid_q),
    .sq_slot          (sq_slot_q),
    .sq_gen           (sq_gen_q),
    .sq_row           (sq_row_q),
    .sent_valid       (sent_valid),
    .sent_snoop       (sent_snoop),
    .sent_lost        (sent_lost),
    .sent_slot        (sent_slot),
    .sent_row         (sent_row),
    .rowdone_valid    (rowdone_valid_q),
    .rowdone_slot     (rowdone_slot_q),
    .rowdone_row      (rowdone_row_q),
    .issue_valid      (drain_take),
    .issue_slot       (cand_slot),
    .issue_row        (cand_row),
    .issue_beat       (cand_beat),
    .issue_replay     (cand_replay),
    .issue_final      (issue_final && cand_beat),
    .verdict_valid    (verdict_valid_q),
    .verdict_slot     (verdict_slot_q),
    .verdict_final    (verdict_final_q),
    .cancel_valid     (cancel_valid),
    .cancel_slot      (cancel_slot),
    .arrived          (arrived),
    .redo             (redo),
    .squash_hit       (squash_hit),
    .stride0          (stride0),
    .first_done       (first_done),
    .replay_allowed   (replay_allowed),
    .srow_valid       (srow_valid),
    .srow_slot        (srow_slot),
    .srow_row         (srow_row),
    .tile_done_valid  (tile_done_valid),
    .tile_done_slot   (tile_done_slot)
  );

  tou_rowbuf_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .start_valid    (tile_start_valid_q),
    .start_slot     (tile_start_slot_q),
    .start_store    (tile_start_store_q),
    .arrived        (arrived),
    .redo           (redo),
    .squash_hit     (squash_hit),
    .stride0        (stride0),
    .first_done     (first_done),
    .replay_allowed (replay_allowed),
    .take           (drain_take),
    .cand_ready     (cand_ready),
    .cand_slot      (cand_slot),
    .cand_row       (cand_row),
    .cand_addr_row  (cand_addr_row),
    .cand_beat      (cand_beat),
    .cand_replay    (cand_replay),
    .issue_final    (issue_final)
  );

  // ==========================================================================
  // Access scheduling and array
  // ==========================================================================

  logic [1:0]                mem_ce;
  logic [1:0]                mem_we;
  logic [1:0][7:0]           mem_addr;
  logic [1:0]                write_select_rd;
  logic [1:0][BEAT_BITS-1:0] read_data;
  logic [AOUT_PTR_BITS:0]    aout_count;

  logic                      drain_data_valid;
  logic                      drain_data_half;
  logic [SLOT_BITS-1:0]      drain_data_slot;
  logic [ROW_BITS-1:0]       drain_data_row;
  logic                      drain_data_squash;
  logic                      drain_data_final;
  logic                      start_valid;
  logic [1:0]                start_opcode;
  logic [TXN_BITS-1:0]       start_txnid;
  logic [1:0]                start_resp;
  logic                      start_copyback;
  logic [SLOT_BITS-1:0]      start_slot;
  logic [DEP_BITS-1:0]       start_row;

  tou_rowbuf_sched #(
    .RD_COUNT_BITS (RD_COUNT_BITS),
    .AOUT_PTR_BITS (AOUT_PTR_BITS),
    .WB_PTR_BITS   (WB_PTR_BITS)
  ) u_sched (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .wdat_crd          (wdat_crd_q),
    .link_up           (link_up_q),
    .tile_slot         (tile_start_slot_q),
    .rd_valid          (rd_head_valid),
    .rd_slot           (rd_head_slot),
    .rd_row            (rd_head_row),
    .rd_beat           (rd_head_beat),
    .rd_next_beat      (rd_next_beat),
    .rd_occupancy      (rd_occupancy),
    .ain_valid         (ain_head_valid),
    .ain_slot          (ain_head_slot),
    .ain_row           (ain_head_row),
    .ain_beat          (ain_head_beat),
    .sdat_valid        (sdat_next_valid),
    .sdat_txnid        (sdat_next_txnid),
    .sdat_slot         (sdat_next_slot),
    .sdat_row          (sdat_next_row),
    .wb_valid          (wb_head_valid),
    .wb_count          (wb_count),
    .wb_dbid           (wb_head_dbid),
    .wb_slot           (wb_head_slot),
    .wb_row            (wb_head_row),
    .wb_resp           (wb_head_resp),
    .cand_ready        (cand_ready),
    .cand_slot         (cand_slot),
    .cand_row          (cand_row),
    .cand_addr_row     (cand_addr_row),
    .cand_beat         (cand_beat),
    .cand_replay       (cand_replay),
    .issue_final       (issue_final),
    .aout_count        (aout_count),
    .rd_pop            (rd_pop),
    .ain_pop           (ain_pop),
    .sdat_pop          (sdat_take),
    .wb_pop            (wb_pop),
    .drain_take        (drain_take),
    .mem_ce            (mem_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .write_select_rd   (write_select_rd),
    .rd_written_valid  (rd_written_valid),
    .rd_written_slot   (rd_written_slot),
    .rd_written_row    (rd_written_row),
    .rd_written_beat   (rd_written_beat),
    .ain_written_valid (ain_written_valid),
    .ain_written_slot  (ain_written_slot),
    .ain_written_row   (ain_written_row),
    .ain_written_beat  (ain_written_beat),
    .drain_data_valid  (drain_data_valid),
    .drain_data_half   (drain_data_half),
    .drain_data_slot   (drain_data_slot),
    .drain_data_row    (drain_data_row),
    .drain_data_squash (drain_data_squash),
    .drain_data_final  (drain_data_final),
    .start_valid       (start_valid),
    .start_opcode      (start_opcode),
    .start_txnid       (start_txnid),
    .start_resp        (start_resp),
    .start_copyback    (start_copyback),
    .start_slot        (start_slot),
    .start_row         (start_row)
  );

  tou_rowbuf_array u_array (
    .clk             (clk),
    .mem_ce          (mem_ce),
    .mem_we          (mem_we),
    .mem_addr        (mem_addr),
    .write_select_rd (write_select_rd),
    .rd_write_data   (rd_head_data),
    .ain_write_data  (ain_head_data),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Output stages
  // ==========================================================================

  tou_rowbuf_wdat u_wdat (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .start_valid    (start_valid),
    .start_opcode   (start_opcode),
    .start_txnid    (start_txnid),
    .start_resp     (start_resp),
    .start_copyback (start_copyback),
    .start_slot     (start_slot),
    .start_row      (start_row),
    .read_data      (read_data),
    .wd_valid       (wd_valid),
    .wd_opcode      (wd_opcode),
    .wd_txnid       (wd_txnid),
    .wd_resp        (wd_resp),
    .wd_beat        (wd_beat),
    .wd_data        (wd_data),
    .sent_valid     (sent_valid),
    .sent_snoop     (sent_snoop),
    .sent_lost      (sent_lost),
    .sent_slot      (sent_slot),
    .sent_row       (sent_row)
  );

  tou_rowbuf_aout #(
    .PTR_BITS (AOUT_PTR_BITS)
  ) u_aout (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .push_valid  (drain_data_valid),
    .push_half   (drain_data_half),
    .push_slot   (drain_data_slot),
    .push_row    (drain_data_row),
    .push_squash (drain_data_squash),
    .push_final  (drain_data_final),
    .read_data   (read_data),
    .ready       (aout_ready_q),
    .count       (aout_count),
    .aout_valid  (aout_valid),
    .aout_data   (aout_data),
    .aout_slot   (aout_slot),
    .aout_row    (aout_row),
    .aout_beat   (aout_beat),
    .aout_squash (aout_squash),
    .aout_final  (aout_final)
  );

endmodule
