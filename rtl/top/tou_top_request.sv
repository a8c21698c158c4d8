// ============================================================================
// tou_top_request.sv : Bank requests onto l2_req and completion routing
// ============================================================================

module tou_top_request
  import tou_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_ok,

  input  logic [SLOTS*GEN_BITS-1:0] slot_gen,
  input  logic [SLOTS-1:0]      slot_active,
  input  logic [SLOT_BITS-1:0]  oldest_slot,
  input  logic                  tile_done_valid,
  input  logic [SLOT_BITS-1:0]  tile_done_slot,
  input  logic [3:0]            ack_valid,
  input  logic [3:0]            ack_sent,
  input  logic [3:0]            ack_left,
  input  logic [3:0]            srsp_valid,
  input  logic [3:0]            srsp_chan,
  input  logic [1:0]            srsp_resp [4],
  input  logic [1:0]            answer_left [4],
  input  logic [3:0]            lost_valid,
  input  logic [ENTRY_BITS-1:0] lost_entry [4],
  input  logic                  wb_sent,
  output logic                  wb_full,

  input  logic [3:0]            req_valid,
  input  logic [3:0]            req_opcode [4],
  input  logic [ENTRY_BITS-1:0] req_entry [4],
  input  logic [LINE_BITS-1:0]  req_line [4],
  input  logic [SLOT_BITS-1:0]  req_slot [4],
  input  logic [DEP_BITS-1:0]   req_row [4],
  input  logic [3:0]            req_live,
  output logic [3:0]            req_crd,

  input  logic                  l2_credit,
  output logic                  l2_req_valid,
  output logic [3:0]            l2_req_opcode,
  output logic [TXN_BITS-1:0]   l2_req_txnid,
  output logic [LINE_BITS-1:0]  l2_req_addr,

  input  logic                  rdat_valid,
  input  logic [1:0]            rdat_opcode,
  input  logic [TXN_BITS-1:0]   rdat_txnid,
  input  logic [TXN_BITS-1:0]   rdat_dbid,
  input  logic [1:0]            rdat_resp,
  input  logic                  rdat_beat,
  input  logic [BEAT_BITS-1:0]  rdat_data,

  output logic                  rd_valid,
  output logic [SLOT_BITS-1:0]  rd_slot,
  output logic [DEP_BITS-1:0]   rd_row,
  output logic                  rd_beat,
  output logic [BEAT_BITS-1:0]  rd_data,

  output logic [3:0]            cmp_valid,
  output logic [1:0]            cmp_opcode,
  output logic [ENTRY_BITS-1:0] cmp_entry,
  output logic [TXN_BITS-1:0]   cmp_dbid,
  output logic [1:0]            cmp_resp
);

  // Request opcodes fit in three bits, so the queues drop the fourth, which
  // would leave flip-flops with a constant input
  localparam int REQ_BITS   = 3 + ENTRY_BITS + LINE_BITS + SLOT_BITS + DEP_BITS + 3;
  localparam int REQ_DEPTH  = 3;
  localparam int REQ_PTR    = $clog2(REQ_DEPTH);
  localparam int INDEX_BITS = 7;
  localparam int ROUTE_BITS = SLOT_BITS + DEP_BITS;

  // Requests that end in a CompAck are held while as many are open over
  // all banks as the CompAck queue holds, and WriteBackFull while as many
  // write-backs are open as the row buffer queues, so neither queue can
  // overflow when the L2 withholds response or write data credits. One
  // limit over all banks lets the oldest row go first whatever its bank,
  // where a limit per bank would hold back a busy bank's older rows behind
  // younger rows of the others.
  localparam int ACK_LIMIT  = 32;
  localparam int WB_LIMIT   = 32;

  // CompAcks of one bank still in the unit fill at most the CompAck queue
  // and both response slots. SnpResp_SC answers of one bank and channel
  // fill at most its answer queue of 8 and a response slot.
  localparam int OPEN_BITS   = $clog2(ACK_LIMIT + 1);
  localparam int ACK_BITS    = $clog2(ACK_LIMIT + 3);
  localparam int ANSWER_BITS = 4;

  // A bank marks each request with whether the tile of its row was still
  // live when the request left the bank, judged from slot state a few
  // cycles old. A request that reaches the top within this many cycles of
  // its slot's tile completing is taken to belong to the completed tile.
  localparam int LATE_CYCLES = 7;

  // ----------------------------------------------------------------------------
  // Slot ages
  // ----------------------------------------------------------------------------

  logic [2:0] since_done [SLOTS];
  logic [1:0] gen_low [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign gen_low[s] = slot_gen[s*GEN_BITS +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_done[s] <= '0;
      end else if (tile_done_valid && (tile_done_slot == SLOT_BITS'(s))) begin
        since_done[s] <= 3'(LATE_CYCLES);
      end else if (since_done[s] != '0) begin
        since_done[s] <= since_done[s] - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Request queues and arbiter
  // ----------------------------------------------------------------------------

  logic [REQ_BITS-1:0]   queue_head [4];
  logic [3:0]            queue_empty;
  logic [3:0]            eligible;
  logic [3:0]            grant;
  logic                  send;
  logic [3:0]            credit;
  logic [REQ_BITS-1:0]   chosen;
  logic [1:0]            chosen_bank;
  logic [3:0]            chosen_opcode;
  logic [2:0]            chosen_code;
  logic [ENTRY_BITS-1:0] chosen_entry;
  logic [LINE_BITS-1:0]  chosen_line;
  logic [SLOT_BITS-1:0]  chosen_slot;
  logic [DEP_BITS-1:0]   chosen_row;
  logic                  chosen_fresh;
  logic [1:0]            chosen_gen;
  logic                  ack_full;
  logic [3:0]            head_opcode [4];
  logic [3:0]            push_fresh;
  logic [1:0]            push_gen [4];
  logic [REQ_PTR:0]      queue_count [4];

  // A request may leave only after every SnpResp_SC and CompAck that its
  // bank sent before it. A SnpResp_SC still waiting for a response credit
  // can be of the same line, and the L2 must see it before the request. A
  // waiting CompAck of the line would make the request a second one for the
  // line. A SnpResp_I may follow a request, because the L2 orders the snoop
  // ahead of it. Each queue entry counts the SnpResp_SC of each channel and
  // the CompAcks of its bank that were in the unit when it arrived, and
  // counts them down as they leave. Each of these three streams leaves in
  // order.
  logic [ACK_BITS-1:0]    acks_held [4];
  logic [ANSWER_BITS-1:0] answers_held [4][2];
  logic [ACK_BITS-1:0]    acks_held_next [4];
  logic [ANSWER_BITS-1:0] answers_held_next [4][2];
  logic [REQ_PTR-1:0]     write_slot [4];
  logic [REQ_PTR-1:0]     read_slot [4];
  logic [ACK_BITS-1:0]    acks_ahead [4][REQ_DEPTH];
  logic [ANSWER_BITS-1:0] answers_ahead [4][REQ_DEPTH][2];
  logic [3:0]             responses_clear;
  logic [ACK_BITS-1:0]    acks_before [4];

  function automatic logic [REQ_PTR-1:0] slot_plus(logic [REQ_PTR-1:0] slot, int steps);
    logic [REQ_PTR:0] sum;
    sum = (REQ_PTR + 1)'(slot) + (REQ_PTR + 1)'(steps);
    if (sum >= (REQ_PTR + 1)'(REQ_DEPTH)) begin
      sum = sum - (REQ_PTR + 1)'(REQ_DEPTH);
    end
    return REQ_PTR'(sum);
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acks_held_next[b] = acks_held[b] + ACK_BITS'(ack_valid[b]) - ACK_BITS'(ack_left[b]);
      for (int c = 0; c < 2; c++) begin
        answers_held_next[b][c] = answers_held[b][c] + ANSWER_BITS'(srsp_valid[b] && (srsp_chan[b] == 1'(c)) && (srsp_resp[b] == RESP_SC))
                                - ANSWER_BITS'(answer_left[b][c]);
      end
    end
  end

  // A CompAck that arrives with a request is not counted for it. The bank
  // sends the CompAck of a line two or more cycles ahead of the next request
  // for that line, so the two are never of one line. Counting it would cost
  // a cycle of l2_req whenever a bank sends a CompAck and a request
  // together, which a store stream does where two consecutive rows fall in
  // one bank. A CompAck never leaves in the cycle in which it arrives.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acks_before[b] = acks_held[b] - ACK_BITS'(ack_left[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        acks_held[b]       <= '0;
        answers_held[b][0] <= '0;
        answers_held[b][1] <= '0;
        write_slot[b]      <= '0;
        read_slot[b]       <= '0;
        for (int e = 0; e < REQ_DEPTH; e++) begin
          acks_ahead[b][e]       <= '0;
          answers_ahead[b][e][0] <= '0;
          answers_ahead[b][e][1] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        acks_held[b]       <= acks_held_next[b];
        answers_held[b][0] <= answers_held_next[b][0];
        answers_held[b][1] <= answers_held_next[b][1];
        if (req_valid[b]) begin
          write_slot[b] <= slot_plus(write_slot[b], 1);
        end
        if (grant[b] && send) begin
          read_slot[b] <= slot_plus(read_slot[b], 1);
        end
        for (int e = 0; e < REQ_DEPTH; e++) begin
          if (req_valid[b] && (write_slot[b] == REQ_PTR'(e))) begin
            acks_ahead[b][e]       <= acks_before[b];
            answers_ahead[b][e][0] <= answers_held_next[b][0];
            answers_ahead[b][e][1] <= answers_held_next[b][1];
          end else begin
            if (ack_left[b] && (acks_ahead[b][e] != '0)) begin
              acks_ahead[b][e] <= acks_ahead[b][e] - 1'b1;
            end
            for (int c = 0; c < 2; c++) begin
              if (answer_left[b][c] && (answers_ahead[b][e][c] != '0)) begin
                answers_ahead[b][e][c] <= answers_ahead[b][e][c] - 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Icarus cannot elaborate this read of a three-dimensional array in a
  // continuous assignment, so the four-state simulation needs it here
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      responses_clear[b] = (acks_ahead[b][read_slot[b]] == '0) && (answers_ahead[b][read_slot[b]][0] == '0)
                           && (answers_ahead[b][read_slot[b]][1] == '0);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign push_fresh[b] = req_live[b] && slot_active[req_slot[b]] && (since_done[req_slot[b]] == '0);
    assign push_gen[b]   = gen_low[req_slot[b]];

    tou_top_fifo #(
      .WIDTH (REQ_BITS),
      .DEPTH (REQ_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_valid[b]),
      .push_data ({req_opcode[b][2:0], req_entry[b], req_line[b], req_slot[b], req_row[b], push_fresh[b], push_gen[b]}),
      .pop       (grant[b] && send),
      .empty     (queue_empty[b]),
      .head_data (queue_head[b]),
      .count     (queue_count[b])
    );

    assign head_opcode[b]     = {1'b0, queue_head[b][REQ_BITS-1 -: 3]};
    assign eligible[b]        = !queue_empty[b] && responses_clear[b]
                                && ((head_opcode[b] == REQ_WRITEBACKFULL) ? !wb_full : !ack_full);
  end

  // The oldest row goes first, by the age of its tile and then its row
  // number, so the L2 sees the rows close to the order the drain needs them.
  // Every pair of banks is compared at once and a tie goes to the lower
  // bank, because a running minimum over the banks is too slow for the
  // select that drives the port flops.
  logic [SLOT_BITS+DEP_BITS-1:0] age [4];
  logic [3:0]                    beats [4];
  logic [SLOT_BITS-1:0]          queued_slot [4][REQ_DEPTH];
  logic [DEP_BITS-1:0]           queued_row [4][REQ_DEPTH];
  logic [3:0]                    behind_older;
  logic [SLOT_BITS+DEP_BITS-1:0] behind_age [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < REQ_DEPTH; e++) begin
        if (req_valid[b] && (write_slot[b] == REQ_PTR'(e))) begin
          queued_slot[b][e] <= req_slot[b];
          queued_row[b][e]  <= req_row[b];
        end
      end
    end
  end

  // A bank with a request behind its head that is older than the head is
  // ranked by the oldest such request, so the bank is served ahead of
  // younger heads and the older row leaves as soon as the rows ahead of it
  // have. The compare is registered. A pop takes only the head, so a cycle
  // later the age still belongs to a queued request.
  for (genvar b = 0; b < 4; b++) begin : g_age
    logic [SLOT_BITS-1:0]          head_slot;
    logic [DEP_BITS-1:0]           head_row;
    logic [SLOT_BITS+DEP_BITS-1:0] head_age;
    logic [SLOT_BITS+DEP_BITS-1:0] queued_age [1:REQ_DEPTH-1];
    logic [REQ_DEPTH-1:1]          queued_valid;
    logic                          behind_found;
    logic [SLOT_BITS+DEP_BITS-1:0] behind_now;

    assign head_row  = queue_head[b][3 +: DEP_BITS];
    assign head_slot = queue_head[b][3 + DEP_BITS +: SLOT_BITS];
    assign head_age  = {head_slot - oldest_slot, head_row};
    assign age[b]    = behind_older[b] ? behind_age[b] : head_age;

    for (genvar place = 1; place < REQ_DEPTH; place++) begin : g_place
      logic [REQ_PTR-1:0] entry;

      assign entry               = slot_plus(read_slot[b], place);
      assign queued_age[place]   = {queued_slot[b][entry] - oldest_slot, queued_row[b][entry]};
      assign queued_valid[place] = queue_count[b] > (REQ_PTR + 1)'(place);
    end

    // Oldest request behind the head
    always_comb begin
      behind_found = 1'b0;
      behind_now   = head_age;
      for (int place = 1; place < REQ_DEPTH; place++) begin
        if (queued_valid[place] && (queued_age[place] < behind_now)) begin
          behind_found = 1'b1;
          behind_now   = queued_age[place];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind_older[b] <= 1'b0;
      end else begin
        behind_older[b] <= behind_found;
      end
    end

    always_ff @(posedge clk) begin
      behind_age[b] <= behind_now;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_pair
    for (genvar c = 0; c < 4; c++) begin : g_other
      if (b == c) begin : g_self
        assign beats[b][c] = 1'b1;
      end else if (b < c) begin : g_lower
        assign beats[b][c] = !eligible[c] || (age[b] <= age[c]);
      end else begin : g_higher
        assign beats[b][c] = !eligible[c] || (age[b] < age[c]);
      end
    end

    assign grant[b] = eligible[b] && (beats[b] == 4'b1111);
  end

  // One-hot select
  always_comb begin
    chosen      = '0;
    chosen_bank = '0;
    for (int b = 0; b < 4; b++) begin
      chosen      = chosen | ({REQ_BITS{grant[b]}} & queue_head[b]);
      chosen_bank = chosen_bank | ({2{grant[b]}} & 2'(b));
    end
  end

  assign {chosen_code, chosen_entry, chosen_line, chosen_slot, chosen_row, chosen_fresh, chosen_gen} = chosen;
  assign chosen_opcode = {1'b0, chosen_code};
  assign send = (eligible != '0) && (credit != '0) && link_ok;

  // A bank's credit goes back in the cycle in which its request is sent on,
  // and the bank registers it. A credit then comes round in 3 cycles, so the
  // bank's 3 credits carry a request in every cycle. A store stream needs
  // that where two consecutive rows fall in one bank, because that bank
  // then has three requests to send in 3 cycles.
  assign req_crd = send ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      if (!link_ok) begin
        credit <= '0;
      end else begin
        credit <= credit + 4'(l2_credit) - 4'(send);
      end
    end
  end

  // Open CompAcks and open write-backs
  logic [OPEN_BITS-1:0] ack_open;
  logic [OPEN_BITS-1:0] ack_open_next;
  logic [2:0]           acks_taken;
  logic [5:0]           wb_open;
  logic                 wb_request;
  logic                 ack_request;

  assign wb_request    = send && (chosen_opcode == REQ_WRITEBACKFULL);
  assign ack_request   = send && (chosen_opcode != REQ_WRITEBACKFULL);
  assign acks_taken    = 3'(ack_sent[0]) + 3'(ack_sent[1]) + 3'(ack_sent[2]) + 3'(ack_sent[3]);
  assign ack_open_next = ack_open + OPEN_BITS'(ack_request) - OPEN_BITS'(acks_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_open  <= '0;
      wb_full  <= 1'b0;
      ack_open <= '0;
      ack_full <= 1'b0;
    end else begin
      wb_open  <= wb_open + 6'(wb_request) - 6'(wb_sent);
      wb_full  <= (wb_open + 6'(wb_request) - 6'(wb_sent)) >= 6'(WB_LIMIT);
      ack_open <= ack_open_next;
      ack_full <= ack_open_next >= OPEN_BITS'(ACK_LIMIT);
    end
  end

  // A snoop that a bank answers SnpResp_I on a line in UP takes the line
  // away, and a CleanUnique that has not left by then must go out as a
  // MakeUnique. The bank converts those still in its own queue and sends a
  // mark for the entry. The mark finds the request in this queue, or the one
  // that arrives in the same or the next cycle with the bank's opcode of
  // before the mark. It is in place one cycle before the earliest cycle in
  // which the answer can be at the pins.
  logic [3:0]            mark_previous;
  logic [ENTRY_BITS-1:0] mark_previous_entry [4];
  logic [4*REQ_DEPTH-1:0] lost;
  logic [ENTRY_BITS-1:0] queued_entry [4][REQ_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_previous <= '0;
    end else begin
      mark_previous <= lost_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      mark_previous_entry[b] <= lost_entry[b];
      for (int e = 0; e < REQ_DEPTH; e++) begin
        if (req_valid[b] && (write_slot[b] == REQ_PTR'(e))) begin
          queued_entry[b][e] <= req_entry[b];
          lost[b*REQ_DEPTH+e] <= (lost_valid[b] && (lost_entry[b] == req_entry[b]))
                                 || (mark_previous[b] && (mark_previous_entry[b] == req_entry[b]));
        end else if (lost_valid[b] && (lost_entry[b] == queued_entry[b][e])) begin
          lost[b*REQ_DEPTH+e] <= 1'b1;
        end
      end
    end
  end

  // Convert each head before the select, so the conversion stays off the
  // path from the age compare to the port flops
  logic [3:0] head_sent_opcode [4];
  logic [3:0] chosen_sent_opcode;

  for (genvar b = 0; b < 4; b++) begin : g_convert
    assign head_sent_opcode[b] = ((head_opcode[b] == REQ_CLEANUNIQUE) && lost[b*REQ_DEPTH+read_slot[b]]) ? REQ_MAKEUNIQUE : head_opcode[b];
  end

  always_comb begin
    chosen_sent_opcode = '0;
    for (int b = 0; b < 4; b++) begin
      chosen_sent_opcode = chosen_sent_opcode | ({4{grant[b]}} & head_sent_opcode[b]);
    end
  end

  // Output flop inputs
  assign l2_req_valid  = send;
  assign l2_req_opcode = chosen_sent_opcode;
  assign l2_req_txnid  = {1'b0, chosen_bank, chosen_entry};
  assign l2_req_addr   = chosen_line;

  // ----------------------------------------------------------------------------
  // Read routes
  // ----------------------------------------------------------------------------

  // A ReadShared gets a route to its slot and row when it leaves, and the
  // route is freed by the second beat of its CompData. A ReadShared ends
  // in a CompAck, so no more routes are in use than requests that the CompAck
  // limit lets out. A route stays valid until its slot's tile completes.
  // Data for a refetch of a completed tile is dropped, so it never reaches a
  // reused slot. The beats of a CompData may come in either order, so each
  // route notes whether one has been seen.
  localparam int ROUTES = ACK_LIMIT;

  logic                  table_write;
  logic                  write_current;
  logic [ROUTES-1:0]     route_busy;
  logic [ROUTES-1:0]     route_valid;
  logic [ROUTES-1:0]     beat_seen;
  logic [INDEX_BITS-1:0] route_txn [ROUTES];
  logic [ROUTE_BITS-1:0] route [ROUTES];
  logic [ROUTES-1:0]     route_clk;
  logic [ROUTES-1:0]     route_write;
  logic [ROUTES-1:0]     route_free;
  logic [ROUTES-1:0]     route_match;

  assign table_write   = send && (chosen_opcode == REQ_READSHARED);
  assign write_current = chosen_fresh && (chosen_gen == gen_low[chosen_slot]) && slot_active[chosen_slot];

  // Lowest free route
  always_comb begin
    route_free  = ~route_busy & (route_busy + 1'b1);
    route_write = table_write ? route_free : '0;
  end

  for (genvar i = 0; i < ROUTES; i++) begin : g_route
    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (route_write[i]),
      .test_enable (scan_en),
      .gated_clk   (route_clk[i])
    );

    logic [INDEX_BITS-1:0] txn;
    logic [ROUTE_BITS-1:0] target;

    always_ff @(posedge route_clk[i]) begin
      txn    <= {chosen_bank, chosen_entry};
      target <= {chosen_slot, chosen_row};
    end

    assign route_txn[i] = txn;
    assign route[i]     = target;
  end

  // ----------------------------------------------------------------------------
  // Completions
  // ----------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] read_index;
  logic                  own;
  logic                  data_flit;
  logic                  second_beat;
  logic                  route_hit_valid;
  logic [ROUTE_BITS-1:0] route_read;
  logic                  complete;
  logic                  pending_valid;
  logic [1:0]            pending_opcode;
  logic [INDEX_BITS-1:0] pending_index;
  logic [TXN_BITS-1:0]   pending_dbid;
  logic [1:0]            pending_resp;

  // TxnIDs with bit 7 set are not this unit's and are dropped
  assign read_index  = rdat_txnid[INDEX_BITS-1:0];
  assign own         = rdat_valid && !rdat_txnid[TXN_BITS-1];
  assign data_flit   = own && (rdat_opcode == DAT_COMPDATA);

  always_comb begin
    route_read = '0;
    for (int i = 0; i < ROUTES; i++) begin
      route_match[i] = route_busy[i] && (route_txn[i] == read_index);
      if (route_match[i]) begin
        route_read = route_read | route[i];
      end
    end
  end

  assign second_beat     = |(route_match & beat_seen);
  assign route_hit_valid = |(route_match & route_valid);
  assign complete        = data_flit ? second_beat : (own && ((rdat_opcode == DAT_COMP) || (rdat_opcode == DAT_COMPDBIDRESP)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_busy  <= '0;
      route_valid <= '0;
      beat_seen   <= '0;
    end else begin
      for (int i = 0; i < ROUTES; i++) begin
        if (route_write[i]) begin
          route_busy[i]  <= 1'b1;
          route_valid[i] <= write_current && !(tile_done_valid && (tile_done_slot == chosen_slot));
          beat_seen[i]   <= 1'b0;
        end else begin
          if (data_flit && route_match[i]) begin
            route_busy[i] <= !beat_seen[i];
            beat_seen[i]  <= 1'b1;
          end
          if (tile_done_valid && (tile_done_slot == route[i][ROUTE_BITS-1 -: SLOT_BITS])) begin
            route_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  route_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(table_write && (route_busy == '1)));

  // The beat goes to the row buffer straight from the input flops, whose
  // port queue registers it, and the bank completion follows two cycles
  // later
  assign rd_valid = data_flit && route_hit_valid;
  assign rd_slot  = route_read[ROUTE_BITS-1 -: SLOT_BITS];
  assign rd_row   = route_read[DEP_BITS-1:0];
  assign rd_beat  = rdat_beat;
  assign rd_data  = rdat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      cmp_valid     <= '0;
    end else begin
      pending_valid <= complete;
      cmp_valid     <= pending_valid ? (4'b0001 << pending_index[INDEX_BITS-1 -: 2]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      pending_opcode <= rdat_opcode;
      pending_index  <= read_index;
      pending_dbid   <= rdat_dbid;
      pending_resp   <= rdat_resp;
    end
    if (pending_valid) begin
      cmp_opcode <= pending_opcode;
      cmp_entry  <= pending_index[ENTRY_BITS-1:0];
      cmp_dbid   <= pending_dbid;
      cmp_resp   <= pending_resp;
    end
  end

endmodule
