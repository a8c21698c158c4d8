// ============================================================================
// tou_top_ring.sv : Register ring node
// ============================================================================

module tou_top_ring
  import tou_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [7:0]  temp,
  output logic        out_valid_next,
  output logic [15:0] out_data_next,

  output logic        cross_req,
  output logic [2:0]  cross_addr,
  output logic        cross_write,
  output logic [15:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [1:0]  cross_status,
  input  logic [15:0] cross_rdata,
  input  logic        core_alive
);

  typedef enum logic [2:0] {
    NODE_IDLE      = 3'd0,
    NODE_DATA      = 3'd1,
    NODE_WAIT      = 3'd2,
    NODE_CROSS     = 3'd3,
    NODE_RESPONSE  = 3'd4,
    NODE_RESP_DATA = 3'd5
  } node_state_t;

  // ----------------------------------------------------------------------------
  // Arriving flits
  // ----------------------------------------------------------------------------

  logic        expect_data;
  logic        header;
  logic        data;
  logic [1:0]  kind;
  logic [3:0]  hops;
  logic        own_header;
  logic        forward_packet;
  logic        forward_valid;
  logic [15:0] forward_flit;
  logic        own_packet;

  assign header     = in_valid && !expect_data;
  assign data       = in_valid && expect_data;
  assign kind       = in_data[15:14];
  assign hops       = in_data[13:10];
  assign own_header = header && !kind[1] && (hops == '0);

  // Requests still travelling lose one hop, responses pass unchanged
  assign forward_valid = (header && !own_header) || (data && forward_packet);
  assign forward_flit  = (header && !kind[1]) ? {kind, hops - 1'b1, in_data[9:0]} : in_data;

  // ----------------------------------------------------------------------------
  // Own accesses
  // ----------------------------------------------------------------------------

  node_state_t state;
  logic        ack;
  logic        alive;
  logic        take_header;
  logic        take_data;
  logic        ring_register;
  logic        core_register;
  logic        core_writable;
  logic        send_header;
  logic        response_write;
  logic [1:0]  response_status;
  logic [7:0]  response_addr;
  logic [15:0] response_data;

  tou_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({cross_ack, core_alive}),
    .sync_out ({ack, alive})
  );

  // A request for this node while it is busy with one is dropped
  assign take_header = own_header && (state == NODE_IDLE);
  assign take_data   = data && own_packet;

  assign ring_register = (response_addr == REG_ID) || (response_addr == REG_TEMP);
  assign core_register = (response_addr[7:3] == REG_STATUS[7:3]);
  assign core_writable = (response_addr == REG_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data    <= 1'b0;
      forward_packet <= 1'b0;
      own_packet     <= 1'b0;
    end else begin
      expect_data    <= header;
      forward_packet <= header && !own_header;
      own_packet     <= take_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= NODE_IDLE;
      cross_req       <= 1'b0;
      response_status <= RING_OK;
    end else begin
      case (state)
        NODE_IDLE : begin
          if (take_header) begin
            state          <= NODE_DATA;
            response_write <= kind[0];
            response_addr  <= in_data[7:0];
          end
        end

        NODE_DATA : begin
          if (!take_data) begin
            state <= NODE_IDLE;
          end else if (ring_register && !response_write) begin
            state           <= NODE_RESPONSE;
            response_status <= RING_OK;
            response_data   <= (response_addr == REG_ID) ? NODE_ID : {8'h00, temp};
          end else if (core_register && (core_writable || !response_write)) begin
            state         <= NODE_WAIT;
            response_data <= in_data;
          end else begin
            state           <= NODE_RESPONSE;
            response_status <= RING_NO_REG;
            response_data   <= '0;
          end
        end

        // The previous crossing must have finished its acknowledge
        NODE_WAIT : begin
          if (!alive) begin
            state           <= NODE_RESPONSE;
            response_status <= RING_NOT_READY;
            response_data   <= '0;
          end else if (!ack) begin
            state     <= NODE_CROSS;
            cross_req <= 1'b1;
          end
        end

        // A core reset that meets the request before the core has taken it
        // abandons the access with status 1
        NODE_CROSS : begin
          if (ack) begin
            state           <= NODE_RESPONSE;
            cross_req       <= 1'b0;
            response_status <= cross_status;
            response_data   <= cross_rdata;
          end else if (!alive) begin
            state           <= NODE_RESPONSE;
            cross_req       <= 1'b0;
            response_status <= RING_NOT_READY;
            response_data   <= '0;
          end
        end

        NODE_RESPONSE : begin
          if (send_header) begin
            state <= NODE_RESP_DATA;
          end
        end

        default : begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // Crossing bus. The response fields that drive it keep their values in a
  // ring reset, because the core may still take the bus in the core cycle
  // after the reset has dropped the request.
  assign cross_addr  = response_addr[2:0];
  assign cross_write = response_write;
  assign cross_wdata = response_data;

  // ----------------------------------------------------------------------------
  // Leaving flits
  // ----------------------------------------------------------------------------

  // Forwarded flits wait in the buffer while this node sends its own packet.
  // Its header goes out only with the buffer empty and no forwarded packet
  // half sent. The buffer then never holds more than two flits.

  logic        buffer_empty;
  logic [15:0] buffer_head;
  logic        buffer_push;
  logic        buffer_pop;

  always_comb begin
    send_header    = 1'b0;
    buffer_push    = 1'b0;
    buffer_pop     = 1'b0;
    out_valid_next = 1'b0;
    out_data_next  = forward_flit;
    if (state == NODE_RESP_DATA) begin
      out_valid_next = 1'b1;
      out_data_next  = response_data;
      buffer_push    = forward_valid;
    end else if (!buffer_empty) begin
      out_valid_next = 1'b1;
      out_data_next  = buffer_head;
      buffer_pop     = 1'b1;
      buffer_push    = forward_valid;
    end else if (data && forward_packet) begin
      out_valid_next = 1'b1;
    end else if (state == NODE_RESPONSE) begin
      send_header    = 1'b1;
      out_valid_next = 1'b1;
      out_data_next  = {1'b1, response_write, 4'd0, response_status, response_addr};
      buffer_push    = forward_valid;
    end else if (forward_valid) begin
      out_valid_next = 1'b1;
    end
  end

  tou_top_fifo #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (forward_flit),
    .pop       (buffer_pop),
    .empty     (buffer_empty),
    .head_data (buffer_head),
    .count     ()
  );

endmodule
