// ============================================================================
// tou_rowbuf_inq.sv : Beat input queue that registers its port
// ============================================================================

module tou_rowbuf_inq #(
  parameter int WIDTH    = 8,
  parameter int DEPTH    = 5,
  parameter int NEXT_BIT = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic                       next_bit,
  output logic [$clog2(DEPTH+1)-1:0] occupancy
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [PTR_BITS-1:0] next_index(input logic [PTR_BITS-1:0] index);
    next_index = (index == PTR_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // The port data goes straight into the entry after the newest one in every
  // cycle, so the entries are the port register. The registered valid then
  // decides whether that entry is kept or written over in the next cycle.
  // One entry more than the flow control allows is therefore needed.
  logic                  valid_q;
  logic [PTR_BITS-1:0]   last_index;
  logic [PTR_BITS-1:0]   write_index;
  logic [PTR_BITS-1:0]   read_index;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  assign write_index = valid_q ? next_index(last_index) : last_index;

  // Entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_index == PTR_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= in_data;
    end

    assign entries[i] = word;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      last_index <= '0;
      read_index <= '0;
      count      <= '0;
    end else begin
      valid_q    <= in_valid;
      last_index <= write_index;
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_BITS'(valid_q) - COUNT_BITS'(pop);
    end
  end

  assign occupancy  = count + COUNT_BITS'(valid_q);
  assign head_valid = (occupancy != '0);
  assign head_data  = entries[read_index];

  // One bit of the entry behind the head, valid from two entries
  assign next_bit = entries[next_index(read_index)][NEXT_BIT];

  // The checks wait for a first reset edge, because rst_n comes from a
  // flip-flop that holds any value until the reset reaches it
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The producer's flow control must leave the entry being written free
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) occupancy < COUNT_BITS'(DEPTH));
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
