// ============================================================================
// tou_rowbuf_sched.sv : Row buffer array access scheduler
// ============================================================================

module tou_rowbuf_sched
  import tou_pkg::*;
#(
  parameter int RD_COUNT_BITS = 3,
  parameter int AOUT_PTR_BITS = 2,
  parameter int WB_PTR_BITS   = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wdat_crd,
  input  logic                     link_up,

  input  logic [SLOT_BITS-1:0]     tile_slot,

  input  logic                     rd_valid,
  input  logic [SLOT_BITS-1:0]     rd_slot,
  input  logic [DEP_BITS-1:0]      rd_row,
  input  logic                     rd_beat,
  input  logic                     rd_next_beat,
  input  logic [RD_COUNT_BITS-1:0] rd_occupancy,

  input  logic                     ain_valid,
  input  logic [SLOT_BITS-1:0]     ain_slot,
  input  logic [ROW_BITS-1:0]      ain_row,
  input  logic                     ain_beat,

  input  logic                     sdat_valid,
  input  logic [TXN_BITS-1:0]      sdat_txnid,
  input  logic [SLOT_BITS-1:0]     sdat_slot,
  input  logic [DEP_BITS-1:0]      sdat_row,

  input  logic                     wb_valid,
  input  logic [WB_PTR_BITS:0]     wb_count,
  input  logic [TXN_BITS-1:0]      wb_dbid,
  input  logic [SLOT_BITS-1:0]     wb_slot,
  input  logic [DEP_BITS-1:0]      wb_row,
  input  logic [1:0]               wb_resp,

  input  logic                     cand_ready,
  input  logic [SLOT_BITS-1:0]     cand_slot,
  input  logic [ROW_BITS-1:0]      cand_row,
  input  logic [ROW_BITS-1:0]      cand_addr_row,
  input  logic                     cand_beat,
  input  logic                     cand_replay,
  input  logic                     issue_final,
  input  logic [AOUT_PTR_BITS:0]   aout_count,

  output logic                     rd_pop,
  output logic                     ain_pop,
  output logic                     sdat_pop,
  output logic                     wb_pop,
  output logic                     drain_take,

  output logic [1:0]               mem_ce,
  output logic [1:0]               mem_we,
  output logic [1:0][7:0]          mem_addr,
  output logic [1:0]               write_select_rd,

  output logic                     rd_written_valid,
  output logic [SLOT_BITS-1:0]     rd_written_slot,
  output logic [DEP_BITS-1:0]      rd_written_row,
  output logic                     rd_written_beat,
  output logic                     ain_written_valid,
  output logic [SLOT_BITS-1:0]     ain_written_slot,
  output logic [ROW_BITS-1:0]      ain_written_row,
  output logic                     ain_written_beat,

  output logic                     drain_data_valid,
  output logic                     drain_data_half,
  output logic [SLOT_BITS-1:0]     drain_data_slot,
  output logic [ROW_BITS-1:0]      drain_data_row,
  output logic                     drain_data_squash,
  output logic                     drain_data_final,

  output logic                     start_valid,
  output logic [1:0]               start_opcode,
  output logic [TXN_BITS-1:0]      start_txnid,
  output logic [1:0]               start_resp,
  output logic                     start_copyback,
  output logic [SLOT_BITS-1:0]     start_slot,
  output logic [DEP_BITS-1:0]      start_row
);

  localparam int AOUT_DEPTH = 1 << AOUT_PTR_BITS;

  // Stride-0 data sits in row 0 for a load and in row 31 for a store
  function automatic logic [ROW_BITS-1:0] store_addr_row(input logic [DEP_BITS-1:0] code);
    store_addr_row = (code == DEP_EVERY) ? '1 : code[ROW_BITS-1:0];
  endfunction

  // ==========================================================================
  // L2 write data credits
  // ==========================================================================

  logic [3:0] credits;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credits <= '0;
    end else begin
      credits <= credits + {3'b000, wdat_crd && (credits != 4'd15)} - (start ? 4'd2 : 4'd0);
    end
  end

  // ==========================================================================
  // Tile age
  // ==========================================================================

  // Slots are taken in turn, so a slot's distance from the next one to be
  // taken orders the tiles in flight, the oldest lowest. The slot of the last
  // tile start stays on tile_slot until the next start, and adding its
  // complement gives that distance.
  logic [SLOT_BITS-1:0] age_offset;
  logic                 drain_older;

  assign age_offset  = ~tile_slot;
  assign drain_older = SLOT_BITS'(cand_slot + age_offset) < SLOT_BITS'(wb_slot + age_offset);

  // ==========================================================================
  // Access decision
  // ==========================================================================

  // A transfer to l2_wdat reads half 0 in its start cycle and half 1 in the
  // next, which is then held for it. Starts are at least two cycles apart.
  // L2 data has no flow control and its queue is written at most once per
  // cycle, so a beat that a transfer holds back stays queued for as long as
  // the L2 sends in every cycle. A transfer therefore starts only while the
  // queue holds at most one beat, or two beats that the transfer does not
  // hold back (beat 1 at the head, beat 0 behind it). The queue then never
  // holds more than two beats and the start stays open under any L2 stream.
  //
  // At the tile rate both halves are busy in every cycle. A store beat that
  // waits for a write-back start delays every later request of a store
  // stream, and the delay returns as a late write-back, so store beats go
  // first until WB_RESERVE write-backs wait. The write-backs and the drain go
  // by the age of their tiles, and store beats keep their place next to the
  // write-backs, because a store tile's beats hold back the requests of
  // every younger tile. A write-back start also gives way to an older drain
  // that waits for half 1, which the start would take in the next cycle.
  localparam int WB_RESERVE = 2;

  logic commit;
  logic transfer_ok;
  logic rd_room;
  logic snoop_go;
  logic wb_go;
  logic rd_half;
  logic drain_want;
  logic write_rd;
  logic write_ain;
  logic wb_ready;
  logic wb_reserve;
  logic ain_first;
  logic ain_before_drain;
  logic ain_want;
  logic drain_fits;
  logic [1:0] free;
  logic [1:0] used;

  assign rd_room     = (rd_occupancy <= RD_COUNT_BITS'(1))
                       || ((rd_occupancy == RD_COUNT_BITS'(2)) && rd_beat && !rd_next_beat);
  assign transfer_ok = !commit && (credits >= 4'd2) && rd_room;
  assign drain_want  = cand_ready && (({1'b0, aout_count} + (AOUT_PTR_BITS+2)'(drain_data_valid)) < (AOUT_PTR_BITS+2)'(AOUT_DEPTH));
  assign rd_half     = rd_beat;

  // Transfer, snoop data ahead of L2 data
  assign snoop_go = sdat_valid && transfer_ok;
  assign wb_ready = wb_valid && !sdat_valid && transfer_ok && !(rd_valid && !rd_half);
  assign write_rd = rd_valid && !(rd_half ? commit : snoop_go);

  assign free[0] = !snoop_go && !(write_rd && !rd_half);
  assign free[1] = !commit && !(write_rd && rd_half);

  // Array data, drain and write-back start
  assign wb_reserve       = wb_count >= (WB_PTR_BITS+1)'(WB_RESERVE);
  assign ain_first        = !wb_reserve;
  assign ain_before_drain = !(wb_reserve && drain_older);

  assign ain_want   = ain_valid && free[ain_beat];
  assign drain_fits = drain_want && free[cand_beat];

  assign write_ain  = ain_want
                      && !(drain_fits && (cand_beat == ain_beat) && !ain_before_drain)
                      && !(wb_ready && !ain_beat && !ain_first);
  assign drain_take = drain_fits
                      && !(ain_want && (ain_beat == cand_beat) && ain_before_drain)
                      && !(wb_ready && !cand_beat && !drain_older);
  assign wb_go      = wb_ready
                      && !(ain_want && !ain_beat && ain_first)
                      && !(drain_fits && !cand_beat && drain_older)
                      && !(drain_want && cand_beat && !drain_take && drain_older);
  assign start      = snoop_go || wb_go;

  assign used[0] = start || (write_rd && !rd_half) || (drain_take && !cand_beat);
  assign used[1] = commit || (write_rd && rd_half) || (drain_take && cand_beat);

  assign rd_pop   = write_rd;
  assign ain_pop  = write_ain;
  assign sdat_pop = snoop_go;
  assign wb_pop   = wb_go;

  // ==========================================================================
  // Array ports
  // ==========================================================================

  logic [7:0] start_addr;
  logic [7:0] commit_addr;
  logic [7:0] rd_addr;
  logic [7:0] ain_addr;
  logic [7:0] drain_addr;

  assign start_addr = snoop_go ? {sdat_slot, store_addr_row(sdat_row)} : {wb_slot, store_addr_row(wb_row)};
  assign rd_addr    = {rd_slot, (rd_row == DEP_EVERY) ? ROW_BITS'(0) : rd_row[ROW_BITS-1:0]};
  assign ain_addr   = {ain_slot, ain_row};
  assign drain_addr = {cand_slot, cand_addr_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      commit_addr <= start_addr;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_port
    assign write_select_rd[h] = write_rd && (rd_half == 1'(h));
    assign mem_we[h]          = write_select_rd[h] || (write_ain && (ain_beat == 1'(h)));
    assign mem_ce[h]          = used[h] || mem_we[h];
  end

  always_comb begin
    if (start) begin
      mem_addr[0] = start_addr;
    end else if (write_select_rd[0]) begin
      mem_addr[0] = rd_addr;
    end else if (drain_take && !cand_beat) begin
      mem_addr[0] = drain_addr;
    end else begin
      mem_addr[0] = ain_addr;
    end
    if (commit) begin
      mem_addr[1] = commit_addr;
    end else if (write_select_rd[1]) begin
      mem_addr[1] = rd_addr;
    end else if (drain_take && cand_beat) begin
      mem_addr[1] = drain_addr;
    end else begin
      mem_addr[1] = ain_addr;
    end
  end

  // ==========================================================================
  // Written beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_written_valid  <= 1'b0;
      ain_written_valid <= 1'b0;
    end else begin
      rd_written_valid  <= write_rd;
      ain_written_valid <= write_ain;
    end
  end

  always_ff @(posedge clk) begin
    rd_written_slot  <= rd_slot;
    rd_written_row   <= rd_row;
    rd_written_beat  <= rd_beat;
    ain_written_slot <= ain_slot;
    ain_written_row  <= ain_row;
    ain_written_beat <= ain_beat;
  end

  // ==========================================================================
  // Drain tags, aligned with the macro read data one cycle later
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_data_valid <= 1'b0;
    end else begin
      drain_data_valid <= drain_take;
    end
  end

  always_ff @(posedge clk) begin
    drain_data_half   <= cand_beat;
    drain_data_slot   <= cand_slot;
    drain_data_row    <= cand_row;
    drain_data_squash <= cand_replay;
    drain_data_final  <= cand_beat && issue_final;
  end

  // ==========================================================================
  // Transfer tags
  // ==========================================================================

  assign start_valid    = start;
  assign start_opcode   = snoop_go ? WDAT_SNPRESPDATA : WDAT_COPYBACK;
  assign start_txnid    = snoop_go ? sdat_txnid : wb_dbid;
  assign start_resp     = snoop_go ? WRESP_I_PD : wb_resp;
  assign start_copyback = !snoop_go;
  assign start_slot     = snoop_go ? sdat_slot : wb_slot;
  assign start_row      = snoop_go ? sdat_row : wb_row;

endmodule
