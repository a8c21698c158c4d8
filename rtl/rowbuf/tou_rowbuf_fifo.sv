// ============================================================================
// tou_rowbuf_fifo.sv : Row buffer FIFO with clock-gated entries
// ============================================================================

module tou_rowbuf_fifo #(
  parameter int WIDTH    = 8,
  parameter int PTR_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  output logic [PTR_BITS:0]   count
);

  localparam int DEPTH = 1 << PTR_BITS;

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

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};
    end
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_ptr];

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Flag a push into a full FIFO, which would lose an entry
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (count == (PTR_BITS+1)'(DEPTH))));

endmodule
