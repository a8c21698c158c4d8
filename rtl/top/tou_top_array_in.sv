// ============================================================================
// tou_top_array_in.sv : Store row beats from the array, by row buffer credits
// ============================================================================

module tou_top_array_in (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic ready_pin,
  input  logic hold,
  output logic ready_next,

  output logic ain_valid,
  input  logic ain_crd
);

  // Free entries of the row buffer's array data queue
  localparam int CREDITS = 5;

  logic       ready_seen;
  logic       refund;
  logic [2:0] credit;
  logic [2:0] available;

  // Each cycle of ready takes a credit. The beat in the input flops was on
  // the pins with the ready of the cycle before, and when none came its
  // credit is given back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_pin;
    end
  end

  // Store beats are held while write-backs are at their limit. The row
  // buffer serves L2 data ahead of write-back data, so without the hold
  // write-backs can wait for tens of cycles while those held at the limit
  // block every bank's later requests.
  assign ain_valid  = in_valid && ready_seen;
  assign refund     = ready_seen && !in_valid;
  assign available  = credit + 3'(ain_crd) + 3'(refund);
  assign ready_next = (available != '0) && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(CREDITS);
    end else begin
      credit <= available - 3'(ready_next);
    end
  end

endmodule
