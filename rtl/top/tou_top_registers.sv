// ============================================================================
// tou_top_registers.sv : Core-domain registers, counters and ring crossing
// ============================================================================

module tou_top_registers
  import tou_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_up,
  input  logic        all_clear,
  input  logic        droop,
  input  logic [3:0]  tiles_in_flight,
  input  logic        tile_done,
  input  logic [3:0]  bank_srsp,
  input  logic [3:0]  bank_sdat,
  input  logic [3:0]  bank_squash,
  input  logic [3:0]  bank_ecc_corr,
  input  logic [3:0]  bank_ecc_uncorr,
  input  logic [3:0]  ecc_inject_done,
  output logic        pause,
  output logic [1:0]  ecc_inject [4],

  input  logic        cross_req,
  input  logic [2:0]  cross_addr,
  input  logic        cross_write,
  input  logic [15:0] cross_wdata,
  output logic        cross_ack,
  output logic [1:0]  cross_status,
  output logic [15:0] cross_rdata,
  output logic        core_alive
);

  // ----------------------------------------------------------------------------
  // Event counts
  // ----------------------------------------------------------------------------

  logic [3:0]  snoop_events;
  logic [2:0]  squash_events;
  logic [2:0]  corr_events;
  logic [2:0]  uncorr_events;
  logic        tile_event;
  logic        droop_event;
  logic        droop_last;
  logic        droop_rise;
  logic [15:0] tiles;
  logic [15:0] snoops;
  logic [15:0] squashes;
  logic [15:0] ecc_corr;
  logic [15:0] ecc_uncorr;
  logic [15:0] droops;

  assign droop_rise = droop && !droop_last;

  // Bank pulses are summed in one cycle and added in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      droop_last    <= 1'b0;
      snoop_events  <= '0;
      squash_events <= '0;
      corr_events   <= '0;
      uncorr_events <= '0;
      tile_event    <= 1'b0;
      droop_event   <= 1'b0;
    end else begin
      droop_last    <= droop;
      snoop_events  <= 4'($countones(bank_srsp)) + 4'($countones(bank_sdat));
      squash_events <= 3'($countones(bank_squash));
      corr_events   <= 3'($countones(bank_ecc_corr));
      uncorr_events <= 3'($countones(bank_ecc_uncorr));
      tile_event    <= tile_done;
      droop_event   <= droop_rise;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles      <= '0;
      snoops     <= '0;
      squashes   <= '0;
      ecc_corr   <= '0;
      ecc_uncorr <= '0;
      droops     <= '0;
    end else begin
      tiles      <= tiles + 16'(tile_event);
      snoops     <= snoops + 16'(snoop_events);
      squashes   <= squashes + 16'(squash_events);
      ecc_corr   <= ecc_corr + 16'(corr_events);
      ecc_uncorr <= ecc_uncorr + 16'(uncorr_events);
      droops     <= droops + 16'(droop_event);
    end
  end

  // ----------------------------------------------------------------------------
  // Ring crossing, core half
  // ----------------------------------------------------------------------------

  // Four-phase handshake. The access is taken in the one cycle in which the
  // synchronized request is first seen, and status and read data are loaded
  // with the acknowledge. The acknowledge falls only once the request has
  // fallen, in a core reset too, so an access taken before the reset keeps
  // its acknowledge and its result until the ring has read them. After a
  // reset core_alive stays low until the request is seen low, so that the
  // ring sees every reset that meets a request the core has not taken.

  logic        request;
  logic        access;
  logic        write_control;
  logic        droop_sticky;
  logic [1:0]  inject_mode;
  logic [3:0]  inject_pending;
  logic [15:0] read_data;

  tou_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (cross_req),
    .sync_out (request)
  );

  assign access        = rst_n && core_alive && request && !cross_ack;
  assign write_control = access && all_clear && cross_write && (cross_addr == REG_CONTROL[2:0]);

  always_comb begin
    case (cross_addr)
      3'd0    : read_data = {8'h00, tiles_in_flight, droop_sticky, droop, all_clear, link_up};
      3'd1    : read_data = {12'h000, (inject_pending != '0) ? inject_mode : 2'b00, 1'b0, pause};
      3'd2    : read_data = tiles;
      3'd3    : read_data = snoops;
      3'd4    : read_data = squashes;
      3'd5    : read_data = ecc_corr;
      3'd6    : read_data = ecc_uncorr;
      default : read_data = droops;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (!request) begin
      core_alive <= 1'b1;
    end
  end

  // The acknowledge and the result have no reset, because the ring may not
  // yet have read them when a core reset comes. A ring reset clears the
  // request, which then clears the acknowledge.
  always_ff @(posedge clk) begin
    cross_ack <= request && (cross_ack || access);
  end

  always_ff @(posedge clk) begin
    if (access) begin
      if (!all_clear) begin
        cross_status <= RING_NOT_READY;
        cross_rdata  <= '0;
      end else begin
        cross_status <= RING_OK;
        cross_rdata  <= cross_write ? cross_wdata : read_data;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // CONTROL and STATUS state
  // ----------------------------------------------------------------------------

  // A droop edge in the cycle of a clearing write leaves the sticky bit set.
  // The inject field takes a write only once every bank has made its
  // injected write, which may be in the cycle of the write itself.
  logic [3:0] inject_left;
  logic       inject_write;

  assign inject_left  = inject_pending & ~ecc_inject_done;
  assign inject_write = write_control && (inject_left == '0)
                        && ((cross_wdata[3:2] == 2'd1) || (cross_wdata[3:2] == 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause          <= 1'b0;
      droop_sticky   <= 1'b0;
      inject_mode    <= '0;
      inject_pending <= '0;
    end else begin
      if (droop_rise) begin
        droop_sticky <= 1'b1;
      end else if (write_control && cross_wdata[1]) begin
        droop_sticky <= 1'b0;
      end
      if (write_control) begin
        pause <= cross_wdata[0];
      end
      if (inject_write) begin
        inject_mode    <= cross_wdata[3:2];
        inject_pending <= 4'b1111;
      end else begin
        inject_pending <= inject_left;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_inject
    assign ecc_inject[b] = inject_pending[b] ? inject_mode : 2'b00;
  end

endmodule
