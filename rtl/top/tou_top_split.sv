// ============================================================================
// tou_top_split.sv : Descriptor acceptance and row request split
// ============================================================================

module tou_top_split
  import tou_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      disp_valid,
  input  logic [DESC_BITS-1:0]      disp_desc,
  input  logic                      disp_ready,
  output logic                      disp_ready_next,

  input  logic                      link_up,
  input  logic                      all_clear,
  input  logic                      droop,
  input  logic                      pause,

  input  logic                      tile_done_valid,
  input  logic [SLOT_BITS-1:0]      tile_done_slot,
  input  logic                      srow_valid,
  input  logic [SLOT_BITS-1:0]      srow_slot,
  input  logic [ROW_BITS-1:0]       srow_row,
  output logic                      tile_start_valid,
  output logic [SLOT_BITS-1:0]      tile_start_slot,
  output logic                      tile_start_store,
  output logic [GEN_TAG_BITS-1:0]   tile_start_gen,
  output logic                      tile_start_stride0,

  output logic [3:0]                rowq_valid,
  output logic [LINE_BITS-1:0]      rowq_line,
  output logic                      rowq_store,
  output logic [SLOT_BITS-1:0]      rowq_slot,
  output logic [DEP_BITS-1:0]       rowq_row,
  output logic [GEN_BITS-1:0]       rowq_gen,
  input  logic [3:0]                rowq_crd,

  input  logic [3:0]                scrub_pass,
  output logic [SLOTS*GEN_BITS-1:0] slot_gen,
  output logic [SLOTS-1:0]          slot_active,
  output logic [SLOT_BITS-1:0]      oldest_slot,
  output logic [3:0]                tiles_in_flight
);

  localparam int STRIDE_BITS = 20;
  localparam int OFFSET_BITS = STRIDE_BITS + ROW_BITS + 1;
  localparam int ROWS        = 1 << ROW_BITS;
  localparam int QUEUE_DEPTH = 4;

  // A simulation build may shorten the generation count to reach slot
  // crossings in a short run. Synthesis never sets TOU_GEN_COUNT_BITS.
`ifdef TOU_GEN_COUNT_BITS
  localparam int GEN_COUNT_BITS = `TOU_GEN_COUNT_BITS;
`else
  localparam int GEN_COUNT_BITS = GEN_BITS;
`endif

  // ----------------------------------------------------------------------------
  // Slot table
  // ----------------------------------------------------------------------------

  logic                   desc_store;
  logic [LINE_BITS-1:0]   desc_base;
  logic [STRIDE_BITS-1:0] desc_stride;
  logic                   accept;
  logic                   ready_seen;
  logic [SLOTS-1:0]       accept_onehot;
  logic [SLOTS-1:0]       done_onehot;
  logic [SLOTS-1:0]       crossing;

  logic [SLOT_BITS-1:0]   alloc_ptr;
  logic [SLOT_BITS-1:0]   tail_ptr;
  logic [3:0]             span;
  logic                   tail_advance;
  logic [SLOTS-1:0]       active;
  logic [SLOTS-1:0]       stride0;
  logic [SLOTS-1:0]       cross_hold;
  logic [GEN_BITS-1:0]    gen [SLOTS];
  logic [LINE_BITS-1:0]   base [SLOTS];
  logic [STRIDE_BITS-1:0] stride [SLOTS];
  logic [SLOTS-1:0]       slot_clk;

  assign desc_store  = disp_desc[0];
  assign desc_base   = disp_desc[42:1];
  assign desc_stride = disp_desc[62:43];

  // The registered descriptor pairs with the ready pin of the cycle before.
  // Ready is low in the cycle after it was high and in the cycle of an
  // acceptance. The slot that it promises is then still free on arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= disp_ready;
    end
  end

  assign accept          = disp_valid && ready_seen;
  assign disp_ready_next = !disp_ready && !accept && link_up && all_clear && !droop && !pause
                           && !active[alloc_ptr] && !cross_hold[alloc_ptr] && (span != 4'(SLOTS));

  assign accept_onehot = accept ? (SLOTS'(1) << alloc_ptr) : '0;
  assign done_onehot   = tile_done_valid ? (SLOTS'(1) << tile_done_slot) : '0;
  assign tail_advance  = (span != '0) && !active[tail_ptr];

  // Descriptor fields per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_onehot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    logic [LINE_BITS-1:0]   slot_base;
    logic [STRIDE_BITS-1:0] slot_stride;

    always_ff @(posedge slot_clk[s]) begin
      slot_base   <= desc_base;
      slot_stride <= desc_stride;
    end

    assign base[s]   = slot_base;
    assign stride[s] = slot_stride;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      tail_ptr  <= '0;
      span      <= '0;
      active    <= '0;
      stride0   <= '0;
    end else begin
      if (accept) begin
        alloc_ptr          <= alloc_ptr + 1'b1;
        stride0[alloc_ptr] <= (desc_stride == '0);
      end
      if (tail_advance) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      span   <= span + 4'(accept) - 4'(tail_advance);
      active <= (active | accept_onehot) & ~done_onehot;
    end
  end

  // Generations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        gen[s] <= '0;
      end
    end else if (tile_done_valid) begin
      gen[tile_done_slot] <= gen[tile_done_slot] + 1'b1;
`ifdef TOU_GEN_COUNT_BITS
      gen[tile_done_slot][GEN_BITS-1:GEN_COUNT_BITS] <= '0;
`endif
    end
  end

  // A generation crosses into the other half of its range when a tile
  // with generation 2047 or 4095 completes. The next crossing of that slot
  // must wait for a scrub pass of every bank that began after this one, so
  // that an entry whose dependent died before it cannot become live again.
  // A bank's first pass end after the crossing may close a pass that began
  // before it, so its second one is awaited. A tile whose completion would
  // cross is not accepted until then.
  logic [1:0] passes_seen [SLOTS][4];

  for (genvar s = 0; s < SLOTS; s++) begin : g_crossing
    logic [3:0] passes_done;

    assign crossing[s] = done_onehot[s] && (gen[s][GEN_COUNT_BITS-2:0] == '1);

    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        if (!rst_n) begin
          passes_seen[s][b] <= 2'd2;
        end else if (crossing[s]) begin
          passes_seen[s][b] <= 2'd0;
        end else if (scrub_pass[b] && (passes_seen[s][b] != 2'd2)) begin
          passes_seen[s][b] <= passes_seen[s][b] + 1'b1;
        end
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign passes_done[b] = (passes_seen[s][b] == 2'd2);
    end

    assign cross_hold[s] = (gen[s][GEN_COUNT_BITS-2:0] == '1) && (passes_done != '1);
  end

  // Row buffer tile start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start_valid <= 1'b0;
    end else begin
      tile_start_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tile_start_slot    <= alloc_ptr;
      tile_start_store   <= desc_store;
      tile_start_gen     <= gen[alloc_ptr][GEN_TAG_BITS-1:0];
      tile_start_stride0 <= (desc_stride == '0);
    end
  end

  // Bank broadcast
  for (genvar s = 0; s < SLOTS; s++) begin : g_broadcast
    assign slot_gen[s*GEN_BITS +: GEN_BITS] = gen[s];
  end

  assign slot_active = active;
  assign oldest_slot = tail_ptr;

  always_comb begin
    tiles_in_flight = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tiles_in_flight = tiles_in_flight + 4'(active[s]);
    end
  end

  // ----------------------------------------------------------------------------
  // Row pick in dispatch order
  // ----------------------------------------------------------------------------

  // Every row of a tile is picked before any row of a younger tile, so rows
  // of different tiles reach a bank in dispatch order and the bank can keep
  // their order on one line. A load tile picks rows 0 to 31 in turn. A store
  // tile picks each row once both beats are in the row buffer, lowest first.

  logic [SLOTS-1:0]              store_slot;
  logic [ROWS-1:0]               row_mask [SLOTS];
  logic [SLOT_BITS-1:0]          pick_ptr;
  logic [3:0]                    pick_lag;
  logic [ROW_BITS-1:0]           pick_count;
  logic                          pick_tile;
  logic                          pick_store;
  logic [ROWS-1:0]               pick_mask;
  logic [ROWS-1:0]               pick_lower;
  logic [ROWS-1:0]               pick_onehot;
  logic [ROW_BITS-1:0]           mask_row;
  logic [ROW_BITS-1:0]           pick_row;
  logic                          pick_last;
  logic                          pick;
  logic                          advance_pick;
  logic                          advance_offset;
  logic                          advance_ready;
  logic                          issue;

  logic                          pick_valid;
  logic [SLOT_BITS-1:0]          picked_slot;
  logic [ROW_BITS-1:0]           picked_row;
  logic                          picked_store;
  logic [GEN_BITS-1:0]           picked_gen;
  logic [STRIDE_BITS-1:0]        picked_stride;
  logic                          picked_stride0;

  logic                          offset_valid;
  logic [SLOT_BITS-1:0]          offset_slot;
  logic [ROW_BITS-1:0]           offset_row;
  logic                          offset_store;
  logic [GEN_BITS-1:0]           offset_gen;
  logic                          offset_stride0;
  logic [LINE_BITS-1:0]          offset_base;
  logic signed [OFFSET_BITS-1:0] offset;
  logic [LINE_BITS-1:0]          offset_line;
  logic [8:0]                    offset_index;

  logic                          ready_valid;
  logic [1:0]                    ready_bank;
  logic [SLOT_BITS-1:0]          ready_slot;
  logic [DEP_BITS-1:0]           ready_row;
  logic                          ready_store;
  logic [GEN_BITS-1:0]           ready_gen;
  logic [LINE_BITS-1:0]          ready_line;

  assign pick_tile  = (pick_lag != '0);
  assign pick_store = store_slot[pick_ptr];
  assign pick_mask  = row_mask[pick_ptr];

  // Lowest waiting row. The rows below each row are ORed as a prefix tree,
  // which keeps the search to five gate levels.
  always_comb begin
    pick_lower = pick_mask << 1;
    for (int level = 0; level < ROW_BITS; level++) begin
      pick_lower = pick_lower | (pick_lower << (1 << level));
    end
    pick_onehot = pick_mask & ~pick_lower;
  end

  always_comb begin
    mask_row = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (pick_onehot[r]) begin
        mask_row = mask_row | ROW_BITS'(r);
      end
    end
  end

  // A stride-0 store tile reports only row 31, once all its beats are in
  assign pick_row  = pick_store ? mask_row : pick_count;
  assign pick_last = stride0[pick_ptr] || (pick_count == '1);

  // Pick, offset and ready stages hold while the next one is full
  assign advance_ready  = !ready_valid || issue;
  assign advance_offset = !offset_valid || advance_ready;
  assign advance_pick   = !pick_valid || advance_offset;
  assign pick           = advance_pick && pick_tile && (!pick_store || (pick_mask != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_slot <= '0;
      pick_ptr   <= '0;
      pick_lag   <= '0;
      pick_count <= '0;
    end else begin
      if (accept) begin
        store_slot[alloc_ptr] <= desc_store;
      end
      if (pick && pick_last) begin
        pick_ptr   <= pick_ptr + 1'b1;
        pick_count <= '0;
      end else if (pick) begin
        pick_count <= pick_count + 1'b1;
      end
      pick_lag <= pick_lag + 4'(accept) - 4'(pick && pick_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        row_mask[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        row_mask[s] <= (row_mask[s] & ~((pick && (pick_ptr == SLOT_BITS'(s))) ? pick_onehot : '0))
                       | ((srow_valid && (srow_slot == SLOT_BITS'(s))) ? (ROWS'(1) << srow_row) : '0);
      end
    end
  end

  // Row line and bank
  assign offset_line  = offset_base + LINE_BITS'(offset);
  assign offset_index = line_index(offset_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid   <= 1'b0;
      offset_valid <= 1'b0;
      ready_valid  <= 1'b0;
    end else begin
      if (advance_pick) begin
        pick_valid <= pick;
      end
      if (advance_offset) begin
        offset_valid <= pick_valid;
      end
      if (advance_ready) begin
        ready_valid <= offset_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      picked_slot    <= pick_ptr;
      picked_row     <= pick_row;
      picked_store   <= pick_store;
      picked_gen     <= gen[pick_ptr];
      picked_stride  <= stride[pick_ptr];
      picked_stride0 <= stride0[pick_ptr];
    end
    if (advance_offset && pick_valid) begin
      offset_slot    <= picked_slot;
      offset_row     <= picked_row;
      offset_store   <= picked_store;
      offset_gen     <= picked_gen;
      offset_stride0 <= picked_stride0;
      offset_base    <= base[picked_slot];
      offset         <= $signed(picked_stride) * $signed({1'b0, picked_row});
    end
    if (advance_ready && offset_valid) begin
      ready_bank  <= offset_index[1:0];
      ready_slot  <= offset_slot;
      ready_row   <= offset_stride0 ? DEP_EVERY : {1'b0, offset_row};
      ready_store <= offset_store;
      ready_gen   <= offset_gen;
      ready_line  <= offset_line;
    end
  end

  // ----------------------------------------------------------------------------
  // Row issue
  // ----------------------------------------------------------------------------

  logic [2:0] credit [4];
  logic [3:0] issued;

  // Droop and pause stop issue from the captured level
  assign issue  = ready_valid && !droop && !pause && (credit[ready_bank] != '0);
  assign issued = issue ? (4'b0001 << ready_bank) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowq_valid <= '0;
      for (int b = 0; b < 4; b++) begin
        credit[b] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      rowq_valid <= issued;
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit[b] + 3'(rowq_crd[b]) - 3'(issued[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rowq_line  <= ready_line;
      rowq_store <= ready_store;
      rowq_slot  <= ready_slot;
      rowq_row   <= ready_row;
      rowq_gen   <= ready_gen;
    end
  end

endmodule
