// ============================================================================
// tou_bank_request_table.sv : Request table of the bank, indexed by entry
// ============================================================================

module tou_bank_request_table #(
  parameter int TRACK_WAYS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [32:0]           lookup_tag,
  input  logic [6:0]            lookup_set,
  output logic [31:0]           lookup_match,
  output logic [TRACK_WAYS-1:0] lookup_reserved,
  output logic                  lookup_data_ready,
  output logic [2:0]            lookup_slot,
  output logic [5:0]            lookup_row,
  output logic                  lookup_overflow,
  output logic [4:0]            lookup_location,

  input  logic [4:0]            state_index,
  output logic                  state_busy,
  output logic [1:0]            state_value,
  output logic [31:0]           busy,

  input  logic                  allocate,
  input  logic                  change,
  input  logic [4:0]            write_index,
  input  logic                  write_busy,
  input  logic [1:0]            write_state,
  input  logic                  write_snooped,
  input  logic [41:0]           write_line,
  input  logic [6:0]            write_set,
  input  logic                  write_clean,
  input  logic [2:0]            write_slot,
  input  logic [5:0]            write_row,
  input  logic [11:0]           write_gen,
  input  logic                  write_overflow,
  input  logic [4:0]            write_location,
  input  logic                  copy_lost,
  input  logic                  write_late,
  input  logic [2:0]            oldest_slot,
  input  logic                  rows_parked,

  input  logic                  completion_valid,
  input  logic [1:0]            completion_opcode,
  input  logic [4:0]            completion_entry,
  output logic                  completion_ack,
  output logic                  completion_writeback,
  output logic                  completion_snooped,
  output logic [2:0]            completion_slot,
  output logic [5:0]            completion_row,
  output logic                  completion_free,
  output logic                  completion_release,
  output logic [4:0]            completion_location,

  input  logic                  credit_return,
  input  logic [31:0]           snoop_pending,
  output logic                  req_valid,
  output logic [3:0]            req_opcode,
  output logic [4:0]            req_entry,
  output logic [41:0]           req_line,
  output logic [2:0]            req_slot,
  output logic [5:0]            req_row,
  output logic                  req_live,
  input  logic [95:0]           slot_gen,
  input  logic [7:0]            slot_active
);

  import tou_pkg::*;

  localparam logic [1:0] REQUEST_RD = 2'd0;
  localparam logic [1:0] REQUEST_UP = 2'd1;
  localparam logic [1:0] REQUEST_UD = 2'd2;
  localparam logic [1:0] REQUEST_WB = 2'd3;
  localparam int         CREDITS    = 3;

  logic [1:0]  state    [32];
  logic [31:0] snooped;
  logic [41:0] line     [32];
  logic [6:0]  set      [32];
  logic [31:0] clean;
  logic [2:0]  slot     [32];
  logic [5:0]  row      [32];
  logic [11:0] gen      [32];
  logic [31:0] overflow;
  logic [4:0]  location [32];

  logic        send_writeback;
  logic [4:0]  writeback_index;
  logic        writeback_chosen;
  logic [4:0]  writeback_choice;
  logic        writeback_turn;

  // ==========================================================================
  // Completion decode
  // ==========================================================================

  logic       completion_busy;
  logic [1:0] completion_state;
  logic       completion_data;
  logic       completion_upgrade;

  assign completion_busy    = busy[completion_entry];
  assign completion_state   = state[completion_entry];
  assign completion_data    = completion_valid && completion_busy && (completion_state == REQUEST_RD)
                           && (completion_opcode == DAT_COMPDATA);
  assign completion_upgrade = completion_valid && completion_busy && (completion_state == REQUEST_UP)
                           && (completion_opcode == DAT_COMP);

  assign completion_writeback = completion_valid && completion_busy && (completion_state == REQUEST_WB)
                             && (completion_opcode == DAT_COMPDBIDRESP);
  assign completion_ack       = completion_data || completion_upgrade;
  assign completion_free      = completion_data || completion_writeback;
  assign completion_snooped   = snooped[completion_entry] || snoop_pending[completion_entry];
  assign completion_slot      = slot[completion_entry];
  assign completion_row       = row[completion_entry];
  assign completion_release   = completion_free && overflow[completion_entry];
  assign completion_location  = location[completion_entry];

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic written;
    logic allocated;
    logic completed;
    logic gated_clk;

    assign written   = change && (write_index == 5'(entry));
    assign allocated = allocate && (write_index == 5'(entry));
    assign completed = (completion_ack || completion_writeback) && (completion_entry == 5'(entry));

    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocated),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [41:0] stored_line;
    logic [6:0]  stored_set;
    logic [2:0]  stored_slot;
    logic [5:0]  stored_row;
    logic [11:0] stored_gen;
    logic        stored_overflow;
    logic [4:0]  stored_location;

    always_ff @(posedge gated_clk) begin
      stored_line     <= write_line;
      stored_set      <= write_set;
      stored_slot     <= write_slot;
      stored_row      <= write_row;
      stored_gen      <= write_gen;
      stored_overflow <= write_overflow;
      stored_location <= write_location;
    end

    assign line[entry]     = stored_line;
    assign set[entry]      = stored_set;
    assign slot[entry]     = stored_slot;
    assign row[entry]      = stored_row;
    assign gen[entry]      = stored_gen;
    assign overflow[entry] = stored_overflow;
    assign location[entry] = stored_location;

    // A CompData or CompDBIDResp frees the entry and a Comp moves it to UD.
    // A completion wins over a snoop's change decided on the older state.
    always_ff @(posedge clk) begin
      if (reset) begin
        busy[entry]    <= 1'b0;
        state[entry]   <= REQUEST_RD;
        snooped[entry] <= 1'b0;
      end else if (allocated) begin
        busy[entry]    <= write_busy;
        state[entry]   <= write_state;
        snooped[entry] <= write_snooped;
      end else if (completed) begin
        busy[entry]    <= completion_upgrade;
        state[entry]   <= REQUEST_UD;
      end else if (written) begin
        busy[entry]    <= write_busy;
        state[entry]   <= write_state;
        snooped[entry] <= write_snooped;
      end else if (send_writeback && (writeback_choice == 5'(entry))) begin
        state[entry]   <= REQUEST_WB;
      end
    end

    // A snoop answered SnpResp_I before a CleanUnique left, which must then
    // go out as MakeUnique
    always_ff @(posedge clk) begin
      if (allocated) begin
        clean[entry] <= write_clean;
      end else if (copy_lost && (write_index == 5'(entry))) begin
        clean[entry] <= 1'b0;
      end
    end

    assign lookup_match[entry] = busy[entry] && (set[entry] == lookup_set) && (line[entry][41:9] == lookup_tag);
  end

  // ==========================================================================
  // Lookup results
  // ==========================================================================

  // At most one entry matches, so the fields are ORed together. An entry
  // that a CompDBIDResp frees in this cycle has its write-back decided
  // already, and a WB entry that a snoop has taken holds the line in I, so
  // a snoop that meets either gets a dataless answer.
  logic [31:0] completing;

  always_comb begin
    completing = '0;
    completing[completion_entry] = completion_writeback;
  end

  always_comb begin
    lookup_reserved   = '0;
    lookup_data_ready = 1'b0;
    lookup_slot       = '0;
    lookup_row        = '0;
    lookup_overflow   = 1'b0;
    lookup_location   = '0;
    for (int entry = 0; entry < 32; entry++) begin
      for (int way = 0; way < TRACK_WAYS; way++) begin
        if (busy[entry] && !overflow[entry] && (set[entry] == lookup_set) && (location[entry] == 5'(way))) begin
          lookup_reserved[way] = 1'b1;
        end
      end
      if (lookup_match[entry]) begin
        lookup_data_ready = lookup_data_ready | (state[entry][1] && !snooped[entry] && !completing[entry]);
        lookup_slot       = lookup_slot | slot[entry];
        lookup_row        = lookup_row | row[entry];
        lookup_overflow   = lookup_overflow | overflow[entry];
        lookup_location   = lookup_location | location[entry];
      end
    end
  end

  assign state_busy    = busy[state_index];
  assign state_value   = state[state_index];

  // ==========================================================================
  // Request sender
  // ==========================================================================

  logic        queue_empty;
  logic [4:0]  queue_head;
  logic [5:0]  queue_count;
  logic        send_queued;
  logic        send_late;
  logic [2:0]  credits;
  logic        credit_ready;
  logic        prefer_writeback;
  logic [31:0] writeback_ready;
  logic [4:0]  send_index;

  // Rows that come from the row queue arrive in dispatch order and keep it
  // in the FIFO. Replays and woken rows are decided late and wait outside it.
  tou_bank_fifo #(
    .WIDTH      (5),
    .DEPTH_BITS (5)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (allocate && !write_late),
    .push_data (write_index),
    .pop       (send_queued),
    .empty     (queue_empty),
    .count     (queue_count),
    .head      (queue_head)
  );

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      writeback_ready[entry] = busy[entry] && (state[entry] == REQUEST_UD) && !snoop_pending[entry];
    end
    writeback_index = '0;
    for (int entry = 31; entry >= 0; entry--) begin
      if (writeback_ready[entry]) begin
        writeback_index = 5'(entry);
      end
    end
  end

  // The write-back entry is chosen a cycle ahead, and the turn is decided
  // from flip-flops alone, so that neither the priority search nor the ready
  // check drives the select of the request mux. The entry is sent only if it
  // is still ready, so that a snoop or completion of the last cycle cannot
  // slip past the choice. Otherwise its turn goes unused.
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_chosen <= 1'b0;
    end else begin
      writeback_chosen <= |writeback_ready;
    end
  end

  always_ff @(posedge clk) begin
    writeback_choice <= writeback_index;
  end

  // --------------------------------------------------------------------------
  // Late requests
  // --------------------------------------------------------------------------

  logic [31:0] late_pending;
  logic [31:0] late_sent;
  logic [31:0] late_urgent;
  logic [31:0] late_ahead;
  logic        head_none;
  logic [2:0]  head_slot;
  logic [7:0]  window;
  logic [4:0]  urgent_index;
  logic [4:0]  ahead_index;
  logic        late_chosen;
  logic [4:0]  late_choice;
  logic        late_oldest;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_pending <= '0;
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (allocate && write_late && (write_index == 5'(entry))) begin
          late_pending[entry] <= 1'b1;
        end else if (late_sent[entry]) begin
          late_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // Slots whose tiles are no younger than that of the FIFO head, two cycles
  // old. A stale window only changes the order, and keeps the age compare
  // off the path to the choice.
  always_ff @(posedge clk) begin
    head_none <= queue_empty;
    head_slot <= slot[queue_head];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      window[index] <= head_none || ((3'(index) - oldest_slot) <= (head_slot - oldest_slot));
    end
  end

  // A late request goes ahead of the FIFO head when its tile is in the
  // window, and one of the oldest tile goes first. The choice is made a
  // cycle ahead like that of the write-back, and leaves out the entry that
  // is sent now, so a chosen entry is always still waiting.
  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      late_sent[entry]   = send_late && (late_choice == 5'(entry));
      late_urgent[entry] = late_pending[entry] && !late_sent[entry] && (slot[entry] == oldest_slot);
      late_ahead[entry]  = late_pending[entry] && !late_sent[entry] && (window[slot[entry]] || (slot[entry] == oldest_slot));
    end
    urgent_index = '0;
    ahead_index  = '0;
    for (int entry = 31; entry >= 0; entry--) begin
      if (late_urgent[entry]) begin
        urgent_index = 5'(entry);
      end
      if (late_ahead[entry]) begin
        ahead_index = 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_chosen <= 1'b0;
    end else begin
      late_chosen <= |late_ahead;
    end
  end

  always_ff @(posedge clk) begin
    late_choice <= (|late_urgent) ? urgent_index : ahead_index;
    late_oldest <= |late_urgent;
  end

  // --------------------------------------------------------------------------
  // Send
  // --------------------------------------------------------------------------

  // A returned credit is used in the cycle it arrives, so three credits
  // send a request in every cycle through the top's queue
  assign credit_ready   = (credits != 3'd0) || credit_return;

  // Credit kept for the oldest tile
  logic keep_credit;
  logic credit_spare;
  logic head_steady;
  logic head_oldest;

  // While a row waits in the park or a late request of the oldest tile
  // waits, requests of younger tiles leave only with two credits free, so
  // the top's queue of this bank never fills with them ahead of the oldest
  // tile's late request. Write-backs never wait for the spare credit,
  // because they free the places that parked rows wait for.
  always_ff @(posedge clk) begin
    if (reset) begin
      keep_credit <= 1'b0;
      head_steady <= 1'b0;
    end else begin
      keep_credit <= rows_parked || (|late_urgent);
      head_steady <= !queue_empty && !send_queued;
    end
  end

  // The head's slot is a cycle old, so a head that has just changed counts
  // as younger and waits at most a cycle
  assign credit_spare = (credits > 3'd1) || ((credits == 3'd1) && credit_return);
  assign head_oldest  = head_steady && (head_slot == oldest_slot);

  // Write-backs take turns with the other requests
  assign writeback_turn = writeback_chosen && (prefer_writeback || (queue_empty && !late_chosen));
  assign send_writeback = credit_ready && writeback_turn && writeback_ready[writeback_choice];
  assign send_late      = credit_ready && late_chosen && !writeback_turn
                       && (credit_spare || !keep_credit || late_oldest);
  assign send_queued    = credit_ready && !queue_empty && !late_chosen && !writeback_turn
                       && (credit_spare || !keep_credit || head_oldest);
  assign send_index     = writeback_turn ? writeback_choice : (late_chosen ? late_choice : queue_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits          <= 3'(CREDITS);
      prefer_writeback <= 1'b0;
    end else begin
      credits <= credits + 3'(credit_return) - 3'(send_writeback || send_late || send_queued);
      if (send_writeback) begin
        prefer_writeback <= 1'b0;
      end else if (send_late || send_queued) begin
        prefer_writeback <= 1'b1;
      end
    end
  end

  // Output flops
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= send_writeback || send_late || send_queued;
    end
  end

  always_ff @(posedge clk) begin
    req_entry <= send_index;
    req_line  <= line[send_index];
    req_slot  <= slot[send_index];
    req_row   <= row[send_index];
    req_live  <= slot_active[slot[send_index]] && (slot_gen[slot[send_index]*12 +: 12] == gen[send_index]);
    if (writeback_turn) begin
      req_opcode <= REQ_WRITEBACKFULL;
    end else if (state[send_index] == REQUEST_RD) begin
      req_opcode <= REQ_READSHARED;
    end else if (clean[send_index]) begin
      req_opcode <= REQ_CLEANUNIQUE;
    end else begin
      req_opcode <= REQ_MAKEUNIQUE;
    end
  end

endmodule
