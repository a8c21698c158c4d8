// ============================================================================
// tou_rowbuf_tracker.sv : Tile slot and row state of the row buffer
// ============================================================================

module tou_rowbuf_tracker
  import tou_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              start_valid,
  input  logic [SLOT_BITS-1:0]              start_slot,
  input  logic                              start_store,
  input  logic [GEN_TAG_BITS-1:0]           start_gen,
  input  logic                              start_stride0,

  input  logic                              rd_write_valid,
  input  logic [SLOT_BITS-1:0]              rd_write_slot,
  input  logic [DEP_BITS-1:0]               rd_write_row,
  input  logic                              rd_write_beat,
  input  logic                              ain_write_valid,
  input  logic [SLOT_BITS-1:0]              ain_write_slot,
  input  logic [ROW_BITS-1:0]               ain_write_row,
  input  logic                              ain_write_beat,

  input  logic                              sq_valid,
  input  logic [SLOT_BITS-1:0]              sq_slot,
  input  logic [GEN_TAG_BITS-1:0]           sq_gen,
  input  logic [DEP_BITS-1:0]               sq_row,

  input  logic                              sent_valid,
  input  logic                              sent_snoop,
  input  logic                              sent_lost,
  input  logic [SLOT_BITS-1:0]              sent_slot,
  input  logic [DEP_BITS-1:0]               sent_row,
  input  logic                              rowdone_valid,
  input  logic [SLOT_BITS-1:0]              rowdone_slot,
  input  logic [DEP_BITS-1:0]               rowdone_row,

  input  logic                              issue_valid,
  input  logic [SLOT_BITS-1:0]              issue_slot,
  input  logic [ROW_BITS-1:0]               issue_row,
  input  logic                              issue_beat,
  input  logic                              issue_replay,
  input  logic                              issue_final,

  input  logic                              verdict_valid,
  input  logic [SLOT_BITS-1:0]              verdict_slot,
  input  logic                              verdict_final,
  output logic                              cancel_valid,
  output logic [SLOT_BITS-1:0]              cancel_slot,

  output logic [SLOTS-1:0][(1<<ROW_BITS)-1:0] arrived,
  output logic [SLOTS-1:0][(1<<ROW_BITS)-1:0] redo,
  output logic [SLOTS-1:0]                  squash_hit,
  output logic [SLOTS-1:0]                  stride0,
  output logic [SLOTS-1:0]                  first_done,
  output logic [SLOTS-1:0]                  replay_allowed,

  output logic                              srow_valid,
  output logic [SLOT_BITS-1:0]              srow_slot,
  output logic [ROW_BITS-1:0]               srow_row,
  output logic                              tile_done_valid,
  output logic [SLOT_BITS-1:0]              tile_done_slot
);

  localparam int ROWS = 1 << ROW_BITS;

  // Row code 32 stands for every row of a stride-0 tile
  function automatic logic [ROWS-1:0] row_mask(input logic [DEP_BITS-1:0] code);
    if (code == DEP_EVERY) begin
      row_mask = '1;
    end else begin
      row_mask = ROWS'(1) << code[ROW_BITS-1:0];
    end
  endfunction

  logic [SLOTS-1:0]                   active;
  logic [SLOTS-1:0]                   store;
  logic [SLOTS-1:0]                   final_issued;
  logic [SLOTS-1:0]                   final_offered;
  logic [SLOTS-1:0]                   done_pending;
  logic [SLOTS-1:0][GEN_TAG_BITS-1:0] gen;
  logic [SLOTS-1:0][ROWS-1:0]         beat0_in;
  logic [SLOTS-1:0][ROWS-1:0]         beat1_in;
  logic [SLOTS-1:0][ROWS-1:0]         done;
  logic [SLOTS-1:0][ROW_BITS:0]       snoop_balance;

  logic [ROWS-1:0]                 rd_write_mask;
  logic [ROWS-1:0]                 ain_write_mask;
  logic [ROWS-1:0]                 sq_mask;
  logic [SLOTS-1:0]                squash_match;
  logic [SLOTS-1:0]                squash_q;
  logic [ROWS-1:0]                 sent_mask;
  logic [ROWS-1:0]                 rowdone_mask;
  logic [ROWS-1:0]                 issue_mask;

  assign rd_write_mask  = row_mask(rd_write_row);
  assign ain_write_mask = ROWS'(1) << ain_write_row;
  assign sent_mask      = row_mask(sent_row);
  assign rowdone_mask   = row_mask(rowdone_row);
  assign issue_mask     = ROWS'(1) << issue_row;

  // Per-slot events
  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] rd_write_hit;
  logic [SLOTS-1:0] ain_write_hit;
  logic [SLOTS-1:0][ROWS-1:0] beat0_write;
  logic [SLOTS-1:0][ROWS-1:0] beat1_write;
  logic [SLOTS-1:0] sent_hit;
  logic [SLOTS-1:0] wb_sent_hit;
  logic [SLOTS-1:0] snoop_sent_hit;
  logic [SLOTS-1:0] lost_sent_hit;
  logic [SLOTS-1:0] rowdone_hit;
  logic [SLOTS-1:0] deliver_hit;
  logic [SLOTS-1:0] replay_hit;
  logic [SLOTS-1:0] first_end_hit;
  logic [SLOTS-1:0] final_hit;
  logic [SLOTS-1:0] verdict_hit;
  logic [SLOTS-1:0] store_complete;
  logic [SLOTS-1:0] load_complete;
  logic [SLOTS-1:0] emit_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      start_hit[s]      = start_valid && (start_slot == SLOT_BITS'(s));
      rd_write_hit[s]   = rd_write_valid && (rd_write_slot == SLOT_BITS'(s));
      ain_write_hit[s]  = ain_write_valid && (ain_write_slot == SLOT_BITS'(s));
      beat0_write[s]    = ((rd_write_hit[s] && !rd_write_beat) ? rd_write_mask : '0)
                          | ((ain_write_hit[s] && !ain_write_beat) ? ain_write_mask : '0);
      beat1_write[s]    = ((rd_write_hit[s] && rd_write_beat) ? rd_write_mask : '0)
                          | ((ain_write_hit[s] && ain_write_beat) ? ain_write_mask : '0);
      sent_hit[s]       = sent_valid && (sent_slot == SLOT_BITS'(s));
      wb_sent_hit[s]    = sent_hit[s] && !sent_snoop;
      snoop_sent_hit[s] = sent_hit[s] && sent_snoop;
      lost_sent_hit[s]  = sent_hit[s] && sent_lost;
      rowdone_hit[s]    = rowdone_valid && (rowdone_slot == SLOT_BITS'(s));
      deliver_hit[s]    = issue_valid && !issue_beat && !issue_replay && (issue_slot == SLOT_BITS'(s));
      replay_hit[s]     = issue_valid && !issue_beat && issue_replay && (issue_slot == SLOT_BITS'(s));
      first_end_hit[s]  = issue_valid && issue_beat && !issue_replay && (issue_row == ROW_BITS'(ROWS-1)) && (issue_slot == SLOT_BITS'(s));
      final_hit[s]      = issue_valid && issue_final && (issue_slot == SLOT_BITS'(s));
      verdict_hit[s]    = verdict_valid && (verdict_slot == SLOT_BITS'(s));
      squash_match[s]   = sq_valid && (sq_slot == SLOT_BITS'(s)) && active[s] && !store[s] && (gen[s] == sq_gen);
      squash_hit[s]     = squash_q[s] && !final_offered[s];
      store_complete[s] = active[s] && store[s] && (&done[s]) && (snoop_balance[s] == '0);
      load_complete[s]  = verdict_hit[s] && verdict_final;
      arrived[s]        = beat0_in[s] & beat1_in[s];
      replay_allowed[s] = active[s] && !store[s] && !final_issued[s];
    end
  end

  // Squashes take effect one cycle after the port register. A final beat
  // can wait in the output queues for the array, and it ends the tile only
  // if it reaches the pins before the squash of a later snoop would have.
  // A squash that meets a final beat on its way still marks its rows for
  // redelivery, and asks the top to send that beat as an ordinary one. The
  // top answers for every final beat whether it went out as final, and
  // squashes are dropped only after that answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_q     <= '0;
      cancel_valid <= 1'b0;
    end else begin
      squash_q     <= squash_match;
      cancel_valid <= |(squash_hit & final_issued);
    end
  end

  logic [SLOT_BITS-1:0] squash_slot_q;

  always_ff @(posedge clk) begin
    squash_slot_q <= sq_slot;
    cancel_slot   <= squash_slot_q;
  end

  always_ff @(posedge clk) begin
    sq_mask <= row_mask(sq_row);
  end

  // Row bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || start_hit[s]) begin
        beat0_in[s] <= '0;
        beat1_in[s] <= '0;
        done[s]     <= '0;
        redo[s]     <= '0;
      end else begin
        // A refetched beat written in the cycle of a squash is newer than the squash
        beat0_in[s] <= (beat0_in[s] & ~(squash_hit[s] ? sq_mask : '0)) | beat0_write[s];
        beat1_in[s] <= (beat1_in[s] & ~(squash_hit[s] ? sq_mask : '0)) | beat1_write[s];
        done[s]     <= done[s] | (deliver_hit[s] ? issue_mask : '0) | (wb_sent_hit[s] ? sent_mask : '0) | (rowdone_hit[s] ? rowdone_mask : '0);
        redo[s]     <= (redo[s] & ~(replay_hit[s] ? issue_mask : '0)) | (squash_hit[s] ? (sq_mask & done[s]) : '0);
      end
    end
  end

  // A store tile waits until the SnpRespData of its snooped rows has left,
  // because the L2 may hold back write data credits meanwhile and a younger
  // tile must not reach the line first. Each SnpRespData is matched by one
  // row done (UD) or one CopyBackWrData in state I (WB), which may come
  // before or after it. The balance stays within 32 either way, so its zero
  // test is exact.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || start_hit[s]) begin
        snoop_balance[s] <= '0;
      end else begin
        snoop_balance[s] <= snoop_balance[s]
                            + (ROW_BITS+1)'(snoop_sent_hit[s])
                            - (ROW_BITS+1)'(rowdone_hit[s])
                            - (ROW_BITS+1)'(lost_sent_hit[s]);
      end
    end
  end

  // Slot flags
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        active[s]        <= 1'b0;
        store[s]         <= 1'b0;
        stride0[s]       <= 1'b0;
        first_done[s]    <= 1'b0;
        final_issued[s]  <= 1'b0;
        final_offered[s] <= 1'b0;
        gen[s]           <= '0;
      end else if (start_hit[s]) begin
        active[s]        <= 1'b1;
        store[s]         <= start_store;
        stride0[s]       <= start_stride0;
        first_done[s]    <= 1'b0;
        final_issued[s]  <= 1'b0;
        final_offered[s] <= 1'b0;
        gen[s]           <= start_gen;
      end else begin
        if (emit_mask[s]) begin
          active[s] <= 1'b0;
        end
        if (first_end_hit[s]) begin
          first_done[s] <= 1'b1;
        end
        if (final_hit[s]) begin
          final_issued[s] <= 1'b1;
        end else if (verdict_hit[s] && !verdict_final) begin
          final_issued[s] <= 1'b0;
        end
        if (verdict_hit[s] && verdict_final) begin
          final_offered[s] <= 1'b1;
        end
      end
    end
  end

  // Store rows with both beats in. Only array data is written to store slots.
  logic                 write_to_store;
  logic                 other_beat_in;
  logic                 stride0_all_in;
  logic [ROWS-1:0]      slot_beat0_in;
  logic [ROWS-1:0]      slot_beat1_in;
  logic [ROWS-1:0]      beat0_after;
  logic [ROWS-1:0]      beat1_after;

  assign write_to_store = ain_write_valid && active[ain_write_slot] && store[ain_write_slot];
  assign slot_beat0_in  = beat0_in[ain_write_slot];
  assign slot_beat1_in  = beat1_in[ain_write_slot];
  assign other_beat_in  = ain_write_beat ? slot_beat0_in[ain_write_row] : slot_beat1_in[ain_write_row];
  assign beat0_after    = slot_beat0_in | (ain_write_beat ? '0 : ain_write_mask);
  assign beat1_after    = slot_beat1_in | (ain_write_beat ? ain_write_mask : '0);
  assign stride0_all_in = &(beat0_after & beat1_after);

  // A stride-0 store tile is reported once, as row 31, when all 64 beats are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      srow_valid <= 1'b0;
    end else begin
      srow_valid <= write_to_store && (stride0[ain_write_slot] ? stride0_all_in : other_beat_in);
    end
  end

  always_ff @(posedge clk) begin
    srow_slot <= ain_write_slot;
    srow_row  <= stride0[ain_write_slot] ? ROW_BITS'(ROWS-1) : ain_write_row;
  end

  // Tile completion, one report per cycle
  logic [SLOT_BITS-1:0] emit_slot;

  always_comb begin
    emit_slot = '0;
    for (int s = SLOTS-1; s >= 0; s--) begin
      if (done_pending[s]) begin
        emit_slot = SLOT_BITS'(s);
      end
    end
    emit_mask = (|done_pending) ? (SLOTS'(1) << emit_slot) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending    <= '0;
      tile_done_valid <= 1'b0;
    end else begin
      done_pending    <= (done_pending | store_complete | load_complete) & ~emit_mask;
      tile_done_valid <= |done_pending;
    end
  end

  always_ff @(posedge clk) begin
    tile_done_slot <= emit_slot;
  end

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A final beat is cancelled only for a squash that marked rows to redeliver
  cancel_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(verdict_valid && !verdict_final && (redo[verdict_slot] == '0)));

endmodule
