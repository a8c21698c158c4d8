// ============================================================================
// tou_ring_master.sv : Register ring master and ring monitor
// ============================================================================

module tou_ring_master
  import tou_pkg::*;
  import tou_ref_model::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint      cycle;
  } packet_t;

  typedef struct {
    bit          pass;
    bit          write;
    logic [7:0]  address;
    logic [15:0] value;
    bit          forward_after;
    logic [15:0] forward_header;
    int          forward_count;
    int          slack;
  } command_t;

  // A response header leaves within this many ring cycles of the data flit
  localparam int RESPONSE_LIMIT = 12;
  localparam int FORWARD_DELAY  = 2;
  localparam int TIMEOUT        = 200;
  localparam int RESET_LIMIT    = 4;

  // ==========================================================================
  // State
  // ==========================================================================

  bit          active       = 1'b0;
  bit          idle_junk    = 1'b0;
  longint      ring_cycle   = 0;

  // The reset held from power-up has no falling edge, so it counts from cycle 0
  longint      reset_cycle  = 0;
  int          resets       = 0;
  bit          header_seen  = 1'b0;
  logic [15:0] out_header       = '0;
  longint      out_header_cycle = 0;
  packet_t     arrived  [$];
  packet_t     forwards [$];
  longint      forward_limit [$];
  int          accesses     = 0;
  int          forwarded    = 0;

  // Commands from the tests, carried out one at a time in order
  command_t    commands [$];
  int          submitted    = 0;
  int          completed    = 0;
  bit          result_done   [int];
  logic [1:0]  result_status [int];
  logic [15:0] result_data   [int];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  // ==========================================================================
  // Monitor of ring_out
  // ==========================================================================

  always @(negedge ring_rst_n) begin
    reset_cycle = ring_cycle;
    resets++;
  end

  function automatic void classify(packet_t packet);
    if (forwards.size() > 0 && packet.header == forwards[0].header && packet.data == forwards[0].data) begin
      if (packet.cycle < forwards[0].cycle || packet.cycle > forward_limit[0]) begin
        fail("ring", $sformatf("forwarded packet %h left in ring cycle %0d, expected %0d to %0d",
                               packet.header, packet.cycle, forwards[0].cycle, forward_limit[0]));
      end
      void'(forwards.pop_front());
      void'(forward_limit.pop_front());
      forwarded++;
      return;
    end
    arrived.push_back(packet);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (active) begin
      // Flits launched within RESET_LIMIT cycles of the fall are not judged,
      // even after an earlier rise, because the reset reaches the output flop
      // only through the synchronizer and its pipeline.
      if (!ring_rst_n || ring_cycle - 1 < reset_cycle + RESET_LIMIT) begin
        if (ring_out_valid && ring_cycle - 1 >= reset_cycle + RESET_LIMIT) begin
          fail("ring", "ring_out_valid high in a ring reset");
        end
        header_seen = 1'b0;
        arrived.delete();
        forwards.delete();
        forward_limit.delete();
      end else if (ring_out_valid) begin
        if (!header_seen) begin
          header_seen      = 1'b1;
          out_header       = ring_out_data;
          out_header_cycle = ring_cycle - 1;
        end else begin
          classify('{out_header, ring_out_data, out_header_cycle});
          header_seen = 1'b0;
        end
      end else if (header_seen) begin
        fail("ring", $sformatf("ring header %h not followed by its data flit", out_header));
        header_seen = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Driving ring_in
  // ==========================================================================

  // Drives one packet on falling edges, so that ring_cycle names the cycle of
  // each flit. data_cycle is -1 when a ring reset cut the packet off.
  task automatic send_packet(input logic [15:0] header, input logic [15:0] data,
                             output longint header_cycle, output longint data_cycle);
    int start;
    start = resets;
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data  <= header;
    header_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_data  <= data;
    data_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= idle_junk ? 16'($urandom) : 16'h0000;
    if (resets != start || !ring_rst_n) begin
      data_cycle = -1;
    end
  endtask

  // A packet for another node, expected back with one hop less
  task automatic pass_through(input logic [15:0] header, input logic [15:0] data, input int slack);
    packet_t expect_packet;
    longint  header_cycle;
    longint  data_cycle;
    expect_packet.header = header;
    expect_packet.data   = data;
    if (header[15] == 1'b0) begin
      expect_packet.header[13:10] = header[13:10] - 4'd1;
    end
    send_packet(header, data, header_cycle, data_cycle);
    if (data_cycle >= 0) begin
      expect_packet.cycle = header_cycle + FORWARD_DELAY;
      forwards.push_back(expect_packet);
      forward_limit.push_back(expect_packet.cycle + slack);
    end
  endtask

  // Packets for other nodes back to back, with no idle cycle between them
  task automatic pass_burst(input logic [15:0] header, input logic [15:0] data, input int count, input int slack);
    packet_t expect_packet;
    int      start;
    start = resets;
    expect_packet.header = header;
    expect_packet.data   = data;
    if (header[15] == 1'b0) begin
      expect_packet.header[13:10] = header[13:10] - 4'd1;
    end
    for (int packet_number = 0; packet_number < count; packet_number++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data  <= header;
      expect_packet.cycle = ring_cycle + FORWARD_DELAY;
      @(negedge ring_clk);
      ring_in_data <= data;
      if (resets == start && ring_rst_n) begin
        forwards.push_back(expect_packet);
        forward_limit.push_back(expect_packet.cycle + slack);
      end
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data  <= idle_junk ? 16'($urandom) : 16'h0000;
  endtask

  // One register access. done is 0 when a ring reset abandoned it.
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] value,
                        output bit done, output logic [1:0] status, output logic [15:0] data,
                        input bit forward_after = 1'b0, input logic [15:0] forward_header = '0,
                        input int forward_count = 1);
    logic [15:0] header;
    longint      header_cycle;
    longint      data_cycle;
    int          start;
    packet_t     packet;

    done   = 1'b0;
    status = '0;
    data   = '0;
    start  = resets;
    header = {write ? RING_WRITE_REQ : RING_READ_REQ, 4'd0, RING_OK, address};
    send_packet(header, write ? value : (idle_junk ? 16'($urandom) : 16'h0000), header_cycle, data_cycle);
    if (forward_after && resets == start) begin
      if (forward_count > 1) begin
        pass_burst(forward_header, ~forward_header, forward_count, 8);
      end else begin
        pass_through(forward_header, ~forward_header, 8);
      end
    end
    accesses++;

    for (int wait_cycles = 0; wait_cycles < TIMEOUT; wait_cycles++) begin
      if (resets != start) begin
        return;
      end
      if (arrived.size() > 0) begin
        packet = arrived.pop_front();
        if (packet.header[15:14] != header[15:14] + 2'd2 || packet.header[13:10] != 4'd0 ||
            packet.header[7:0] != address) begin
          fail("ring", $sformatf("ring packet %h %h is not the response to %h", packet.header, packet.data, header));
        end else if (!forward_after && packet.cycle > data_cycle + RESPONSE_LIMIT + 1) begin
          fail("ring", $sformatf("response to %h left %0d ring cycles after the data flit", header,
                                 packet.cycle - data_cycle));
        end
        status = packet.header[9:8];
        data   = packet.data;
        if (status != RING_OK && data != 16'h0000) begin
          fail("ring", $sformatf("response to %h with status %0d carries data %h", header, status, data));
        end
        done = 1'b1;
        while (forwards.size() > 0 && wait_cycles < TIMEOUT) begin
          @(negedge ring_clk);
          wait_cycles++;
        end
        return;
      end
      @(negedge ring_clk);
    end
    fail("ring", $sformatf("no response to ring access %h", header));
  endtask

  // ==========================================================================
  // Command queue
  // ==========================================================================

  function automatic int submit_access(bit write, logic [7:0] address, logic [15:0] value,
                                       bit forward_after = 1'b0, logic [15:0] forward_header = '0,
                                       int forward_count = 1);
    command_t command;
    command.pass           = 1'b0;
    command.write          = write;
    command.address        = address;
    command.value          = value;
    command.forward_after  = forward_after;
    command.forward_header = forward_header;
    command.forward_count  = forward_count;
    command.slack          = 0;
    commands.push_back(command);
    submitted++;
    return submitted - 1;
  endfunction

  function automatic int submit_pass(logic [15:0] header, logic [15:0] data, int slack);
    command_t command;
    command.pass           = 1'b1;
    command.write          = 1'b0;
    command.address        = '0;
    command.value          = data;
    command.forward_after  = 1'b0;
    command.forward_header = header;
    command.forward_count  = 0;
    command.slack          = slack;
    commands.push_back(command);
    submitted++;
    return submitted - 1;
  endfunction

  initial begin : agent
    command_t    command;
    bit          done;
    logic [1:0]  status;
    logic [15:0] data;
    forever begin
      @(negedge ring_clk);
      if (commands.size() > 0) begin
        command = commands.pop_front();
        if (command.pass) begin
          pass_through(command.forward_header, command.value, command.slack);
          done   = 1'b1;
          status = '0;
          data   = '0;
        end else begin
          access(command.write, command.address, command.value, done, status, data,
                 command.forward_after, command.forward_header, command.forward_count);
        end
        result_done[completed]   = done;
        result_status[completed] = status;
        result_data[completed]   = data;
        completed++;
      end
    end
  end

  function automatic bit quiet();
    return arrived.size() == 0 && forwards.size() == 0 && !header_seen;
  endfunction

endmodule
