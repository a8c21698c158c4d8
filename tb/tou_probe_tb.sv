// ============================================================================
// tou_probe_tb.sv : Top-level testbench with probes inside the design
// ============================================================================

module tou_probe_tb;

  tou_tb tb ();

  // Row buffer's squash input and the core's ring acknowledge
  initial begin
    tb.probes_connected = 1'b1;
  end

  always_comb begin
    tb.probe_squash_valid = tb.dut.u_rowbuf.sq_valid;
    tb.probe_squash_slot  = tb.dut.u_rowbuf.sq_slot;
    tb.probe_squash_row   = tb.dut.u_rowbuf.sq_row;
    tb.probe_cross_ack    = tb.dut.u_registers.cross_ack;
  end

endmodule
