// ============================================================================
// tou_top_fifo.sv : Top-level FIFO with clock-gated entries
// ============================================================================

module tou_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     empty,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH-1:0]    entry_clk;

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entries[i] = word;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty     = (count == '0);
  assign head_data = entries[read_ptr];

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A push into a full FIFO is a design fault, because every producer is
  // bounded by credits or a reservation
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (count == COUNT_BITS'(DEPTH))));
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && empty));

endmodule
