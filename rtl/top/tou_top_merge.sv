// ============================================================================
// tou_top_merge.sv : Four bank streams merged onto one
// ============================================================================

module tou_top_merge #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 8,
  parameter bit REGISTERED = 1'b1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     in_valid,
  input  logic [WIDTH-1:0]               in_data [4],
  input  logic                           out_ready,
  output logic                           out_valid,
  output logic [WIDTH-1:0]               out_data,
  output logic [3:0]                     taken,
  output logic [WIDTH-1:0]               taken_data,
  output logic [$clog2(DEPTH+1)-1:0]     fill [4]
);

  logic [3:0]       queue_empty;
  logic [WIDTH-1:0] queue_head [4];
  logic [3:0]       head_valid;
  logic [WIDTH-1:0] head_data [4];
  logic [3:0]       grant;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic             chosen_valid;
  logic [WIDTH-1:0] chosen_data;

  // Bank queues, passed by when empty
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign head_valid[b] = !queue_empty[b] || in_valid[b];
    assign head_data[b]  = queue_empty[b] ? in_data[b] : queue_head[b];
    assign push[b]       = in_valid[b] && !(queue_empty[b] && grant[b] && out_ready);
    assign pop[b]        = grant[b] && out_ready && !queue_empty[b];

    tou_top_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push[b]),
      .push_data (in_data[b]),
      .pop       (pop[b]),
      .empty     (queue_empty[b]),
      .head_data (queue_head[b]),
      .count     (fill[b])
    );
  end

  tou_top_arbiter #(
    .COUNT (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (out_ready),
    .grant   (grant)
  );

  always_comb begin
    chosen_valid = (head_valid != '0) && out_ready;
    chosen_data  = '0;
    for (int b = 0; b < 4; b++) begin
      if (grant[b]) begin
        chosen_data = head_data[b];
      end
    end
  end

  // Entry chosen in this cycle and its bank
  assign taken      = chosen_valid ? grant : 4'b0000;
  assign taken_data = chosen_data;

  // Output stage
  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= chosen_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (chosen_valid) begin
        out_data <= chosen_data;
      end
    end
  end else begin : g_direct
    assign out_valid = chosen_valid;
    assign out_data  = chosen_data;
  end

endmodule
