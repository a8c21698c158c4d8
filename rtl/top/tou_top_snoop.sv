// ============================================================================
// tou_top_snoop.sv : Snoop buffer and distribution to the banks
// ============================================================================

module tou_top_snoop
  import tou_pkg::*;
#(
  parameter int SRSP_DEPTH   = 8,
  parameter int ANSWER_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            snoop_valid,
  input  logic [1:0]            snoop_opcode [2],
  input  logic [TXN_BITS-1:0]   snoop_txnid [2],
  input  logic [LINE_BITS-1:0]  snoop_line [2],
  output logic [1:0]            snoop_leave,

  output logic [3:0]            snpq_valid,
  output logic [1:0]            snpq_opcode [4],
  output logic [TXN_BITS-1:0]   snpq_txnid [4],
  output logic [3:0]            snpq_chan,
  output logic [LINE_BITS-1:0]  snpq_line [4],
  input  logic [3:0]            snpq_crd,

  input  logic [1:0]            answers [4][2],
  input  logic [$clog2(SRSP_DEPTH+1)-1:0]   srsp_fill [4][2],
  input  logic [$clog2(ANSWER_DEPTH+1)-1:0] answer_fill [4]
);

  localparam int ENTRY_BITS_SNOOP = 2 + 2 + TXN_BITS + LINE_BITS;
  localparam int PAYLOAD_BITS     = 1 + ENTRY_BITS_SNOOP - 2;
  localparam int CHANNEL_DEPTH    = 8;
  localparam int QUEUE_DEPTH      = 8;

  // Outstanding snoops and queued answers of a bank stay within its answer
  // queues. The queues of snoop data, squashes and rows done keep one entry
  // spare for a row done that leaves a bank a cycle after the data answer of
  // its snoop.
  localparam int ANSWER_ROOM = ANSWER_DEPTH - 1;

  // ----------------------------------------------------------------------------
  // Channel queues
  // ----------------------------------------------------------------------------

  logic [1:0]                  queue_empty;
  logic [ENTRY_BITS_SNOOP-1:0] queue_head [2];
  logic [ENTRY_BITS_SNOOP-1:0] arriving [2];
  logic [ENTRY_BITS_SNOOP-1:0] candidate [2];
  logic [1:0]                  candidate_valid;
  logic [1:0]                  candidate_bank [2];
  logic [PAYLOAD_BITS-1:0]     payload [2];
  logic [1:0]                  granted;
  logic [8:0]                  arriving_index [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign arriving_index[c] = line_index(snoop_line[c]);
    assign arriving[c]       = {arriving_index[c][1:0], snoop_opcode[c], snoop_txnid[c], snoop_line[c]};

    // An empty queue passes the arriving snoop straight to distribution
    assign candidate_valid[c] = !queue_empty[c] || snoop_valid[c];
    assign candidate[c]       = queue_empty[c] ? arriving[c] : queue_head[c];
    assign candidate_bank[c]  = candidate[c][ENTRY_BITS_SNOOP-1 -: 2];
    assign payload[c]         = {1'(c), candidate[c][ENTRY_BITS_SNOOP-3:0]};

    tou_top_fifo #(
      .WIDTH (ENTRY_BITS_SNOOP),
      .DEPTH (CHANNEL_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (snoop_valid[c] && !(queue_empty[c] && granted[c])),
      .push_data (arriving[c]),
      .pop       (granted[c] && !queue_empty[c]),
      .empty     (queue_empty[c]),
      .head_data (queue_head[c]),
      .count     ()
    );
  end

  // ----------------------------------------------------------------------------
  // Distribution
  // ----------------------------------------------------------------------------

  // Each bank takes one snoop per cycle. A second snoop for the same bank in
  // one cycle waits in the bank's hold register and follows in the next, so
  // the other channel is not stopped behind it. Credits and reservations are
  // taken when a snoop is accepted, for the hold register too.
  logic [3:0]              credit [4];
  logic [3:0]              outstanding [4][2];
  logic [3:0]              open1;
  logic [3:0]              open2;
  logic [3:0]              channel_open [2];
  logic [3:0]              want0;
  logic [3:0]              want1;
  logic [3:0]              take0;
  logic [3:0]              take1;
  logic [3:0]              take_both;
  logic [3:0]              prefer1;
  logic [1:0]              accepted [4];
  logic [3:0]              hold_valid;
  logic [PAYLOAD_BITS-1:0] hold_data [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [4:0] reserved;

    assign reserved = 5'(outstanding[b][0]) + 5'(outstanding[b][1]) + 5'(answer_fill[b]);
    assign open1[b] = ((reserved + 5'd1) <= 5'(ANSWER_ROOM)) && (credit[b] != '0);
    assign open2[b] = ((reserved + 5'd2) <= 5'(ANSWER_ROOM)) && (credit[b] >= 4'd2) && !hold_valid[b];

    for (genvar c = 0; c < 2; c++) begin : g_channel
      assign channel_open[c][b] = (5'(outstanding[b][c]) + 5'(srsp_fill[b][c])) < 5'(SRSP_DEPTH);
    end

    assign want0[b]     = candidate_valid[0] && (candidate_bank[0] == 2'(b)) && channel_open[0][b];
    assign want1[b]     = candidate_valid[1] && (candidate_bank[1] == 2'(b)) && channel_open[1][b];
    assign take_both[b] = want0[b] && want1[b] && open2[b];
    assign take0[b]     = want0[b] && open1[b] && (take_both[b] || !want1[b] || !prefer1[b]);
    assign take1[b]     = want1[b] && open1[b] && (take_both[b] || !want0[b] || prefer1[b]);
    assign accepted[b]  = 2'(take0[b]) + 2'(take1[b]);
  end

  assign granted[0]  = (take0 != '0);
  assign granted[1]  = (take1 != '0);
  assign snoop_leave = granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snpq_valid <= '0;
      hold_valid <= '0;
      prefer1    <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        snpq_valid[b] <= hold_valid[b] || (accepted[b] != '0);
        hold_valid[b] <= hold_valid[b] ? (accepted[b] != '0) : (accepted[b] == 2'd2);
        if (want0[b] && want1[b] && (accepted[b] == 2'd1)) begin
          prefer1[b] <= !prefer1[b];
        end
      end
    end
  end

  // Channel 0 goes first when both are taken in one cycle
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (hold_valid[b]) begin
        {snpq_chan[b], snpq_opcode[b], snpq_txnid[b], snpq_line[b]} <= hold_data[b];
      end else if (take0[b]) begin
        {snpq_chan[b], snpq_opcode[b], snpq_txnid[b], snpq_line[b]} <= payload[0];
      end else if (take1[b]) begin
        {snpq_chan[b], snpq_opcode[b], snpq_txnid[b], snpq_line[b]} <= payload[1];
      end
      if (take1[b] && (hold_valid[b] || take0[b])) begin
        hold_data[b] <= payload[1];
      end else if (take0[b] && hold_valid[b]) begin
        hold_data[b] <= payload[0];
      end
    end
  end

  // Bank queue credits and answer reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        credit[b]         <= 4'(QUEUE_DEPTH);
        outstanding[b][0] <= '0;
        outstanding[b][1] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b]         <= credit[b] + 4'(snpq_crd[b]) - 4'(accepted[b]);
        outstanding[b][0] <= outstanding[b][0] + 4'(take0[b]) - 4'(answers[b][0]);
        outstanding[b][1] <= outstanding[b][1] + 4'(take1[b]) - 4'(answers[b][1]);
      end
    end
  end

endmodule
