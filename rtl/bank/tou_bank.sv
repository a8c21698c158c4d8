// ============================================================================
// tou_bank.sv : Lookup bank with tracking ways and request table
// ============================================================================

module tou_bank #(
  parameter int TRACK_WAYS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         rowq_valid,
  input  logic [41:0]  rowq_line,
  input  logic         rowq_store,
  input  logic [2:0]   rowq_slot,
  input  logic [5:0]   rowq_row,
  input  logic [11:0]  rowq_gen,
  output logic         rowq_crd,

  input  logic         snpq_valid,
  input  logic [1:0]   snpq_opcode,
  input  logic [7:0]   snpq_txnid,
  input  logic         snpq_chan,
  input  logic [41:0]  snpq_line,
  output logic         snpq_crd,

  input  logic         cmp_valid,
  input  logic [1:0]   cmp_opcode,
  input  logic [4:0]   cmp_entry,
  input  logic [7:0]   cmp_dbid,
  input  logic [1:0]   cmp_resp,

  input  logic [95:0]  slot_gen,
  input  logic [7:0]   slot_active,
  input  logic [2:0]   oldest_slot,
  input  logic [1:0]   ecc_inject,

  output logic         req_valid,
  output logic [3:0]   req_opcode,
  output logic [4:0]   req_entry,
  output logic [41:0]  req_line,
  output logic [2:0]   req_slot,
  output logic [5:0]   req_row,
  output logic         req_live,
  input  logic         req_crd,

  output logic         srsp_valid,
  output logic         srsp_chan,
  output logic [7:0]   srsp_txnid,
  output logic [1:0]   srsp_resp,

  output logic         sdat_valid,
  output logic         sdat_chan,
  output logic [7:0]   sdat_txnid,
  output logic [2:0]   sdat_slot,
  output logic [5:0]   sdat_row,

  output logic         ack_valid,
  output logic [7:0]   ack_dbid,

  output logic         lost_valid,
  output logic [4:0]   lost_entry,

  output logic         wb_valid,
  output logic [7:0]   wb_dbid,
  output logic [2:0]   wb_slot,
  output logic [5:0]   wb_row,
  output logic [1:0]   wb_resp,

  output logic         sq_valid,
  output logic [2:0]   sq_slot,
  output logic [11:0]  sq_gen,
  output logic [5:0]   sq_row,

  output logic         rowdone_valid,
  output logic [2:0]   rowdone_slot,
  output logic [5:0]   rowdone_row,

  output logic         clear_done,
  output logic         scrub_pass,
  output logic         ecc_corr,
  output logic         ecc_uncorr,
  output logic         ecc_inject_done
);

  import tou_pkg::*;

  localparam int WAYS = TRACK_WAYS;

  // Pipeline operations
  localparam logic [1:0] KIND_SNOOP = 2'd0;
  localparam logic [1:0] KIND_ROW   = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd3;

  // Where a row operation came from
  localparam logic [1:0] SOURCE_NEW    = 2'd0;
  localparam logic [1:0] SOURCE_REPLAY = 2'd1;
  localparam logic [1:0] SOURCE_PARKED = 2'd2;

  // Request table states
  localparam logic [1:0] REQUEST_RD = 2'd0;
  localparam logic [1:0] REQUEST_UP = 2'd1;
  localparam logic [1:0] REQUEST_UD = 2'd2;
  localparam logic [1:0] REQUEST_WB = 2'd3;

  // Wake conditions of parked rows
  localparam logic [1:0] WAIT_SLOT   = 2'd0;
  localparam logic [1:0] WAIT_ENTRY  = 2'd1;
  localparam logic [1:0] WAIT_SPACE  = 2'd2;
  localparam logic [1:0] WAIT_BEHIND = 2'd3;

  // Entry word fields
  localparam int FIELD_VALID = 56;
  localparam int FIELD_TAG   = 23;
  localparam int FIELD_STATE = 21;
  localparam int FIELD_SLOT  = 18;
  localparam int FIELD_ROW   = 12;
  localparam int FIELD_GEN   = 0;

  // Each snoop in stages 1 to 4 and the one being granted may push a replay
  localparam int REPLAY_DEPTH = 8;
  localparam int PARK_BITS    = 2;
  localparam int PARK_ENTRIES = 1 << PARK_BITS;

  // Overflow entries kept for the oldest tile. When a new or woken row of a
  // younger tile takes an entry, every row of an older tile in the bank has
  // passed stage 3, and those still without an entry are parked. The younger
  // row holds a parking place or is owed one, so at most three remain.
  localparam int OVERFLOW_RESERVE = PARK_ENTRIES - 1;
  localparam int OVERFLOW_SHARED  = 32 - OVERFLOW_RESERVE;
  localparam int OVERFLOW_LAST    = 31;

  function automatic logic [56:0] entry_word(
    input logic        valid,
    input logic [32:0] tag,
    input logic [1:0]  state,
    input logic [2:0]  slot,
    input logic [5:0]  row,
    input logic [11:0] gen
  );
    entry_word = {valid, tag, state, slot, row, gen};
  endfunction

  function automatic logic dependent_live(
    input logic [2:0]  slot,
    input logic [5:0]  row,
    input logic [11:0] gen,
    input logic [7:0]  active,
    input logic [95:0] generations
  );
    dependent_live = (row != DEP_NONE) && active[slot] && (generations[slot*12 +: 12] == gen);
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         reset_sync_n;
  logic         reset;
  logic         clear_done_q;

  logic         row_in_valid;
  logic [41:0]  row_in_line;
  logic         row_in_store;
  logic [2:0]   row_in_slot;
  logic [5:0]   row_in_row;
  logic [11:0]  row_in_gen;

  logic         snoop_in_valid;
  logic [1:0]   snoop_in_opcode;
  logic [7:0]   snoop_in_txnid;
  logic         snoop_in_chan;
  logic [41:0]  snoop_in_line;

  logic         completion_in_valid;
  logic [1:0]   completion_in_opcode;
  logic [4:0]   completion_in_entry;
  logic [7:0]   completion_in_dbid;

  logic [95:0]  slot_gen_q;
  logic [7:0]   slot_active_q;
  logic [2:0]   oldest_slot_q;
  logic [1:0]   ecc_inject_q;
  logic         req_crd_q;

  always_ff @(posedge clk) begin
    reset_sync_n <= rst_n;
  end

  assign reset = !reset_sync_n;

  // Nothing is taken in before the table clear has finished
  always_ff @(posedge clk) begin
    if (reset) begin
      row_in_valid        <= 1'b0;
      snoop_in_valid      <= 1'b0;
      completion_in_valid <= 1'b0;
      req_crd_q           <= 1'b0;
      slot_active_q       <= '0;
      ecc_inject_q        <= '0;
    end else begin
      row_in_valid        <= rowq_valid && clear_done_q;
      snoop_in_valid      <= snpq_valid && clear_done_q;
      completion_in_valid <= cmp_valid && clear_done_q && (cmp_opcode != 2'd0);
      req_crd_q           <= req_crd && clear_done_q;
      slot_active_q       <= slot_active;
      ecc_inject_q        <= ecc_inject;
    end
  end

  // cmp_resp is not used because the completion opcode implies the granted state
  always_ff @(posedge clk) begin
    row_in_line          <= rowq_line;
    row_in_store         <= rowq_store;
    row_in_slot          <= rowq_slot;
    row_in_row           <= rowq_row;
    row_in_gen           <= rowq_gen;
    snoop_in_opcode      <= snpq_opcode;
    snoop_in_txnid       <= snpq_txnid;
    snoop_in_chan        <= snpq_chan;
    snoop_in_line        <= snpq_line;
    completion_in_opcode <= cmp_opcode;
    completion_in_entry  <= cmp_entry;
    completion_in_dbid   <= cmp_dbid;
    slot_gen_q           <= slot_gen;
    oldest_slot_q        <= oldest_slot;
  end

  assign scan_out = '0;

  // ==========================================================================
  // Tile completion events
  // ==========================================================================

  // A generation advances by one per completed tile, so its low bit toggles
  logic [7:0] slot_active_previous;
  logic [7:0] slot_gen_low_previous;
  logic [7:0] slot_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_active_previous <= '0;
    end else begin
      slot_active_previous <= slot_active_q;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_done
    always_ff @(posedge clk) begin
      slot_gen_low_previous[slot] <= slot_gen_q[slot*12];
    end

    assign slot_done[slot] = slot_active_previous[slot]
                          && (!slot_active_q[slot] || (slot_gen_low_previous[slot] != slot_gen_q[slot*12]));
  end

  // ==========================================================================
  // Table clear
  // ==========================================================================

  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count  <= '0;
      clear_done_q <= 1'b0;
    end else if (!clear_done_q) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 7'd127) begin
        clear_done_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // Issue, the arbitration result
  logic              issue_valid;
  logic [1:0]        issue_kind;
  logic [1:0]        issue_source;
  logic [PARK_BITS-1:0] issue_park_index;
  logic [41:0]       issue_line;
  logic [6:0]        issue_set;
  logic              issue_store;
  logic [2:0]        issue_slot;
  logic [5:0]        issue_row;
  logic [11:0]       issue_gen;
  logic [1:0]        issue_opcode;
  logic [7:0]        issue_txnid;
  logic              issue_chan;
  logic [1:0]        issue_scrub_way;
  logic              issue_scrub_last;

  // Stage 1
  logic              s1_valid;
  logic [1:0]        s1_kind;
  logic [1:0]        s1_source;
  logic [PARK_BITS-1:0] s1_park_index;
  logic [41:0]       s1_line;
  logic [6:0]        s1_set;
  logic              s1_store;
  logic [2:0]        s1_slot;
  logic [5:0]        s1_row;
  logic [11:0]       s1_gen;
  logic [1:0]        s1_opcode;
  logic [7:0]        s1_txnid;
  logic              s1_chan;
  logic [1:0]        s1_scrub_way;
  logic              s1_scrub_last;

  // Stage 2
  logic              s2_valid;
  logic [1:0]        s2_kind;
  logic [1:0]        s2_source;
  logic [PARK_BITS-1:0] s2_park_index;
  logic [41:0]       s2_line;
  logic [6:0]        s2_set;
  logic              s2_store;
  logic [2:0]        s2_slot;
  logic [5:0]        s2_row;
  logic [11:0]       s2_gen;
  logic [1:0]        s2_opcode;
  logic [7:0]        s2_txnid;
  logic              s2_chan;
  logic [1:0]        s2_scrub_way;
  logic              s2_scrub_last;
  logic [31:0]       s2_overflow_match;
  logic [31:0]       s2_request_match;
  logic [PARK_ENTRIES-1:0] s2_park_match;
  logic [WAYS-1:0]   s2_reserved;
  logic [2:0]        s2_ahead;
  logic              s2_data_hit;
  logic [2:0]        s2_match_slot;
  logic [5:0]        s2_match_row;
  logic              s2_match_overflow;
  logic [4:0]        s2_match_location;

  // Stage 3
  logic              s3_valid;
  logic [1:0]        s3_kind;
  logic [1:0]        s3_source;
  logic [PARK_BITS-1:0] s3_park_index;
  logic [41:0]       s3_line;
  logic [6:0]        s3_set;
  logic              s3_store;
  logic [2:0]        s3_slot;
  logic [5:0]        s3_row;
  logic [11:0]       s3_gen;
  logic [1:0]        s3_opcode;
  logic [7:0]        s3_txnid;
  logic              s3_chan;
  logic [1:0]        s3_scrub_way;
  logic              s3_scrub_last;
  logic [WAYS-1:0]   s3_reserved;
  logic [2:0]        s3_ahead;
  logic [56:0]       s3_data     [WAYS];
  logic [6:0]        s3_syndrome [WAYS];
  logic [32:0]       s3_mismatch [WAYS];
  logic              s3_overflow_hit;
  logic [4:0]        s3_overflow_index;
  logic              s3_request_hit;
  logic [4:0]        s3_request_index;
  logic              s3_park_hit;
  logic [PARK_BITS-1:0] s3_park_match_index;
  logic              s3_data_hit;
  logic [2:0]        s3_match_slot;
  logic [5:0]        s3_match_row;
  logic              s3_match_overflow;
  logic [4:0]        s3_match_location;

  // Stage 4, the write stage
  logic              s4_valid;
  logic [1:0]        s4_kind;
  logic [41:0]       s4_line;
  logic              s4_store;
  logic [2:0]        s4_slot;
  logic [5:0]        s4_row;
  logic [11:0]       s4_gen;
  logic              s4_scrub_last;
  logic              s4_way_write;
  logic [1:0]        s4_way;
  logic [6:0]        s4_set;
  logic [56:0]       s4_word;
  logic              s4_reserve_change;
  logic              s4_reserve_after;
  logic              s4_overflow_write;
  logic              s4_overflow_handover;
  logic [4:0]        s4_overflow_index;
  logic              s4_overflow_valid;
  logic              s4_overflow_shared;
  logic              s4_overflow_live;
  logic              s4_overflow_reserved;
  logic              s4_request_allocate;
  logic              s4_request_change;
  logic [4:0]        s4_request_index;
  logic              s4_request_busy;
  logic [1:0]        s4_request_state;
  logic              s4_request_snooped;
  logic              s4_request_clean;
  logic              s4_request_overflow;
  logic [4:0]        s4_request_location;
  logic              s4_request_copy_lost;
  logic              s4_request_late;
  logic              s4_park_write;
  logic              s4_park_new;
  logic [PARK_BITS-1:0] s4_park_index;
  logic              s4_park_tail;
  logic [1:0]        s4_park_wait;
  logic [2:0]        s4_park_wait_slot;
  logic [11:0]       s4_park_wait_gen;
  logic [4:0]        s4_park_wait_index;
  logic              s4_park_space;
  logic              s4_park_release;
  logic [PARK_BITS-1:0] s4_park_release_index;
  logic              s4_replay_push;

  // Last-write records, one and two cycles after stage 4
  logic              lw1_valid;
  logic              lw1_way_write;
  logic [1:0]        lw1_way;
  logic [6:0]        lw1_set;
  logic [56:0]       lw1_word;
  logic              lw1_reserve_change;
  logic              lw1_reserve_after;
  logic              lw1_overflow_write;
  logic [4:0]        lw1_overflow_index;
  logic              lw1_overflow_valid;
  logic              lw1_request_change;
  logic [4:0]        lw1_request_index;
  logic              lw1_request_busy;
  logic              lw1_park_new;
  logic [PARK_BITS-1:0] lw1_park_index;

  logic              lw2_valid;
  logic              lw2_way_write;
  logic [1:0]        lw2_way;
  logic [6:0]        lw2_set;
  logic [56:0]       lw2_word;
  logic              lw2_reserve_change;
  logic              lw2_reserve_after;
  logic              lw2_overflow_write;
  logic [4:0]        lw2_overflow_index;
  logic              lw2_overflow_valid;
  logic              lw2_request_change;
  logic [4:0]        lw2_request_index;
  logic              lw2_request_busy;

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic         snoop_queue_empty;
  logic [3:0]   snoop_queue_count;
  logic [52:0]  snoop_queue_head;
  logic         snoop_head_valid;
  logic [1:0]   snoop_head_opcode;
  logic [7:0]   snoop_head_txnid;
  logic         snoop_head_chan;
  logic [41:0]  snoop_head_line;

  logic         row_queue_empty;
  logic [2:0]   row_queue_count;
  logic [63:0]  row_queue_head;

  logic         replay_queue_empty;
  logic [3:0]   replay_queue_count;
  logic [62:0]  replay_queue_head;

  logic         grant_snoop;
  logic         grant_replay;
  logic         grant_parked;
  logic         grant_new;
  logic         grant_scrub;

  // An idle queue lets the snoop in its port register go straight to stage 1
  tou_bank_fifo #(
    .WIDTH      (53),
    .DEPTH_BITS (3)
  ) u_snoop_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (snoop_in_valid && !(grant_snoop && snoop_queue_empty)),
    .push_data ({snoop_in_opcode, snoop_in_txnid, snoop_in_chan, snoop_in_line}),
    .pop       (grant_snoop && !snoop_queue_empty),
    .empty     (snoop_queue_empty),
    .count     (snoop_queue_count),
    .head      (snoop_queue_head)
  );

  assign snoop_head_valid = snoop_queue_empty ? snoop_in_valid : 1'b1;

  always_comb begin
    if (snoop_queue_empty) begin
      snoop_head_opcode = snoop_in_opcode;
      snoop_head_txnid  = snoop_in_txnid;
      snoop_head_chan   = snoop_in_chan;
      snoop_head_line   = snoop_in_line;
    end else begin
      {snoop_head_opcode, snoop_head_txnid, snoop_head_chan, snoop_head_line} = snoop_queue_head;
    end
  end

  tou_bank_fifo #(
    .WIDTH      (64),
    .DEPTH_BITS (2)
  ) u_row_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (row_in_valid),
    .push_data ({row_in_line, row_in_store, row_in_slot, row_in_row, row_in_gen}),
    .pop       (grant_new),
    .empty     (row_queue_empty),
    .count     (row_queue_count),
    .head      (row_queue_head)
  );

  tou_bank_fifo #(
    .WIDTH      (63),
    .DEPTH_BITS (3)
  ) u_replay_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (s4_valid && s4_replay_push),
    .push_data ({s4_line, s4_slot, s4_row, s4_gen}),
    .pop       (grant_replay),
    .empty     (replay_queue_empty),
    .count     (replay_queue_count),
    .head      (replay_queue_head)
  );

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [31:0]     overflow_lookup_match;
  logic [4:0]      overflow_read_index;
  logic            overflow_read_valid;
  logic            overflow_read_shared;
  logic [2:0]      overflow_read_slot;
  logic [5:0]      overflow_read_row;
  logic            overflow_read_live;
  logic [31:0]     overflow_free;

  logic            completion_ack;
  logic            completion_writeback;
  logic            completion_snooped;
  logic [2:0]      completion_slot;
  logic [5:0]      completion_row;
  logic            completion_free;
  logic            completion_release;
  logic [4:0]      completion_location;

  tou_bank_overflow u_overflow (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lookup_tag      (s1_line[41:9]),
    .lookup_set      (s1_set),
    .lookup_match    (overflow_lookup_match),
    .read_index      (overflow_read_index),
    .read_valid      (overflow_read_valid),
    .read_shared     (overflow_read_shared),
    .read_slot       (overflow_read_slot),
    .read_row        (overflow_read_row),
    .read_live       (overflow_read_live),
    .free            (overflow_free),
    .write_enable    (s4_valid && s4_overflow_write),
    .write_index     (s4_overflow_index),
    .write_valid     (s4_overflow_valid),
    .write_tag       (s4_line[41:9]),
    .write_set       (s4_set),
    .write_shared    (s4_overflow_shared),
    .write_slot      (s4_slot),
    .write_row       (s4_row),
    .write_live      (s4_overflow_live),
    .write_reserved  (s4_overflow_reserved),
    .release_enable  (completion_release),
    .release_index   (completion_location),
    .handover_enable (s4_valid && s4_overflow_handover),
    .handover_index  (s4_overflow_index),
    .slot_done       (slot_done)
  );

  logic [31:0]     request_lookup_match;
  logic [WAYS-1:0] request_lookup_reserved;
  logic            request_lookup_data_ready;
  logic [2:0]      request_lookup_slot;
  logic [5:0]      request_lookup_row;
  logic            request_lookup_overflow;
  logic [4:0]      request_lookup_location;
  logic [4:0]      request_state_index;
  logic            request_state_busy;
  logic [1:0]      request_state_value;
  logic [31:0]     request_busy;
  logic [31:0]     snoop_pending;
  logic            rows_parked;

  tou_bank_request_table #(
    .TRACK_WAYS (WAYS)
  ) u_request_table (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lookup_tag           (s1_line[41:9]),
    .lookup_set           (s1_set),
    .lookup_match         (request_lookup_match),
    .lookup_reserved      (request_lookup_reserved),
    .lookup_data_ready    (request_lookup_data_ready),
    .lookup_slot          (request_lookup_slot),
    .lookup_row           (request_lookup_row),
    .lookup_overflow      (request_lookup_overflow),
    .lookup_location      (request_lookup_location),
    .state_index          (request_state_index),
    .state_busy           (request_state_busy),
    .state_value          (request_state_value),
    .busy                 (request_busy),
    .allocate             (s4_valid && s4_request_allocate),
    .change               (s4_valid && s4_request_change),
    .write_index          (s4_request_index),
    .write_busy           (s4_request_busy),
    .write_state          (s4_request_state),
    .write_snooped        (s4_request_snooped),
    .write_line           (s4_line),
    .write_set            (s4_set),
    .write_clean          (s4_request_clean),
    .write_slot           (s4_slot),
    .write_row            (s4_row),
    .write_gen            (s4_gen),
    .write_overflow       (s4_request_overflow),
    .write_location       (s4_request_location),
    .copy_lost            (s4_valid && s4_request_copy_lost),
    .write_late           (s4_request_late),
    .oldest_slot          (oldest_slot_q),
    .rows_parked          (rows_parked),
    .completion_valid     (completion_in_valid),
    .completion_opcode    (completion_in_opcode),
    .completion_entry     (completion_in_entry),
    .completion_ack       (completion_ack),
    .completion_writeback (completion_writeback),
    .completion_snooped   (completion_snooped),
    .completion_slot      (completion_slot),
    .completion_row       (completion_row),
    .completion_free      (completion_free),
    .completion_release   (completion_release),
    .completion_location  (completion_location),
    .credit_return        (req_crd_q),
    .snoop_pending        (snoop_pending),
    .req_valid            (req_valid),
    .req_opcode           (req_opcode),
    .req_entry            (req_entry),
    .req_line             (req_line),
    .req_slot             (req_slot),
    .req_row              (req_row),
    .req_live             (req_live),
    .slot_gen             (slot_gen_q),
    .slot_active          (slot_active_q)
  );

  logic [PARK_ENTRIES-1:0] park_lookup_match;
  logic         park_select_valid;
  logic [PARK_BITS-1:0] park_select_index;
  logic [41:0]  park_select_line;
  logic         park_select_store;
  logic [2:0]   park_select_slot;
  logic [5:0]   park_select_row;
  logic [11:0]  park_select_gen;
  logic [PARK_ENTRIES-1:0] park_free;
  logic [PARK_BITS:0] park_free_count;
  logic [2:0]   park_slot [PARK_ENTRIES];
  logic         space_event;

  tou_bank_park #(
    .INDEX_BITS (PARK_BITS)
  ) u_park (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lookup_line     (s1_line),
    .lookup_match    (park_lookup_match),
    .slot_gen        (slot_gen_q),
    .slot_active     (slot_active_q),
    .request_busy    (request_busy),
    .space_event     (space_event),
    .select_valid    (park_select_valid),
    .select_index    (park_select_index),
    .select_line     (park_select_line),
    .select_store    (park_select_store),
    .select_slot     (park_select_slot),
    .select_row      (park_select_row),
    .select_gen      (park_select_gen),
    .select_grant    (grant_parked),
    .free            (park_free),
    .free_count      (park_free_count),
    .parked_slot     (park_slot),
    .park_write      (s4_valid && s4_park_write),
    .park_new        (s4_park_new),
    .park_index      (s4_park_index),
    .park_tail       (s4_park_tail),
    .park_line       (s4_line),
    .park_store      (s4_store),
    .park_slot       (s4_slot),
    .park_row        (s4_row),
    .park_gen        (s4_gen),
    .park_wait       (s4_park_wait),
    .park_wait_slot  (s4_park_wait_slot),
    .park_wait_gen   (s4_park_wait_gen),
    .park_wait_index (s4_park_wait_index),
    .park_space_seen (s4_park_space),
    .release_valid   (s4_valid && s4_park_release),
    .release_index   (s4_park_release_index)
  );

  assign rows_parked = park_free != '1;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Priority is snoops, replays, parked rows, new rows, then scrub.
  // Completions never take a pipeline slot.
  logic [2:0] replays_in_flight;
  logic [2:0] rows_in_flight;
  logic       replay_room;
  logic       park_room;
  logic       snoop_ready;
  logic [6:0] scrub_set;
  logic [1:0] scrub_way;
  logic       scrub_last;

  // Occupancy of stages 1 to 3 (bit 0 is stage 1) is shifted along from the
  // grants, so no decode of kind and source sits in the grant path.
  logic [2:0] replay_source_stages;
  logic [2:0] new_row_stages;
  logic [2:0] row_stages;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_source_stages <= '0;
      new_row_stages       <= '0;
      row_stages           <= '0;
    end else begin
      replay_source_stages <= {replay_source_stages[1:0], grant_snoop || grant_replay};
      new_row_stages       <= {new_row_stages[1:0], grant_new};
      row_stages           <= {row_stages[1:0], grant_replay || grant_parked || grant_new};
    end
  end

  always_comb begin
    replays_in_flight = 3'(replay_source_stages[0])
                      + 3'(replay_source_stages[1])
                      + 3'(replay_source_stages[2])
                      + 3'(s4_valid && s4_replay_push);
    rows_in_flight    = 3'(new_row_stages[0])
                      + 3'(new_row_stages[1])
                      + 3'(new_row_stages[2])
                      + 3'(s4_valid && (s4_kind == KIND_ROW) && s4_park_write && s4_park_new);
  end

  // Each snoop or replay in flight may still push a replay, and each new row may still park
  assign replay_room = (5'(replay_queue_count) + 5'(replays_in_flight)) < 5'(REPLAY_DEPTH);
  assign park_room   = 4'(park_free_count) > {1'b0, rows_in_flight};

  // A new row waits in its queue while the request table may be full when
  // it gets there. Parking it instead would let younger rows take the
  // entries that free up first, and its request would then reach the L2
  // far behind the rows around it.
  logic [5:0] request_free_now;
  logic [5:0] request_free_count;
  logic       allocated_previous;
  logic [2:0] allocations_in_flight;
  logic       request_room;

  always_comb begin
    request_free_now = '0;
    for (int entry = 0; entry < 32; entry++) begin
      request_free_now = request_free_now + 6'(!request_busy[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_free_count <= '0;
      allocated_previous <= 1'b0;
    end else begin
      request_free_count <= request_free_now;
      allocated_previous <= s4_valid && s4_request_allocate;
    end
  end

  assign allocations_in_flight = 3'(row_stages[0])
                               + 3'(row_stages[1])
                               + 3'(row_stages[2])
                               + 3'(s4_valid && (s4_kind == KIND_ROW))
                               + 3'(allocated_previous);
  assign request_room          = request_free_count > 6'(allocations_in_flight);
  assign snoop_ready = snoop_head_valid && replay_room;

  // Rows take every fourth cycle from a stream of snoops, so that two
  // snoop channels aimed at one bank cannot hold its rows back for good. A
  // snoop that meets no other snoop never waits for a row.
  localparam int SNOOP_RUN = 3;

  logic       row_waiting;
  logic       row_turn;
  logic [1:0] snoop_run;

  assign row_waiting = !replay_queue_empty || park_select_valid || (!row_queue_empty && park_room && request_room);
  assign row_turn    = row_waiting && (snoop_run == 2'(SNOOP_RUN));

  always_ff @(posedge clk) begin
    if (reset) begin
      snoop_run <= '0;
    end else if (grant_snoop && row_waiting) begin
      snoop_run <= snoop_run + 1'b1;
    end else begin
      snoop_run <= '0;
    end
  end

  always_comb begin
    grant_snoop  = 1'b0;
    grant_replay = 1'b0;
    grant_parked = 1'b0;
    grant_new    = 1'b0;
    grant_scrub  = 1'b0;
    if (clear_done_q) begin
      if (snoop_ready && !row_turn) begin
        grant_snoop = 1'b1;
      end else if (!replay_queue_empty) begin
        grant_replay = 1'b1;
      end else if (park_select_valid) begin
        grant_parked = 1'b1;
      end else if (!row_queue_empty && park_room && request_room) begin
        grant_new = 1'b1;
      end else begin
        grant_scrub = 1'b1;
      end
    end
  end

  assign scrub_last = (scrub_set == 7'd127) && (scrub_way == 2'(WAYS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_set <= '0;
      scrub_way <= '0;
    end else if (grant_scrub) begin
      if (scrub_way == 2'(WAYS - 1)) begin
        scrub_way <= '0;
        scrub_set <= scrub_set + 1'b1;
      end else begin
        scrub_way <= scrub_way + 1'b1;
      end
    end
  end

  logic [8:0] grant_index;

  assign issue_valid = grant_snoop || grant_replay || grant_parked || grant_new || grant_scrub;

  always_comb begin
    if (grant_snoop) begin
      issue_line = snoop_head_line;
    end else if (grant_replay) begin
      issue_line = replay_queue_head[62:21];
    end else if (grant_parked) begin
      issue_line = park_select_line;
    end else begin
      issue_line = row_queue_head[63:22];
    end
  end

  assign grant_index      = line_index(issue_line);
  assign issue_set        = grant_scrub ? scrub_set : grant_index[8:2];
  assign issue_opcode     = snoop_head_opcode;
  assign issue_txnid      = snoop_head_txnid;
  assign issue_chan       = snoop_head_chan;
  assign issue_scrub_way  = scrub_way;
  assign issue_scrub_last = scrub_last;
  assign issue_park_index = park_select_index;

  always_comb begin
    if (grant_snoop) begin
      issue_kind = KIND_SNOOP;
    end else if (grant_scrub) begin
      issue_kind = KIND_SCRUB;
    end else begin
      issue_kind = KIND_ROW;
    end
    if (grant_replay) begin
      issue_source = SOURCE_REPLAY;
      issue_store  = 1'b0;
      issue_slot   = replay_queue_head[20:18];
      issue_row    = replay_queue_head[17:12];
      issue_gen    = replay_queue_head[11:0];
    end else if (grant_parked) begin
      issue_source = SOURCE_PARKED;
      issue_store  = park_select_store;
      issue_slot   = park_select_slot;
      issue_row    = park_select_row;
      issue_gen    = park_select_gen;
    end else begin
      issue_source = SOURCE_NEW;
      issue_store  = row_queue_head[21];
      issue_slot   = row_queue_head[20:18];
      issue_row    = row_queue_head[17:12];
      issue_gen    = row_queue_head[11:0];
    end
  end

  // The winner is registered before the table lookups, which keeps the
  // grant logic and the 42-bit line fan-out out of the compare cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind       <= issue_kind;
    s1_source     <= issue_source;
    s1_park_index <= issue_park_index;
    s1_line       <= issue_line;
    s1_set        <= issue_set;
    s1_store      <= issue_store;
    s1_slot       <= issue_slot;
    s1_row        <= issue_row;
    s1_gen        <= issue_gen;
    s1_opcode     <= issue_opcode;
    s1_txnid      <= issue_txnid;
    s1_chan       <= issue_chan;
    s1_scrub_way  <= issue_scrub_way;
    s1_scrub_last <= issue_scrub_last;
  end

  // ==========================================================================
  // Stage 1, way read and table compare
  // ==========================================================================

  logic [63:0] way_read_data [WAYS];
  logic [63:0] way_write_data;
  logic [6:0]  way_write_address;
  logic        inject_now;
  logic        inject_taken;
  logic [6:0]  write_check;
  logic [56:0] write_flip;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    tou_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (s1_valid),
      .read_address  (s1_set),
      .read_data     (way_read_data[way]),
      .write_enable  (!clear_done_q || (s4_valid && s4_way_write && (s4_way == 2'(way)))),
      .write_address (way_write_address),
      .write_data    (way_write_data)
    );
  end

  logic       s1_carries_line;
  logic [2:0] s1_ahead;
  logic       s1_data_hit;

  assign s1_carries_line = s1_valid && (s1_kind != KIND_SCRUB);
  assign s1_ahead[0]     = s1_carries_line && s2_valid && (s2_kind != KIND_SCRUB) && (s2_line == s1_line);
  assign s1_ahead[1]     = s1_carries_line && s3_valid && (s3_kind != KIND_SCRUB) && (s3_line == s1_line);
  assign s1_ahead[2]     = s1_carries_line && s4_valid && (s4_kind != KIND_SCRUB) && (s4_line == s1_line);

  // A snoop on UD or WB sends its slot and row to the row buffer from here.
  // Only a snoop of the same line could change such an entry on the way to
  // stage 3, and the L2 never has two of them outstanding.
  assign s1_data_hit = s1_valid && (s1_kind == KIND_SNOOP) && request_lookup_data_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind           <= s1_kind;
    s2_source         <= s1_source;
    s2_park_index     <= s1_park_index;
    s2_line           <= s1_line;
    s2_set            <= s1_set;
    s2_store          <= s1_store;
    s2_slot           <= s1_slot;
    s2_row            <= s1_row;
    s2_gen            <= s1_gen;
    s2_opcode         <= s1_opcode;
    s2_txnid          <= s1_txnid;
    s2_chan           <= s1_chan;
    s2_scrub_way      <= s1_scrub_way;
    s2_scrub_last     <= s1_scrub_last;
    s2_overflow_match <= overflow_lookup_match;
    s2_request_match  <= request_lookup_match;
    s2_park_match     <= park_lookup_match;
    s2_reserved       <= request_lookup_reserved;
    s2_ahead          <= s1_ahead;
    s2_data_hit       <= s1_data_hit;
    s2_match_slot     <= request_lookup_slot;
    s2_match_row      <= request_lookup_row;
    s2_match_overflow <= request_lookup_overflow;
    s2_match_location <= request_lookup_location;
  end

  // ==========================================================================
  // Stage 2, syndrome, raw tag compare and lookup reduction
  // ==========================================================================

  logic [6:0]  s2_syndrome [WAYS];
  logic [32:0] s2_mismatch [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_syndrome
    logic [6:0] check;

    tou_secded_encode u_encode (
      .data  (way_read_data[way][56:0]),
      .check (check)
    );

    assign s2_syndrome[way] = check ^ way_read_data[way][63:57];
    assign s2_mismatch[way] = way_read_data[way][FIELD_TAG +: 33] ^ s2_line[41:9];
  end

  logic       s2_overflow_hit;
  logic [4:0] s2_overflow_index;
  logic       s2_request_hit;
  logic [4:0] s2_request_index;
  logic       s2_park_hit;
  logic [PARK_BITS-1:0] s2_park_match_index;

  always_comb begin
    s2_overflow_index = '0;
    s2_request_index  = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (s2_overflow_match[entry]) begin
        s2_overflow_index = s2_overflow_index | 5'(entry);
      end
      if (s2_request_match[entry]) begin
        s2_request_index = s2_request_index | 5'(entry);
      end
    end
    s2_park_match_index = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (s2_park_match[entry]) begin
        s2_park_match_index = PARK_BITS'(entry);
      end
    end
  end

  assign s2_overflow_hit = |s2_overflow_match;
  assign s2_request_hit  = |s2_request_match;

  // A row of the same line two or three cycles ahead parks after the
  // stage-1 lookup, so its place comes from stage 4 or the first last-write
  // record. It is the new tail of the line, and the nearer one wins.
  logic                 s2_park_recent;
  logic [PARK_BITS-1:0] s2_park_recent_index;

  always_comb begin
    s2_park_recent       = 1'b0;
    s2_park_recent_index = s2_park_match_index;
    if (s2_ahead[2] && lw1_valid && lw1_park_new) begin
      s2_park_recent       = 1'b1;
      s2_park_recent_index = lw1_park_index;
    end
    if (s2_ahead[1] && s4_valid && s4_park_write && s4_park_new) begin
      s2_park_recent       = 1'b1;
      s2_park_recent_index = s4_park_index;
    end
  end

  assign s2_park_hit = (|s2_park_match) || s2_park_recent;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind             <= s2_kind;
    s3_source           <= s2_source;
    s3_park_index       <= s2_park_index;
    s3_line             <= s2_line;
    s3_set              <= s2_set;
    s3_store            <= s2_store;
    s3_slot             <= s2_slot;
    s3_row              <= s2_row;
    s3_gen              <= s2_gen;
    s3_opcode           <= s2_opcode;
    s3_txnid            <= s2_txnid;
    s3_chan             <= s2_chan;
    s3_scrub_way        <= s2_scrub_way;
    s3_scrub_last       <= s2_scrub_last;
    s3_reserved         <= s2_reserved;
    s3_ahead            <= s2_ahead;
    s3_overflow_hit     <= s2_overflow_hit;
    s3_overflow_index   <= s2_overflow_index;
    s3_request_hit      <= s2_request_hit;
    s3_request_index    <= s2_request_index;
    s3_park_hit         <= s2_park_hit;
    s3_park_match_index <= s2_park_recent_index;
    s3_data_hit         <= s2_data_hit;
    s3_match_slot       <= s2_match_slot;
    s3_match_row        <= s2_match_row;
    s3_match_overflow   <= s2_match_overflow;
    s3_match_location   <= s2_match_location;
    for (int way = 0; way < WAYS; way++) begin
      s3_data[way]     <= way_read_data[way][56:0];
      s3_syndrome[way] <= s2_syndrome[way];
      s3_mismatch[way] <= s2_mismatch[way];
    end
  end

  // ==========================================================================
  // Stage 3, correction, forwarding and decision
  // ==========================================================================

  logic [56:0]     corrected    [WAYS];
  logic [WAYS-1:0] single_error;
  logic [WAYS-1:0] double_error;

  for (genvar way = 0; way < WAYS; way++) begin : g_correct
    tou_secded_decode u_decode (
      .data         (s3_data[way]),
      .syndrome     (s3_syndrome[way]),
      .corrected    (corrected[way]),
      .single_error (single_error[way]),
      .double_error (double_error[way])
    );
  end

  // Way view, newest write first
  logic [56:0]     view_word [WAYS];
  logic [WAYS-1:0] from_record;
  logic [WAYS-1:0] view_reserved;
  logic [WAYS-1:0] view_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_live;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] ecc_single_used;
  logic [WAYS-1:0] ecc_double_used;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      view_word[way]     = corrected[way];
      from_record[way]   = 1'b0;
      view_reserved[way] = s3_reserved[way];
      if (lw2_valid && lw2_way_write && (lw2_set == s3_set) && (lw2_way == 2'(way))) begin
        view_word[way]   = lw2_word;
        from_record[way] = 1'b1;
      end
      if (lw1_valid && lw1_way_write && (lw1_set == s3_set) && (lw1_way == 2'(way))) begin
        view_word[way]   = lw1_word;
        from_record[way] = 1'b1;
      end
      if (s4_valid && s4_way_write && (s4_set == s3_set) && (s4_way == 2'(way))) begin
        view_word[way]   = s4_word;
        from_record[way] = 1'b1;
      end
      if (lw2_valid && lw2_reserve_change && (lw2_set == s3_set) && (lw2_way == 2'(way))) begin
        view_reserved[way] = lw2_reserve_after;
      end
      if (lw1_valid && lw1_reserve_change && (lw1_set == s3_set) && (lw1_way == 2'(way))) begin
        view_reserved[way] = lw1_reserve_after;
      end
      if (s4_valid && s4_reserve_change && (s4_set == s3_set) && (s4_way == 2'(way))) begin
        view_reserved[way] = s4_reserve_after;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic tag_equal;
      if (from_record[way]) begin
        tag_equal = (view_word[way][FIELD_TAG +: 33] == s3_line[41:9]);
      end else begin
        tag_equal = !(|(s3_mismatch[way] ^ corrected[way][FIELD_TAG +: 33] ^ s3_data[way][FIELD_TAG +: 33]));
      end
      view_valid[way]      = view_word[way][FIELD_VALID] && !(!from_record[way] && double_error[way]);
      way_hit[way]         = view_valid[way] && tag_equal && !view_reserved[way];
      way_live[way]        = dependent_live(view_word[way][FIELD_SLOT +: 3], view_word[way][FIELD_ROW +: 6],
                                            view_word[way][FIELD_GEN +: 12], slot_active_q, slot_gen_q);
      way_free[way]        = !view_reserved[way] && (!view_valid[way] || !way_live[way]);
      ecc_single_used[way] = !from_record[way] && !view_reserved[way] && single_error[way];
      ecc_double_used[way] = !from_record[way] && !view_reserved[way] && double_error[way];
    end
  end

  // Overflow view
  logic        overflow_view_hit;
  logic [4:0]  overflow_view_index;
  logic        overflow_content_valid;
  logic        overflow_content_shared;
  logic [2:0]  overflow_content_slot;
  logic [5:0]  overflow_content_row;
  logic        overflow_content_live;

  always_comb begin
    overflow_view_hit   = s3_overflow_hit;
    overflow_view_index = s3_overflow_index;
    if (lw2_valid && lw2_overflow_write) begin
      if (s3_ahead[2]) begin
        overflow_view_hit   = lw2_overflow_valid;
        overflow_view_index = lw2_overflow_index;
      end else if (lw2_overflow_index == overflow_view_index) begin
        overflow_view_hit   = 1'b0;
      end
    end
    if (lw1_valid && lw1_overflow_write) begin
      if (s3_ahead[1]) begin
        overflow_view_hit   = lw1_overflow_valid;
        overflow_view_index = lw1_overflow_index;
      end else if (lw1_overflow_index == overflow_view_index) begin
        overflow_view_hit   = 1'b0;
      end
    end
    if (s4_valid && s4_overflow_write) begin
      if (s3_ahead[0]) begin
        overflow_view_hit   = s4_overflow_valid;
        overflow_view_index = s4_overflow_index;
      end else if (s4_overflow_index == overflow_view_index) begin
        overflow_view_hit   = 1'b0;
      end
    end
  end

  assign overflow_read_index = overflow_view_index;

  always_comb begin
    if (s4_valid && s4_overflow_write && (s4_overflow_index == overflow_view_index)) begin
      overflow_content_valid  = s4_overflow_valid;
      overflow_content_shared = s4_overflow_shared;
      overflow_content_slot   = s4_slot;
      overflow_content_row    = s4_row;
      overflow_content_live   = s4_overflow_live;
    end else begin
      overflow_content_valid  = overflow_read_valid;
      overflow_content_shared = overflow_read_shared;
      overflow_content_slot   = overflow_read_slot;
      overflow_content_row    = overflow_read_row;
      overflow_content_live   = overflow_read_live;
    end
  end

  // Request view
  logic       request_view_hit;
  logic [4:0] request_view_index;
  logic       request_now_busy;
  logic [1:0] request_now_state;

  always_comb begin
    request_view_hit   = s3_request_hit;
    request_view_index = s3_request_index;
    if (lw2_valid && lw2_request_change && s3_ahead[2]) begin
      request_view_hit   = lw2_request_busy;
      request_view_index = lw2_request_index;
    end
    if (lw1_valid && lw1_request_change && s3_ahead[1]) begin
      request_view_hit   = lw1_request_busy;
      request_view_index = lw1_request_index;
    end
    if (s4_valid && (s4_request_change || s4_request_allocate) && s3_ahead[0]) begin
      request_view_hit   = s4_request_busy;
      request_view_index = s4_request_index;
    end
  end

  assign request_state_index = request_view_index;

  always_comb begin
    if (s4_valid && (s4_request_change || s4_request_allocate) && (s4_request_index == request_view_index)) begin
      request_now_busy  = s4_request_busy;
      request_now_state = s4_request_state;
    end else begin
      request_now_busy  = request_state_busy;
      request_now_state = request_state_value;
    end
  end

  // Free places for a new line
  logic [31:0] request_free;
  logic        request_free_any;
  logic [4:0]  request_free_index;
  logic [31:0] overflow_free_masked;
  logic        overflow_free_any;
  logic [4:0]  overflow_free_index;
  logic [PARK_ENTRIES-1:0] park_free_masked;
  logic [PARK_BITS-1:0] park_free_index;
  logic        way_free_any;
  logic [1:0]  way_free_index;

  always_comb begin
    request_free         = ~request_busy;
    overflow_free_masked = overflow_free;
    park_free_masked     = park_free;
    if (s4_valid && s4_request_allocate) begin
      request_free[s4_request_index] = 1'b0;
    end
    if (s4_valid && s4_overflow_write) begin
      overflow_free_masked[s4_overflow_index] = 1'b0;
    end
    if (s4_valid && s4_park_write && s4_park_new) begin
      park_free_masked[s4_park_index] = 1'b0;
    end
    request_free_index  = '0;
    overflow_free_index = '0;
    for (int entry = 31; entry >= 0; entry--) begin
      if (request_free[entry]) begin
        request_free_index = 5'(entry);
      end
      if (overflow_free_masked[entry]) begin
        overflow_free_index = 5'(entry);
      end
    end
    park_free_index = '0;
    for (int entry = PARK_ENTRIES - 1; entry >= 0; entry--) begin
      if (park_free_masked[entry]) begin
        park_free_index = PARK_BITS'(entry);
      end
    end
    way_free_index = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_free[way]) begin
        way_free_index = 2'(way);
      end
    end
  end

  assign request_free_any  = |request_free;
  assign overflow_free_any = |overflow_free_masked;
  assign way_free_any      = |way_free;

  // Line held in a way or in the overflow store. The overflow store keeps no
  // generation, so a live dependent there takes the current one of its slot.
  logic        held;
  logic        held_overflow;
  logic [4:0]  held_location;
  logic [1:0]  held_state;
  logic [2:0]  held_slot;
  logic [5:0]  held_row;
  logic [11:0] held_gen;
  logic        held_live;
  logic        held_own_tile;

  always_comb begin
    held          = 1'b0;
    held_overflow = 1'b0;
    held_location = '0;
    held_state    = STATE_I;
    held_slot     = '0;
    held_row      = DEP_NONE;
    held_gen      = '0;
    held_live     = 1'b0;
    if (overflow_view_hit && overflow_content_valid) begin
      held          = 1'b1;
      held_overflow = 1'b1;
      held_location = overflow_view_index;
      held_state    = overflow_content_shared ? STATE_SC : STATE_I;
      held_slot     = overflow_content_slot;
      held_row      = overflow_content_row;
      held_gen      = slot_gen_q[overflow_content_slot*12 +: 12];
      held_live     = overflow_content_live && !slot_done[overflow_content_slot];
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        held          = 1'b1;
        held_overflow = 1'b0;
        held_location = 5'(way);
        held_state    = view_word[way][FIELD_STATE +: 2];
        held_slot     = view_word[way][FIELD_SLOT +: 3];
        held_row      = view_word[way][FIELD_ROW +: 6];
        held_gen      = view_word[way][FIELD_GEN +: 12];
        held_live     = way_live[way];
      end
    end
    held_own_tile = (held_slot == s3_slot) && (held_gen == s3_gen);
  end

  // A row of a younger tile takes an overflow entry, a free one or one that
  // holds its line, below the reserve while every reserve entry is free.
  // While no row of another tile is parked it may go up to the last entry,
  // which stays free. Entries fill lowest first, so the oldest tile reaches
  // the reserve only when all entries below it are taken. A replay holds no
  // parking place and goes back to its queue instead.
  logic row_oldest;
  logic other_tile_parked;
  logic overflow_reserve_open;
  logic overflow_last_open;
  logic overflow_open;
  logic overflow_held_open;

  always_comb begin
    other_tile_parked = s4_valid && s4_park_write && s4_park_new && (s4_slot != s3_slot);
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      if (!park_free[entry] && (park_slot[entry] != s3_slot)) begin
        other_tile_parked = 1'b1;
      end
    end
  end

  assign row_oldest            = s3_slot == oldest_slot_q;
  assign overflow_reserve_open = (s3_source != SOURCE_REPLAY) && (&overflow_free_masked[OVERFLOW_LAST:OVERFLOW_SHARED]);
  assign overflow_last_open    = (s3_source != SOURCE_REPLAY) && overflow_free_masked[OVERFLOW_LAST] && !other_tile_parked;

  assign overflow_open      = row_oldest
                           || (overflow_reserve_open && (|overflow_free_masked[OVERFLOW_SHARED-1:0]))
                           || (overflow_last_open && (|overflow_free_masked[OVERFLOW_LAST-1:0]));
  assign overflow_held_open = row_oldest
                           || (overflow_reserve_open && (held_location < 5'(OVERFLOW_SHARED)))
                           || (overflow_last_open && (held_location < 5'(OVERFLOW_LAST)));

  // A parked row that the lookup found in stage 1 may have left its place
  // since, and a new row must not wait behind a place that another row can
  // take. Places given up in the last three cycles are therefore ignored.
  logic [1:0]           release_history;
  logic [PARK_BITS-1:0] release_history_index [2];
  logic                 park_hit_live;
  logic                 park_behind_stage4;
  logic [PARK_BITS-1:0] park_behind_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[0], s4_valid && s4_park_release};
    end
  end

  always_ff @(posedge clk) begin
    release_history_index[0] <= s4_park_release_index;
    release_history_index[1] <= release_history_index[0];
  end

  // A row of the same line parking in stage 4, one cycle ahead, is the
  // newest tail and wins over the lookup. Its place cannot have been given
  // up yet, so the release history does not apply to it.
  assign park_behind_stage4 = s3_ahead[0] && s4_valid && s4_park_write && s4_park_new;
  assign park_behind_index  = park_behind_stage4 ? s4_park_index : s3_park_match_index;

  assign park_hit_live = park_behind_stage4
                      || (s3_park_hit
                          && !(s4_valid && s4_park_release && (s4_park_release_index == s3_park_match_index))
                          && !(release_history[0] && (release_history_index[0] == s3_park_match_index))
                          && !(release_history[1] && (release_history_index[1] == s3_park_match_index)));

  // Recent events that may have freed a place. Three cycles cover a free
  // that lands between a row's stage-1 read and its stage-4 park write.
  logic [2:0] space_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      space_history <= '0;
    end else begin
      space_history <= {space_history[1:0], space_event};
    end
  end

  // The oldest slot can step a few cycles after a completion when it passes
  // tiles that completed earlier, so a row of the new oldest tile that
  // parked in between would wait for an event that may never come.
  logic [2:0] oldest_slot_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_slot_previous <= '0;
    end else begin
      oldest_slot_previous <= oldest_slot_q;
    end
  end

  assign space_event = (|slot_done)
                    || (oldest_slot_q != oldest_slot_previous)
                    || completion_free
                    || (s4_valid && s4_request_change && !s4_request_busy)
                    || (s4_valid && s4_overflow_write && !s4_overflow_valid)
                    || (s4_valid && s4_reserve_change && !s4_reserve_after);

  // Decisions
  logic        next_way_write;
  logic [1:0]  next_way;
  logic [56:0] next_word;
  logic        next_reserve_change;
  logic        next_reserve_after;
  logic        next_overflow_write;
  logic        next_overflow_handover;
  logic [4:0]  next_overflow_index;
  logic        next_overflow_valid;
  logic        next_overflow_shared;
  logic        next_overflow_live;
  logic        next_overflow_reserved;
  logic        next_request_allocate;
  logic        next_request_change;
  logic [4:0]  next_request_index;
  logic        next_request_busy;
  logic [1:0]  next_request_state;
  logic        next_request_snooped;
  logic        next_request_clean;
  logic        next_request_overflow;
  logic [4:0]  next_request_location;
  logic        next_request_copy_lost;
  logic [2:0]  next_slot;
  logic [5:0]  next_row;
  logic [11:0] next_gen;
  logic        next_park_write;
  logic        next_park_new;
  logic [PARK_BITS-1:0] next_park_index;
  logic        next_park_tail;
  logic [1:0]  next_park_wait;
  logic [2:0]  next_park_wait_slot;
  logic [11:0] next_park_wait_gen;
  logic [4:0]  next_park_wait_index;
  logic        next_park_release;
  logic        next_replay_push;
  logic        next_srsp_valid;
  logic [1:0]  next_srsp_resp;
  logic        next_sq_valid;
  logic        next_rowdone_valid;
  logic        next_ecc_corr;
  logic        next_ecc_uncorr;
  logic        ecc_fix_any;
  logic [1:0]  ecc_fix_way;
  logic [56:0] ecc_fix_word;
  logic        replay_live;
  logic        take_location;
  logic        take_overflow;
  logic [4:0]  take_index;
  logic        take_clean;
  logic        park_row;
  logic [1:0]  park_reason;

  always_comb begin
    ecc_fix_any  = 1'b0;
    ecc_fix_way  = '0;
    ecc_fix_word = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ecc_single_used[way] || ecc_double_used[way]) begin
        ecc_fix_any  = 1'b1;
        ecc_fix_way  = 2'(way);
        ecc_fix_word = ecc_double_used[way] ? '0 : view_word[way];
      end
    end
  end

  assign replay_live = dependent_live(s3_slot, s3_row, s3_gen, slot_active_q, slot_gen_q);

  always_comb begin
    next_way_write         = 1'b0;
    next_way               = '0;
    next_word              = '0;
    next_reserve_change    = 1'b0;
    next_reserve_after     = 1'b0;
    next_overflow_write    = 1'b0;
    next_overflow_handover = 1'b0;
    next_overflow_index    = overflow_view_index;
    next_overflow_valid    = 1'b0;
    next_overflow_shared   = 1'b0;
    next_overflow_live     = 1'b0;
    next_overflow_reserved = 1'b0;
    next_request_allocate  = 1'b0;
    next_request_change    = 1'b0;
    next_request_index     = request_view_index;
    next_request_busy      = 1'b0;
    next_request_state     = REQUEST_RD;
    next_request_snooped   = 1'b0;
    next_request_clean     = 1'b0;
    next_request_overflow  = 1'b0;
    next_request_location  = '0;
    next_request_copy_lost = 1'b0;
    next_slot              = s3_slot;
    next_row               = s3_row;
    next_gen               = s3_gen;
    next_park_write        = 1'b0;
    next_park_new          = 1'b0;
    next_park_index        = s3_park_index;
    next_park_tail         = 1'b0;
    next_park_wait         = WAIT_SPACE;
    next_park_wait_slot    = held_slot;
    next_park_wait_gen     = held_gen;
    next_park_wait_index   = request_view_index;
    next_park_release      = 1'b0;
    next_replay_push       = 1'b0;
    next_srsp_valid        = 1'b0;
    next_srsp_resp         = RESP_I;
    next_sq_valid          = 1'b0;
    next_rowdone_valid     = 1'b0;
    take_location          = 1'b0;
    take_overflow          = 1'b0;
    take_index             = '0;
    take_clean             = 1'b0;
    park_row               = 1'b0;
    park_reason            = WAIT_SPACE;

    if (s3_valid) begin
      case (s3_kind)

        // ------------------------------------------------------------------
        // Snoop
        // ------------------------------------------------------------------
        KIND_SNOOP: begin
          next_srsp_valid = !s3_data_hit;
          if (s3_data_hit) begin
            if (request_now_busy && (request_now_state == REQUEST_UD)) begin
              // The dirty row leaves with the snoop and the write-back is dropped
              next_request_change = 1'b1;
              next_request_busy   = 1'b0;
              next_rowdone_valid  = 1'b1;
              if (s3_match_overflow) begin
                next_overflow_handover = 1'b1;
                next_overflow_index    = s3_match_location;
              end else begin
                next_reserve_change = 1'b1;
                next_reserve_after  = 1'b0;
                next_way            = s3_match_location[1:0];
              end
            end else if (request_now_busy) begin
              next_request_change  = 1'b1;
              next_request_busy    = 1'b1;
              next_request_state   = REQUEST_WB;
              next_request_snooped = 1'b1;
            end
          end else if (request_view_hit && request_now_busy) begin
            next_srsp_resp         = RESP_I;
            next_request_copy_lost = (request_now_state == REQUEST_UP);
          end else if (held && (held_state == STATE_SC)) begin
            if (s3_opcode == SNP_SHARED) begin
              next_srsp_resp = RESP_SC;
            end else if (held_live) begin
              // Keep the entry for the squashed row's own refetch
              next_sq_valid    = 1'b1;
              next_replay_push = 1'b1;
              next_slot        = held_slot;
              next_row         = held_row;
              next_gen         = held_gen;
              if (held_overflow) begin
                next_overflow_write = 1'b1;
                next_overflow_index = held_location;
                next_overflow_valid = 1'b1;
                next_overflow_live  = 1'b1;
              end else begin
                next_way_write = 1'b1;
                next_way       = held_location[1:0];
                next_word      = entry_word(1'b1, s3_line[41:9], STATE_I, held_slot, held_row, held_gen);
              end
            end else begin
              if (held_overflow) begin
                next_overflow_write = 1'b1;
                next_overflow_index = held_location;
              end else begin
                next_way_write = 1'b1;
                next_way       = held_location[1:0];
              end
            end
          end
        end

        // ------------------------------------------------------------------
        // Row request
        // ------------------------------------------------------------------
        KIND_ROW: begin
          // A new row parks behind an older parked row of its line whatever
          // else it finds, because two rows waiting for the same request
          // entry would both wake when it frees, and the younger could win
          if ((s3_source == SOURCE_NEW) && park_hit_live) begin
            park_row               = 1'b1;
            park_reason            = WAIT_BEHIND;
          end else if (request_view_hit) begin
            park_row               = 1'b1;
            park_reason            = WAIT_ENTRY;
          end else if (held && held_live && !held_own_tile) begin
            park_row               = 1'b1;
            park_reason            = WAIT_SLOT;
          end else if (!request_free_any) begin
            park_row               = 1'b1;
            park_reason            = WAIT_SPACE;
          end else if (held && held_overflow && !held_live && !overflow_held_open) begin
            park_row               = 1'b1;
            park_reason            = WAIT_SPACE;
          end else if (held) begin
            take_location          = 1'b1;
            take_overflow          = held_overflow;
            take_index             = held_location;
            take_clean             = s3_store && (held_state == STATE_SC);
          end else if (way_free_any) begin
            take_location          = 1'b1;
            take_index             = 5'(way_free_index);
          end else if (overflow_open && overflow_free_any) begin
            take_location          = 1'b1;
            take_overflow          = 1'b1;
            take_index             = overflow_free_index;
          end else begin
            park_row               = 1'b1;
            park_reason            = WAIT_SPACE;
          end

          // A replay whose tile has completed since its squash is dropped
          if ((s3_source == SOURCE_REPLAY) && !replay_live) begin
            take_location = 1'b0;
            park_row      = 1'b0;
          end

          // The entry gets the state that the request will reach, and stays
          // reserved until the request table frees it, so no completion needs
          // a pipeline pass.
          if (take_location) begin
            next_request_allocate = 1'b1;
            next_request_index    = request_free_index;
            next_request_busy     = 1'b1;
            next_request_state    = s3_store ? REQUEST_UP : REQUEST_RD;
            next_request_clean    = take_clean;
            next_request_overflow = take_overflow;
            next_request_location = take_index;
            next_park_release     = (s3_source == SOURCE_PARKED);
            if (take_overflow) begin
              next_overflow_write    = 1'b1;
              next_overflow_index    = take_index;
              next_overflow_valid    = 1'b1;
              next_overflow_shared   = !s3_store;
              next_overflow_live     = 1'b1;
              next_overflow_reserved = 1'b1;
            end else begin
              next_way_write      = 1'b1;
              next_way            = take_index[1:0];
              next_word           = entry_word(1'b1, s3_line[41:9], s3_store ? STATE_I : STATE_SC, s3_slot, s3_row, s3_gen);
              next_reserve_change = 1'b1;
              next_reserve_after  = 1'b1;
            end
          end

          // A replay goes back to its queue instead of parking, because parked
          // rows of younger tiles must never hold back an older tile
          if (park_row && (s3_source == SOURCE_REPLAY)) begin
            next_replay_push     = 1'b1;
          end else if (park_row) begin
            next_park_write      = 1'b1;
            next_park_wait       = park_reason;
            next_park_wait_slot  = held_slot;
            next_park_wait_gen   = held_gen;
            next_park_wait_index = (park_reason == WAIT_BEHIND) ? 5'(park_behind_index) : request_view_index;
            if (s3_source == SOURCE_PARKED) begin
              next_park_index = s3_park_index;
            end else begin
              next_park_new   = 1'b1;
              next_park_index = park_free_index;
              next_park_tail  = 1'b1;
            end
          end
        end

        // ------------------------------------------------------------------
        // Scrub of a dead dependent
        // ------------------------------------------------------------------
        default: begin
          for (int way = 0; way < WAYS; way++) begin
            if ((s3_scrub_way == 2'(way)) && !view_reserved[way] && view_valid[way]
                && (view_word[way][FIELD_ROW +: 6] != DEP_NONE) && !way_live[way]) begin
              next_way_write = 1'b1;
              next_way       = 2'(way);
              next_word      = view_word[way];
              next_word[FIELD_ROW +: 6] = DEP_NONE;
            end
          end
        end
      endcase

      // Put a corrected word back when the pass writes nothing else
      if (!next_way_write && !next_reserve_change && ecc_fix_any) begin
        next_way_write = 1'b1;
        next_way       = ecc_fix_way;
        next_word      = ecc_fix_word;
      end
    end
  end

  assign next_ecc_corr   = s3_valid && (|ecc_single_used);
  assign next_ecc_uncorr = s3_valid && (|ecc_double_used);

  // ==========================================================================
  // Stage 4, entry and table writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind               <= s3_kind;
    s4_line               <= s3_line;
    s4_store              <= s3_store;
    s4_set                <= s3_set;
    s4_scrub_last         <= s3_scrub_last;
    s4_slot               <= next_slot;
    s4_row                <= next_row;
    s4_gen                <= next_gen;
    s4_way_write          <= next_way_write;
    s4_way                <= next_way;
    s4_word               <= next_word;
    s4_reserve_change     <= next_reserve_change;
    s4_reserve_after      <= next_reserve_after;
    s4_overflow_write     <= next_overflow_write;
    s4_overflow_handover  <= next_overflow_handover;
    s4_overflow_index     <= next_overflow_index;
    s4_overflow_valid     <= next_overflow_valid;
    s4_overflow_shared    <= next_overflow_shared;
    s4_overflow_live      <= next_overflow_live;
    s4_overflow_reserved  <= next_overflow_reserved;
    s4_request_allocate   <= next_request_allocate;
    s4_request_change     <= next_request_change;
    s4_request_index      <= next_request_index;
    s4_request_busy       <= next_request_busy;
    s4_request_state      <= next_request_state;
    s4_request_snooped    <= next_request_snooped;
    s4_request_clean      <= next_request_clean;
    s4_request_overflow   <= next_request_overflow;
    s4_request_location   <= next_request_location;
    s4_request_copy_lost  <= next_request_copy_lost;
    s4_request_late       <= s3_source != SOURCE_NEW;
    s4_park_write         <= next_park_write;
    s4_park_new           <= next_park_new;
    s4_park_index         <= next_park_index;
    s4_park_tail          <= next_park_tail;
    s4_park_wait          <= next_park_wait;
    s4_park_wait_slot     <= next_park_wait_slot;
    s4_park_wait_gen      <= next_park_wait_gen;
    s4_park_wait_index    <= next_park_wait_index;
    s4_park_space         <= space_event || (|space_history);
    s4_park_release       <= next_park_release;
    s4_park_release_index <= s3_park_index;
    s4_replay_push        <= next_replay_push;
  end

  // Snoops with data on their way from stage 2 to their table write. Such an
  // entry sends no WriteBackFull, because the snoop may drop the write-back,
  // and a CopyBackWrData that it gets meanwhile carries state I.
  always_comb begin
    snoop_pending = '0;
    if (s2_valid && s2_data_hit) begin
      snoop_pending = s2_request_match;
    end
    if (s3_valid && s3_data_hit) begin
      snoop_pending[s3_request_index] = 1'b1;
    end
    if (s4_valid && (s4_kind == KIND_SNOOP) && s4_request_change) begin
      snoop_pending[s4_request_index] = 1'b1;
    end
  end

  // Entry word with check bits, and the requested error injection
  tou_secded_encode u_write_encode (
    .data  (s4_word),
    .check (write_check)
  );

  // The inject level stays up until the top has seen the done pulse, so it is
  // taken once and then ignored until it falls
  assign inject_now = s4_valid && s4_way_write && (ecc_inject_q != 2'd0) && (ecc_inject_q != 2'd3) && !inject_taken;

  always_comb begin
    write_flip = '0;
    if (inject_now) begin
      write_flip[0] = 1'b1;
      write_flip[1] = (ecc_inject_q == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_taken <= 1'b0;
    end else if (ecc_inject_q == 2'd0) begin
      inject_taken <= 1'b0;
    end else if (inject_now) begin
      inject_taken <= 1'b1;
    end
  end

  // An all-zero word is an invalid entry with correct check bits
  assign way_write_data    = clear_done_q ? {write_check, s4_word ^ write_flip} : '0;
  assign way_write_address = clear_done_q ? s4_set : clear_count;

  // Last-write records
  always_ff @(posedge clk) begin
    if (reset) begin
      lw1_valid <= 1'b0;
      lw2_valid <= 1'b0;
    end else begin
      lw1_valid <= s4_valid;
      lw2_valid <= lw1_valid;
    end
  end

  always_ff @(posedge clk) begin
    lw1_way_write      <= s4_way_write;
    lw1_way            <= s4_way;
    lw1_set            <= s4_set;
    lw1_word           <= s4_word;
    lw1_reserve_change <= s4_reserve_change;
    lw1_reserve_after  <= s4_reserve_after;
    lw1_overflow_write <= s4_overflow_write;
    lw1_overflow_index <= s4_overflow_index;
    lw1_overflow_valid <= s4_overflow_valid;
    lw1_request_change <= s4_request_change || s4_request_allocate;
    lw1_request_index  <= s4_request_index;
    lw1_request_busy   <= s4_request_busy;
    lw1_park_new       <= s4_park_write && s4_park_new;
    lw1_park_index     <= s4_park_index;
    lw2_way_write      <= lw1_way_write;
    lw2_way            <= lw1_way;
    lw2_set            <= lw1_set;
    lw2_word           <= lw1_word;
    lw2_reserve_change <= lw1_reserve_change;
    lw2_reserve_after  <= lw1_reserve_after;
    lw2_overflow_write <= lw1_overflow_write;
    lw2_overflow_index <= lw1_overflow_index;
    lw2_overflow_valid <= lw1_overflow_valid;
    lw2_request_change <= lw1_request_change;
    lw2_request_index  <= lw1_request_index;
    lw2_request_busy   <= lw1_request_busy;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      rowq_crd        <= 1'b0;
      snpq_crd        <= 1'b0;
      srsp_valid      <= 1'b0;
      sdat_valid      <= 1'b0;
      ack_valid       <= 1'b0;
      lost_valid      <= 1'b0;
      wb_valid        <= 1'b0;
      sq_valid        <= 1'b0;
      rowdone_valid   <= 1'b0;
      clear_done      <= 1'b0;
      scrub_pass      <= 1'b0;
      ecc_corr        <= 1'b0;
      ecc_uncorr      <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      rowq_crd        <= grant_new;
      snpq_crd        <= grant_snoop;
      srsp_valid      <= next_srsp_valid;
      sdat_valid      <= s1_data_hit;
      ack_valid       <= completion_ack;
      lost_valid      <= s3_valid && next_request_copy_lost;
      wb_valid        <= completion_writeback;
      sq_valid        <= next_sq_valid;
      rowdone_valid   <= next_rowdone_valid;
      clear_done      <= clear_done_q;
      scrub_pass      <= s4_valid && (s4_kind == KIND_SCRUB) && s4_scrub_last;
      ecc_corr        <= next_ecc_corr;
      ecc_uncorr      <= next_ecc_uncorr;
      ecc_inject_done <= inject_now;
    end
  end

  always_ff @(posedge clk) begin
    srsp_chan    <= s3_chan;
    srsp_txnid   <= s3_txnid;
    srsp_resp    <= next_srsp_resp;
    sdat_chan    <= s1_chan;
    sdat_txnid   <= s1_txnid;
    sdat_slot    <= request_lookup_slot;
    sdat_row     <= request_lookup_row;
    ack_dbid     <= completion_in_dbid;
    lost_entry   <= request_view_index;
    wb_dbid      <= completion_in_dbid;
    wb_slot      <= completion_slot;
    wb_row       <= completion_row;
    wb_resp      <= completion_snooped ? WRESP_I : WRESP_UD;
    sq_slot      <= held_slot;
    sq_gen       <= held_gen;
    sq_row       <= held_row;
    rowdone_slot <= s3_match_slot;
    rowdone_row  <= s3_match_row;
  end

endmodule
