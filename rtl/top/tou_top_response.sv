// ============================================================================
// tou_top_response.sv : Snoop responses and CompAcks onto l2_rsp0 and l2_rsp1
// ============================================================================

module tou_top_response
  import tou_pkg::*;
#(
  parameter int SRSP_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                link_ok,

  input  logic [3:0]          srsp_valid,
  input  logic [3:0]          srsp_chan,
  input  logic [TXN_BITS-1:0] srsp_txnid [4],
  input  logic [1:0]          srsp_resp [4],
  input  logic [3:0]          srsp_squash,
  input  logic [1:0]          squash_passed [4],
  input  logic [3:0]          ack_valid,
  input  logic [TXN_BITS-1:0] ack_dbid [4],
  output logic [$clog2(SRSP_DEPTH+1)-1:0] srsp_fill [4][2],
  output logic [3:0]          ack_sent,
  output logic [3:0]          ack_left,
  output logic [1:0]          answer_left [4],
  output logic [1:0]          squash_left [4],

  input  logic [1:0]          rsp_crd,
  output logic [1:0]          rsp_snp_valid,
  output logic [TXN_BITS-1:0] rsp_snp_txnid [2],
  output logic [1:0]          rsp_snp_resp [2],
  output logic [1:0]          rsp_ack_valid,
  output logic [TXN_BITS-1:0] rsp_ack_txnid [2]
);

  // A dataless answer is SnpResp_I or SnpResp_SC, so one bit of the state
  // is kept, and one more marks an answer whose snoop squashed a row
  localparam int SRSP_BITS  = TXN_BITS + 2;
  localparam int ACK_BITS   = 2 + TXN_BITS;

  // CompAcks follow completions, which reach the banks one a cycle, so all
  // banks share one queue. It holds no more CompAcks than requests that the
  // top lets out while CompAcks are open.
  localparam int ACK_DEPTH  = 32;

  // ----------------------------------------------------------------------------
  // Bank queues
  // ----------------------------------------------------------------------------

  // Each bank has an answer queue per channel, so an answer waiting for one
  // channel never holds up one for the other
  logic [SRSP_BITS-1:0] srsp_in [4];
  logic [SRSP_BITS-1:0] srsp_head [4][2];
  logic [1:0]           srsp_head_valid [4];
  logic [1:0]           srsp_take [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign srsp_in[b] = {srsp_txnid[b], srsp_resp[b][0], srsp_squash[b]};

    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic                 arriving;
      logic                 empty;
      logic [SRSP_BITS-1:0] queue_head;

      assign arriving              = srsp_valid[b] && (srsp_chan[b] == 1'(c));
      assign srsp_head_valid[b][c] = !empty || arriving;
      assign srsp_head[b][c]       = empty ? srsp_in[b] : queue_head;

      tou_top_fifo #(
        .WIDTH (SRSP_BITS),
        .DEPTH (SRSP_DEPTH)
      ) u_srsp_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (arriving && !(empty && srsp_take[b][c])),
        .push_data (srsp_in[b]),
        .pop       (srsp_take[b][c] && !empty),
        .empty     (empty),
        .head_data (queue_head),
        .count     (srsp_fill[b][c])
      );
    end

  end

  logic                ack_arriving;
  logic [ACK_BITS-1:0] ack_in;
  logic [ACK_BITS-1:0] ack_queue_head;
  logic [ACK_BITS-1:0] ack_head;
  logic [1:0]          ack_head_bank;
  logic                ack_empty;
  logic                ack_head_valid;
  logic                ack_take;

  always_comb begin
    ack_in = '0;
    for (int b = 0; b < 4; b++) begin
      if (ack_valid[b]) begin
        ack_in = {2'(b), ack_dbid[b]};
      end
    end
  end

  assign ack_arriving   = |ack_valid;
  assign ack_head_valid = !ack_empty || ack_arriving;
  assign ack_head       = ack_empty ? ack_in : ack_queue_head;
  assign ack_head_bank  = ack_head[ACK_BITS-1 -: 2];

  tou_top_fifo #(
    .WIDTH (ACK_BITS),
    .DEPTH (ACK_DEPTH)
  ) u_ack_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ack_arriving && !(ack_empty && ack_take)),
    .push_data (ack_in),
    .pop       (ack_take && !ack_empty),
    .empty     (ack_empty),
    .head_data (ack_queue_head),
    .count     ()
  );

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  ack_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(ack_valid));

  // ----------------------------------------------------------------------------
  // Flit slots per channel
  // ----------------------------------------------------------------------------

  logic [1:0]          slot_snp_valid;
  logic [TXN_BITS-1:0] slot_snp_txnid [2];
  logic [1:0]          slot_snp_resp [2];
  logic [1:0]          slot_snp_bank [2];
  logic [1:0]          slot_snp_squash;
  logic [1:0]          snp_ready;
  logic [1:0]          slot_ack_valid;
  logic [TXN_BITS-1:0] slot_ack_txnid [2];
  logic [1:0]          slot_ack_bank [2];
  logic [3:0]          credit [2];
  logic [1:0]          send;
  logic [1:0]          snp_free;
  logic [1:0]          ack_free;
  logic [3:0]          snp_request [2];
  logic [3:0]          snp_grant [2];
  logic [1:0]          ack_grant;
  logic [3:0]          ack_waiting;

  // ----------------------------------------------------------------------------
  // Squashes ahead of their answers
  // ----------------------------------------------------------------------------

  // The answer of a snoop that squashed a row waits in its slot until the
  // event merge has passed the squash. The squash is then at the row
  // buffer's input no later than the cycle in which the answer enters the
  // output flip-flops. A bank's squashes and answers keep their order on
  // each channel, so a count per bank and channel of squashes passed ahead
  // of their answers is enough. A squash counts from the cycle after the
  // merge chooses it, which is the cycle in which it is at the row buffer's
  // input and an uncontended answer first waits in its slot.
  logic [3:0] squash_ahead [4][2];
  logic [1:0] squash_clear [4];
  logic [1:0] squash_sent [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 2; c++) begin
        squash_clear[b][c] = (squash_ahead[b][c] != '0);
        squash_sent[b][c]  = send[c] && snp_ready[c] && slot_snp_squash[c] && (slot_snp_bank[c] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        squash_ahead[b][0] <= '0;
        squash_ahead[b][1] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 2; c++) begin
          squash_ahead[b][c] <= squash_ahead[b][c] + 4'(squash_passed[b][c]) - 4'(squash_sent[b][c]);
        end
      end
    end
  end

  assign squash_left = squash_sent;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign snp_ready[c] = slot_snp_valid[c] && (!slot_snp_squash[c] || squash_clear[slot_snp_bank[c]][c]);
    assign send[c]      = (snp_ready[c] || slot_ack_valid[c]) && (credit[c] != '0);
    assign snp_free[c]  = !slot_snp_valid[c] || (send[c] && snp_ready[c]);
    assign ack_free[c]  = !slot_ack_valid[c] || send[c];

    // Snoop responses leave on their own channel
    for (genvar b = 0; b < 4; b++) begin : g_request
      assign snp_request[c][b] = snp_free[c] && srsp_head_valid[b][c];
      assign srsp_take[b][c]   = snp_grant[c][b];
    end

    tou_top_arbiter #(
      .COUNT (4)
    ) u_snp_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (snp_request[c]),
      .advance (1'b1),
      .grant   (snp_grant[c])
    );
  end

  // The CompAck at the head takes a free ack slot, channel 0 first. A bank
  // whose CompAck waits in a slot sends no other until it has left, so that
  // the CompAcks of one bank reach the pins in order.
  always_comb begin
    ack_waiting = '0;
    for (int c = 0; c < 2; c++) begin
      if (slot_ack_valid[c] && !send[c]) begin
        ack_waiting[slot_ack_bank[c]] = 1'b1;
      end
    end
  end

  assign ack_take     = ack_head_valid && !ack_waiting[ack_head_bank] && (ack_free != '0);
  assign ack_grant[0] = ack_take && ack_free[0];
  assign ack_grant[1] = ack_take && !ack_free[0];
  assign ack_sent     = ack_take ? (4'b0001 << ack_head_bank) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_snp_valid <= '0;
      slot_ack_valid <= '0;
      credit[0]      <= '0;
      credit[1]      <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (snp_free[c]) begin
          slot_snp_valid[c] <= (snp_grant[c] != '0);
        end
        if (ack_free[c]) begin
          slot_ack_valid[c] <= ack_grant[c];
        end
        if (!link_ok) begin
          credit[c] <= '0;
        end else begin
          credit[c] <= credit[c] + 4'(rsp_crd[c]) - 4'(send[c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (ack_grant[c]) begin
        {slot_ack_bank[c], slot_ack_txnid[c]} <= ack_head;
      end
      for (int b = 0; b < 4; b++) begin
        if (snp_grant[c][b]) begin
          {slot_snp_txnid[c], slot_snp_resp[c]} <= {srsp_head[b][c][SRSP_BITS-1:2], 1'b0, srsp_head[b][c][1]};
          slot_snp_squash[c]                     <= srsp_head[b][c][0];
          slot_snp_bank[c]                       <= 2'(b);
        end
      end
    end
  end

  // Answers and CompAcks that leave for the pins, per bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ack_left[b] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        answer_left[b][c] = send[c] && snp_ready[c] && (slot_snp_bank[c] == 2'(b)) && (slot_snp_resp[c] == RESP_SC);
        if (send[c] && slot_ack_valid[c] && (slot_ack_bank[c] == 2'(b))) begin
          ack_left[b] = 1'b1;
        end
      end
    end
  end

  // Output flop inputs
  for (genvar c = 0; c < 2; c++) begin : g_out
    assign rsp_snp_valid[c] = send[c] && snp_ready[c];
    assign rsp_snp_txnid[c] = slot_snp_txnid[c];
    assign rsp_snp_resp[c]  = slot_snp_resp[c];
    assign rsp_ack_valid[c] = send[c] && slot_ack_valid[c];
    assign rsp_ack_txnid[c] = slot_ack_txnid[c];
  end

endmodule
