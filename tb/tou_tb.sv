// ============================================================================
// tou_tb.sv : Chiredzi-TOU self-checking top-level testbench
// ============================================================================

module tou_tb;

  import tou_pkg::*;
  import tou_ref_model::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real RING_PERIOD_NS = 5.0;

  real    core_period_ns = 1.176;
  string  test_name      = "workload";
  longint cycle_limit    = 20000;

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en    = 1'b0;
  logic test_mode  = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  // The scheduler ends the run at the edge after this is set
  bit     stopping           = 1'b0;

  // Pin cycles of the last core reset, for the port checks
  bit     core_in_reset      = 1'b1;
  longint core_reset_cycle   = 0;
  longint core_release_cycle = -1;
  bit     link_expected      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts at an odd phase so that its edges walk across the core clock
  initial begin
    #1.37ns;
    forever begin
      #(RING_PERIOD_NS * 0.5ns);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design and partners
  // ==========================================================================

  logic         l2_link_req;
  logic         l2_link_ack;
  logic         l2_req_valid;
  logic [3:0]   l2_req_opcode;
  logic [7:0]   l2_req_txnid;
  logic [41:0]  l2_req_addr;
  logic         l2_req_crd;
  logic         l2_snp0_valid;
  logic [1:0]   l2_snp0_opcode;
  logic [7:0]   l2_snp0_txnid;
  logic [41:0]  l2_snp0_addr;
  logic         l2_snp0_crd;
  logic         l2_snp1_valid;
  logic [1:0]   l2_snp1_opcode;
  logic [7:0]   l2_snp1_txnid;
  logic [41:0]  l2_snp1_addr;
  logic         l2_snp1_crd;
  logic         l2_rsp0_snp_valid;
  logic [7:0]   l2_rsp0_snp_txnid;
  logic [1:0]   l2_rsp0_snp_resp;
  logic         l2_rsp0_ack_valid;
  logic [7:0]   l2_rsp0_ack_txnid;
  logic         l2_rsp0_crd;
  logic         l2_rsp1_snp_valid;
  logic [7:0]   l2_rsp1_snp_txnid;
  logic [1:0]   l2_rsp1_snp_resp;
  logic         l2_rsp1_ack_valid;
  logic [7:0]   l2_rsp1_ack_txnid;
  logic         l2_rsp1_crd;
  logic         l2_rdat_valid;
  logic [1:0]   l2_rdat_opcode;
  logic [7:0]   l2_rdat_txnid;
  logic [7:0]   l2_rdat_dbid;
  logic [1:0]   l2_rdat_resp;
  logic         l2_rdat_beat;
  logic [255:0] l2_rdat_data;
  logic         l2_rdat_crd;
  logic         l2_wdat_valid;
  logic [1:0]   l2_wdat_opcode;
  logic [7:0]   l2_wdat_txnid;
  logic [1:0]   l2_wdat_resp;
  logic         l2_wdat_beat;
  logic [255:0] l2_wdat_data;
  logic         l2_wdat_crd;
  logic         disp_valid;
  logic         disp_ready;
  logic [95:0]  disp_desc;
  logic         arr_out_valid;
  logic         arr_out_ready;
  logic [255:0] arr_out_data;
  logic [2:0]   arr_out_slot;
  logic [4:0]   arr_out_row;
  logic         arr_out_beat;
  logic         arr_out_squash;
  logic         arr_out_final;
  logic         arr_in_valid;
  logic         arr_in_ready;
  logic [255:0] arr_in_data;
  logic [2:0]   arr_in_slot;
  logic [4:0]   arr_in_row;
  logic         arr_in_beat;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  tou_top dut (.*);

  // Signals inside the design, which only the probe bench (tou_probe_tb)
  // drives, because this bench must also run on netlists
  bit           probes_connected;
  logic         probe_squash_valid;
  logic [2:0]   probe_squash_slot;
  logic [5:0]   probe_squash_row;
  logic         probe_cross_ack;

  tou_l2_model u_l2 (
    .clk               (core_clk),
    .l2_link_req       (l2_link_req),
    .l2_link_ack       (l2_link_ack),
    .l2_req_valid      (l2_req_valid),
    .l2_req_opcode     (l2_req_opcode),
    .l2_req_txnid      (l2_req_txnid),
    .l2_req_addr       (l2_req_addr),
    .l2_req_crd        (l2_req_crd),
    .l2_snp0_valid     (l2_snp0_valid),
    .l2_snp0_opcode    (l2_snp0_opcode),
    .l2_snp0_txnid     (l2_snp0_txnid),
    .l2_snp0_addr      (l2_snp0_addr),
    .l2_snp0_crd       (l2_snp0_crd),
    .l2_snp1_valid     (l2_snp1_valid),
    .l2_snp1_opcode    (l2_snp1_opcode),
    .l2_snp1_txnid     (l2_snp1_txnid),
    .l2_snp1_addr      (l2_snp1_addr),
    .l2_snp1_crd       (l2_snp1_crd),
    .l2_rsp0_snp_valid (l2_rsp0_snp_valid),
    .l2_rsp0_snp_txnid (l2_rsp0_snp_txnid),
    .l2_rsp0_snp_resp  (l2_rsp0_snp_resp),
    .l2_rsp0_ack_valid (l2_rsp0_ack_valid),
    .l2_rsp0_ack_txnid (l2_rsp0_ack_txnid),
    .l2_rsp0_crd       (l2_rsp0_crd),
    .l2_rsp1_snp_valid (l2_rsp1_snp_valid),
    .l2_rsp1_snp_txnid (l2_rsp1_snp_txnid),
    .l2_rsp1_snp_resp  (l2_rsp1_snp_resp),
    .l2_rsp1_ack_valid (l2_rsp1_ack_valid),
    .l2_rsp1_ack_txnid (l2_rsp1_ack_txnid),
    .l2_rsp1_crd       (l2_rsp1_crd),
    .l2_rdat_valid     (l2_rdat_valid),
    .l2_rdat_opcode    (l2_rdat_opcode),
    .l2_rdat_txnid     (l2_rdat_txnid),
    .l2_rdat_dbid      (l2_rdat_dbid),
    .l2_rdat_resp      (l2_rdat_resp),
    .l2_rdat_beat      (l2_rdat_beat),
    .l2_rdat_data      (l2_rdat_data),
    .l2_rdat_crd       (l2_rdat_crd),
    .l2_wdat_valid     (l2_wdat_valid),
    .l2_wdat_opcode    (l2_wdat_opcode),
    .l2_wdat_txnid     (l2_wdat_txnid),
    .l2_wdat_resp      (l2_wdat_resp),
    .l2_wdat_beat      (l2_wdat_beat),
    .l2_wdat_data      (l2_wdat_data),
    .l2_wdat_crd       (l2_wdat_crd)
  );

  tou_dispatch_model u_dispatch (
    .clk        (core_clk),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_desc  (disp_desc)
  );

  tou_array_model u_array (
    .clk            (core_clk),
    .arr_out_valid  (arr_out_valid),
    .arr_out_ready  (arr_out_ready),
    .arr_out_data   (arr_out_data),
    .arr_out_slot   (arr_out_slot),
    .arr_out_row    (arr_out_row),
    .arr_out_beat   (arr_out_beat),
    .arr_out_squash (arr_out_squash),
    .arr_out_final  (arr_out_final),
    .arr_in_valid   (arr_in_valid),
    .arr_in_ready   (arr_in_ready),
    .arr_in_data    (arr_in_data),
    .arr_in_slot    (arr_in_slot),
    .arr_in_row     (arr_in_row),
    .arr_in_beat    (arr_in_beat)
  );

  tou_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Cycle scheduler
  // ==========================================================================

  // One process steps the partners in a fixed order, so that a store tile's
  // last write is booked before a descriptor that reuses its slot.
  always @(posedge core_clk) begin
    cycle++;
    u_l2.step();
    u_dispatch.link_up = u_l2.link_up || (cycle - 1 <= core_reset_cycle + 4);
    u_dispatch.step();
    u_array.step();
    check_ports();
    watch_squashes();
    if (cycle > cycle_limit) begin
      fail("bench", $sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      stopping = 1'b1;
    end
    if (stopping) begin
      finish_run();
    end
  end

  // Ports that must be quiet from 4 cycles after a core reset until the link is up
  function automatic void check_ports();
    bit     busy;
    longint link_start;
    if (!u_l2.active) begin
      return;
    end
    busy = l2_link_req | l2_req_valid | l2_snp0_crd | l2_snp1_crd | l2_rsp0_snp_valid | l2_rsp0_ack_valid |
           l2_rsp1_snp_valid | l2_rsp1_ack_valid | l2_rdat_crd | l2_wdat_valid | disp_ready | arr_out_valid |
           arr_in_ready;
    if (core_in_reset && cycle - 1 >= core_reset_cycle + 4 && busy) begin
      fail("reset", "an output of the core domain is active 4 cycles into a core reset");
    end
    if (!core_in_reset && link_expected && !u_l2.link_up && (disp_ready | arr_out_valid)) begin
      fail("reset", $sformatf("port open before the link came up (disp_ready %0d, arr_out_valid %0d)",
                              disp_ready, arr_out_valid));
    end
    // The unit may raise l2_link_req only after l2_link_ack has fallen, so a
    // slow L2 starts the limit late
    link_start = (u_l2.ack_fall_cycle > core_release_cycle) ? u_l2.ack_fall_cycle : core_release_cycle;
    if (!core_in_reset && link_expected && !l2_link_req && !u_l2.link_up && !u_l2.ack_now &&
        cycle - 1 == link_start + 160) begin
      fail("reset", "l2_link_req did not rise within 160 cycles of the core reset release");
    end
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  bit          expect_sticky  = 1'b0;
  bit          expect_pause   = 1'b0;
  int          expect_droops  = 0;
  int          ecc_corr_min   = 0;
  int          ecc_uncorr_min = 0;
  bit          ecc_free       = 1'b0;
  int          end_limit      = 2000;
  int          expect_reads   = -1;
  int          expect_upgrades = -1;
  bit          print_tiles    = 1'b0;

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic stop_run();
    stopping = 1'b1;
    forever begin
      cycles(1);
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_ring_idle();
    while (u_ring.completed < u_ring.submitted) begin
      ring_cycles(1);
    end
  endtask

  function automatic void finish_run();
    $display("INFO run %s: %0d cycles, %0d tiles, %0d snoops sent, %0d answered with data, %0d redeliveries",
             test_name, cycle, tile_count, u_l2.snoops_sent, u_l2.data_answers,
             u_array.redeliveries + u_array.stride0_redeliveries);
    $display("INFO l2: %0d ReadShared, %0d CleanUnique, %0d MakeUnique, %0d WriteBackFull, %0d CompAck, %0d CopyBackWrData UD and %0d I, %0d reserved flits",
             u_l2.count_readshared, u_l2.count_cleanunique, u_l2.count_makeunique, u_l2.count_writeback,
             u_l2.count_compack, u_l2.count_copyback_ud, u_l2.count_copyback_i, u_l2.count_reserved);
    $display("INFO ring: %0d accesses, %0d packets passed through", u_ring.accesses, u_ring.forwarded);
    if (u_l2.late_refetches > 0) begin
      $display("INFO %0d ReadShared for lines of tiles that had gone final after a core store", u_l2.late_refetches);
    end
    if (print_tiles) begin
      $display("INFO partners: %0d rdat flits, %0d cycles without an rdat credit, %0d beats in, %0d out, %0d arr_in stalls",
               u_l2.rdat_sent, u_l2.rdat_starved, u_array.beats_in, u_array.beats_out, u_array.in_stalls);
      $display("FIGURE tile_cycles %0.2f", tile_cycles());
    end
    if (u_l2.snoops_sent > 0) begin
      if (u_l2.clean_snoops == 0) begin
        fail("bench", "snoops were sent but none without contention");
      end
      $display("FIGURE snoop_cycles %0d", u_l2.clean_latency_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic line_t region(int number);
    return line_t'(number) * 42'h0000_0100_0040 + line_t'(number * 37);
  endfunction

  // A base whose row r of stride 513 folds to one bank and one set
  function automatic line_t same_set_base(int number);
    return line_t'(number) << 18;
  endfunction

  function automatic void push_tile(bit store, line_t base, int stride);
    u_dispatch.push(store, base, 20'(stride));
  endfunction

  function automatic void add_tile_lines(line_t base, int stride);
    for (int row = 0; row < ROWS; row++) begin
      u_l2.auto_lines.push_back(row_line(base, 20'(stride), row));
    end
  endfunction

  // 256 lines of region 93 that bank 0 misses, for the L2's snoop stream,
  // and the first bank 0 line of region 94 that leaves room for a tile's
  // rows in its set
  function automatic line_t bank0_snoop_lines();
    line_t base;
    for (int offset = 0; u_l2.auto_lines.size() < 256; offset++) begin
      if (bank_of(region(93) + line_t'(offset)) == 2'd0) begin
        u_l2.auto_lines.push_back(region(93) + line_t'(offset));
      end
    end
    base = region(94);
    while (bank_of(base) != 2'd0 || base[8:0] > 9'd380) begin
      base++;
    end
    return base;
  endfunction

  function automatic void report_stuck();
    int delivered;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status != TILE_ACTIVE) begin
        continue;
      end
      delivered = 0;
      for (int row = 0; row < ROWS; row++) begin
        delivered += (u_array.row_state[tile][row] == 2) ? 1 : 0;
      end
      $display("INFO stuck tile %0d %s slot %0d base %h stride %0d: requested %h, delivered %0d, beats in %h/%h, rows to write %0d",
               tile, tiles[tile].store ? "store" : "load", tiles[tile].slot, tiles[tile].base, $signed(tiles[tile].stride),
               tiles[tile].requested, delivered, tiles[tile].beat0_in, tiles[tile].beat1_in, tiles[tile].rows_left);
    end
    u_l2.report_open();
  endfunction

  function automatic bit work_left();
    return u_dispatch.queue.size() != 0 || active_tiles() != 0 || !u_l2.idle() || !u_array.idle();
  endfunction

  // One cycle of a wait that has lasted waited cycles and may last limit
  task automatic wait_cycle(int waited, int limit, string what);
    cycles(1);
    if (waited >= limit) begin
      fail("bench", what);
      report_stuck();
      stop_run();
    end
  endtask

  task automatic wait_done(int limit, string what);
    for (int waited = 0; work_left(); waited++) begin
      wait_cycle(waited, limit, $sformatf("%s: %0d tiles and %0d descriptors left after %0d cycles", what,
                                          active_tiles(), u_dispatch.queue.size(), limit));
    end
  endtask

  task automatic wait_link(int limit);
    for (int waited = 0; !u_l2.link_up; waited++) begin
      wait_cycle(waited, limit, "link did not come up");
    end
  endtask

  task automatic wait_snoops(int limit);
    for (int waited = 0; u_l2.snoops_out != 0 || u_l2.commands.size() != 0; waited++) begin
      wait_cycle(waited, limit, "snoops not answered in time");
    end
  endtask

  // Both resets, then the models, with the L2 left silent if asked
  task automatic power_up(input bit l2_active);
    core_rst_n       = 1'b0;
    ring_rst_n       = 1'b0;
    core_in_reset    = 1'b1;
    core_reset_cycle = 0;
    cycles(6);
    u_l2.active       = l2_active;
    u_array.active    = 1'b1;
    u_dispatch.active = 1'b1;
    u_ring.active     = 1'b1;
    cycles(10);
    ring_rst_n = 1'b1;
    cycles(3);
    core_in_reset      = 1'b0;
    core_rst_n         = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic start_up();
    power_up(1'b1);
    link_expected = 1'b1;
    wait_link(400);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                             output bit done, output logic [1:0] status, output logic [15:0] data,
                             input bit forward_after = 1'b0, input logic [15:0] forward_header = '0,
                             input int forward_count = 1);
    int ticket;
    ticket = u_ring.submit_access(write, address, value, forward_after, forward_header, forward_count);
    while (u_ring.completed <= ticket) begin
      ring_cycles(1);
    end
    done   = u_ring.result_done[ticket];
    status = u_ring.result_status[ticket];
    data   = u_ring.result_data[ticket];
  endtask

  task automatic pass_through(input logic [15:0] header, input logic [15:0] data);
    int ticket;
    ticket = u_ring.submit_pass(header, data, 0);
    while (u_ring.completed <= ticket) begin
      ring_cycles(1);
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value, output logic [1:0] status);
    bit done;
    ring_access(1'b0, address, 16'h0000, done, status, value);
    if (!done) begin
      fail("ring", $sformatf("read of register %h abandoned", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected,
                                 input logic [1:0] expected_status = RING_OK);
    logic [15:0] value;
    logic [1:0]  status;
    read_register(address, value, status);
    if (status != expected_status || (status == RING_OK && value != expected)) begin
      fail("ring", $sformatf("register %h reads %h with status %0d, expected %h with status %0d",
                             address, value, status, expected, expected_status));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value,
                                input logic [1:0] expected_status = RING_OK);
    bit          done;
    logic [1:0]  status;
    logic [15:0] data;
    ring_access(1'b1, address, value, done, status, data);
    if (!done) begin
      fail("ring", $sformatf("write of register %h abandoned", address));
    end else if (status != expected_status) begin
      fail("ring", $sformatf("write of register %h answered status %0d, expected %0d", address, status, expected_status));
    end else if (status == RING_OK && data != value) begin
      fail("ring", $sformatf("write response of register %h carries %h, not the written %h", address, data, value));
    end
  endtask

  task automatic expect_range(input logic [7:0] address, input int low, input int high, input string name);
    logic [15:0] value;
    logic [1:0]  status;
    read_register(address, value, status);
    if (status != RING_OK || int'(value) < low || int'(value) > high) begin
      fail("ring", $sformatf("%s reads %0d (status %0d), expected %0d to %0d", name, value, status, low, high));
    end
  endtask

  task automatic check_registers();
    logic [15:0] value;
    logic [1:0]  status;

    expect_register(REG_ID, NODE_ID);
    expect_register(REG_TEMP, {8'h00, tou_sensor_env::temp});
    expect_register(REG_STATUS, {8'h00, 4'h0, expect_sticky, 1'b0, 1'b1, 1'b1});
    expect_register(REG_CONTROL, {15'h0000, expect_pause});
    expect_register(REG_TILES, 16'(epoch_done));
    expect_register(REG_SNOOPS, 16'(u_l2.epoch_answered));
    expect_range(REG_SQUASHES, u_array.redeliveries, u_l2.squash_bound, "SQUASHES");
    expect_range(REG_ECC_CORR, ecc_corr_min, ecc_free ? 65535 : ecc_corr_min, "ECC_CORR");
    expect_range(REG_ECC_UNCORR, ecc_uncorr_min, ecc_free ? 65535 : ecc_uncorr_min, "ECC_UNCORR");
    expect_register(REG_DROOPS, 16'(expect_droops));

    // Unknown and read-only addresses
    expect_register(8'h02, 16'h0000, RING_NO_REG);
    expect_register(8'h18, 16'h0000, RING_NO_REG);
    expect_register(8'hFF, 16'h0000, RING_NO_REG);
    write_register(REG_ID, 16'h1234, RING_NO_REG);
    write_register(REG_TILES, 16'h00FF, RING_NO_REG);
    write_register(8'h40, 16'h0001, RING_NO_REG);
    expect_register(REG_ID, NODE_ID);
    read_register(REG_TILES, value, status);
    if (value != 16'(epoch_done)) begin
      fail("ring", "a write to TILES changed it");
    end
  endtask

  task automatic end_of_run(int limit);
    wait_done(limit, "end of run");
    cycles(40);
    u_l2.check_end();
    if (expect_reads >= 0 && u_l2.count_readshared != expect_reads) begin
      fail("l2", $sformatf("%0d ReadShared requests, expected %0d", u_l2.count_readshared, expect_reads));
    end
    if (expect_upgrades >= 0 &&
        (u_l2.count_cleanunique + u_l2.count_makeunique != expect_upgrades || u_l2.count_writeback != expect_upgrades)) begin
      fail("l2", $sformatf("%0d upgrades and %0d WriteBackFull requests, expected %0d of each",
                           u_l2.count_cleanunique + u_l2.count_makeunique, u_l2.count_writeback, expect_upgrades));
    end
    check_registers();
    check_end();
    if (!u_ring.quiet()) begin
      fail("ring", "ring packets left unclaimed at the end of the run");
    end
    stop_run();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Loads and stores at strides 1 and 4 in their own regions, partners never
  // stall, and no snoops, so the figure is the tile rate alone.
  task automatic run_workload();
    int    count;
    bit    store;
    int    stride;
    count = 36;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    u_array.shuffle  = 1'b0;
    start_up();
    for (int tile = 0; tile < count; tile++) begin
      store  = (tile % 3) == 1;
      stride = ((tile % 4) == 3) ? 4 : 1;
      push_tile(store, region(tile + 1), stride);
    end
    print_tiles = 1'b1;
    end_limit = count * 200;
    wait_done(end_limit, "workload");
    if (tile_cycles() > 64.0) begin
      fail("bench", $sformatf("workload tiles took %0.2f cycles each, more than 64", tile_cycles()));
    end
  endtask

  // ==========================================================================
  // Run: strides
  // ==========================================================================

  task automatic run_strides();
    int    loads [$];
    int    stores [$];
    int    reads;
    int    upgrades;
    line_t wrap_base;
    longint stores_start;

    u_l2.latency_min = 3;
    u_l2.latency_max = 12;
    start_up();
    u_l2.push_snoop(region(95), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    loads  = '{0, 1, 4, 64, 128, 512, 513, -1, -64};
    stores = '{0, 1, 64, 513, 512};
    reads    = 0;
    upgrades = 0;
    foreach (loads[index]) begin
      push_tile(1'b0, (loads[index] == 513) ? same_set_base(index + 3) : region(index + 1), loads[index]);
      reads += (loads[index] == 0) ? 1 : ROWS;
    end
    wrap_base = '1;
    wrap_base = wrap_base - line_t'(12);
    push_tile(1'b0, wrap_base, 1);
    reads += ROWS;
    foreach (stores[index]) begin
      push_tile(1'b1, (stores[index] == 513) ? same_set_base(index + 40) : region(index + 20), stores[index]);
      upgrades += (stores[index] == 0) ? 1 : ROWS;
    end
    wait_done(20000, "strides");

    // Store tiles back to back
    stores_start = cycle;
    for (int tile = 0; tile < 6; tile++) begin
      push_tile(1'b1, region(tile + 30), 1);
      upgrades += ROWS;
    end
    wait_done(4000, "store stream");
    $display("INFO store tiles back to back: %0.1f cycles per tile", real'(cycle - stores_start) / 6.0);

    // A full set in each bank, held live and snooped line by line
    for (int bank = 0; bank < 4; bank++) begin
      full_set_snoops(same_set_base(64 + bank));
      reads += ROWS + 3;
    end

    // Write-backs held in one bank, then a stride-0 store in that bank
    stride0_behind_writebacks();
    upgrades += ROWS + 1;

    expect_reads    = reads;
    expect_upgrades = upgrades;
    end_limit = 2000;
  endtask

  // Every row of a load tile takes one set of one bank, both ways and 30
  // overflow entries. While the array holds the tile, each line must answer
  // SnpShared with SnpResp_SC, and three core stores squash rows that are
  // then fetched again.
  task automatic full_set_snoops(line_t base);
    int tile;
    tile = tile_count;
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 513);
    for (int waited = 0; tile >= tile_count || tiles[tile].requested != '1 || !u_l2.idle(); waited++) begin
      wait_cycle(waited, 1500, $sformatf("full set at %h not fetched", base));
    end
    for (int row = 0; row < ROWS; row++) begin
      u_l2.push_snoop(row_line(base, 20'd513, row), CORE_READ, row % 2, 1'b0);
    end
    wait_snoops(600);
    u_l2.push_snoop(row_line(base, 20'd513, 1), CORE_STORE, -1, 1'b0);
    u_l2.push_snoop(row_line(base, 20'd513, 17), CORE_FLUSH, -1, 1'b0);
    u_l2.push_snoop(row_line(base, 20'd513, 30), CORE_STORE, -1, 1'b0);
    wait_snoops(200);
    cycles(60);
    u_array.hold_ready = 1'b0;
    wait_done(1500, "full set");
  endtask

  // Rows 0 to 14 of a same-set store tile keep their request table entries
  // while their CompDBIDResp is held, so the stride-0 store row behind them
  // takes an entry beyond the first fifteen. Its write-back must carry row 31.
  task automatic stride0_behind_writebacks();
    line_t base;
    int    tile;
    base = same_set_base(59);
    u_array.shuffle = 1'b0;
    for (int row = 0; row < 15; row++) begin
      u_l2.hold_writeback[row_line(base, 20'd513, row)] = 1'b1;
    end
    tile = tile_count;
    push_tile(1'b1, base, 513);
    for (int waited = 0; tile >= tile_count || tiles[tile].rows_left > 15; waited++) begin
      wait_cycle(waited, 1500, "store rows 15 to 31 not written back");
    end
    tile = tile_count;
    push_tile(1'b1, same_set_base(63), 0);
    for (int waited = 0; tile >= tile_count || tiles[tile].status == TILE_ACTIVE; waited++) begin
      wait_cycle(waited, 1000, "stride-0 store behind held write-backs did not complete");
    end
    u_l2.hold_writeback.delete();
    u_array.shuffle = 1'b1;
    wait_done(1000, "held write-backs");
  endtask

  // ==========================================================================
  // Run: same_set
  // ==========================================================================

  // Lines base + k * 513 with base[17:0] zero fold to one bank and one set
  function automatic line_t set_line(int number);
    return same_set_base(21) + line_t'(number) * line_t'(513);
  endfunction

  task automatic snoop_burst(int gap, int count, int first_line, int span, int store_percent);
    for (int index = 0; index < count; index++) begin
      u_l2.push_snoop(set_line(first_line + (index * 7) % span),
                      ($urandom_range(99) < store_percent) ? CORE_STORE : CORE_READ, -1, 1'b0);
      cycles(gap);
    end
  endtask

  task automatic run_same_set();
    int fill;
    u_l2.latency_min = 2;
    u_l2.latency_max = 6;
    start_up();

    // A clean answer first, for the latency figure
    u_l2.push_snoop(set_line(200), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    push_tile(1'b0, set_line(0), 513);
    wait_done(2000, "first same-set tile");

    for (int gap = 1; gap <= 3; gap++) begin
      u_array.hold_ready = 1'b1;
      push_tile(1'b0, set_line(32 * gap), 513);
      cycles(2);
      snoop_burst(gap, 24, 0, 32, 50);
      snoop_burst(gap, 24, 32 * gap, 32, 60);
      cycles(40);
      u_array.hold_ready = 1'b0;
      wait_done(3000, "same-set tile with snoops");
    end

    // Rows one cycle apart on one set, fastest completions (C7, C8)
    u_l2.latency_min = 0;
    u_l2.latency_max = 0;
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, set_line(300), 513);
    cycles(150);
    for (int row = 0; row < ROWS; row++) begin
      u_l2.push_snoop(set_line(300 + row), CORE_STORE, -1, 1'b0);
    end
    wait_snoops(600);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "rows one cycle apart on one set");

    // A new line one row ahead of a line held SC with a dead dependent, so that
    // the first row's victim may be the way that the second row finds (C9).
    // The fill tile leaves its last rows in the ways, and the two rounds aim
    // at its rows 30 and 31.
    for (int round = 0; round < 2; round++) begin
      fill = 350 + 50 * round;
      push_tile(1'b0, set_line(fill), 513);
      wait_done(2000, "fill tile");
      u_array.hold_ready = 1'b1;
      push_tile(1'b0, set_line(fill + 40), -(10 - round) * 513);
      cycles(150);
      u_l2.push_snoop(set_line(fill + 40), CORE_STORE, -1, 1'b0);
      u_l2.push_snoop(set_line(fill + 30 + round), CORE_FLUSH, -1, 1'b0);
      wait_snoops(200);
      u_array.hold_ready = 1'b0;
      wait_done(2000, "new line ahead of a line held SC");
    end
    u_l2.latency_min = 2;
    u_l2.latency_max = 6;

    // Two snoops in one cycle, and a store and a load on the set behind each other
    u_array.hold_ready = 1'b1;
    push_tile(1'b1, set_line(0), 513);
    push_tile(1'b0, set_line(0), 513);
    for (int index = 0; index < 16; index++) begin
      u_l2.push_snoop(set_line(40 + index), CORE_READ, 0, 1'b0);
      u_l2.push_snoop(set_line(72 + index), CORE_STORE, 1, 1'b0);
      cycles(1 + index % 3);
    end
    cycles(60);
    u_array.hold_ready = 1'b0;
    end_limit = 4000;
  endtask

  // ==========================================================================
  // Run: snoop_data
  // ==========================================================================

  // Every snoop that the L2 sent to a line in UD or WB is answered with data
  function automatic void check_data_answers(int answered, int expected, string state);
    int count;
    count = u_l2.data_answers - answered;
    if (count != u_l2.data_expected - expected || count == 0) begin
      fail("bench", $sformatf("%0d snoops answered with data, but %0d met a line in %s", count,
                              u_l2.data_expected - expected, state));
    end
  endfunction

  task automatic run_snoop_data();
    line_t base;
    int    tile;
    int    answered;
    int    expected;
    int    burst;
    int    kinds [3];
    kinds = '{CORE_STORE, CORE_READ, CORE_FLUSH};
    u_l2.latency_min = 3;
    u_l2.latency_max = 6;
    start_up();

    // Misses and lines in SC
    for (int index = 0; index < 4; index++) begin
      u_l2.push_snoop(region(60) + line_t'(index), CORE_READ, index % 2, 1'b1);
    end
    push_tile(1'b0, region(1), 1);
    wait_done(1000, "load tile");
    for (int index = 0; index < 6; index++) begin
      u_l2.push_snoop(region(1) + line_t'(index), (index < 3) ? CORE_READ : CORE_STORE, index % 2, 1'b1);
    end
    wait_snoops(400);

    // UD: the write-backs wait for request credits while snoops take the lines
    u_l2.hold_req_credit = 1'b1;
    base = region(2);
    for (int row = 0; row < ROWS; row++) begin
      u_l2.on_ack[base + line_t'(row)] = kinds[row % 3];
    end
    answered = u_l2.data_answers;
    expected = u_l2.data_expected;
    push_tile(1'b1, base, 1);
    cycles(400);
    u_l2.hold_req_credit = 1'b0;
    wait_done(3000, "store tile with snoops in UD");
    check_data_answers(answered, expected, "UD");

    // WB: the CompDBIDResp waits while snoops take the lines
    base = region(3);
    for (int row = 0; row < ROWS; row++) begin
      u_l2.hold_writeback[base + line_t'(row)] = 1'b1;
      if (row % 4 == 1) begin
        u_l2.on_writeback[base + line_t'(row)] = kinds[row % 3];
      end
    end
    answered = u_l2.data_answers;
    expected = u_l2.data_expected;
    push_tile(1'b1, base, 1);
    cycles(500);

    // The other rows in WB are snooped in a burst on both channels, so the
    // answers of all four banks meet in the merge toward the row buffer
    burst = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (row % 4 != 1 && u_l2.in_writeback(base + line_t'(row))) begin
        u_l2.push_snoop(base + line_t'(row), kinds[row % 3], -1, 1'b0);
        burst++;
      end
    end
    wait_snoops(400);
    u_l2.hold_writeback.delete();
    wait_done(3000, "store tile with snoops in WB");
    check_data_answers(answered, expected, "WB");
    if (u_l2.data_answers - answered != 8 + burst || burst < 20) begin
      fail("bench", $sformatf("%0d snoops met a line in WB, expected 8 and a burst of %0d", u_l2.data_answers - answered,
                              burst));
    end

    // A full request table in WB, with the tile in slot 3
    full_table_snoops(region(8));

    // One beat of each store row held back: the snoops miss, because no
    // upgrade may leave before both beats, and once the beats are in, the
    // snoop data carries the array's row (C1)
    base = region(6);
    tile = tile_count;
    for (int row = 0; row < 8; row++) begin
      u_array.hold_beat[(tile * ROWS + row) * 2 + row % 2] = 1'b1;
    end
    push_tile(1'b1, base, 1);
    cycles(150);
    for (int row = 0; row < 8; row++) begin
      u_l2.push_snoop(base + line_t'(row), kinds[row % 3], -1, 1'b0);
    end
    wait_snoops(300);
    for (int row = 0; row < 8; row++) begin
      u_l2.on_ack[base + line_t'(row)]         = kinds[(row + 1) % 3];
      u_l2.hold_writeback[base + line_t'(row)] = 1'b1;
    end
    answered = u_l2.data_answers;
    u_array.hold_beat.delete();
    for (int waited = 0; waited < 600 && u_l2.data_answers - answered < 8; waited++) begin
      cycles(1);
    end
    u_l2.hold_writeback.delete();
    wait_done(2000, "store rows with a late beat");
    if (u_l2.data_answers - answered != 8) begin
      fail("bench", $sformatf("%0d snoops on store rows with a late beat got data, expected 8",
                              u_l2.data_answers - answered));
    end

    // RD and UP: snoops meet the unit's own requests
    base = region(4);
    for (int row = 0; row < 8; row++) begin
      u_l2.line_latency[base + line_t'(row)] = 30;
      u_l2.on_request[base + line_t'(row)]   = kinds[row % 3];
    end
    push_tile(1'b0, base, 1);
    for (int row = 0; row < 6; row++) begin
      u_l2.line_latency[region(1) + line_t'(row + 8)] = 30;
      u_l2.on_request[region(1) + line_t'(row + 8)]   = CORE_STORE;
    end
    push_tile(1'b1, region(1), 1);
    wait_done(3000, "snoops on RD and UP");

    // After the CompDBIDResp: write data credits withheld, so the lines stay there
    u_l2.hold_wdat_credit = 1'b1;
    base = region(5);
    push_tile(1'b1, base, 1);
    cycles(300);
    for (int row = 0; row < ROWS; row++) begin
      if (u_l2.in_write_data(base + line_t'(row))) begin
        u_l2.push_snoop(base + line_t'(row), (row % 2) ? CORE_STORE : CORE_READ, -1, 1'b0);
      end
    end
    wait_snoops(400);
    u_l2.hold_wdat_credit = 1'b0;
    wait_done(2000, "snoops after the CompDBIDResp");

    queued_upgrades_snooped(region(12), 1);
    queued_upgrades_snooped(region(13), 0);
    snoops_ahead_of_rows();
    snoop_order_case();
    end_limit = 3000;
  endtask

  // A stride-0 store row holds its line in UD, and a SnpShared takes the
  // line while a stride-0 load of a younger tile follows it into the bank.
  // The load row must wait for the store tile and then take the way that
  // the store row left, so a second SnpShared while the load is live finds
  // the line SC. Delays of 1 to 5 cycles between the tile and the snoop
  // put the load row from four or more down to one cycle behind the snoop
  // in the bank pipeline, where it meets the snoop's table writes in the
  // tables and in their bypasses.
  //
  // The store's Comp comes late, and meanwhile three load rows of its bank
  // fill the top's request queue of that bank, which has no L2 credit left,
  // so the WriteBackFull cannot leave the bank when the line reaches UD.
  // The L2 passes five credits after each snoop, one of them for the next
  // store.
  // Stores of one line each, from region first_region on, until the unit
  // holds one request credit
  task automatic spend_credits(input int first_region, input bit hold_write, output int drains);
    int waited;
    waited = 0;
    while (!u_l2.credits_settled() && waited < 100) begin
      cycles(1);
      waited++;
    end
    u_l2.hold_req_credit = 1'b1;
    if (hold_write) begin
      u_l2.hold_wdat_credit = 1'b1;
    end
    cycles(4);
    drains = (u_l2.request_credits_held() - 1) / 2;
    for (int tile = 0; tile < drains; tile++) begin
      push_tile(1'b1, region(first_region + tile), 0);
    end
    wait_done(1500, "stores spending credits");
  endtask

  // In the case of snoops ahead of rows, with bank at 0 or more, the lines
  // are the first from each region that fold to that bank. With holder
  // set, a load of another line of the set is held live at the array while
  // the store row takes its way, so the store row takes way 1, and that
  // load completes before the load row comes. The line in way 0 must then
  // still answer SnpShared with SnpResp_SC, because the load row takes the
  // store row's way.
  localparam line_t SAME_SET_TAG = 42'h000_0004_0200;

  task automatic snoops_ahead_of_rows(int first_region = 70, int bank = -1, bit holder = 1'b0);
    line_t line;
    line_t other;
    line_t held;
    int    drains;
    int    store_tile;
    int    holder_tile;
    int    tile;
    int    writebacks;

    // Stride-0 stores spend the request credits down to one
    spend_credits(41, 1'b0, drains);
    writebacks = u_l2.count_writeback;

    for (int delay = 1; delay <= 5; delay++) begin
      line = region(first_region + delay);
      while (bank >= 0 && bank_of(line) != 2'(bank)) begin
        line++;
      end

      // Line of the same set in way 0, fetched with a credit of its own
      held = line ^ SAME_SET_TAG;
      if (holder) begin
        u_array.hold_ready = 1'b1;
        u_l2.req_credit_passes += 1;
        holder_tile = tile_count;
        push_tile(1'b0, held, 0);
        wait_requested(holder_tile, 600, $sformatf("line %h in the set of line %h", held, line));
      end

      // Store row in UD, its WriteBackFull held in the bank
      store_tile = tile_count;
      u_l2.line_latency[line] = 30;
      push_tile(1'b1, line, 0);
      for (int waited = 0; store_tile >= tile_count || tiles[store_tile].requested == '0; waited++) begin
        wait_cycle(waited, 600, $sformatf("store row of line %h was not requested", line));
      end
      other = line;
      for (int count = 0; count < 3; count++) begin
        other += 4;
        while (bank_of(other) != bank_of(line)) begin
          other += 4;
        end
        push_tile(1'b0, other, 0);
      end
      for (int waited = 0; !u_l2.in_unique_dirty(line); waited++) begin
        wait_cycle(waited, 600, $sformatf("store row of line %h did not reach UD", line));
      end
      if (holder) begin
        u_array.hold_ready = 1'b0;
        for (int waited = 0; tiles[holder_tile].status == TILE_ACTIVE; waited++) begin
          wait_cycle(waited, 600, $sformatf("load of line %h did not complete", held));
        end
      end

      // Load row behind the snoop. It is always pushed in an odd cycle, so
      // that each delay gives the same distance in the bank on every run.
      // After a holder the descriptor may wait a cycle for its turn, so the
      // delay then counts from its acceptance.
      u_array.hold_ready = 1'b1;
      cycles(1 + int'(cycle % 2));
      tile = tile_count;
      push_tile(1'b0, line, 0);
      for (int waited = 0; holder && tile >= tile_count; waited++) begin
        wait_cycle(waited, 100, $sformatf("load of line %h not accepted", line));
      end
      cycles(holder ? delay - 1 : delay);
      u_l2.push_snoop(line, CORE_READ, -1, 1'b0);
      wait_snoops(200);
      u_l2.req_credit_passes = 5;
      wait_requested(tile, 1000, $sformatf("load row %0d cycles behind a snoop on line %h", delay, line));
      u_l2.push_snoop(line, CORE_READ, -1, 1'b0);
      wait_snoops(200);
      u_array.hold_ready = 1'b0;
      wait_done(1000, "load row behind a snoop");
      if (holder) begin
        u_l2.push_snoop(held, CORE_READ, -1, 1'b0);
        wait_snoops(200);
        if (!u_l2.held_shared(held)) begin
          fail("l2", $sformatf("SnpShared on line %h, held SC in the set of line %h, answered SnpResp_I after a load row %0d cycles behind a snoop on line %h",
                               held, line, delay, line));
        end
      end
    end
    u_l2.hold_req_credit = 1'b0;
    if (u_l2.count_writeback != writebacks) begin
      fail("bench", $sformatf("%0d WriteBackFull left, so some snoops did not meet their store row in UD",
                              u_l2.count_writeback - writebacks));
    end
  endtask

  // A store tile at stride 4 puts every row in one bank, as long as the
  // base leaves room for 124 lines before the next multiple of 512. With
  // every CompDBIDResp held, its rows take all 32 request table entries of
  // that bank in WB, and each snoop must find its own row's entry and data.
  task automatic full_table_snoops(line_t base);
    int answered;
    int expected;
    int waited;
    int kinds [3];
    kinds = '{CORE_STORE, CORE_READ, CORE_FLUSH};
    for (int row = 0; row < ROWS; row++) begin
      u_l2.hold_writeback[row_line(base, 20'd4, row)] = 1'b1;
    end
    answered = u_l2.data_answers;
    expected = u_l2.data_expected;
    push_tile(1'b1, base, 4);
    waited = 0;
    for (int row = 0; row < ROWS; row++) begin
      while (!u_l2.in_writeback(row_line(base, 20'd4, row))) begin
        wait_cycle(waited, 1500, $sformatf("store row %0d of a stride-4 tile did not reach WB", row));
        waited++;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      u_l2.push_snoop(row_line(base, 20'd4, row), kinds[row % 3], -1, 1'b0);
    end
    wait_snoops(800);
    u_l2.hold_writeback.delete();
    wait_done(2000, "store tile filling a request table");
    check_data_answers(answered, expected, "WB");
    if (u_l2.data_answers - answered != ROWS) begin
      fail("bench", $sformatf("%0d of %0d snoops on a full request table got data", u_l2.data_answers - answered, ROWS));
    end
  endtask

  // Store rows at stride 4 on lines that their bank holds SC wait in the
  // unit for credits while snoops take every second line from row 1 or
  // row 2 on. Each snooped row must leave as MakeUnique, and each other row,
  // whose line is still held, as CleanUnique. Row 0 takes the last credit,
  // and row r takes request table entry r, so the two parities snoop every
  // entry from 1 to 31 once and leave it unsnooped once. The base must keep
  // the rows in one bank, as above.
  task automatic queued_upgrades_snooped(line_t base, int parity);
    int drains;
    int cleans;
    int makes;
    int snooped;
    int kinds [3];
    kinds = '{CORE_STORE, CORE_READ, CORE_FLUSH};
    push_tile(1'b0, base, 4);
    wait_done(1500, "load tile before queued upgrades");

    // Stride-0 stores spend the request credits down to one
    spend_credits(51, 1'b0, drains);

    // Rows in order take request table entries in order
    cleans = u_l2.count_cleanunique;
    makes  = u_l2.count_makeunique;
    u_array.shuffle = 1'b0;
    push_tile(1'b1, base, 4);
    cycles(300);
    snooped = 0;
    for (int row = 1; row < ROWS; row++) begin
      if (row % 2 == parity) begin
        u_l2.push_snoop(row_line(base, 20'd4, row), kinds[row % 3], -1, 1'b0);
        snooped++;
      end
    end
    wait_snoops(400);
    u_l2.hold_req_credit = 1'b0;
    wait_done(3000, "queued upgrades after snoops");
    u_array.shuffle = 1'b1;
    if (u_l2.count_cleanunique - cleans != ROWS - snooped || u_l2.count_makeunique - makes != snooped) begin
      fail("bench", $sformatf("%0d CleanUnique and %0d MakeUnique for queued store rows, %0d of them snooped",
                              u_l2.count_cleanunique - cleans, u_l2.count_makeunique - makes, snooped));
    end
  endtask

  // ==========================================================================
  // Run: snoop_order
  // ==========================================================================

  // A store row in UD is snooped while the L2 holds back its write data
  // credits, and a younger load tile waits on the same line. The younger
  // ReadShared must reach the L2 only after the SnpRespData (A1).
  task automatic snoop_order_case();
    line_t line;
    int    store_tile;
    int    drains;
    int    writebacks;
    line = region(49);

    // Stride-0 stores spend the unit's credits down to one of each
    spend_credits(41, 1'b1, drains);
    if (u_l2.request_credits_held() != 1 || u_l2.write_credits_held() != 1) begin
      fail("bench", $sformatf("unit holds %0d request and %0d write data credits after %0d stores, expected 1 and 1",
                              u_l2.request_credits_held(), u_l2.write_credits_held(), drains));
    end

    // The store row takes the last request credit. Its Comp is held back
    // until the load rows at line + 4 * k, which fold to the same bank, fill
    // that bank's request queue toward the L2, so its WriteBackFull stays in
    // the bank and the line stays in UD there.
    store_tile = tile_count;
    writebacks = u_l2.count_writeback;
    u_l2.line_latency[line] = 80;
    push_tile(1'b1, line, 0);
    for (int waited = 0; store_tile >= tile_count || tiles[store_tile].requested == '0; waited++) begin
      wait_cycle(waited, 600, $sformatf("store row of line %h was not requested", line));
    end
    push_tile(1'b0, line + 4, 4);
    for (int waited = 0; !u_l2.in_unique_dirty(line); waited++) begin
      wait_cycle(waited, 600, $sformatf("store row of line %h did not reach UD", line));
    end

    // The younger load waits on the line, and the snoop data cannot leave
    cycles(20);
    push_tile(1'b0, line, -1);
    cycles(20);
    u_l2.push_snoop(line, CORE_STORE, -1, 1'b0);
    cycles(60);
    u_l2.hold_req_credit = 1'b0;
    cycles(200);
    u_l2.hold_wdat_credit = 1'b0;
    wait_done(2000, "younger tile behind a snooped store row");
    if (u_l2.count_writeback != writebacks) begin
      fail("bench", $sformatf("a WriteBackFull for line %h left, so the snoop did not meet the store row in UD", line));
    end
  endtask

  task automatic run_snoop_order();
    u_l2.latency_min = 3;
    u_l2.latency_max = 6;
    start_up();
    u_l2.push_snoop(region(62), CORE_READ, -1, 1'b1);
    wait_snoops(100);
    snoop_order_case();
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: reuse
  // ==========================================================================

  task automatic run_reuse();
    line_t base;
    int    tile;
    int    delivered;
    base = region(7);
    u_l2.latency_min = 4;
    u_l2.latency_max = 10;
    start_up();
    u_l2.push_snoop(region(50), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    // Core store to a stride-0 load between its first and last rows (C3)
    tile = tile_count;
    push_tile(1'b0, region(8), 0);
    while (u_array.first_row[tile] < 4) begin
      cycles(1);
    end
    u_array.hold_ready = 1'b1;
    cycles(2);
    delivered = u_array.first_row[tile];
    u_l2.push_snoop(region(8), CORE_STORE, -1, 1'b1);
    wait_snoops(100);
    cycles(20);
    u_array.hold_ready = 1'b0;
    wait_done(1000, "stride-0 load with a core store");
    if (u_array.tile_redeliveries[tile] < delivered) begin
      fail("array", $sformatf("stride-0 tile %0d redelivered %0d rows after a squash, but %0d had been delivered",
                              tile, u_array.tile_redeliveries[tile], delivered));
    end

    // Older tile stalled at the array, younger tiles on the same lines, and
    // core stores that squash the older tile's rows while the younger rows
    // are parked, so each refetch must come before the younger request (C4)
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 1);
    push_tile(1'b0, base, 1);
    push_tile(1'b0, base + 16, 1);
    push_tile(1'b1, base + 8, 1);
    push_tile(1'b0, base, 1);
    cycles(200);
    u_l2.push_snoop(base + 5, CORE_STORE, -1, 1'b0);
    u_l2.push_snoop(base + 6, CORE_FLUSH, -1, 1'b0);
    u_l2.push_snoop(base + 20, CORE_STORE, -1, 1'b0);
    u_l2.push_snoop(base + 3, CORE_READ, -1, 1'b0);
    wait_snoops(300);
    cycles(50);
    u_array.hold_ready = 1'b0;
    add_tile_lines(base, 1);
    add_tile_lines(base + 32, 1);
    u_l2.auto_percent       = 3;
    u_l2.auto_store_percent = 60;
    wait_done(5000, "shared tiles");

    // A stream of tiles over one window of lines, core stores throughout
    u_array.ready_percent = 70;
    u_l2.auto_percent     = 6;
    for (int tile = 0; tile < 10; tile++) begin
      push_tile(tile % 3 == 2, base + line_t'($urandom_range(32)), (tile % 4 == 3) ? 2 : 1);
    end
    wait_done(8000, "tile stream with core stores");
    u_l2.auto_percent = 0;
    end_limit = 3000;
  endtask

  // ==========================================================================
  // Run: snoop_storm
  // ==========================================================================

  task automatic run_snoop_storm();
    int     count;
    longint first;
    longint last;
    int     answered;
    real    rate;
    real    tile_rate;
    line_t  base;
    int     tile;
    count = 12;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    start_up();
    u_l2.push_snoop(region(90), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    for (int line = 0; line < 512; line++) begin
      u_l2.auto_lines.push_back(region(91) + line_t'(line * 3));
    end
    for (int tile = 0; tile < count; tile++) begin
      push_tile(1'b0, region(tile + 1), 1);
      add_tile_lines(region(tile + 1), 1);
    end
    u_l2.auto_percent       = 100;
    u_l2.auto_store_percent = 0;
    cycles(100);
    first    = cycle;
    answered = u_l2.snoops_answered;
    done_cycles.delete();
    while (active_tiles() > 2 || u_dispatch.queue.size() > 0) begin
      cycles(1);
      if (cycle > first + 4000) begin
        break;
      end
    end
    last      = cycle;
    rate      = real'(u_l2.snoops_answered - answered) / real'(last - first);
    tile_rate = tile_cycles();
    u_l2.auto_percent = 0;
    $display("INFO snoop storm: %0.2f snoops answered per cycle, %0.1f cycles per tile, no snoop credit in %0d and %0d cycles",
             rate, tile_rate, u_l2.snoop_starved[0], u_l2.snoop_starved[1]);
    if (rate < 1.9) begin
      fail("bench", $sformatf("snoops answered at %0.2f per cycle while both channels send every cycle", rate));
    end
    if (tile_rate > 64.0) begin
      fail("bench", $sformatf("load tiles took %0.1f cycles each under snoops on both channels", tile_rate));
    end
    wait_done(2000, "tiles of the snoop storm");

    // Both channels snoop lines that bank 0 misses while the rows of a
    // stride-4 load tile wait there. A row takes the pipeline after three
    // snoops in a row, so the snoops keep three cycles in four.
    u_l2.auto_lines.delete();
    base = bank0_snoop_lines();
    u_l2.auto_percent = 100;
    cycles(50);
    tile = tile_count;
    push_tile(1'b0, base, 4);
    for (int waited = 0; tile >= tile_count || tiles[tile].first_request < 0; waited++) begin
      wait_cycle(waited, 1000, "stride-4 tile under one-bank snoops not requested");
    end
    first    = cycle;
    answered = u_l2.snoops_answered;
    while (tiles[tile].requested != '1) begin
      cycles(1);
      if (cycle > first + 2000) begin
        break;
      end
    end
    last = cycle;
    rate = real'(u_l2.snoops_answered - answered) / real'(last - first);
    u_l2.auto_percent = 0;
    $display("INFO one-bank snoops: %0.2f answered per cycle over %0d cycles of rows", rate, last - first);
    if (rate < 0.7) begin
      fail("bench", $sformatf("one bank answered %0.2f snoops per cycle while its rows waited", rate));
    end
    if (last - first > 4 * ROWS + 16) begin
      fail("bench", $sformatf("rows of one bank took %0d cycles under snoops, more than four cycles each", last - first));
    end
    end_limit = 3000;
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  bit poll_stop   = 1'b0;
  int poll_busy   = 0;
  int poll_ready  = 0;

  // Core registers answer status 1 in a core reset and until the table clear
  task automatic poll_status();
    bit          done;
    logic [1:0]  status;
    logic [15:0] value;
    bit          reset_at_start;
    longint      start;
    while (!u_ring.active || !ring_rst_n) begin
      ring_cycles(1);
    end
    ring_cycles(5);
    while (!poll_stop) begin
      reset_at_start = core_in_reset;
      start = cycle;
      ring_access(1'b0, REG_STATUS, 16'h0000, done, status, value, core_in_reset, 16'h8123);
      if (!done) begin
        continue;
      end
      if (status == RING_NOT_READY) begin
        poll_busy++;
        if (!reset_at_start && !core_in_reset && u_l2.link_up && core_release_cycle + 400 < start) begin
          fail("ring", "STATUS answered not ready long after the core reset");
        end
      end else if (status == RING_OK) begin
        poll_ready++;
        if (value[1] != 1'b1) begin
          fail("ring", "STATUS answered with the table clear not done");
        end
        if (reset_at_start && core_in_reset) begin
          fail("ring", "STATUS answered OK in a core reset");
        end
      end else begin
        fail("ring", $sformatf("STATUS answered status %0d", status));
      end
    end
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge core_clk);
    #0.3ns;
    core_rst_n       = 1'b0;
    core_in_reset    = 1'b1;
    core_reset_cycle = cycle;
    u_array.reset_cycle = cycle;
    cycles(length);
    #0.2ns;
    core_rst_n         = 1'b1;
    core_in_reset      = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic run_core_reset();
    u_l2.latency_min = 3;
    u_l2.latency_max = 15;

    // First accesses: a snoop and a descriptor waiting for the link
    u_l2.push_snoop(region(70), CORE_READ, -1, 1'b1);
    push_tile(1'b0, region(1), 1);
    fork
      poll_status();
    join_none
    start_up();
    wait_done(2000, "first tile");

    // Traffic when the reset comes
    for (int tile = 0; tile < 10; tile++) begin
      push_tile(tile % 2, region(tile + 2), (tile % 3 == 0) ? 4 : 1);
      add_tile_lines(region(tile + 2), 1);
    end
    u_l2.auto_percent       = 5;
    u_l2.auto_store_percent = 50;

    // Response credits withheld, so CompAcks wait in the unit when the reset comes
    cycles(140);
    u_l2.hold_rsp_credit0 = 1'b1;
    u_l2.hold_rsp_credit1 = 1'b1;
    cycles(120);
    core_reset_pulse(12);
    u_l2.hold_rsp_credit0 = 1'b0;
    u_l2.hold_rsp_credit1 = 1'b0;
    u_l2.auto_percent = 0;
    u_l2.auto_lines.delete();
    u_l2.push_snoop(region(71), CORE_READ, -1, 1'b1);

    // The descriptor queue was still full, so the first free cycle takes one
    wait_link(400);
    $display("INFO core reset in cycle %0d, link up again in cycle %0d", core_reset_cycle, u_l2.link_up_cycle);
    if (poll_busy == 0) begin
      fail("ring", "no core register access was answered not ready in the core reset");
    end
    wait_done(8000, "tiles after the core reset");

    // A second reset while the tables are being cleared
    push_tile(1'b1, region(20), 1);
    core_reset_pulse(5);
    cycles(60);
    core_reset_pulse(3);
    wait_link(400);
    wait_done(3000, "tile after the second reset");

    // The L2 keeps l2_link_ack high past the table clear, so the unit must
    // wait for it to fall before it raises l2_link_req
    u_l2.ack_drop_delay = 250;
    core_reset_pulse(4);
    wait_link(800);
    u_l2.ack_drop_delay = 2;
    push_tile(1'b1, region(22), 1);
    push_tile(1'b0, region(22), 1);
    wait_done(3000, "tiles after a slow link drop");
    poll_stop = 1'b1;
    wait_ring_idle();
    $display("INFO STATUS polls: %0d not ready, %0d ready", poll_busy, poll_ready);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================

  task automatic ring_reset_pulse(int length);
    @(negedge ring_clk);
    #0.7ns;
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;

    // The node takes flits from the sixth rising edge after release
    ring_cycles(4);
  endtask

  task automatic run_ring_reset();
    bit          done;
    logic [1:0]  status;
    logic [15:0] value;
    int          ticket;
    u_l2.latency_min = 3;
    u_l2.latency_max = 10;
    start_up();
    u_l2.push_snoop(region(80), CORE_READ, -1, 1'b1);

    for (int tile = 0; tile < 12; tile++) begin
      push_tile(tile % 3 == 0, region(tile + 1), 1);
      add_tile_lines(region(tile + 1), 1);
    end
    u_l2.auto_percent       = 3;
    u_l2.auto_store_percent = 50;

    // Forwarding and buffering
    tou_sensor_env::temp = 8'h5A;
    expect_register(REG_ID, NODE_ID);
    pass_through({RING_READ_REQ, 4'd3, RING_OK, 8'h11}, 16'h0000);
    pass_through({RING_WRITE_RSP, 4'd0, RING_OK, 8'h23}, 16'hBEEF);
    pass_through({RING_WRITE_REQ, 4'd1, RING_OK, 8'h10}, 16'h4321);
    ring_access(1'b0, REG_ID, 16'h0000, done, status, value, 1'b1, 16'h8A05);
    if (!done || status != RING_OK || value != NODE_ID) begin
      fail("ring", "ID read with a packet passing behind it failed");
    end
    ring_access(1'b0, REG_TILES, 16'h0000, done, status, value, 1'b1, 16'hC0FF);

    // Packets pass while a core register read crosses, so the response must
    // wait for a gap and the node buffers what arrives behind it
    for (int count = 2; count <= 5; count++) begin
      ring_access(1'b0, REG_SNOOPS, 16'h0000, done, status, value, 1'b1, {RING_READ_RSP, 4'd0, RING_OK, 8'(count)},
                  count);
      if (!done || status != RING_OK) begin
        fail("ring", $sformatf("SNOOPS read with %0d packets passing behind it failed", count));
      end
      ring_access(1'b1, REG_ID, 16'h0000, done, status, value, 1'b1, {RING_WRITE_REQ, 4'd2, RING_OK, 8'(count)},
                  count);
      if (!done || status != RING_NO_REG) begin
        fail("ring", $sformatf("write of ID with %0d packets passing behind it answered status %0d", count, status));
      end
    end
    expect_register(REG_TEMP, 16'h005A);

    // A read crossing to the core when the ring reset comes
    ticket = u_ring.submit_access(1'b0, REG_SNOOPS, 16'h0000);
    ring_cycles(5);
    ring_reset_pulse(3);
    wait_ring_idle();
    if (u_ring.result_done[ticket]) begin
      fail("ring", "an access cut by a ring reset was answered");
    end
    expect_register(REG_ID, NODE_ID);
    expect_register(REG_TEMP, 16'h005A);
    read_register(REG_TILES, value, status);
    if (status != RING_OK) begin
      fail("ring", "core register read after the ring reset failed");
    end

    // A write crossing, and a packet in flight
    ticket = u_ring.submit_access(1'b1, REG_CONTROL, 16'h0000);
    ring_cycles(6);
    ring_reset_pulse(2);
    wait_ring_idle();
    ticket = u_ring.submit_pass({RING_READ_REQ, 4'd2, RING_OK, 8'h01}, 16'h0000, 0);
    ring_cycles(2);
    ring_reset_pulse(4);
    wait_ring_idle();
    tou_sensor_env::temp = 8'hC3;
    ring_cycles(2);
    expect_register(REG_TEMP, 16'h00C3);
    expect_register(REG_CONTROL, 16'h0000);

    u_l2.auto_percent = 0;
    end_limit = 6000;
  endtask

  // ==========================================================================
  // Run: droop
  // ==========================================================================

  longint first_latency = 0;

  // A row that reached its bank before the stop may still wait in the bank's
  // row queue of 4 entries, which drains one row per cycle.
  localparam int ROW_QUEUE_SLACK = 4;

  // droop_alert rises in the cycle after the falling edge that sets the variable
  task automatic droop_pulse(int length);
    longint rise;
    longint fall;
    @(negedge core_clk);
    tou_sensor_env::droop = 1'b1;
    rise = cycle + 1;
    u_dispatch.block_start   = rise + 3;
    u_dispatch.block_end     = 64'h7FFF_FFFF_FFFF;
    u_l2.new_row_block_start = rise + 3 + first_latency + ROW_QUEUE_SLACK;
    u_l2.new_row_block_end   = 64'h7FFF_FFFF_FFFF;
    cycles(length);
    tou_sensor_env::droop = 1'b0;
    fall = cycle + 1;
    u_dispatch.block_end = fall;
    u_l2.new_row_block_end = fall;
    expect_droops++;
    expect_sticky = 1'b1;
  endtask

  task automatic run_droop();
    logic [15:0] value;
    logic [1:0]  status;
    int          tile;
    int          in_flight;
    start_up();
    expect_register(REG_DROOPS, 16'h0000);

    // Issue latency of a row into an idle unit
    push_tile(1'b0, region(1), 1);
    wait_done(1000, "first tile");
    first_latency = tiles[0].first_request - tiles[0].accept_cycle;
    $display("INFO first row request %0d cycles after its descriptor", first_latency);

    // Long alert in mid-tile
    for (tile = 0; tile < 6; tile++) begin
      push_tile(tile == 4, region(tile + 2), 1);
    end
    while (u_dispatch.accepted < 3) begin
      cycles(1);
    end
    cycles(8);
    fork
      droop_pulse(260);
    join_none
    cycles(60);
    read_register(REG_STATUS, value, status);
    if (status != RING_OK || value[3:0] != 4'b1111) begin
      fail("ring", $sformatf("STATUS reads %h in a droop alert", value));
    end
    while (tou_sensor_env::droop) begin
      cycles(1);
    end
    wait_done(3000, "tiles after the droop alert");

    // Short alerts, one during traffic and one while idle
    for (tile = 0; tile < 3; tile++) begin
      push_tile(1'b0, region(tile + 10), 1);
    end
    cycles(30);
    droop_pulse(2);
    wait_done(2000, "tiles after a short droop alert");
    droop_pulse(1);
    cycles(10);
    expect_register(REG_DROOPS, 16'(expect_droops));
    write_register(REG_CONTROL, 16'h0002);
    expect_sticky = 1'b0;
    expect_register(REG_STATUS, 16'h0003);
    expect_register(REG_CONTROL, 16'h0000);

    // Pause with descriptors waiting, then with a tile half issued
    write_register(REG_CONTROL, 16'h0001);
    u_dispatch.block_start = cycle;
    u_dispatch.block_end   = 64'h7FFF_FFFF_FFFF;
    for (tile = 0; tile < 2; tile++) begin
      push_tile(1'b0, region(tile + 20), 1);
    end
    cycles(80);
    expect_register(REG_STATUS, 16'h0003);
    expect_register(REG_CONTROL, 16'h0001);
    u_dispatch.block_end = cycle;
    write_register(REG_CONTROL, 16'h0000);
    while (u_dispatch.accepted < 12) begin
      cycles(1);
    end
    u_array.hold_ready = 1'b1;
    write_register(REG_CONTROL, 16'hFFF1);
    u_l2.new_row_block_start = cycle + first_latency + ROW_QUEUE_SLACK;
    u_l2.new_row_block_end   = 64'h7FFF_FFFF_FFFF;
    u_dispatch.block_start   = cycle;
    u_dispatch.block_end     = 64'h7FFF_FFFF_FFFF;
    cycles(60);
    in_flight = active_tiles();
    read_register(REG_STATUS, value, status);
    if (status != RING_OK || int'(value[7:4]) != in_flight || value[3:0] != 4'b0011) begin
      fail("ring", $sformatf("STATUS reads %h in a pause with %0d tiles in flight", value, in_flight));
    end
    expect_register(REG_CONTROL, 16'h0001);
    u_l2.new_row_block_end = cycle;
    u_dispatch.block_end   = cycle;
    write_register(REG_CONTROL, 16'h0000);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "tiles after the pause");

    // Temperature code
    tou_sensor_env::temp = 8'hA5;
    ring_cycles(3);
    expect_register(REG_TEMP, 16'h00A5);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================

  task automatic wait_inject_done();
    logic [15:0] value;
    logic [1:0]  status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_CONTROL, value, status);
      if (value[3:2] == 2'b00) begin
        return;
      end
      cycles(100);
    end
    fail("ring", "CONTROL ECC inject field did not return to 0");
  endtask

  task automatic read_count(input logic [7:0] address, output int count);
    logic [15:0] value;
    logic [1:0]  status;
    read_register(address, value, status);
    count = int'(value);
  endtask

  // Waits until every row of a tile has been requested and the L2 is idle
  task automatic wait_requested(int tile, int limit, string what);
    for (int waited = 0; tile >= tile_count || tiles[tile].requested != '1 || !u_l2.idle(); waited++) begin
      wait_cycle(waited, limit, $sformatf("%s not fetched", what));
    end
  endtask

  // Lines above every region. Rows 0 to 3 of a stride-1 tile at the scrub
  // base fold to set 50 of banks 0 to 3, which a scrub paused every 40
  // cycles reaches only if it resumes where it stopped. The probe base plus
  // a bank number folds to set 68 of that bank. A tile at the way base plus
  // 0x200 takes the sets of a tile at the way base, and the bank base plus
  // a bank number keeps a stride-4 tile in that bank. ECC_TAG sets line
  // bits 27 to 32 and 36 to 41, which cancel in the line index, so a line
  // XORed with it keeps its bank and set but shows most tag bits as ones.
  localparam line_t ECC_SCRUB_BASE = 42'h100_0000_00D8;
  localparam line_t ECC_PROBE_BASE = 42'h100_0000_0100;
  localparam line_t ECC_WAY_BASE   = 42'h100_0000_1000;
  localparam line_t ECC_BANK_BASE  = 42'h100_0000_4000;
  localparam line_t ECC_TAG        = 42'h3F1_F800_0000;
  localparam line_t ECC_TAG_BASE   = ECC_TAG ^ 42'h000_0000_2000;

  bit probe_stop = 1'b0;

  // Probe snoops that miss in every bank
  task automatic probe_banks();
    while (!probe_stop) begin
      for (int bank = 0; bank < 4; bank++) begin
        u_l2.push_snoop(ECC_PROBE_BASE + line_t'(bank), CORE_READ, -1, 1'b0);
      end
      cycles(40);
    end
  endtask

  // A load tile leaves its lines SC in way 0 with a tag of mostly ones, and
  // the scrub clears their dependents once the tile completes. A store tile
  // on the same lines must then send 32 CleanUnique, because a scrub that
  // wrote back a wrong tag would lose the lines.
  task automatic scrubbed_tags_kept();
    int cleans;
    int makes;
    push_tile(1'b0, ECC_TAG_BASE, 1);
    wait_done(1000, "load tile before the scrub");
    cycles(800);
    cleans = u_l2.count_cleanunique;
    makes  = u_l2.count_makeunique;
    push_tile(1'b1, ECC_TAG_BASE, 1);
    wait_done(1000, "store tile after the scrub");
    if (u_l2.count_cleanunique - cleans != ROWS || u_l2.count_makeunique - makes != 0) begin
      fail("bench", $sformatf("%0d CleanUnique and %0d MakeUnique for store rows on lines that a scrub passed over SC",
                              u_l2.count_cleanunique - cleans, u_l2.count_makeunique - makes));
    end
  endtask

  task automatic run_ecc();
    int tile;
    int corrected;
    int uncorrected;
    int previous;
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    start_up();
    u_l2.push_snoop(region(60), CORE_READ, -1, 1'b1);
    expect_register(REG_ECC_CORR, 16'h0000);
    expect_register(REG_ECC_UNCORR, 16'h0000);

    // Reserved inject code is written as 0
    write_register(REG_CONTROL, 16'h000C);
    expect_register(REG_CONTROL, 16'h0000);

    // Lines in SC whose dependents die, then a scrub pass with nothing to rewrite
    push_tile(1'b0, region(1), 1);
    wait_done(1000, "first tile");
    cycles(1200);

    // Single-bit errors that only the scrub reads. The idle banks make no
    // table write, so the inject waits for the first row of the next tile,
    // and probe snoops pause the scrub every 40 cycles until the count.
    write_register(REG_CONTROL, 16'h0004);
    expect_register(REG_CONTROL, 16'h0004);
    write_register(REG_CONTROL, 16'h0001);
    expect_register(REG_CONTROL, 16'h0005);
    write_register(REG_CONTROL, 16'h0000);
    expect_register(REG_CONTROL, 16'h0004);
    probe_stop = 1'b0;
    fork
      probe_banks();
    join_none
    push_tile(1'b0, ECC_SCRUB_BASE, 1);
    wait_done(1000, "tile after single-bit inject");
    wait_inject_done();
    cycles(800);
    read_count(REG_ECC_CORR, corrected);
    expect_register(REG_ECC_UNCORR, 16'h0000);
    probe_stop = 1'b1;
    wait_snoops(200);
    if (corrected < 4) begin
      fail("ring", $sformatf("ECC_CORR is %0d after scrub passes over single-bit errors in four banks", corrected));
    end
    scrubbed_tags_kept();

    // Single-bit errors in way 1. The first tile holds way 0 of its sets
    // live at the array, the rows of the second take way 1, and every line
    // of both must still answer SnpShared with SnpResp_SC, twice. The
    // first snoop that reads an error writes the corrected word back, and
    // the second reads that word, whose tag is mostly ones.
    u_array.hold_ready = 1'b1;
    tile = tile_count;
    push_tile(1'b0, ECC_WAY_BASE, 1);
    wait_requested(tile, 1000, "tile in way 0");
    write_register(REG_CONTROL, 16'h0004);
    push_tile(1'b0, (ECC_WAY_BASE ^ ECC_TAG) + line_t'(12'h200), 1);
    wait_requested(tile + 1, 1000, "tile in way 1");
    for (int round = 0; round < 2; round++) begin
      for (int row = 0; row < ROWS; row++) begin
        u_l2.push_snoop(ECC_WAY_BASE + line_t'(row), CORE_READ, -1, 1'b0);
        u_l2.push_snoop((ECC_WAY_BASE ^ ECC_TAG) + line_t'(12'h200 + row), CORE_READ, -1, 1'b0);
      end
      wait_snoops(500);
    end
    u_array.hold_ready = 1'b0;
    wait_done(2000, "tiles in both ways");
    wait_inject_done();
    previous = corrected;
    read_count(REG_ECC_CORR, corrected);
    expect_register(REG_ECC_UNCORR, 16'h0000);
    if (corrected < previous + 4) begin
      fail("ring", $sformatf("ECC_CORR went from %0d to %0d over single-bit errors in way 1", previous, corrected));
    end

    // Double-bit errors. A stride-4 tile in each bank writes its rows there
    // in consecutive cycles, and only row 0 may take the error. The other
    // rows must answer SnpShared with SnpResp_SC while the tiles are live.
    cycles(400);
    write_register(REG_CONTROL, 16'h0008);
    u_array.hold_ready = 1'b1;
    tile = tile_count;
    for (int bank = 0; bank < 4; bank++) begin
      push_tile(1'b0, ECC_BANK_BASE + line_t'(bank), 4);
    end
    for (int bank = 0; bank < 4; bank++) begin
      wait_requested(tile + bank, 1500, "stride-4 tile after double-bit inject");
    end
    for (int row = 1; row < ROWS; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        u_l2.push_snoop(row_line(ECC_BANK_BASE + line_t'(bank), 20'd4, row), CORE_READ, -1, 1'b0);
      end
    end
    wait_snoops(800);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "tiles after double-bit inject");
    wait_inject_done();

    // The lost words answer SnpResp_I, and nothing is squashed because their
    // tiles have completed
    u_l2.exact_shared = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      u_l2.push_snoop(ECC_BANK_BASE + line_t'(bank), CORE_STORE, -1, 1'b0);
    end
    wait_snoops(200);
    cycles(400);
    previous = corrected;
    read_count(REG_ECC_CORR, corrected);
    read_count(REG_ECC_UNCORR, uncorrected);
    if (uncorrected < 4 || corrected < previous) begin
      fail("ring", $sformatf("ECC_UNCORR %0d and ECC_CORR %0d after double-bit errors", uncorrected, corrected));
    end

    // Function after the errors
    add_tile_lines(region(6), 1);
    u_l2.auto_percent       = 4;
    u_l2.auto_store_percent = 60;
    push_tile(1'b0, region(6), 1);
    push_tile(1'b1, region(6) + 40, 1);
    wait_done(3000, "tiles after the errors");
    u_l2.auto_percent = 0;
    $display("INFO ECC_CORR %0d, ECC_UNCORR %0d", corrected, uncorrected);
    ecc_corr_min   = corrected;
    ecc_uncorr_min = uncorrected;
    ecc_free       = 1'b1;
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  bit squeeze_stop = 1'b0;

  task automatic squeeze_credits();
    while (!squeeze_stop) begin
      cycles($urandom_range(80, 20));
      case ($urandom_range(4))
        0: u_l2.hold_req_credit  = !u_l2.hold_req_credit;
        1: u_l2.hold_rsp_credit0 = !u_l2.hold_rsp_credit0;
        2: u_l2.hold_rsp_credit1 = !u_l2.hold_rsp_credit1;
        3: u_l2.hold_wdat_credit = !u_l2.hold_wdat_credit;
        default: u_array.hold_ready = !u_array.hold_ready;
      endcase
    end
    u_l2.hold_req_credit  = 1'b0;
    u_l2.hold_rsp_credit0 = 1'b0;
    u_l2.hold_rsp_credit1 = 1'b0;
    u_l2.hold_wdat_credit = 1'b0;
    u_array.hold_ready    = 1'b0;
  endtask

  // A load tile completes only in a gap between squashes of its rows, so no
  // bound holds while credits are withheld and snoops keep coming. The
  // squeeze and the snoop stream stop after this many cycles of waiting, and
  // the rest of the wait must drain every tile.
  localparam int STRESS_CYCLES = 12000;
  localparam int DONE_CYCLES   = 16000;

  task automatic run_backpressure();
    line_t base;
    int    strides [5];
    int    stressed;
    strides = '{1, 2, 0, 64, -3};
    base = region(9);
    u_l2.latency_min       = 2;
    u_l2.latency_max       = 40;
    u_l2.rdat_idle_percent = 30;
    u_l2.reserved_percent  = 3;
    u_l2.interleave        = 1'b1;
    u_l2.idle_junk         = 1'b1;
    u_l2.req_credits       = 4;
    u_l2.rsp_credits       = 2;
    u_l2.wdat_credits      = 2;
    u_array.ready_percent  = 40;
    u_array.gap_percent    = 50;
    u_array.swap_percent   = 30;
    u_array.idle_junk      = 1'b1;
    u_dispatch.idle_junk   = 1'b1;
    u_ring.idle_junk       = 1'b1;
    start_up();
    u_l2.push_snoop(region(61), CORE_READ, -1, 1'b1);
    wait_snoops(200);

    add_tile_lines(base, 1);
    add_tile_lines(base + 32, 1);
    u_l2.auto_percent       = 4;
    u_l2.auto_store_percent = 50;
    fork
      squeeze_credits();
    join_none
    for (int tile = 0; tile < 14; tile++) begin
      push_tile(tile % 2 == 1, base + line_t'($urandom_range(40)), strides[tile % 5]);
    end
    cycles(400);

    // Everything withheld at once, then released
    u_l2.hold_req_credit  = 1'b1;
    u_l2.hold_rsp_credit0 = 1'b1;
    u_l2.hold_rsp_credit1 = 1'b1;
    u_l2.hold_wdat_credit = 1'b1;
    u_array.hold_ready    = 1'b1;
    cycles(300);
    u_l2.hold_req_credit  = 1'b0;
    u_l2.hold_rsp_credit0 = 1'b0;
    u_l2.hold_rsp_credit1 = 1'b0;
    u_l2.hold_wdat_credit = 1'b0;
    u_array.hold_ready    = 1'b0;

    // Stress window, then the drain
    stressed = 0;
    while (work_left() && stressed < STRESS_CYCLES) begin
      cycles(1);
      stressed++;
    end
    squeeze_stop = 1'b1;
    u_l2.auto_percent = 0;
    if (work_left()) begin
      $display("INFO backpressure: %0d tiles left when the stress ended", active_tiles());
    end
    wait_done(DONE_CYCLES - stressed, "tiles under backpressure");
    cycles(100);
    end_limit = 3000;
  endtask

  // ==========================================================================
  // Run: generations (extra bench, built with TOU_GEN_COUNT_BITS)
  // ==========================================================================

`ifdef TOU_GEN_COUNT_BITS
  localparam int GEN_COUNT = 1 << `TOU_GEN_COUNT_BITS;
`else
  localparam int GEN_COUNT = 4096;
`endif

  // A stride-4 load tile leaves 32 lines of bank 0 shared with a dependent
  // that dies when it completes. Both channels then keep bank 0 busy with
  // snoops, so it scrubs only when the bench stops them, and that happens
  // only while the top holds back a tile. Stride-0 loads in the other banks
  // take the first tile's slot round its whole generation count. When that
  // slot is back at the first tile's generation, a core store to each of
  // the 32 lines must squash nothing.
  task automatic run_generations();
    line_t  base;
    line_t  line;
    line_t  fillers [$];
    int     first;
    int     last;
    int     count;
    int     pauses;
    longint accepted_cycle;

    if (GEN_COUNT > 64) begin
      fail("bench", "run generations needs a build with TOU_GEN_COUNT_BITS of 3 to 6");
      stop_run();
    end
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    u_array.shuffle  = 1'b0;
    start_up();
    u_l2.push_snoop(region(90), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    // Snoop stream for bank 0
    base = bank0_snoop_lines();
    line = region(95);
    while (fillers.size() < 8 * GEN_COUNT) begin
      if (bank_of(line) != 2'd0) begin
        fillers.push_back(line);
      end
      line++;
    end
    u_l2.auto_percent       = 100;
    u_l2.auto_store_percent = 0;
    cycles(50);

    // First tile, then a slot's whole count of tiles behind it
    first = tile_count;
    count = 8 * GEN_COUNT;
    push_tile(1'b0, base, 4);
    for (int tile = 1; tile < count; tile++) begin
      push_tile(1'b0, fillers[tile], 0);
    end
    u_l2.hold_line[fillers[0]] = 1'b1;
    push_tile(1'b0, fillers[0], 0);
    last = first + count;

    // Bank 0 gets idle cycles only while the top holds back a tile. The
    // first tile's slot takes its next tile once that tile has completed,
    // which may take longer under the snoops.
    pauses         = 0;
    accepted_cycle = cycle;
    for (int waited = 0; tile_count <= last; waited++) begin
      wait_cycle(waited, count * 400, $sformatf("generations: %0d of %0d tiles accepted", tile_count - first,
                                                count + 1));
      if (tile_count > first && tiles[tile_count - 1].accept_cycle > accepted_cycle) begin
        accepted_cycle    = tiles[tile_count - 1].accept_cycle;
        u_l2.auto_percent = 100;
      end else if (u_l2.auto_percent != 0 && tile_count > first + 8 && cycle > accepted_cycle + 200) begin
        $display("INFO generations: tile %0d held in slot %0d", tile_count - first,
                 (tiles[first].slot + tile_count - first) % 8);
        u_l2.auto_percent = 0;
        pauses++;
      end
    end
    if (tiles[last].slot != tiles[first].slot) begin
      fail("bench", $sformatf("generations: last tile in slot %0d, first in slot %0d", tiles[last].slot,
                              tiles[first].slot));
    end
    $display("INFO generations: %0d tiles through slot %0d, %0d holds of a tile while bank 0 was busy",
             count, tiles[first].slot, pauses);
    if (pauses == 0) begin
      fail("bench", "no tile was held while bank 0 scrubbed nothing, so no crossing waited for a scrub pass");
    end

    // Core stores to the first tile's lines while its slot is back at that generation
    u_l2.auto_percent = 100;
    for (int row = 0; row < ROWS; row++) begin
      u_l2.push_snoop(row_line(base, 20'd4, row), CORE_STORE, row % 2, 1'b0);
    end
    for (int waited = 0; u_l2.commands.size() != 0; waited++) begin
      wait_cycle(waited, 2000, "core stores of the generations run not sent");
    end
    u_l2.auto_percent = 0;
    wait_snoops(400);
    cycles(100);
    if (u_array.redeliveries + u_array.stride0_redeliveries != 0) begin
      fail("bench", $sformatf("%0d rows squashed by core stores to lines of a tile that completed %0d generations ago",
                              u_array.redeliveries + u_array.stride0_redeliveries, GEN_COUNT));
    end
    u_l2.hold_line[fillers[0]] = 1'b0;
    end_limit = 3000;
  endtask

  // ==========================================================================
  // Run: squash_storm (extra bench)
  // ==========================================================================

  // The pattern of seed 2 of backpressure without its randomness: a load
  // tile whose rows are taken away one after another while the array and
  // response channel 0 stall, a younger store tile and a stride-0 load on
  // its lines, and a store tile on other lines behind them. No tile can
  // complete while the storm lasts. Once the last snoop is answered and the
  // partners take every beat and return every credit, the oldest load tile
  // must complete within the bound of its squashes.
  localparam int SQUASH_LATENCY = 20;
  localparam int SQUASH_BOUND   = 96;

  task automatic run_squash_storm();
    line_t  base;
    int     first;
    int     left;
    int     waited;
    longint answered;
    u_l2.latency_min = SQUASH_LATENCY;
    u_l2.latency_max = SQUASH_LATENCY;
    start_up();
    u_l2.push_snoop(region(61), CORE_READ, -1, 1'b1);
    wait_snoops(200);

    base  = region(9);
    first = tile_count;
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 1);
    push_tile(1'b1, base + 3, 2);
    push_tile(1'b0, base + 33, 0);
    push_tile(1'b1, region(12), 64);
    cycles(200);

    for (int round = 0; round < 120; round++) begin
      u_array.hold_ready    = (round % 8) != 7;
      u_l2.hold_rsp_credit0 = (round % 6) < 4;
      u_l2.push_snoop(base + line_t'((round * 7) % ROWS), CORE_STORE, round % 2, 1'b0);
      if (round < 119) begin
        cycles(25);
      end
    end

    // The last round already leaves the array and the channel free
    wait_snoops(400);
    answered = cycle;
    left     = active_tiles();
    $display("INFO squash_storm: %0d tiles left when the storm ended", left);
    waited   = 0;
    while (tiles[first].status == TILE_ACTIVE && waited <= SQUASH_BOUND + SQUASH_LATENCY) begin
      cycles(1);
      waited++;
    end
    $display("FIGURE squash_done_cycles %0d", waited);
    if (tiles[first].status == TILE_ACTIVE) begin
      fail("bench", $sformatf("oldest load tile not complete %0d cycles after the last squash was answered, bound %0d",
                              waited, SQUASH_BOUND + SQUASH_LATENCY));
    end else if (tiles[first].done_cycle - answered > SQUASH_BOUND + SQUASH_LATENCY) begin
      fail("bench", $sformatf("oldest load tile completed %0d cycles after the last squash was answered, bound %0d",
                              tiles[first].done_cycle - answered, SQUASH_BOUND + SQUASH_LATENCY));
    end
    u_array.hold_ready    = 1'b0;
    u_l2.hold_rsp_credit0 = 1'b0;
    wait_done(4000, "tiles after the squash storm");
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: ordering
  // ==========================================================================

  function automatic void hold_rows(int tile, int first, int last, bit hold);
    for (int row = first; row <= last; row++) begin
      u_array.hold_row[tile * ROWS + row] = hold;
    end
  endfunction

  task automatic run_ordering();
    line_t base;
    int    tile;
    int    kinds [3];
    logic [15:0] value;
    logic [1:0]  status;
    kinds = '{CORE_READ, CORE_STORE, CORE_FLUSH};
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    start_up();

    // Squash after delivery while row 31 is delivered meanwhile
    base = region(1);
    u_l2.hold_line[base + 31] = 1'b1;
    push_tile(1'b0, base, 1);
    while (u_array.first_row[0] < 31) begin
      cycles(1);
    end
    cycles(20);
    u_l2.line_latency[base + 5] = 40;
    u_l2.push_snoop(base + 5, CORE_STORE, -1, 1'b1);
    wait_snoops(100);
    u_l2.hold_line[base + 31] = 1'b0;
    wait_done(1000, "tile with a late squash");
    if (u_array.last_final_tile != 0 || u_array.last_final_row != 5) begin
      fail("array", $sformatf("final beat on row %0d, expected on the redelivered row 5", u_array.last_final_row));
    end
    expect_register(REG_SQUASHES, 16'h0001);

    // Store rows whose data comes late, snooped meanwhile
    base = region(2);
    tile = tile_count;
    hold_rows(tile, 3, 3, 1'b1);
    hold_rows(tile, 7, 7, 1'b1);
    push_tile(1'b1, base, 1);
    cycles(120);
    for (int round = 0; round < 3; round++) begin
      u_l2.push_snoop(base + 3, kinds[round], -1, 1'b1);
      u_l2.push_snoop(base + 7, kinds[(round + 1) % 3], -1, 1'b1);
      cycles(30);
    end
    wait_snoops(200);
    hold_rows(tile, 3, 7, 1'b0);
    wait_done(1000, "store tile with late rows");

    // Younger store behind a parked older store, both behind a live load
    base = region(3);
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 1);
    push_tile(1'b1, base, 1);
    push_tile(1'b1, base, 1);
    push_tile(1'b0, base, 1);
    cycles(300);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "stores parked behind a load");

    // Older store whose row comes late, with a younger store and a younger load
    base = region(4);
    tile = tile_count;
    hold_rows(tile, 2, 2, 1'b1);
    push_tile(1'b1, base, 1);
    push_tile(1'b1, base, 1);
    push_tile(1'b0, base, 1);
    cycles(250);
    hold_rows(tile, 2, 2, 1'b0);
    wait_done(3000, "store with a late row and younger tiles");

    // Load older than a store, then a stride-0 store and load on one line
    base = region(5);
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 1);
    push_tile(1'b1, base, 1);
    push_tile(1'b1, base + 7, 0);
    push_tile(1'b0, base + 7, 0);
    cycles(200);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "load before store");

    // Three load tiles on one line, the youngest taking the oldest's slot
    // while the middle one is parked (C2)
    base = region(6);
    u_array.hold_ready = 1'b1;
    push_tile(1'b0, base, 1);
    push_tile(1'b0, base, 1);
    for (int other = 0; other < 6; other++) begin
      push_tile(1'b0, region(other + 10), 1);
    end
    push_tile(1'b0, base, 1);
    cycles(300);
    u_array.hold_ready = 1'b0;
    wait_done(4000, "three load tiles on one line");

    // Two store tiles on one line, every row of the older one late (C6)
    base = region(7);
    tile = tile_count;
    hold_rows(tile, 0, ROWS - 1, 1'b1);
    push_tile(1'b1, base, 1);
    push_tile(1'b1, base, 1);
    cycles(200);
    hold_rows(tile, 0, ROWS - 1, 1'b0);
    wait_done(3000, "older store with every row late");

    // Rows of one line reach their bank 20, 3, 1 and 2 cycles apart, and
    // last a fourth row meets the two ahead of it 2 and 3 cycles later
    park_places_case(region(8), 20);
    park_places_case(region(16), 0);
    park_places_case(region(17), 0, 0);
    park_places_case(region(18), 0, 1);
    park_places_case(region(19), 0, 0, 1);

    // The holder of a line completes while a row parks on the line and a
    // younger row follows three cycles behind. The releases 4 to 1 cycles
    // ahead of the descriptors put the completion in that window.
    for (int offset = -7; offset <= 2; offset++) begin
      park_overtake_case(region(38 + offset), offset);
    end
    end_limit = 2000;
  endtask

  // Stride-0 load tiles send one row each, all to the bank of the other
  // line and of line, which is other + 4. A row of the other line parks
  // first, in place 0, and three rows of line park behind each other in
  // places 1 and 2. Place 0 is given up before the last of them arrives, so
  // that row takes the place below the one that it must follow, and the
  // rows must still go in tile order. The last row takes slot 0, one
  // generation ahead of the row in place 1.
  //
  // With third_spacers at 0 or more, a stride-4 tile on the lines from
  // other + 1 goes ahead of the second row of line, and the split picks the
  // second and third rows back to back with that many stride-0 rows of
  // other + 2 and other + 3 between them. The third row then reaches the
  // bank 1 + third_spacers cycles after the second. With fourth_spacers at
  // 0 or more, a fourth row of line follows the third in the same way. The
  // four lines from other fold to four banks as long as other[8:0] is below
  // 0x183.
  task automatic park_places_case(line_t other, int gap, int third_spacers = -1, int fourth_spacers = -1);
    line_t line;
    int    spacers [$];
    int    first;
    int    fillers;
    int    count;
    int    spacer_rows;
    line  = other + 4;
    count = 5;
    if (third_spacers >= 0) begin
      spacers.push_back(third_spacers);
      count += 1 + third_spacers;
    end
    if (third_spacers >= 0 && fourth_spacers >= 0) begin
      spacers.push_back(fourth_spacers);
      count += 1 + fourth_spacers;
    end
    fillers = (8 - (epoch_accepted + count) % 8) % 8;
    for (int tile = 0; tile < fillers; tile++) begin
      push_tile(1'b0, region(9) + line_t'(tile), 0);
    end
    wait_done(2000, "tiles ahead of the parked rows");

    u_l2.hold_line[other] = 1'b1;
    u_l2.hold_line[line]  = 1'b1;
    first = tile_count;
    push_tile(1'b0, other, 0);
    push_tile(1'b0, other, 0);
    push_tile(1'b0, line, 0);
    if (spacers.size() > 0) begin
      push_tile(1'b0, other + 1, 4);
    end
    push_tile(1'b0, line, 0);

    // Rows picked back to back
    spacer_rows = 0;
    foreach (spacers[index]) begin
      for (int spacer = 0; spacer < spacers[index]; spacer++) begin
        push_tile(1'b0, other + line_t'(2 + spacer_rows % 2), 0);
        spacer_rows++;
      end
      push_tile(1'b0, line, 0);
    end

    // With a gap of 4 cycles or more the third row of line finds the second
    // already parked
    if (spacers.size() == 0) begin
      cycles(gap);
      push_tile(1'b0, line, 0);
    end
    cycles(150);
    u_l2.hold_line[other] = 1'b0;
    for (int waited = 0; first + 1 >= tile_count || tiles[first + 1].requested == '0; waited++) begin
      wait_cycle(waited, 1000, $sformatf("parked row of line %h was not requested", other));
    end
    push_tile(1'b0, line, 0);
    cycles(100);
    u_l2.hold_line[line] = 1'b0;
    wait_done(3000, $sformatf("rows parked behind each other on line %h", line));
  endtask

  // A stride-1 load tile holds line with its row 0 while the L2 holds back
  // the data of its row 31. Two stride-0 load rows of line reach the bank
  // three cycles apart, and the tile's completion is timed by the release
  // of row 31 to reach the bank in the cycles between the first row's park
  // and the second row's decision. The second row must still park behind
  // the first, and may not take the line ahead of it.
  task automatic park_overtake_case(line_t line, int offset);
    int first;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    u_l2.hold_line[line + 31] = 1'b1;
    first = tile_count;
    push_tile(1'b0, line, 1);
    for (int waited = 0; first >= tile_count || u_array.first_row[first] < 31 || tiles[first].requested != '1; waited++) begin
      wait_cycle(waited, 1000, $sformatf("tile on line %h did not deliver rows 0 to 30", line));
    end
    cycles(20);
    if (offset < 0) begin
      u_l2.hold_line[line + 31] = 1'b0;
      cycles(-offset);
    end
    push_tile(1'b0, line, 0);
    push_tile(1'b0, line, 0);
    if (offset >= 0) begin
      cycles(offset);
      u_l2.hold_line[line + 31] = 1'b0;
    end
    wait_done(1000, $sformatf("rows of line %h parked while its holder completed", line));
  endtask

  // ==========================================================================
  // Run: park_order (outside the sign-off list)
  // ==========================================================================

  // The parked-row case of the ordering run without its gap, which the
  // ordering run also holds. The rows of line reach the bank three cycles
  // apart, and the third looks up the parking space before the second has
  // parked. Without the bypass of parked rows both stand as the tail of the
  // line, the last row parks behind the second, wakes with the third and
  // goes first, and the third then waits for a younger tile. The RTL of the
  // freeze hangs here.
  task automatic run_park_order();
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    start_up();
    park_places_case(region(8), 0);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: squash_race (extra bench)
  // ==========================================================================

  // Two load tiles, A and B, and invalidating snoops on A's row 3 and B's
  // row 0 in one cycle on the two channels, swept across the cycle in which
  // A's final beat would be offered. A final beat first offered up to 9
  // cycles after the snoop must end A without a redelivery, one first
  // offered 3 cycles or more after the snoop's answer is at the l2_rsp pins
  // must follow the redelivery of the squashed row, and the array model
  // checks the data of every row at the final beat. The lone cases put A's
  // snoop one cycle behind two squashes of other banks, and the storm cases
  // squash rows on both channels in consecutive cycles while A waits for its
  // last row, released until A's final beat is due 3 cycles or more after
  // the answer on A's line.
  localparam int    RACE_LATENCY     = 6;
  localparam int    RACE_STRIDE_A    = 4097;
  localparam int    RACE_STRIDE_B    = 8197;
  localparam int    RACE_TRIGGER_ROW = 24;
  localparam int    RACE_DELAYS      = 6;
  localparam int    RACE_DUE_LAST    = 14;
  localparam int    STORM_PAIRS      = 6;
  localparam int    STORM_RELEASES   = 13;
  localparam line_t RACE_BASE        = 42'h2A0_0000_0000;

  // Squashes at the row buffer's input, (cycle, slot, row), from the probe bench
  longint rowbuf_squash_cycle [$];
  int     rowbuf_squash_slot  [$];
  int     rowbuf_squash_row   [$];

  int     race_final_delay [2];
  int     storm_final_delay = 0;
  int     storm_past_answer = -100;
  bit     race_offsets [int];
  int     race_cases = 0;

  function automatic void watch_squashes();
    if (probes_connected && probe_squash_valid) begin
      rowbuf_squash_cycle.push_back(cycle - 1);
      rowbuf_squash_slot.push_back(int'(probe_squash_slot));
      rowbuf_squash_row.push_back(int'(probe_squash_row));
    end
  endfunction

  // Each squash must be in the row buffer when its answer is at the l2_rsp
  // pins, so it is at the row buffer's input one cycle before at the latest.
  // A squash whose tile had offered its final beat by then changes nothing
  // and is not matched.
  function automatic void check_squash_boundary(string what);
    int tile;
    int row;
    int found;
    if (!probes_connected) begin
      u_l2.squash_answers.delete();
      return;
    end
    foreach (u_l2.squash_answers[index]) begin
      tile = u_l2.squash_answers[index].entry / ROWS;
      row  = u_l2.squash_answers[index].entry % ROWS;
      if (tiles[tile].final_offer >= 0 && tiles[tile].final_offer <= u_l2.squash_answers[index].answered) begin
        continue;
      end
      found = -1;
      foreach (rowbuf_squash_cycle[event_index]) begin
        if (rowbuf_squash_cycle[event_index] > u_l2.squash_answers[index].sent &&
            rowbuf_squash_slot[event_index] == tiles[tile].slot &&
            (tiles[tile].stride == 0 || rowbuf_squash_row[event_index] == row)) begin
          found = event_index;
          break;
        end
      end
      if (found < 0) begin
        fail("rowbuf", $sformatf("%s: squash of tile %0d row %0d (snoop in cycle %0d) never reached the row buffer",
                                 what, tile, row, u_l2.squash_answers[index].sent));
        continue;
      end
      if (rowbuf_squash_cycle[found] >= u_l2.squash_answers[index].answered) begin
        fail("rowbuf", $sformatf("%s: squash of tile %0d row %0d at the row buffer's input in cycle %0d, its answer at the l2_rsp pins in cycle %0d (snoop in cycle %0d)",
                                 what, tile, row, rowbuf_squash_cycle[found], u_l2.squash_answers[index].answered,
                                 u_l2.squash_answers[index].sent));
      end
      rowbuf_squash_cycle.delete(found);
      rowbuf_squash_slot.delete(found);
      rowbuf_squash_row.delete(found);
    end
    u_l2.squash_answers.delete();
    rowbuf_squash_cycle.delete();
    rowbuf_squash_slot.delete();
    rowbuf_squash_row.delete();
  endfunction

  // From start on, the first base whose row folds to the bank
  function automatic line_t bank_base(line_t start, int stride, int row, int bank);
    line_t base;
    base = start;
    while (bank_of(row_line(base, 20'(stride), row)) != 2'(bank)) begin
      base++;
    end
    return base;
  endfunction

  // The first row of a tile from row 1 on whose line folds to none of the banks
  function automatic int row_outside(line_t base, int stride, int bank, int other);
    for (int row = 1; row < ROWS; row++) begin
      if (bank_of(row_line(base, 20'(stride), row)) != 2'(bank) &&
          bank_of(row_line(base, 20'(stride), row)) != 2'(other)) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic longint snoop_cycle_of(line_t line, int tile);
    foreach (u_l2.squash_answers[index]) begin
      if (u_l2.squash_answers[index].line == line && u_l2.squash_answers[index].entry / ROWS == tile) begin
        return u_l2.squash_answers[index].sent;
      end
    end
    return -1;
  endfunction

  function automatic longint answer_cycle_of(line_t line, int tile);
    foreach (u_l2.squash_answers[index]) begin
      if (u_l2.squash_answers[index].line == line && u_l2.squash_answers[index].entry / ROWS == tile) begin
        return u_l2.squash_answers[index].answered;
      end
    end
    return -1;
  endfunction

  // Row 12 of the snoop rules, in cycles counted from A's snoop
  function automatic void check_final_race(string what, int tile, int offered, int answered);
    int redelivered;
    redelivered = u_array.tile_redeliveries[tile];
    if (offered <= FINAL_OLD_LAST && redelivered != 0) begin
      fail("array", $sformatf("%s: final beat first offered in cycle %0d after the snoop on A's line, after %0d redeliveries",
                              what, offered, redelivered));
    end
    if (offered - answered >= FINAL_NEW_GAP && redelivered == 0) begin
      fail("array", $sformatf("%s: final beat first offered in cycle %0d after the snoop on A's line, %0d after its answer at the l2_rsp pins, without the redelivery",
                              what, offered, offered - answered));
    end
  endfunction

  task automatic wait_delivered(int tile, int rows, string what);
    for (int waited = 0; tile >= tile_count || u_array.first_row[tile] < rows; waited++) begin
      wait_cycle(waited, 1500, $sformatf("%s: tile %0d did not deliver %0d rows", what, tile, rows));
    end
  endtask

  // One case. With stride 0 for A the snooped line is its only line. With
  // lone set, B's row 0 and another row of B in a third bank are snooped a
  // cycle ahead of A's row. With delay below 0, no snoop is sent and the
  // delay from the trigger to A's final beat is measured.
  task automatic race_case(int a_stride, int a_bank, int b_bank, int a_channel, int delay, bit lone);
    line_t  a_base;
    line_t  b_base;
    line_t  a_line;
    line_t  b_line;
    line_t  other_line;
    int     other_row;
    int     first;
    longint trigger;
    longint snoop;
    int     answered;
    int     offset;
    int     offered;
    string  what;
    string  kind;
    int     errors_before;

    errors_before = errors;
    race_cases++;
    kind   = lone ? ", lone" : "";
    a_base = bank_base(RACE_BASE + line_t'(race_cases) * 42'h10_0000, a_stride, (a_stride == 0) ? 0 : 3, a_bank);
    b_base = bank_base(RACE_BASE + line_t'(race_cases) * 42'h10_0000 + 42'h8_0000, RACE_STRIDE_B, 0, b_bank);
    a_line = row_line(a_base, 20'(a_stride), 3);
    b_line = b_base;
    other_row  = row_outside(b_base, RACE_STRIDE_B, a_bank, b_bank);
    other_line = row_line(b_base, 20'(RACE_STRIDE_B), other_row);
    what = $sformatf("race case %0d (A stride %0d bank %0d channel %0d, B bank %0d, delay %0d%s)", race_cases,
                     a_stride, a_bank, a_channel, b_bank, delay, kind);

    first = tile_count;
    push_tile(1'b0, a_base, a_stride);
    push_tile(1'b0, b_base, RACE_STRIDE_B);
    wait_delivered(first, RACE_TRIGGER_ROW, what);
    trigger = cycle;
    if (delay < 0) begin
      wait_done(1000, what);
      race_final_delay[a_stride == 0] = int'(tiles[first].final_offer - trigger);
      $display("INFO %s: final beat offered %0d cycles after the trigger", what, race_final_delay[a_stride == 0]);
      return;
    end

    cycles(delay);
    if (lone) begin
      u_l2.push_snoop(b_line, CORE_FLUSH, 0, 1'b0);
      u_l2.push_snoop(other_line, CORE_STORE, 1, 1'b0);
      cycles(1);
      u_l2.push_snoop(a_line, CORE_STORE, a_channel, 1'b0);
    end else begin
      u_l2.push_snoop(a_line, CORE_STORE, a_channel, 1'b0);
      u_l2.push_snoop(b_line, CORE_FLUSH, 1 - a_channel, 1'b0);
    end
    wait_snoops(200);
    snoop    = snoop_cycle_of(a_line, first);
    answered = int'(answer_cycle_of(a_line, first) - snoop);
    if (snoop < 0 || snoop_cycle_of(b_line, first + 1) != snoop - lone ||
        (lone && snoop_cycle_of(other_line, first + 1) != snoop - 1)) begin
      fail("bench", $sformatf("%s: the snoops did not squash live rows in the cycles planned", what));
    end
    wait_done(2000, what);
    check_squash_boundary(what);

    // Cycle, counted from A's snoop, in which A's final beat would have been
    // offered without the snoops, and in which it was first offered
    offset  = int'(trigger + race_final_delay[a_stride == 0] - snoop);
    offered = int'(tiles[first].final_offer - snoop);
    race_offsets[offset] = 1'b1;
    check_final_race(what, first, offered, answered);
    $display("INFO %s: answer in cycle %0d, final beat due in cycle %0d, offered in cycle %0d, %0d rows of A redelivered, %0d errors",
             what, answered, offset, offered, u_array.tile_redeliveries[first], errors - errors_before);
  endtask

  // A waits for its row 31 while snoops on both channels take rows of B in
  // consecutive cycles, and in the cycle after the last of those pairs the
  // snoop on A's row 3 goes with one more of B. Row 31 is released
  // release_delay cycles after the snoops are queued, or at once and
  // without snoops when release_delay is below 0, which measures the delay
  // from the release to the final beat.
  task automatic storm_case(int release_delay);
    line_t  a_base;
    line_t  b_base;
    line_t  a_line;
    line_t  held;
    int     first;
    int     offset;
    int     offered;
    int     answered;
    longint freed;
    longint snoop;
    string  what;
    int     errors_before;

    errors_before = errors;
    race_cases++;
    a_base = RACE_BASE + line_t'(race_cases) * 42'h10_0000;
    b_base = a_base + 42'h8_0000;
    a_line = row_line(a_base, 20'(RACE_STRIDE_A), 3);
    held   = row_line(a_base, 20'(RACE_STRIDE_A), ROWS - 1);
    what   = $sformatf("storm case %0d (release %0d)", race_cases, release_delay);

    u_l2.hold_line[held] = 1'b1;
    first = tile_count;
    push_tile(1'b0, a_base, RACE_STRIDE_A);
    push_tile(1'b0, b_base, RACE_STRIDE_B);
    wait_delivered(first, ROWS - 1, what);
    for (int waited = 0; first + 1 >= tile_count || tiles[first + 1].requested != '1 || u_l2.request_order.size() > 1;
         waited++) begin
      wait_cycle(waited, 1000, $sformatf("%s: tile B not fetched", what));
    end
    cycles(20);

    if (release_delay >= 0) begin
      for (int pair = 0; pair < STORM_PAIRS; pair++) begin
        u_l2.push_snoop(row_line(b_base, 20'(RACE_STRIDE_B), 2 * pair), CORE_FLUSH, 0, 1'b0);
        u_l2.push_snoop(row_line(b_base, 20'(RACE_STRIDE_B), 2 * pair + 1), CORE_STORE, 1, 1'b0);
      end
      u_l2.push_snoop(row_line(b_base, 20'(RACE_STRIDE_B), 2 * STORM_PAIRS), CORE_STORE, 0, 1'b0);
      u_l2.push_snoop(a_line, CORE_STORE, 1, 1'b0);
      cycles(release_delay);
    end
    u_l2.hold_line[held] = 1'b0;
    freed = cycle;
    wait_snoops(200);
    snoop    = snoop_cycle_of(a_line, first);
    answered = int'(answer_cycle_of(a_line, first) - snoop);
    wait_done(2000, what);
    if (release_delay < 0) begin
      storm_final_delay = int'(tiles[first].final_offer - freed);
      $display("INFO %s: final beat offered %0d cycles after the release", what, storm_final_delay);
      return;
    end
    if (snoop < 0 || u_l2.squash_answers.size() != 2 * STORM_PAIRS + 2) begin
      fail("bench", $sformatf("%s: %0d of %0d snoops squashed a live row", what, u_l2.squash_answers.size(),
                              2 * STORM_PAIRS + 2));
    end
    check_squash_boundary(what);

    offset  = int'(freed + storm_final_delay - snoop);
    offered = int'(tiles[first].final_offer - snoop);
    race_offsets[offset] = 1'b1;
    storm_past_answer = (offset - answered > storm_past_answer) ? offset - answered : storm_past_answer;
    check_final_race(what, first, offered, answered);
    $display("INFO %s: answer in cycle %0d after the snoop on A, final beat due in cycle %0d, offered in cycle %0d, %0d rows of A redelivered, %0d errors",
             what, answered, offset, offered, u_array.tile_redeliveries[first], errors - errors_before);
  endtask

  task automatic run_squash_race();
    int banks [4][2];
    u_l2.latency_min = RACE_LATENCY;
    u_l2.latency_max = RACE_LATENCY;
    start_up();
    u_l2.push_snoop(region(62), CORE_READ, -1, 1'b1);
    wait_snoops(100);
    if (!probes_connected) begin
      $display("INFO squash_race: the row buffer's input is not observed in this bench, only the probe bench checks it");
    end

    // Final beat timing without snoops
    race_case(RACE_STRIDE_A, 0, 2, 0, -1, 1'b0);
    race_case(0, 0, 2, 0, -1, 1'b0);

    // Banks 0 and 2 either way round, each snoop on either channel
    banks = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};
    for (int pair = 0; pair < 2; pair++) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int delay = 0; delay < RACE_DELAYS; delay++) begin
          race_case(RACE_STRIDE_A, banks[pair][0], banks[pair][1], channel, delay, 1'b0);
        end
      end
    end

    // Stride-0 tile A
    for (int pair = 0; pair < 2; pair++) begin
      for (int delay = 0; delay < RACE_DELAYS; delay++) begin
        race_case(0, banks[pair][0], banks[pair][1], 0, delay, 1'b0);
      end
    end

    // A's squash alone in its cycle, behind two squashes of other banks
    for (int pair = 0; pair < 4; pair++) begin
      for (int delay = 0; delay < RACE_DELAYS; delay++) begin
        race_case(RACE_STRIDE_A, banks[pair][0], banks[pair][1], pair % 2, delay, 1'b1);
      end
    end
    // Storms, the release of A's last row swept across A's snoop
    storm_case(-1);
    for (int release_delay = 0; release_delay < STORM_RELEASES; release_delay++) begin
      storm_case(STORM_PAIRS - 2 + release_delay);
    end
    if (storm_past_answer < FINAL_NEW_GAP) begin
      fail("bench", $sformatf("no storm case had A's final beat due %0d cycles or more after its answer", FINAL_NEW_GAP));
    end
    for (int offset = FINAL_OLD_LAST; offset <= RACE_DUE_LAST; offset++) begin
      if (!race_offsets.exists(offset)) begin
        fail("bench", $sformatf("no race case had A's final beat due in cycle %0d after its snoop", offset));
      end
    end
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: snoop_rate (extra bench)
  // ==========================================================================

  // The L2 sends a snoop on a channel in every cycle in which it holds one of
  // its credits, each to a line of one bank that misses, first on channel 0
  // alone and then on both channels to two banks.
  localparam int RATE_WARMUP = 100;
  localparam int RATE_WINDOW = 400;

  task automatic snoop_rate_window(input bit both, output real rate0, output real rate1);
    int first [2];
    u_l2.auto_channel[1] = both;
    u_l2.auto_percent    = 100;
    cycles(RATE_WARMUP);
    first = u_l2.channel_snoops;
    cycles(RATE_WINDOW);
    rate0 = real'(u_l2.channel_snoops[0] - first[0]) / real'(RATE_WINDOW);
    rate1 = real'(u_l2.channel_snoops[1] - first[1]) / real'(RATE_WINDOW);
    u_l2.auto_percent = 0;
    wait_snoops(200);
  endtask

  task automatic run_snoop_rate();
    real rate0;
    real rate1;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    start_up();
    u_l2.push_snoop(region(62), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    // Lines of region 93 that banks 0 and 1 miss
    for (int offset = 0; u_l2.channel_lines[0].size() < 256 || u_l2.channel_lines[1].size() < 256; offset++) begin
      if (bank_of(region(93) + line_t'(offset)) == 2'd0 && u_l2.channel_lines[0].size() < 256) begin
        u_l2.channel_lines[0].push_back(region(93) + line_t'(offset));
      end
      if (bank_of(region(93) + line_t'(offset)) == 2'd1 && u_l2.channel_lines[1].size() < 256) begin
        u_l2.channel_lines[1].push_back(region(93) + line_t'(offset));
      end
    end
    u_l2.auto_store_percent = 0;

    snoop_rate_window(1'b0, rate0, rate1);
    $display("INFO snoop_rate: channel 0 alone into bank 0, %0.3f snoops per cycle, no snoop credit in %0d cycles",
             rate0, u_l2.snoop_starved[0]);
    if (rate0 < 1.0) begin
      fail("bench", $sformatf("channel 0 alone into bank 0 sent %0.3f snoops per cycle, expected 1", rate0));
    end

    snoop_rate_window(1'b1, rate0, rate1);
    $display("INFO snoop_rate: both channels into banks 0 and 1, %0.3f and %0.3f snoops per cycle", rate0, rate1);
    if (rate0 + rate1 < 2.0) begin
      fail("bench", $sformatf("both channels into banks 0 and 1 sent %0.3f snoops per cycle, expected 2",
                              rate0 + rate1));
    end

    // Tiles after the snoops
    push_tile(1'b0, region(1), 1);
    push_tile(1'b1, region(2), 1);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: mixed_rate, scattered_rate and mixed_latency
  // ==========================================================================

  // Tiles after the first RATE_SKIP completions are counted
  localparam int    RATE_SKIP      = 8;
  localparam line_t MIXED_BASE     = 42'h0C0_0000_0000;
  localparam int    MIXED_TILES    = 64;
  localparam int    SCATTER_TILES  = 48;
  localparam line_t SCATTER_BASE   = 42'h1EC_419C_FFFF;
  localparam int    SCATTER_STRIDE = 40495;

  function automatic real steady_cycles();
    return real'(done_cycles[$] - done_cycles[RATE_SKIP]) / real'(done_cycles.size() - 1 - RATE_SKIP);
  endfunction

  task automatic rate_tiles(string name, int count);
    int     rdat_first;
    longint first;
    real    steady;
    print_tiles = 1'b1;
    for (int waited = 0; done_cycles.size() <= RATE_SKIP; waited++) begin
      wait_cycle(waited, count * 200, $sformatf("%s: first tiles not done", name));
    end
    rdat_first = u_l2.rdat_sent;
    first      = cycle;
    wait_done(count * 200, name);
    steady = steady_cycles();
    $display("INFO %s: %0.2f cycles per tile over tiles %0d to %0d, l2_rdat carried a flit in %0.1f%% of cycles", name,
             steady, RATE_SKIP, count - 1, 100.0 * real'(u_l2.rdat_sent - rdat_first) / real'(cycle - first));
    if (steady > 64.0) begin
      fail("bench", $sformatf("%s: %0.2f cycles per tile in steady state, more than 64", name, steady));
    end
  endtask

  // Load and store tiles in turn, each on 32 lines of its own, so no set is
  // shared between tiles in flight. Latency 7 puts each completion at the
  // pins 8 cycles after its request.
  task automatic push_mixed(int tiles);
    u_l2.latency_min = 7;
    u_l2.latency_max = 7;
    u_array.shuffle  = 1'b0;
    start_up();
    for (int tile = 0; tile < tiles; tile++) begin
      push_tile(tile % 2 == 1, MIXED_BASE + line_t'(ROWS * tile), 1);
    end
  endtask

  task automatic run_mixed_rate();
    push_mixed(MIXED_TILES);
    rate_tiles("mixed_rate", MIXED_TILES);
    end_limit = 2000;
  endtask

  // Load tiles on random bases with random odd strides below 2^19 in
  // magnitude, from a fixed sequence. Tile 2 has rows 0, 8 and 24 in one
  // set of bank 1.
  task automatic run_scattered_rate();
    token_t draw;
    line_t  base;
    int     stride;
    u_l2.latency_min = 8;
    u_l2.latency_max = 8;
    start_up();
    for (int tile = 0; tile < SCATTER_TILES; tile++) begin
      draw   = mix(64'h5CA7_7E8E_D000_0000 + token_t'(tile));
      base   = line_t'(draw);
      stride = int'(draw[62:44]) | 1;
      stride = draw[63] ? -stride : stride;
      if (tile == 2) begin
        base   = SCATTER_BASE;
        stride = SCATTER_STRIDE;
      end
      push_tile(1'b0, base, stride);
    end
    rate_tiles("scattered_rate", SCATTER_TILES);
    end_limit = 2000;
  endtask

  // Load and store tiles in turn at four L2 latencies, 32 tiles on fresh
  // lines at each, from an idle unit. The completions of the loads and the
  // stores then share a fully used l2_rdat, which keeps each request that
  // ends in a CompAck open well past its latency.
  localparam int MIXED_LATENCY_TILES = 32;
  localparam int MIXED_LATENCIES [4] = '{13, 17, 19, 21};

  task automatic run_mixed_latency();
    int tile;
    u_array.shuffle = 1'b0;
    start_up();
    tile = 0;
    foreach (MIXED_LATENCIES[step]) begin
      u_l2.latency_min = MIXED_LATENCIES[step];
      u_l2.latency_max = MIXED_LATENCIES[step];
      done_cycles.delete();
      for (int count = 0; count < MIXED_LATENCY_TILES; count++) begin
        push_tile(count % 2 == 1, MIXED_BASE + line_t'(ROWS * tile), 1);
        tile++;
      end
      rate_tiles($sformatf("mixed_latency at L2 latency %0d", MIXED_LATENCIES[step] + 1), MIXED_LATENCY_TILES);
    end
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: store_rate and mixed_steady (extra bench)
  // ==========================================================================

  // Store tiles back to back at L2 latencies of 2, 4 and 6, so each Comp and
  // CompDBIDResp is at the pins 3, 5 and 7 cycles after its request. Each
  // latency starts from an idle unit. The tiles go round the 512 lines of
  // one block, so every tile meets the banks in the same order.
  localparam line_t STORE_BASE   = 42'h0D0_0000_0000;
  localparam int    STORE_TILES  = 64;
  localparam int    STORE_BLOCK  = 16;
  localparam int    STEADY_TILES = 256;

  task automatic run_store_rate();
    u_array.shuffle = 1'b0;
    start_up();
    for (int latency = 2; latency <= 6; latency += 2) begin
      u_l2.latency_min = latency;
      u_l2.latency_max = latency;
      done_cycles.delete();
      for (int tile = 0; tile < STORE_TILES; tile++) begin
        push_tile(1'b1, STORE_BASE + line_t'(ROWS * (tile % STORE_BLOCK)), 1);
      end
      rate_tiles($sformatf("store_rate at latency %0d", latency), STORE_TILES);
    end
    end_limit = 2000;
  endtask

  // Load and store tiles in turn, as in mixed_rate, but long enough for the
  // queues in front of the row buffer to settle. Both row buffer halves are
  // busy in every cycle at the rate, so a loss there shows only after a few
  // hundred tiles. The rate is taken over the middle half of the tiles.
  task automatic run_mixed_steady();
    real steady;
    push_mixed(STEADY_TILES);
    print_tiles = 1'b1;
    wait_done(STEADY_TILES * 200, "mixed_steady");
    steady = real'(done_cycles[STEADY_TILES * 3 / 4] - done_cycles[STEADY_TILES / 4]) / real'(STEADY_TILES / 2);
    $display("INFO mixed_steady: %0.2f cycles per tile over tiles %0d to %0d", steady, STEADY_TILES / 4,
             STEADY_TILES * 3 / 4);
    if (steady > 64.0) begin
      fail("bench", $sformatf("mixed_steady: %0.2f cycles per tile over the middle tiles, more than 64", steady));
    end
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Tile mixes for the rate runs
  // ==========================================================================

  // A pattern of load (L) and store (S) tiles repeats over the run, at each
  // L2 latency from an idle unit. Lines are consecutive (no set shared
  // between tiles in flight), scattered (random base and odd stride below
  // 2^19 in magnitude), all 32 rows of a tile in one set (stride 513), or
  // one set per tile with every tile in bank 1. The rate is taken over the
  // middle half of the tiles.
  typedef enum int {LINES_CONSECUTIVE, LINES_SCATTERED, LINES_ONE_SET, LINES_ONE_BANK} lines_t;

  localparam line_t RATE_MIX_BASE = 42'h0E0_0000_0000;

  int rate_mix_region = 0;

  function automatic void push_rate_tile(bit store, lines_t lines, int tile);
    token_t draw;
    line_t  base;
    int     stride;
    case (lines)
      LINES_SCATTERED: begin
        draw   = mix(64'h3A7E_5CA7_0000_0000 + token_t'(rate_mix_region) * 64'h1_0000 + token_t'(tile));
        base   = line_t'(draw);
        stride = int'(draw[62:44]) | 1;
        stride = draw[63] ? -stride : stride;
      end
      LINES_ONE_SET: begin
        base   = same_set_base(1024 * rate_mix_region + tile + 1);
        stride = 513;
      end
      LINES_ONE_BANK: begin
        base   = one_bank_base(rate_mix_region, tile);
        stride = 513;
      end
      default: begin
        base   = RATE_MIX_BASE + line_t'(rate_mix_region) * 42'h0000_0100_0000 + line_t'(ROWS * tile);
        stride = 1;
      end
    endcase
    push_tile(store, base, stride);
  endfunction

  // Bits 26 to 18 of the base hold the tile's set and bank 1, and bits 35
  // to 27 keep the tiles of each run and each group of 128 apart, with
  // their low two bits clear so that the fold leaves the bank alone
  function automatic line_t one_bank_base(int number, int tile);
    line_t      base;
    logic [8:0] index;
    base  = line_t'({9'((2 * number + tile / 128) << 2), 9'(((tile % 128) << 2) | 1)}) << 18;
    index = line_index(base);
    if (index[1:0] != 2'd1) begin
      fail("bench", $sformatf("tile %0d of run %0d does not fold to bank 1", tile, number));
    end
    return base;
  endfunction

  // Pattern R<n> draws each tile as a load or a store with equal chance,
  // from draw n of a fixed sequence
  function automatic bit rate_tile_store(string pattern, int tile);
    token_t draw;
    if (pattern.len() > 0 && pattern[0] == "R") begin
      draw = mix(64'h5A17_D0C5_0000_0000 + token_t'(pattern.substr(1, pattern.len() - 1).atoi()) * 64'h1_0000
                 + token_t'(tile));
      return draw[40];
    end
    return pattern[tile % pattern.len()] == "S";
  endfunction

  task automatic rate_mix(string name, string pattern, int latency, int tiles, lines_t lines, output real steady);
    u_l2.latency_min = latency;
    u_l2.latency_max = latency;
    done_cycles.delete();
    for (int tile = 0; tile < tiles; tile++) begin
      push_rate_tile(rate_tile_store(pattern, tile), lines, tile);
    end
    wait_done(tiles * 200, name);
    rate_mix_region++;
    steady = real'(done_cycles[tiles * 3 / 4] - done_cycles[tiles / 4]) / real'(tiles / 2);
    $display("FIGURE %s latency %0d pattern %s: %0.2f cycles per tile over tiles %0d to %0d", name, latency,
             pattern, steady, tiles / 4, tiles * 3 / 4);
    if (steady > 64.0) begin
      fail("bench", $sformatf("%s: pattern %s at L2 latency %0d took %0.2f cycles per tile, more than 64", name,
                              pattern, latency, steady));
    end
  endtask

  // One pattern over a list of latencies
  task automatic rate_runs(string name, string pattern, int latencies [$], int tiles, lines_t lines);
    real steady;
    u_array.shuffle = 1'b0;
    start_up();
    foreach (latencies[step]) begin
      rate_mix(name, pattern, latencies[step], tiles, lines, steady);
    end
    end_limit = 2000;
  endtask

  // Any pattern from the command line, for measurements:
  // +pattern=LLLS|R<n> +lines=0|1|2|3 +latency=FIRST +latency_last=LAST +tiles=N
  task automatic run_rate_mix();
    string  pattern = "LS";
    int     lines   = 0;
    int     first   = 8;
    int     last    = -1;
    int     tiles   = 256;
    int     latencies [$];
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("latency=%d", first));
    void'($value$plusargs("latency_last=%d", last));
    void'($value$plusargs("tiles=%d", tiles));
    for (int latency = first; latency <= ((last < first) ? first : last); latency++) begin
      latencies.push_back(latency);
    end
    cycle_limit = longint'(latencies.size()) * tiles * 200 + 4000;
    rate_runs("rate_mix", pattern, latencies, tiles, lines_t'(lines));
  endtask

  // ==========================================================================
  // Runs: load_latency_rate, one_set_rate, one_set_store_rate,
  // one_bank_set_rate and its store and mix runs, scattered_store_rate,
  // scattered_mix_rate and shared_set_rate
  // ==========================================================================

  // Each latency starts from an idle unit with 80 tiles, which keeps three
  // latencies within the tiles that the bench tracks.
  localparam int RATE_CASE_TILES = 80;

  task automatic rate_latencies(string name, string pattern, lines_t lines, int latencies [$]);
    cycle_limit = longint'(latencies.size()) * RATE_CASE_TILES * 200 + 4000;
    rate_runs(name, pattern, latencies, RATE_CASE_TILES, lines);
  endtask

  // Load tiles alone at both ends of the L2 latency range
  task automatic run_load_latency_rate();
    rate_latencies("load_latency_rate", "L", LINES_CONSECUTIVE, '{2, 22, 23});
  endtask

  // All 32 rows of each tile in one set, so a tile needs 30 overflow entries
  // of its bank beside both ways
  task automatic run_one_set_rate();
    rate_latencies("one_set_rate", "L", LINES_ONE_SET, '{2, 6, 22});
  endtask

  task automatic run_one_set_store_rate();
    rate_latencies("one_set_store_rate", "S", LINES_ONE_SET, '{2, 6, 22});
  endtask

  // One set per tile as above, but every tile in bank 1, so that each tile
  // follows one of its own bank
  task automatic run_one_bank_set_rate();
    rate_latencies("one_bank_set_rate", "L", LINES_ONE_BANK, '{2, 6, 22});
  endtask

  task automatic run_one_bank_set_store_rate();
    rate_latencies("one_bank_set_store_rate", "S", LINES_ONE_BANK, '{2, 6, 22});
  endtask

  task automatic run_one_bank_set_mix_rate();
    rate_latencies("one_bank_set_mix_rate", "LS", LINES_ONE_BANK, '{2, 6, 22});
  endtask

  // Random bases and odd strides
  task automatic run_scattered_store_rate();
    rate_latencies("scattered_store_rate", "S", LINES_SCATTERED, '{2, 8, 23});
  endtask

  task automatic run_scattered_mix_rate();
    rate_latencies("scattered_mix_rate", "LS", LINES_SCATTERED, '{2, 8, 14});
  endtask

  // Load tiles whose rows all fall in set 0 of bank 1, every tile on lines
  // of its own. Tile k's base holds k in bits 35 to 27 and k ^ 1 in bits 26
  // to 18, which fold to index 1, and row r adds r to bits 8 to 0 and 17 to
  // 9, which cancel. Two tiles in flight need 64 entries of the set against
  // its 2 ways and 32 overflow entries.
  localparam int SHARED_SET_TILES = 64;

  task automatic run_shared_set_rate();
    line_t base;
    int    latencies [2] = '{2, 22};
    real   steady;
    u_array.shuffle = 1'b0;
    start_up();
    foreach (latencies[step]) begin
      u_l2.latency_min = latencies[step];
      u_l2.latency_max = latencies[step];
      done_cycles.delete();
      for (int tile = 0; tile < SHARED_SET_TILES; tile++) begin
        base = line_t'({9'(step * SHARED_SET_TILES + tile), 9'(step * SHARED_SET_TILES + tile) ^ 9'd1}) << 18;
        if (line_index(row_line(base, 20'd513, 31)) != 9'd1) begin
          fail("bench", $sformatf("tile %0d of shared_set_rate does not fold to index 1", tile));
        end
        push_tile(1'b0, base, 513);
      end
      wait_done(SHARED_SET_TILES * 400, "shared_set_rate");
      steady = real'(done_cycles[SHARED_SET_TILES * 3 / 4] - done_cycles[SHARED_SET_TILES / 4]) / real'(SHARED_SET_TILES / 2);
      $display("FIGURE shared_set_rate latency %0d: %0.2f cycles per tile over tiles %0d to %0d", latencies[step],
               steady, SHARED_SET_TILES / 4, SHARED_SET_TILES * 3 / 4);
      if (steady > 64.0) begin
        fail("bench", $sformatf("shared_set_rate: %0.2f cycles per tile at L2 latency %0d, more than 64", steady,
                                latencies[step]));
      end
    end
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: store_block_rate
  // ==========================================================================

  // Store tiles on consecutive lines at five L2 latencies, 48 tiles at each
  // from an idle unit. The index fold gives every block of 512 lines its own
  // bank order, so every 16 tiles the last row of one tile and the first
  // row of the next can fall in one bank. The rate is taken over the middle
  // half of each latency's tiles, as in the tile mixes, which crosses two
  // block changes at each latency. A run holds at most 1024 tiles.
  localparam line_t BLOCK_BASE      = 42'h0F0_0000_0000;
  localparam int    BLOCK_TILES     = 48;
  localparam int    BLOCK_LATENCIES [5] = '{2, 3, 5, 7, 23};

  task automatic run_store_block_rate();
    int  tile;
    real steady;
    u_array.shuffle = 1'b0;
    start_up();
    tile = 0;
    foreach (BLOCK_LATENCIES[step]) begin
      u_l2.latency_min = BLOCK_LATENCIES[step];
      u_l2.latency_max = BLOCK_LATENCIES[step];
      done_cycles.delete();
      for (int count = 0; count < BLOCK_TILES; count++) begin
        push_tile(1'b1, BLOCK_BASE + line_t'(ROWS * tile), 1);
        tile++;
      end
      wait_done(BLOCK_TILES * 200, "store_block_rate");
      steady = real'(done_cycles[BLOCK_TILES * 3 / 4] - done_cycles[BLOCK_TILES / 4]) / real'(BLOCK_TILES / 2);
      $display("FIGURE store_block_rate latency %0d: %0.2f cycles per tile over tiles %0d to %0d",
               BLOCK_LATENCIES[step], steady, BLOCK_TILES / 4, BLOCK_TILES * 3 / 4);
      if (steady > 64.0) begin
        fail("bench", $sformatf("store_block_rate: %0.2f cycles per tile at L2 latency %0d, more than 64", steady,
                                BLOCK_LATENCIES[step]));
      end
    end
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: mixes of load and store tiles and storm_behind_stores (extra bench)
  // ==========================================================================

  // Repeating patterns of load and store tiles on consecutive lines, 256
  // tiles at one L2 latency, +latency=N or the run's own. The row buffer
  // halves are busy in every cycle at the rate, and the loss of a user
  // served late shows only after about 80 tiles.
  localparam int MIX_TILES = 256;

  task automatic mix_rate(string name, string pattern, int latency);
    int latencies [$];
    void'($value$plusargs("latency=%d", latency));
    latencies.push_back(latency);
    rate_runs(name, pattern, latencies, MIX_TILES, LINES_CONSECUTIVE);
  endtask

  // Loads and stores drawn at random with equal chance, four draws of 256
  // tiles, two on consecutive lines and two on scattered ones. Runs of
  // loads with a lone store among them leave the row buffer without store
  // beats while the store's Comps pass.
  localparam int    RANDOM_MIX_TILES         = 256;
  localparam string RANDOM_MIX_DRAWS     [4] = '{"R1", "R2", "R3", "R4"};
  localparam int    RANDOM_MIX_LATENCIES [4] = '{5, 14, 8, 23};

  task automatic run_random_mix_rate();
    real steady;
    u_array.shuffle = 1'b0;
    start_up();
    foreach (RANDOM_MIX_DRAWS[step]) begin
      rate_mix("random_mix_rate", RANDOM_MIX_DRAWS[step], RANDOM_MIX_LATENCIES[step], RANDOM_MIX_TILES,
               (step < 2) ? LINES_CONSECUTIVE : LINES_SCATTERED, steady);
    end
    end_limit = 2000;
  endtask

  // A load tile on 32 lines with seven store tiles behind it. Core stores
  // take rows of the load tile as fast as the snoop credits allow, while the
  // array takes every beat and sends the store beats in any order. Once the
  // last snoop is answered, the load tile must complete within the bound of
  // its squashes, whatever the store tiles ask of the row buffer. The first
  // CompData beat comes 13 cycles after its request and the second in the
  // next cycle, so L is 14.
  localparam int BEHIND_LATENCY    = 13;
  localparam int BEHIND_BOUND      = 342;
  localparam int BEHIND_SNOOPS [5] = '{100, 40, 180, 280, 385};

  task automatic storm_behind(int snoops, int number, output int took);
    line_t  base;
    int     first;
    longint answered;
    base  = region(100 + number);
    first = tile_count;
    push_tile(1'b0, base, 1);
    for (int tile = 1; tile < 8; tile++) begin
      push_tile(1'b1, base + line_t'(ROWS * tile), 1);
    end
    for (int waited = 0; first >= tile_count || tiles[first].requested != '1; waited++) begin
      wait_cycle(waited, 2000, "storm_behind_stores: load tile not requested");
    end

    for (int snoop = 0; snoop < snoops; snoop++) begin
      u_l2.push_snoop(base + line_t'((snoop * 7) % ROWS), CORE_STORE, snoop % 2, 1'b0);
    end
    wait_snoops(4 * snoops + 400);
    answered = cycle;

    for (int waited = 0; tiles[first].status == TILE_ACTIVE; waited++) begin
      wait_cycle(waited, 4 * BEHIND_BOUND, $sformatf("storm_behind_stores: load tile after %0d snoops not complete",
                                                     snoops));
    end
    took = int'(tiles[first].done_cycle - answered);
    $display("INFO storm_behind_stores: %0d snoops, final beat %0d cycles after the last answer", snoops, took);
    wait_done(4000, "store tiles after the storm");
  endtask

  // +snoops=N runs one storm of N snoops, for measurements
  task automatic run_storm_behind_stores();
    int took;
    int worst;
    int snoops [$];
    int count;
    foreach (BEHIND_SNOOPS[number]) begin
      snoops.push_back(BEHIND_SNOOPS[number]);
    end
    if ($value$plusargs("snoops=%d", count)) begin
      snoops = '{count};
    end
    u_l2.latency_min = BEHIND_LATENCY;
    u_l2.latency_max = BEHIND_LATENCY;
    start_up();
    u_l2.push_snoop(region(99), CORE_READ, -1, 1'b1);
    wait_snoops(200);
    worst = 0;
    foreach (snoops[number]) begin
      storm_behind(snoops[number], number, took);
      worst = (took > worst) ? took : worst;
    end
    $display("FIGURE storm_behind_stores %0d cycles, bound %0d", worst, BEHIND_BOUND);
    if (worst > BEHIND_BOUND) begin
      fail("bench", $sformatf("storm_behind_stores: oldest load tile completed %0d cycles after the last answer, bound %0d",
                              worst, BEHIND_BOUND));
    end
    end_limit = 2000;
  endtask

  // Every run checks that a WriteBackFull reaches the pins after the
  // CompAck of its row's upgrade. The L2 model accepts it either way.
  bit         upgrade_owed [256];
  logic [7:0] upgrade_txnid [256];

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      upgrade_owed = '{default: 1'b0};
    end else begin
      if (l2_req_valid && (l2_req_opcode == REQ_WRITEBACKFULL) && upgrade_owed[l2_req_txnid]) begin
        fail("bench", $sformatf("WriteBackFull txnid %h at the pins before the CompAck of its upgrade", l2_req_txnid));
      end
      for (int txnid = 0; txnid < 256; txnid++) begin
        if ((l2_rsp0_ack_valid && (upgrade_txnid[txnid] == l2_rsp0_ack_txnid)) ||
            (l2_rsp1_ack_valid && (upgrade_txnid[txnid] == l2_rsp1_ack_txnid))) begin
          upgrade_owed[txnid] = 1'b0;
        end
      end
      if (l2_rdat_valid && (l2_rdat_opcode == DAT_COMP)) begin
        upgrade_owed[l2_rdat_txnid]  = 1'b1;
        upgrade_txnid[l2_rdat_txnid] = l2_rdat_dbid;
      end
    end
  end

  // ==========================================================================
  // Run: snoop_data_behind_loads (extra bench)
  // ==========================================================================

  // Load tiles on consecutive lines keep l2_rdat busy in every cycle while
  // the rows of a store tile wait in WB, so every snoop on them is answered
  // with data. Each group sends three snoops two to four cycles apart and
  // then two clean snoops one at a time, which must meet the snoop limit.
  // The held write-backs are then released and must leave while the loads
  // still run.
  localparam int BEHIND_LOADS_TILES         = 48;
  localparam int BEHIND_LOADS_WB_LIMIT      = 300;
  localparam int BEHIND_LOADS_GAPS [6]      = '{3, 2, 4, 3, 4, 2};
  localparam int BEHIND_LOADS_LATENCIES [3] = '{2, 8, 23};

  function automatic bit rows_held(line_t base);
    for (int row = 0; row < ROWS; row++) begin
      if (!u_l2.in_writeback(base + line_t'(row))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic behind_loads(int latency, int number, output int answer_max, output int wb_cycles);
    line_t  stores;
    line_t  loads;
    int     last;
    int     row;
    int     copybacks;
    longint released;

    u_l2.latency_min = latency;
    u_l2.latency_max = latency;

    // Store rows held in WB
    stores = region(120 + 2 * number);
    for (row = 0; row < ROWS; row++) begin
      u_l2.hold_writeback[stores + line_t'(row)] = 1'b1;
    end
    push_tile(1'b1, stores, 1);
    for (int waited = 0; !rows_held(stores); waited++) begin
      wait_cycle(waited, 2000, "snoop_data_behind_loads: store rows not in WB");
    end

    // Load stream
    loads = region(121 + 2 * number);
    last  = tile_count + BEHIND_LOADS_TILES - 1;
    for (int tile = 0; tile < BEHIND_LOADS_TILES; tile++) begin
      push_tile(1'b0, loads + line_t'(ROWS * tile), 1);
    end
    cycles(400);

    // Snoop groups
    u_l2.clean_latency_max = 0;
    row = 0;
    foreach (BEHIND_LOADS_GAPS[group]) begin
      for (int index = 0; index < 3; index++) begin
        u_l2.push_snoop(stores + line_t'(row), CORE_READ, -1, 1'b0);
        row++;
        cycles(BEHIND_LOADS_GAPS[group]);
      end
      wait_snoops(400);
      for (int index = 0; index < 2; index++) begin
        u_l2.push_snoop(stores + line_t'(row), CORE_READ, -1, 1'b1);
        row++;
        wait_snoops(4000);
      end
    end
    answer_max = u_l2.clean_latency_max;

    // Write-backs under the load stream
    if (u_dispatch.queue.size() == 0 && (last >= tile_count || tiles[last].status != TILE_ACTIVE)) begin
      fail("bench", $sformatf("snoop_data_behind_loads: load stream over before the write-backs at latency %0d", latency));
    end
    copybacks = u_l2.count_copyback_ud + u_l2.count_copyback_i;
    u_l2.hold_writeback.delete();
    released = cycle;
    for (int waited = 0; u_l2.count_copyback_ud + u_l2.count_copyback_i - copybacks < ROWS; waited++) begin
      wait_cycle(waited, 4000, "snoop_data_behind_loads: write-backs did not leave");
    end
    wb_cycles = int'(cycle - released);
    if (wb_cycles > BEHIND_LOADS_WB_LIMIT) begin
      fail("bench", $sformatf("snoop_data_behind_loads: write-backs took %0d cycles at latency %0d, limit %0d", wb_cycles,
                              latency, BEHIND_LOADS_WB_LIMIT));
    end
    wait_done(4000, "snoop_data_behind_loads");
    $display("FIGURE snoop_data_behind_loads latency %0d: clean snoops answered in %0d cycles at most, write-backs out in %0d cycles",
             latency, answer_max, wb_cycles);
  endtask

  task automatic run_snoop_data_behind_loads();
    int answer_max;
    int wb_cycles;
    int worst;
    u_array.shuffle = 1'b0;
    start_up();
    worst = 0;
    foreach (BEHIND_LOADS_LATENCIES[number]) begin
      behind_loads(BEHIND_LOADS_LATENCIES[number], number, answer_max, wb_cycles);
      worst = (answer_max > worst) ? answer_max : worst;
    end
    u_l2.clean_latency_max = worst;
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: ring_cross_reset (extra bench)
  // ==========================================================================

  // The L2 keeps l2_link_ack low, so STATUS reads 0x0002 whenever a read
  // succeeds. A read of STATUS is cut by a core reset 0 to 8 core cycles
  // after the core raises its acknowledge, which only the probe bench sees.
  // Without it the reset follows the read's submission by a fixed time in
  // the same range, and only the outcomes of section 8 row 26 are checked.
  localparam int   CROSS_CYCLES    = 9;
  localparam int   CROSS_NO_PROBE  = 3;
  localparam logic [15:0] CROSS_STATUS = 16'h0002;

  task automatic wait_core_ready(string what);
    logic [15:0] value;
    logic [1:0]  status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(REG_STATUS, value, status);
      if (status == RING_OK) begin
        return;
      end
      ring_cycles(10);
    end
    fail("ring", $sformatf("%s: STATUS not ready long after the core reset", what));
  endtask

  task automatic cross_reset_case(real length_ns, int delay);
    int    ticket;
    bit    acknowledged;
    string what;
    string unit;
    unit = probes_connected ? "core cycles after the acknowledge" : "ring cycles after the request";
    what = $sformatf("core reset of %0.1f ns %0d %s", length_ns, delay, unit);
    wait_core_ready(what);
    ticket = u_ring.submit_access(1'b0, REG_STATUS, 16'h0000);
    if (probes_connected) begin
      @(posedge probe_cross_ack);
      repeat (delay) @(posedge core_clk);
    end else begin
      repeat (CROSS_NO_PROBE + delay) @(posedge ring_clk);
    end
    acknowledged = probes_connected;
    #0.3ns;
    core_rst_n          = 1'b0;
    core_in_reset       = 1'b1;
    core_reset_cycle    = cycle;
    u_array.reset_cycle = cycle;
    #(length_ns * 1ns);
    core_rst_n         = 1'b1;
    core_in_reset      = 1'b0;
    core_release_cycle = cycle;
    while (u_ring.completed <= ticket) begin
      ring_cycles(1);
    end
    if (!u_ring.result_done[ticket]) begin
      fail("ring", $sformatf("%s: STATUS read not answered", what));
    end else if (acknowledged && (u_ring.result_status[ticket] != RING_OK || u_ring.result_data[ticket] != CROSS_STATUS)) begin
      fail("ring", $sformatf("%s: STATUS read answered status %0d data %h, expected status 0 data %h", what,
                             u_ring.result_status[ticket], u_ring.result_data[ticket], CROSS_STATUS));
    end else if (!(u_ring.result_status[ticket] == RING_OK && u_ring.result_data[ticket] == CROSS_STATUS) &&
                 !(u_ring.result_status[ticket] == RING_NOT_READY && u_ring.result_data[ticket] == 16'h0000)) begin
      fail("ring", $sformatf("%s: STATUS read answered status %0d data %h", what, u_ring.result_status[ticket],
                             u_ring.result_data[ticket]));
    end else begin
      $display("INFO ring_cross_reset: %s, status %0d data %h", what, u_ring.result_status[ticket],
               u_ring.result_data[ticket]);
    end
  endtask

  // A CONTROL write of pause and sticky clear, cut by a ring reset, must set
  // pause and clear the sticky bit together or do neither
  task automatic control_write_case(int delay);
    int          ticket;
    logic [15:0] control;
    logic [15:0] state;
    logic [1:0]  status;
    string       outcome;
    droop_pulse(2);
    write_register(REG_CONTROL, 16'h0000);
    ticket = u_ring.submit_access(1'b1, REG_CONTROL, 16'h0003);
    ring_cycles(delay);
    ring_reset_pulse(2);
    wait_ring_idle();
    read_register(REG_CONTROL, control, status);
    read_register(REG_STATUS, state, status);
    expect_pause  = control[0];
    expect_sticky = state[3];
    if (control[0] == state[3]) begin
      fail("ring", $sformatf("CONTROL write cut by a ring reset %0d ring cycles after it was queued took effect in part: pause %0d, sticky %0d",
                             delay, control[0], state[3]));
    end else if (u_ring.result_done[ticket] && u_ring.result_status[ticket] == RING_OK && control[0] != 1'b1) begin
      fail("ring", $sformatf("CONTROL write answered OK before a ring reset %0d ring cycles after it was queued, without effect",
                             delay));
    end
    outcome = control[0] ? "written" : "not written";
    $display("INFO ring_cross_reset: ring reset %0d ring cycles after a CONTROL write, %s", delay, outcome);
  endtask

  task automatic run_ring_cross_reset();
    real lengths [2];
    lengths = '{20.0, 0.8};

    // Bring-up with the L2 silent
    power_up(1'b0);
    ring_cycles(8);
    if (!probes_connected) begin
      $display("INFO ring_cross_reset: the core's acknowledge is not observed in this bench, only the probe bench checks the result");
    end
    wait_core_ready("bring-up");
    expect_register(REG_STATUS, CROSS_STATUS);
    foreach (lengths[index]) begin
      for (int delay = 0; delay < CROSS_CYCLES; delay++) begin
        cross_reset_case(lengths[index], delay);
      end
    end
    wait_core_ready("last core reset");

    // The L2 answers from here on
    u_l2.active   = 1'b1;
    link_expected = 1'b1;
    wait_link(400);
    for (int delay = 0; delay < 16; delay++) begin
      control_write_case(delay);
    end
    write_register(REG_CONTROL, 16'h0000);
    expect_pause = 1'b0;
    push_tile(1'b0, region(1), 1);
    push_tile(1'b1, region(2), 1);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: park_wake (extra bench)
  // ==========================================================================

  // Stride-0 load tiles on line and other, two lines of bank 0, whose first
  // ReadShared the L2 holds. The second row of line parks in place 0, a row
  // of other in place 1 and the third row of line in place 2, behind the
  // second. The row of other leaves once its holder completes, and the
  // fourth row of line then parks in place 1, behind place 2. Rows of one
  // line must go on in tile order (interface specification, section 8,
  // row 17), so the fourth row may not wake before the third has left.
  task automatic run_park_wake();
    line_t other;
    line_t line;
    int    first;
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    start_up();

    other = region(20);
    while (bank_of(other) != 2'd0 || other[8:0] > 9'h180) begin
      other++;
    end
    line = other + 4;
    u_l2.hold_line[other] = 1'b1;
    u_l2.hold_line[line]  = 1'b1;
    first = tile_count;
    push_tile(1'b0, other, 0);
    push_tile(1'b0, line, 0);
    cycles(20);
    push_tile(1'b0, line, 0);
    cycles(20);
    push_tile(1'b0, other, 0);
    cycles(20);
    push_tile(1'b0, line, 0);
    cycles(150);

    // The row of other takes its line and gives up place 1
    u_l2.hold_line[other] = 1'b0;
    for (int waited = 0; tiles[first + 3].requested == '0; waited++) begin
      wait_cycle(waited, 1000, $sformatf("parked row of line %h was not requested", other));
    end
    cycles(20);
    push_tile(1'b0, line, 0);
    cycles(100);
    u_l2.hold_line[line] = 1'b0;
    wait_done(3000, $sformatf("rows parked behind each other on line %h", line));
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: request_order (extra bench)
  // ==========================================================================

  // The first base from start on that keeps the 32 rows of a stride-4 tile
  // in the bank
  function automatic line_t stride4_base(line_t start, int bank);
    line_t base;
    base = start;
    while (bank_of(base) != 2'(bank) || base[8:0] > 9'd387) begin
      base++;
    end
    return base;
  endfunction

  // Rows of a tile whose ReadShared left in row order so far
  function automatic bit requested_in_order(int tile);
    return (tiles[tile].requested & (tiles[tile].requested + 32'd1)) == '0;
  endfunction

  // A stride-4 store tile fills the request table of bank 0 in WB while the
  // L2 holds every CompDBIDResp, and a stride-4 load tile follows it into
  // that bank. The CompDBIDResp are then released one every 12 cycles. The
  // load rows find their lines in no table and wait only for request table
  // entries, so they take them in dispatch order, and their ReadShared must
  // leave in row order (design specification, section 4.1).
  task automatic run_request_order();
    line_t store_base;
    line_t load_base;
    int    tile;
    int    waited;
    u_l2.latency_min = 3;
    u_l2.latency_max = 6;
    start_up();

    store_base = stride4_base(region(30), 0);
    load_base  = stride4_base(region(31), 0);
    for (int row = 0; row < ROWS; row++) begin
      u_l2.hold_writeback[row_line(store_base, 20'd4, row)] = 1'b1;
    end
    push_tile(1'b1, store_base, 4);
    waited = 0;
    for (int row = 0; row < ROWS; row++) begin
      while (!u_l2.in_writeback(row_line(store_base, 20'd4, row))) begin
        wait_cycle(waited, 1500, $sformatf("store row %0d of a stride-4 tile did not reach WB", row));
        waited++;
      end
    end

    tile = tile_count;
    push_tile(1'b0, load_base, 4);
    cycles(150);
    waited = 0;
    for (int row = 0; row < ROWS || tiles[tile].requested != '1; row++) begin
      if (row < ROWS) begin
        u_l2.hold_writeback.delete(row_line(store_base, 20'd4, row));
      end
      for (int step = 0; step < 12; step++) begin
        wait_cycle(waited, 1500, "load rows behind a full request table not requested");
        waited++;
        if (!requested_in_order(tile)) begin
          fail("l2", $sformatf("ReadShared of tile %0d left out of row order, rows %b requested", tile,
                               tiles[tile].requested));
          stop_run();
        end
      end
    end
    wait_done(2000, "load rows behind a full request table");
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: reserve_bypass (extra bench)
  // ==========================================================================

  // The case of snoops ahead of rows with the lines in bank 0, first with the
  // store row in way 0 and then in way 1
  task automatic run_reserve_bypass();
    u_l2.latency_min = 3;
    u_l2.latency_max = 6;
    start_up();
    u_l2.push_snoop(region(62), CORE_READ, -1, 1'b1);
    wait_snoops(100);
    snoops_ahead_of_rows(70, 0, 1'b0);
    snoops_ahead_of_rows(80, 0, 1'b1);
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: first_inject (extra bench)
  // ==========================================================================

  // A double-bit inject is written as soon as the core has cleared its
  // tables. Every entry is then invalid, so nothing is left for the scrub to
  // rewrite, and the next table write of each bank is that of row 0 of a
  // stride-4 tile in the bank. Row 0 must answer SnpShared with SnpResp_I
  // while its tile is live (interface specification, section 8, row 31),
  // and the other rows with SnpResp_SC.
  task automatic run_first_inject();
    bit          done;
    logic [1:0]  status;
    logic [15:0] data;
    int          tile;
    int          attempts;
    int          uncorrected;
    u_l2.latency_min = 3;
    u_l2.latency_max = 8;
    power_up(1'b1);
    link_expected = 1'b1;
    ring_cycles(8);

    // Written as soon as the core takes core register accesses
    status   = RING_NOT_READY;
    attempts = 0;
    while (status != RING_OK && attempts < 100) begin
      ring_access(1'b1, REG_CONTROL, 16'h0008, done, status, data);
      attempts++;
    end
    $display("INFO first_inject: CONTROL written %0d cycles after the core reset, at attempt %0d",
             cycle - core_release_cycle, attempts);
    expect_register(REG_CONTROL, 16'h0008);
    wait_link(400);
    u_l2.push_snoop(region(60), CORE_READ, -1, 1'b1);
    wait_snoops(100);

    u_array.hold_ready = 1'b1;
    tile = tile_count;
    for (int bank = 0; bank < 4; bank++) begin
      push_tile(1'b0, ECC_BANK_BASE + line_t'(bank), 4);
    end
    for (int bank = 0; bank < 4; bank++) begin
      wait_requested(tile + bank, 1500, "stride-4 tile after the first inject");
    end
    u_l2.exact_shared = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      u_l2.push_snoop(ECC_BANK_BASE + line_t'(bank), CORE_READ, -1, 1'b0);
    end
    wait_snoops(200);
    u_l2.exact_shared = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (u_l2.held_shared(ECC_BANK_BASE + line_t'(bank))) begin
        fail("l2", $sformatf("SnpShared on line %h answered SnpResp_SC, but row 0 of its tile made the first table write of bank %0d after a double-bit inject",
                             ECC_BANK_BASE + line_t'(bank), bank));
      end
    end
    for (int row = 1; row < ROWS; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        u_l2.push_snoop(row_line(ECC_BANK_BASE + line_t'(bank), 20'd4, row), CORE_READ, -1, 1'b0);
      end
    end
    wait_snoops(800);
    u_array.hold_ready = 1'b0;
    wait_done(3000, "tiles after the first inject");
    wait_inject_done();
    read_count(REG_ECC_UNCORR, uncorrected);
    if (uncorrected < 4) begin
      fail("ring", $sformatf("ECC_UNCORR %0d after double-bit errors in four banks", uncorrected));
    end
    ecc_uncorr_min = uncorrected;
    ecc_free       = 1'b1;
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run: overflow_full (extra bench)
  // ==========================================================================

  // Lines of bank 1. Tile A's base plus k * 513 folds to set 93 for k from
  // -1 to 31, so A fills both ways of the set and overflow entries 0 to 29,
  // the last of which is a reserve entry. OVERFLOW_OTHER folds to set 92.
  localparam line_t OVERFLOW_A_BASE    = 42'h000_05D4_0000;
  localparam int    OVERFLOW_SET       = 93;
  localparam line_t OVERFLOW_OTHER     = 42'h000_05D4_0004;
  localparam int    OVERFLOW_OTHER_SET = 92;

  // The oldest tile must be able to take a reserve entry of the overflow
  // store while a younger tile holds every entry below the reserve and both
  // ways of the set (design specification, section 3.1). Tile A leaves its
  // lines in the set. Stride-0 loads of another line hold places 0 and 1,
  // and stride-0 loads of A's lines 0 and 1, Z0 and Z1, hold the ways while
  // the L2 holds their CompData. A stride-0 load B of A's line 31, in
  // reserve entry 29, parks in place 2, because it is not the oldest tile
  // and rows of other tiles are parked. Tile C takes back A's lines 30 to 2
  // in entries 28 to 0, and its rows on the lines of Z0 and Z1 park. B must
  // stay parked while C's rows are parked, and when Z0 and Z1 complete, B,
  // now the oldest tile, takes entry 29.
  task automatic run_overflow_full();
    line_t line_a0;
    line_t line_a1;
    line_t line_c;
    int    first;
    int    tile_b;
    int    tile_c;
    u_l2.latency_min = 3;
    u_l2.latency_max = 6;
    start_up();

    // The folds the case rests on
    line_a0 = OVERFLOW_A_BASE;
    line_a1 = OVERFLOW_A_BASE + line_t'(513);
    line_c  = OVERFLOW_A_BASE + line_t'(30 * 513);
    for (int row = -1; row < ROWS; row++) begin
      if (line_index(row_line(OVERFLOW_A_BASE, 20'd513, row)) != 9'(OVERFLOW_SET * 4 + 1)) begin
        fail("bench", $sformatf("line %0d of the overflow case does not fold as planned", row));
      end
    end
    if (line_index(OVERFLOW_OTHER) != 9'(OVERFLOW_OTHER_SET * 4 + 1)) begin
      fail("bench", "line other of the overflow case does not fold as planned");
    end

    // Tile A
    push_tile(1'b0, OVERFLOW_A_BASE, 513);
    wait_done(1500, "tile filling the overflow store");

    // Places 0 and 1, the ways and places 2 and 3
    u_l2.hold_line[OVERFLOW_OTHER] = 1'b1;
    u_l2.hold_line[line_a0]        = 1'b1;
    u_l2.hold_line[line_a1]        = 1'b1;
    first = tile_count;
    push_tile(1'b0, OVERFLOW_OTHER, 0);
    cycles(20);
    push_tile(1'b0, OVERFLOW_OTHER, 0);
    cycles(20);
    push_tile(1'b0, OVERFLOW_OTHER, 0);
    cycles(20);
    push_tile(1'b0, line_a0, 0);
    push_tile(1'b0, line_a1, 0);
    cycles(20);
    tile_b = tile_count;
    push_tile(1'b0, row_line(OVERFLOW_A_BASE, 20'd513, 31), 0);
    cycles(150);

    // Tile C, A's lines 30 down to -1
    tile_c = tile_count;
    push_tile(1'b0, line_c, -513);
    for (int waited = 0; tiles[tile_c].requested[28:0] != '1; waited++) begin
      wait_cycle(waited, 1500, "rows of the overflow store not taken back");
    end
    cycles(50);
    if (tiles[tile_b].requested != '0) begin
      fail("bench", "a tile that is not the oldest took a reserve entry while other tiles had rows parked");
    end

    // Places 0 and 1 free up, and C's rows stay parked
    u_l2.hold_line[OVERFLOW_OTHER] = 1'b0;
    for (int waited = 0; tiles[first + 2].status == TILE_ACTIVE; waited++) begin
      wait_cycle(waited, 1500, $sformatf("loads of line %h did not complete", OVERFLOW_OTHER));
    end
    cycles(50);
    if (tiles[tile_b].requested != '0) begin
      fail("bench", "a tile that is not the oldest took a reserve entry while other tiles had rows parked");
    end
    u_l2.hold_line[line_a0] = 1'b0;
    u_l2.hold_line[line_a1] = 1'b0;
    wait_done(3000, $sformatf("tile %0d waiting for reserve entry 29", tile_b));
    end_limit = 2000;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    case (test_name)
      "workload":     begin cycle_limit = 14000; run_workload();     end
      "strides":      begin cycle_limit = 14000; run_strides();      end
      "same_set":     begin cycle_limit = 14000; run_same_set();     end
      "snoop_data":   begin cycle_limit = 16000; run_snoop_data();   end
      "snoop_order":  begin cycle_limit = 6000;  run_snoop_order();  end
      "reuse":        begin cycle_limit = 16000; run_reuse();        end
      "snoop_storm":  begin cycle_limit = 10000; run_snoop_storm();  end
      "core_reset":   begin cycle_limit = 14000; run_core_reset();   end
      "ring_reset":   begin cycle_limit = 14000; run_ring_reset();   end
      "droop":        begin cycle_limit = 14000; run_droop();        end
      "ecc":          begin cycle_limit = 16000; run_ecc();          end
      "backpressure": begin cycle_limit = 24000; run_backpressure(); end
      "ordering":     begin cycle_limit = 16000; run_ordering();     end
      "squash_storm": begin cycle_limit = 12000; run_squash_storm(); end
      "generations":  begin cycle_limit = 30000; run_generations();  end
      "park_order":   begin cycle_limit = 8000;  run_park_order();   end
      "squash_race":  begin cycle_limit = 24000; run_squash_race();  end
      "snoop_rate":   begin cycle_limit = 4000;  run_snoop_rate();   end
      "mixed_rate":   begin cycle_limit = 8000;  run_mixed_rate();   end
      "scattered_rate": begin cycle_limit = 8000; run_scattered_rate(); end
      "mixed_latency":  begin cycle_limit = 14000; run_mixed_latency();  end
      "store_rate":   begin cycle_limit = 16000; run_store_rate();   end
      "mixed_steady": begin cycle_limit = 20000; run_mixed_steady(); end
      "ring_cross_reset": begin cycle_limit = 20000; run_ring_cross_reset(); end
      "park_wake":     begin cycle_limit = 4000;  run_park_wake();     end
      "request_order": begin cycle_limit = 4000;  run_request_order(); end
      "reserve_bypass": begin cycle_limit = 8000; run_reserve_bypass(); end
      "first_inject":  begin cycle_limit = 4000;  run_first_inject();  end
      "overflow_full": begin cycle_limit = 6000;  run_overflow_full(); end
      "load_latency_rate":    run_load_latency_rate();
      "one_set_rate":         run_one_set_rate();
      "one_set_store_rate":   run_one_set_store_rate();
      "one_bank_set_rate":       run_one_bank_set_rate();
      "one_bank_set_store_rate": run_one_bank_set_store_rate();
      "one_bank_set_mix_rate":   run_one_bank_set_mix_rate();
      "scattered_store_rate": run_scattered_store_rate();
      "scattered_mix_rate":   run_scattered_mix_rate();
      "shared_set_rate":      begin cycle_limit = 60000; run_shared_set_rate(); end
      "store_block_rate": begin cycle_limit = 20000; run_store_block_rate(); end
      "mix_llls_rate":        begin cycle_limit = 60000; mix_rate(test_name, "LLLS", 8);      end
      "mix_store_loads_rate": begin cycle_limit = 60000; mix_rate(test_name, "SLLLLLLL", 8);  end
      "mix_load_stores_rate": begin cycle_limit = 60000; mix_rate(test_name, "LSSSSSSS", 22); end
      "mix_lss_rate":         begin cycle_limit = 60000; mix_rate(test_name, "LSS", 5);       end
      "mix_alternate_rate":   begin cycle_limit = 60000; mix_rate(test_name, "LS", 22);       end
      "mix_two_loads_rate":   begin cycle_limit = 60000; mix_rate(test_name, "LLSSSSSS", 18); end
      "mix_two_loads_low_latency_rate": begin cycle_limit = 60000; mix_rate(test_name, "LLSSSSSS", 8); end
      "random_mix_rate":      begin cycle_limit = 240000; run_random_mix_rate();              end
      "storm_behind_stores":  begin cycle_limit = 40000; run_storm_behind_stores();           end
      "snoop_data_behind_loads": begin cycle_limit = 20000; run_snoop_data_behind_loads(); end
      "rate_mix":      run_rate_mix();
      default: begin
        fail("bench", $sformatf("unknown run %s", test_name));
        stop_run();
      end
    endcase
    end_of_run(end_limit);
  end

endmodule
