// ============================================================================
// tou_l2_model.sv : L2 home node model with protocol checks
// ============================================================================

module tou_l2_model
  import tou_pkg::*;
  import tou_ref_model::*;
(
  input  logic         clk,

  input  logic         l2_link_req,
  output logic         l2_link_ack,

  input  logic         l2_req_valid,
  input  logic [3:0]   l2_req_opcode,
  input  logic [7:0]   l2_req_txnid,
  input  logic [41:0]  l2_req_addr,
  output logic         l2_req_crd,

  output logic         l2_snp0_valid,
  output logic [1:0]   l2_snp0_opcode,
  output logic [7:0]   l2_snp0_txnid,
  output logic [41:0]  l2_snp0_addr,
  input  logic         l2_snp0_crd,
  output logic         l2_snp1_valid,
  output logic [1:0]   l2_snp1_opcode,
  output logic [7:0]   l2_snp1_txnid,
  output logic [41:0]  l2_snp1_addr,
  input  logic         l2_snp1_crd,

  input  logic         l2_rsp0_snp_valid,
  input  logic [7:0]   l2_rsp0_snp_txnid,
  input  logic [1:0]   l2_rsp0_snp_resp,
  input  logic         l2_rsp0_ack_valid,
  input  logic [7:0]   l2_rsp0_ack_txnid,
  output logic         l2_rsp0_crd,
  input  logic         l2_rsp1_snp_valid,
  input  logic [7:0]   l2_rsp1_snp_txnid,
  input  logic [1:0]   l2_rsp1_snp_resp,
  input  logic         l2_rsp1_ack_valid,
  input  logic [7:0]   l2_rsp1_ack_txnid,
  output logic         l2_rsp1_crd,

  output logic         l2_rdat_valid,
  output logic [1:0]   l2_rdat_opcode,
  output logic [7:0]   l2_rdat_txnid,
  output logic [7:0]   l2_rdat_dbid,
  output logic [1:0]   l2_rdat_resp,
  output logic         l2_rdat_beat,
  output logic [255:0] l2_rdat_data,
  input  logic         l2_rdat_crd,

  input  logic         l2_wdat_valid,
  input  logic [1:0]   l2_wdat_opcode,
  input  logic [7:0]   l2_wdat_txnid,
  input  logic [1:0]   l2_wdat_resp,
  input  logic         l2_wdat_beat,
  input  logic [255:0] l2_wdat_data,
  output logic         l2_wdat_crd
);

  // ==========================================================================
  // Types and codes
  // ==========================================================================

  localparam int HELD_I  = 0;
  localparam int HELD_SC = 1;
  localparam int HELD_UD = 2;

  localparam int TXN_NONE     = 0;
  localparam int TXN_READ     = 1;
  localparam int TXN_READ_ACK = 2;
  localparam int TXN_UP       = 3;
  localparam int TXN_UP_ACK   = 4;
  localparam int TXN_WB       = 5;
  localparam int TXN_WB_DATA  = 6;

  localparam int FOR_COMPDATA = 0;
  localparam int FOR_COMP     = 1;
  localparam int FOR_WRITE    = 2;

  localparam int LINK_DOWN = 0;
  localparam int LINK_WAIT = 1;
  localparam int LINK_UP   = 2;
  localparam int LINK_DROP = 3;

  localparam int SNOOP_LIMIT  = 10;
  localparam int UNIT_CREDITS = 8;
  localparam int L2_CREDITS   = 15;

  localparam int CHANNEL_REQ  = 0;
  localparam int CHANNEL_RSP0 = 1;
  localparam int CHANNEL_RSP1 = 2;
  localparam int CHANNEL_WDAT = 3;

  typedef struct {
    int     held;
    int     txn;
    bit     snooped;
    bit     data_owed;
    bit     dirty_taken;
    bit     ack_wait;
    bit     unique_granted;
    longint copyback_cycle;
    bit     store_after_write;
    longint store_snoop;
    longint store_answer;
    longint invalidated;
  } line_state_t;

  typedef struct {
    bit         valid;
    logic [3:0] opcode;
    line_t      line;
    longint     due;
    int         beats;
    bit         beat_sent [2];
    int         dbid;
    token_t     token;
  } request_t;

  typedef struct {
    bit           valid;
    int           purpose;
    line_t        line;
    int           beats;
    logic [255:0] data0;
    logic [1:0]   resp;
  } dbid_entry_t;

  typedef struct {
    bit           valid;
    int           channel;
    line_t        line;
    logic [1:0]   opcode;
    bit           core_store;
    bit           probe;
    longint       sent;
    longint       answered;
    int           beats;
    logic [255:0] data0;
    int           squashed;
  } snoop_entry_t;

  typedef struct {
    line_t line;
    int    kind;
    int    channel;
    bit    probe;
  } snoop_command_t;

  typedef struct {
    logic [3:0] opcode;
    logic [7:0] txnid;
    line_t      line;
  } deferred_t;

  typedef struct {
    int     entry;
    line_t  line;
    longint sent;
    longint answered;
  } squash_answer_t;

  // ==========================================================================
  // Settings for the tests
  // ==========================================================================

  bit     active            = 1'b0;
  int     ack_delay         = 5;
  int     ack_drop_delay    = 2;
  int     latency_min       = 4;
  int     latency_max       = 4;
  int     req_credits       = L2_CREDITS;
  int     rsp_credits       = L2_CREDITS;
  int     wdat_credits      = L2_CREDITS;
  bit     hold_req_credit   = 1'b0;
  int     req_credit_passes = 0;
  bit     hold_rsp_credit0  = 1'b0;
  bit     hold_rsp_credit1  = 1'b0;
  bit     hold_wdat_credit  = 1'b0;
  int     rdat_idle_percent = 0;
  int     reserved_percent  = 0;
  bit     interleave        = 1'b0;
  bit     idle_junk         = 1'b0;
  bit     exact_shared      = 1'b1;
  bit     hold_line      [line_t];
  bit     hold_writeback [line_t];
  int     line_latency   [line_t];
  int     on_ack         [line_t];
  int     on_request     [line_t];
  int     on_writeback   [line_t];

  // Background snoops from other cores. A channel with lines of its own
  // snoops only those, in turn, so that none is still outstanding.
  int     auto_percent       = 0;
  int     auto_store_percent = 0;
  line_t  auto_lines [$];
  bit     auto_channel [2]   = '{1'b1, 1'b1};
  line_t  channel_lines [2][$];
  int     channel_next [2]   = '{0, 0};

  // Pin cycles in which a first request of a row is an error
  longint new_row_block_start = -1;
  longint new_row_block_end   = -1;

  // ==========================================================================
  // State
  // ==========================================================================

  line_state_t    directory [line_t];
  request_t       requests  [256];
  int             request_order [$];
  dbid_entry_t    dbids     [256];
  snoop_entry_t   snoops    [256];
  snoop_command_t commands  [$];
  deferred_t      deferred  [$];

  int         link_state        = LINK_DOWN;
  int         link_count        = 0;
  bit         link_up           = 1'b0;
  longint     link_up_cycle     = 0;
  longint     link_fall_cycle   = -100;
  longint     grant_start       = 0;
  bit         ack_now           = 1'b0;
  longint     ack_fall_cycle    = 0;

  // Credits of the unit's channels, counted with their first grant
  int         unit_snoop_credits  [2];
  int         snoop_credit_pulses [2];
  longint     snoop_sent_cycles   [2][$];
  int         unit_rdat_credits   = 0;
  int         rdat_credit_pulses  = 0;
  longint     rdat_return_due     [$];

  // Credits of the L2's channels still to grant, and granted but not used
  int         owed [4];
  int         held [4];

  int         next_dbid         = 0;
  int         next_snoop        = 0;
  int         snoops_out        = 0;
  bit         probe_out         = 1'b0;
  int         writes_out        = 0;
  int         current_read      = -1;
  int         wdat_expect       = -1;
  bit         wdat_expect_data  = 1'b0;
  logic [7:0] wdat_expect_txnid = '0;

  // Figures and counts
  int     count_readshared  = 0;
  int     count_cleanunique = 0;
  int     count_makeunique  = 0;
  int     count_writeback   = 0;
  int     count_compack     = 0;
  int     count_copyback_ud = 0;
  int     count_copyback_i  = 0;
  int     count_reserved    = 0;
  int     snoops_sent       = 0;
  int     channel_snoops [2];
  int     snoops_answered   = 0;
  int     epoch_answered    = 0;
  int     data_answers      = 0;
  int     data_expected     = 0;
  int     clean_snoops      = 0;
  int     clean_latency_max = 0;
  int     squash_bound      = 0;
  int     snoop_starved [2];
  int     rdat_sent         = 0;
  int     late_refetches    = 0;
  int     rdat_starved      = 0;

  // Answers to snoops that squashed a load row, in the order they reached the pins
  squash_answer_t squash_answers [$];

  // Outputs of this cycle
  logic         snoop_valid  [2];
  logic [1:0]   snoop_opcode [2];
  logic [7:0]   snoop_txnid  [2];
  logic [41:0]  snoop_addr   [2];
  logic         rdat_valid;
  logic [1:0]   rdat_opcode;
  logic [7:0]   rdat_txnid;
  logic [7:0]   rdat_dbid;
  logic [1:0]   rdat_resp;
  logic         rdat_beat;
  logic [255:0] rdat_data;
  logic         credit_pulse [4];

  initial begin
    l2_link_ack    = 1'b0;
    l2_req_crd     = 1'b0;
    l2_rsp0_crd    = 1'b0;
    l2_rsp1_crd    = 1'b0;
    l2_wdat_crd    = 1'b0;
    l2_snp0_valid  = 1'b0;
    l2_snp0_opcode = '0;
    l2_snp0_txnid  = '0;
    l2_snp0_addr   = '0;
    l2_snp1_valid  = 1'b0;
    l2_snp1_opcode = '0;
    l2_snp1_txnid  = '0;
    l2_snp1_addr   = '0;
    l2_rdat_valid  = 1'b0;
    l2_rdat_opcode = '0;
    l2_rdat_txnid  = '0;
    l2_rdat_dbid   = '0;
    l2_rdat_resp   = '0;
    l2_rdat_beat   = 1'b0;
    l2_rdat_data   = '0;
    for (int index = 0; index < 256; index++) begin
      requests[index].valid = 1'b0;
      dbids[index].valid    = 1'b0;
      snoops[index].valid   = 1'b0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      unit_snoop_credits[channel]  = 0;
      snoop_credit_pulses[channel] = 0;
      snoop_starved[channel]       = 0;
      channel_snoops[channel]      = 0;
    end
    for (int channel = 0; channel < 4; channel++) begin
      owed[channel] = 0;
      held[channel] = 0;
    end
    snoop_starved[0] = 0;
    snoop_starved[1] = 0;
  end

  // ==========================================================================
  // Line directory
  // ==========================================================================

  function automatic line_state_t line_state(line_t line);
    line_state_t state;
    if (directory.exists(line)) begin
      return directory[line];
    end
    state.held              = HELD_I;
    state.txn               = TXN_NONE;
    state.snooped           = 1'b0;
    state.data_owed         = 1'b0;
    state.dirty_taken       = 1'b0;
    state.ack_wait          = 1'b0;
    state.unique_granted    = 1'b0;
    state.copyback_cycle    = -1;
    state.store_after_write = 1'b0;
    state.store_snoop       = 0;
    state.store_answer      = 0;
    state.invalidated       = -1000;
    return state;
  endfunction

  // A Comp makes the line unique for the unit before its CompAck arrives
  function automatic bit is_unique(line_state_t state);
    return state.held == HELD_UD || state.unique_granted;
  endfunction

  function automatic string held_name(int state_held);
    case (state_held)
      HELD_SC: return "SC";
      HELD_UD: return "UD";
      default: return "I";
    endcase
  endfunction

  function automatic string request_name(logic [3:0] opcode);
    case (opcode)
      REQ_READSHARED:    return "ReadShared";
      REQ_CLEANUNIQUE:   return "CleanUnique";
      REQ_MAKEUNIQUE:    return "MakeUnique";
      REQ_WRITEBACKFULL: return "WriteBackFull";
      default:           return "unknown request";
    endcase
  endfunction

  function automatic string txn_name(int txn);
    case (txn)
      TXN_READ:     return "a ReadShared";
      TXN_READ_ACK: return "a ReadShared awaiting CompAck";
      TXN_UP:       return "an upgrade";
      TXN_UP_ACK:   return "an upgrade awaiting CompAck";
      TXN_WB:       return "a WriteBackFull";
      TXN_WB_DATA:  return "a WriteBackFull awaiting its data";
      default:      return "no request";
    endcase
  endfunction

  function automatic int latency_of(line_t line);
    int latency;
    latency = latency_min + ((latency_max > latency_min) ? $urandom_range(latency_max - latency_min) : 0);
    if (line_latency.exists(line)) begin
      latency += line_latency[line];
      line_latency.delete(line);
    end
    return latency;
  endfunction

  // ==========================================================================
  // Snoop commands
  // ==========================================================================

  function automatic void push_snoop(line_t line, int kind, int channel, bit probe);
    snoop_command_t command;
    command.line    = line;
    command.kind    = kind;
    command.channel = channel;
    command.probe   = probe;
    commands.push_back(command);
  endfunction

  function automatic logic [1:0] kind_opcode(int kind);
    case (kind)
      CORE_READ:        return SNP_SHARED;
      CORE_FLUSH:       return SNP_CLEANINVALID;
      CORE_STORE_SPARE: return 2'd3;
      default:          return SNP_UNIQUE;
    endcase
  endfunction

  function automatic bit snoop_allowed(line_t line);
    line_state_t state;
    state = line_state(line);
    return !state.snooped && !state.ack_wait;
  endfunction

  // A probe is sent only when nothing else can delay its answer
  function automatic bit probe_clean(int channel, bit other_sent);
    return snoops_out == 0 && !other_sent && held[CHANNEL_WDAT] >= 2 && held[CHANNEL_RSP0 + channel] >= 1 &&
           writes_out == 0;
  endfunction

  function automatic int free_snoop_txnid();
    for (int offset = 0; offset < 256; offset++) begin
      if (!snoops[(next_snoop + offset) % 256].valid) begin
        next_snoop = (next_snoop + offset + 1) % 256;
        return (next_snoop + 255) % 256;
      end
    end
    return -1;
  endfunction

  function automatic int free_dbid();
    for (int offset = 0; offset < 256; offset++) begin
      if (!dbids[(next_dbid + offset) % 256].valid) begin
        next_dbid = (next_dbid + offset + 1) % 256;
        return (next_dbid + 255) % 256;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Link
  // ==========================================================================

  function automatic void void_link();
    line_t line;
    foreach (snoops[index]) begin
      if (snoops[index].valid && snoops[index].core_store) begin
        core_store(snoops[index].line, snoops[index].sent,
                   (snoops[index].answered >= 0) ? snoops[index].answered : cycle - 1);
      end
      snoops[index].valid  = 1'b0;
      requests[index].valid = 1'b0;
      dbids[index].valid   = 1'b0;
    end
    directory.delete();
    request_order.delete();
    deferred.delete();
    for (int channel = 0; channel < 2; channel++) begin
      unit_snoop_credits[channel]  = 0;
      snoop_credit_pulses[channel] = 0;
      snoop_sent_cycles[channel].delete();
    end
    for (int channel = 0; channel < 4; channel++) begin
      owed[channel] = 0;
      held[channel] = 0;
    end
    rdat_return_due.delete();
    unit_rdat_credits  = 0;
    rdat_credit_pulses = 0;
    snoops_out     = 0;
    probe_out      = 1'b0;
    writes_out     = 0;
    current_read   = -1;
    wdat_expect    = -1;
    epoch_answered = 0;
    squash_bound   = 0;
    link_up        = 1'b0;
    core_reset();
  endfunction

  function automatic void link_step(bit request);
    case (link_state)
      LINK_DOWN: begin
        if (request) begin
          if (ack_now) begin
            fail("l2", "l2_link_req rose while l2_link_ack was still high");
          end
          link_state = LINK_WAIT;
          link_count = ack_delay;
        end
      end
      LINK_WAIT: begin
        if (!request) begin
          link_state = LINK_DOWN;
        end else if (link_count > 1) begin
          link_count--;
        end else begin
          link_state    = LINK_UP;
          ack_now       = 1'b1;
          link_up       = 1'b1;
          link_up_cycle = cycle;
          grant_start   = cycle + 2;
          owed[CHANNEL_REQ]  = req_credits;
          owed[CHANNEL_RSP0] = rsp_credits;
          owed[CHANNEL_RSP1] = rsp_credits;
          owed[CHANNEL_WDAT] = wdat_credits;
        end
      end
      LINK_UP: begin
        if (!request) begin
          void_link();
          link_fall_cycle = cycle - 1;
          link_state = LINK_DROP;
          link_count = ack_drop_delay;
        end
      end
      default: begin
        if (request) begin
          fail("l2", "l2_link_req rose again before l2_link_ack fell");
        end
        if (link_count > 1) begin
          link_count--;
        end else begin
          ack_now        = 1'b0;
          ack_fall_cycle = cycle;
          link_state     = LINK_DOWN;
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Flits from the unit
  // ==========================================================================

  // The first eight pulses of a channel are its grant, later ones return credits
  function automatic void take_unit_credits(bit snoop0, bit snoop1, bit rdat);
    bit pulse [2];
    bit settled;
    pulse[0] = snoop0;
    pulse[1] = snoop1;
    settled  = cycle > link_up_cycle + 24;

    for (int channel = 0; channel < 2; channel++) begin
      if (!pulse[channel]) begin
        continue;
      end
      unit_snoop_credits[channel]++;
      if (unit_snoop_credits[channel] > UNIT_CREDITS) begin
        fail("l2", $sformatf("unit holds back more than %0d snoop credits on channel %0d", UNIT_CREDITS, channel));
      end
      if (snoop_sent_cycles[channel].size() > 0 && snoop_sent_cycles[channel][0] <= cycle - 3) begin
        void'(snoop_sent_cycles[channel].pop_front());
      end else if (snoop_credit_pulses[channel] < UNIT_CREDITS) begin
        snoop_credit_pulses[channel]++;
      end else begin
        fail("l2", $sformatf("snoop credit of channel %0d returned less than two cycles after any snoop", channel));
      end
    end

    // Read-data credits come back exactly two cycles after their flit
    if (rdat) begin
      unit_rdat_credits++;
      if (unit_rdat_credits > UNIT_CREDITS) begin
        fail("l2", $sformatf("unit holds back more than %0d rdat credits", UNIT_CREDITS));
      end
      if (rdat_return_due.size() > 0 && rdat_return_due[0] <= cycle - 1) begin
        if (rdat_return_due[0] != cycle - 1 && settled) begin
          fail("l2", $sformatf("rdat credit returned %0d cycles late", cycle - 1 - rdat_return_due[0]));
        end
        void'(rdat_return_due.pop_front());
      end else if (rdat_credit_pulses < UNIT_CREDITS) begin
        rdat_credit_pulses++;
      end else begin
        fail("l2", "rdat credit returned with no flit to return it for");
      end
    end else if (rdat_return_due.size() > 0 && rdat_return_due[0] == cycle - 1 && settled) begin
      fail("l2", "rdat credit not returned two cycles after its flit");
    end
  endfunction

  function automatic void use_credit(int channel);
    if (held[channel] == 0) begin
      fail("l2", $sformatf("flit sent on L2 channel %0d without a credit", channel));
    end else begin
      held[channel]--;
      owed[channel]++;
    end
  endfunction

  // A request that meets an open one of its line is reported, and then kept
  // until that one ends, so that the checks after it stay meaningful.
  function automatic void take_request(logic [3:0] opcode, logic [7:0] txnid, line_t line);
    line_state_t state;
    deferred_t   waiting;

    use_credit(CHANNEL_REQ);
    note($sformatf("request %0h txnid %h line %h", opcode, txnid, line));
    state = line_state(line);
    if (txnid[7] != 1'b0 || txnid[6:5] != bank_of(line)) begin
      fail("l2", $sformatf("request txnid %h for line %h does not name the line's bank %0d", txnid, line, bank_of(line)));
    end
    if (requests[txnid].valid) begin
      fail("l2", $sformatf("request txnid %h reused while its request is open", txnid));
    end
    if (state.copyback_cycle == cycle - 1) begin
      fail("l2", $sformatf("request %0h for line %h in the same cycle as the CopyBackWrData that ends its write-back",
                           opcode, line));
    end

    // A snoop that takes a dirty line hands it over with its SnpRespData, and
    // a later request for the line must not overtake that data (A1). The
    // row's own WriteBackFull may still meet the snoop.
    if (state.data_owed && opcode != REQ_WRITEBACKFULL) begin
      fail("l2", $sformatf("%s for line %h reached the L2 before the SnpRespData that hands over its dirty data",
                           request_name(opcode), line));
      waiting.opcode = opcode;
      waiting.txnid  = txnid;
      waiting.line   = line;
      deferred.push_back(waiting);
      return;
    end

    // The unit may write back a line as soon as it has the Comp, before its CompAck
    if (state.txn != TXN_NONE && !(opcode == REQ_WRITEBACKFULL && state.txn == TXN_UP_ACK)) begin
      fail("l2", $sformatf("request %0h for line %h while %s of the line is open", opcode, line, txn_name(state.txn)));
      waiting.opcode = opcode;
      waiting.txnid  = txnid;
      waiting.line   = line;
      deferred.push_back(waiting);
      return;
    end
    open_request(opcode, txnid, line);
  endfunction

  function automatic void take_deferred();
    for (int index = 0; index < deferred.size(); index++) begin
      if (line_state(deferred[index].line).txn == TXN_NONE && !line_state(deferred[index].line).data_owed) begin
        open_request(deferred[index].opcode, deferred[index].txnid, deferred[index].line);
        deferred.delete(index);
        index--;
      end
    end
  endfunction

  function automatic void open_request(logic [3:0] opcode, logic [7:0] txnid, line_t line);
    line_state_t state;
    int          fresh;

    state = line_state(line);
    fresh = 0;
    case (opcode)
      REQ_READSHARED: begin
        count_readshared++;
        if (is_unique(state)) begin
          fail("l2", $sformatf("ReadShared for line %h held UD", line));
        end
        fresh = read_request(line);
        if (fresh == BOOK_NONE) begin
          fail("l2", $sformatf("ReadShared for line %h, which no live load tile uses and no squashed row owes", line));
        end
        late_refetches += (fresh == BOOK_LATE) ? 1 : 0;
        state.held = HELD_I;
        state.txn  = TXN_READ;
      end
      REQ_CLEANUNIQUE, REQ_MAKEUNIQUE: begin
        if (opcode == REQ_CLEANUNIQUE) begin
          count_cleanunique++;
          // A CleanUnique still in the unit when a snoop took its line leaves
          // as MakeUnique, so only one at the pins with the answer may pass
          if (state.held == HELD_I && state.invalidated != cycle - 1) begin
            fail("l2", $sformatf("CleanUnique for line %h, which the unit does not hold", line));
          end
        end else begin
          count_makeunique++;
        end
        if (is_unique(state)) begin
          fail("l2", $sformatf("upgrade for line %h already held UD", line));
        end
        fresh = upgrade_request(line);
        state.txn = TXN_UP;
      end
      REQ_WRITEBACKFULL: begin
        count_writeback++;
        if (!is_unique(state) && !state.dirty_taken) begin
          fail("l2", $sformatf("WriteBackFull for line %h held %s", line, held_name(state.held)));
        end
        state.txn = TXN_WB;
      end
      default: begin
        fail("l2", $sformatf("unknown request opcode %0h", opcode));
      end
    endcase

    if (fresh == BOOK_NEW) begin
      if (cycle - 1 >= new_row_block_start && cycle - 1 < new_row_block_end && new_row_block_start >= 0) begin
        fail("l2", $sformatf("row of line %h requested while row issue must be stopped", line));
      end
    end

    directory[line] = state;
    requests[txnid].valid        = 1'b1;
    requests[txnid].opcode       = opcode;
    requests[txnid].line         = line;
    requests[txnid].due          = cycle + latency_of(line);
    requests[txnid].beats        = 0;
    requests[txnid].beat_sent[0] = 1'b0;
    requests[txnid].beat_sent[1] = 1'b0;
    requests[txnid].dbid         = -1;
    request_order.push_back(txnid);

    // Sent at once, so that it meets the request before its completion
    if (on_request.exists(line)) begin
      push_snoop(line, on_request[line], -1, 1'b0);
      on_request.delete(line);
    end
    if (opcode == REQ_WRITEBACKFULL && on_writeback.exists(line)) begin
      push_snoop(line, on_writeback[line], -1, 1'b1);
      on_writeback.delete(line);
    end
  endfunction

  function automatic void take_ack(logic [7:0] dbid);
    line_state_t state;
    line_t       line;

    count_compack++;
    if (!dbids[dbid].valid || dbids[dbid].purpose == FOR_WRITE) begin
      fail("l2", $sformatf("CompAck with DBID %h that no CompData or Comp carried", dbid));
      return;
    end
    line  = dbids[dbid].line;
    state = line_state(line);
    if (dbids[dbid].purpose == FOR_COMPDATA) begin
      if (state.txn != TXN_READ_ACK || dbids[dbid].beats != 2) begin
        fail("l2", $sformatf("CompAck for line %h before both CompData beats", line));
      end
      state.held = HELD_SC;
      state.txn  = TXN_NONE;
    end else begin
      if (state.unique_granted) begin
        state.held        = HELD_UD;
        state.dirty_taken = 1'b0;
      end
      state.unique_granted = 1'b0;
      if (state.txn == TXN_UP_ACK) begin
        state.txn = TXN_NONE;
      end
    end
    state.ack_wait = 1'b0;
    directory[line] = state;
    dbids[dbid].valid = 1'b0;

    if (on_ack.exists(line)) begin
      push_snoop(line, on_ack[line], -1, 1'b1);
      on_ack.delete(line);
    end
  endfunction

  // A snoop answer, dataless or the first beat of SnpRespData
  function automatic void answer(int txnid, bit with_data, logic [1:0] resp);
    line_state_t state;
    line_t       line;
    int          latency;
    bit          invalidating;

    line         = snoops[txnid].line;
    state        = line_state(line);
    invalidating = snoops[txnid].opcode != SNP_SHARED;
    latency      = int'(cycle - 1 - snoops[txnid].sent);
    note($sformatf("answer snoop %h line %h data %0d resp %0d held %s", txnid, line, with_data, resp,
                   held_name(state.held)));

    // After the CompDBIDResp the unit may still answer as in WB when the
    // completion has not reached the bank, and the CopyBackWrData state then
    // follows the answer.
    if (with_data) begin
      if (!is_unique(state)) begin
        fail("l2", $sformatf("SnpRespData for line %h held %s", line, held_name(state.held)));
      end
    end else if (is_unique(state) && state.txn != TXN_WB_DATA) begin
      fail("l2", $sformatf("dataless snoop answer for line %h held UD", line));
    end else if (state.txn == TXN_READ || state.txn == TXN_UP || state.txn == TXN_WB_DATA) begin
      if (resp != RESP_I) begin
        fail("l2", $sformatf("snoop on line %h with a request open answered %0d, not SnpResp_I", line, resp));
      end
    end else if (state.held == HELD_SC) begin
      if (resp == RESP_SC && invalidating) begin
        fail("l2", $sformatf("invalidating snoop on line %h answered SnpResp_SC", line));
      end
      if (resp != RESP_SC && !invalidating && exact_shared && held_live(line)) begin
        fail("l2", $sformatf("SnpShared on line %h, held SC for a live load row, answered %0d", line, resp));
      end
    end else if (resp != RESP_I) begin
      fail("l2", $sformatf("snoop on line %h, which the unit does not hold, answered %0d", line, resp));
    end

    if (!with_data) begin
      state.data_owed = 1'b0;
      if (resp != RESP_I && resp != RESP_SC) begin
        fail("l2", $sformatf("snoop answer state %0d is neither SnpResp_I nor SnpResp_SC", resp));
      end
      if (state.txn != TXN_WB_DATA) begin
        state.held = (resp == RESP_SC && !invalidating) ? HELD_SC : HELD_I;
      end
      // A SnpShared that meets an upgrade in flight is answered SnpResp_I too
      if (invalidating || resp == RESP_I) begin
        state.invalidated = cycle - 1;
      end
    end

    if (snoops[txnid].squashed >= 0) begin
      squash_answers.push_back('{snoops[txnid].squashed, line, snoops[txnid].sent, cycle - 1});
    end
    snoops[txnid].answered = cycle - 1;
    if (snoops[txnid].core_store) begin
      core_store_answered(line, cycle - 1);
    end

    if (snoops[txnid].probe) begin
      clean_snoops++;
      clean_latency_max = (latency > clean_latency_max) ? latency : clean_latency_max;
      if (latency > SNOOP_LIMIT) begin
        fail("l2", $sformatf("snoop on line %h met no contention and took %0d cycles", line, latency));
      end
      probe_out = 1'b0;
    end
    snoops_answered++;
    epoch_answered++;
    snoops_out--;
    directory[line] = state;
  endfunction

  // The core store of a snoop takes effect after the data that the snoop moved
  function automatic void finish_snoop(int txnid);
    line_state_t state;
    line_t       line;
    line  = snoops[txnid].line;
    state = line_state(line);
    if (snoops[txnid].core_store) begin
      if (state.txn == TXN_WB_DATA) begin
        state.store_after_write = 1'b1;
        state.store_snoop       = snoops[txnid].sent;
        state.store_answer      = snoops[txnid].answered;
        directory[line]         = state;
      end else begin
        core_store(line, snoops[txnid].sent, snoops[txnid].answered);
      end
    end
    state = line_state(line);
    state.snooped   = 1'b0;
    directory[line] = state;
    snoops[txnid].valid = 1'b0;
  endfunction

  function automatic void take_snoop_response(int channel, logic [7:0] txnid, logic [1:0] resp);
    if (!snoops[txnid].valid || snoops[txnid].beats != 0) begin
      fail("l2", $sformatf("snoop answer for txnid %h, which is not outstanding", txnid));
      return;
    end
    if (snoops[txnid].channel != channel) begin
      fail("l2", $sformatf("snoop of channel %0d answered on l2_rsp%0d", snoops[txnid].channel, channel));
    end
    answer(txnid, 1'b0, resp);
    finish_snoop(txnid);
  endfunction

  function automatic void take_write_data(logic [1:0] opcode, logic [7:0] txnid, logic [1:0] resp,
                                          bit beat, logic [255:0] data);
    line_state_t state;
    line_t       line;

    use_credit(CHANNEL_WDAT);

    // Both beats of a transfer leave back to back, beat 0 first
    if (wdat_expect >= 0) begin
      if (opcode != (wdat_expect_data ? WDAT_SNPRESPDATA : WDAT_COPYBACK) || txnid != wdat_expect_txnid || beat != 1'b1) begin
        fail("l2", "second beat of a write data transfer did not follow its first");
      end
      wdat_expect = -1;
    end else begin
      if (beat != 1'b0) begin
        fail("l2", "write data transfer started with beat 1");
      end
      wdat_expect       = 1;
      wdat_expect_data  = opcode == WDAT_SNPRESPDATA;
      wdat_expect_txnid = txnid;
    end

    if (opcode == WDAT_SNPRESPDATA) begin
      if (!snoops[txnid].valid) begin
        fail("l2", $sformatf("SnpRespData for txnid %h, which is not outstanding", txnid));
        return;
      end
      if (resp != WRESP_I_PD) begin
        fail("l2", $sformatf("SnpRespData carries state %0d, not I_PD", resp));
      end
      if (beat == 1'b0) begin
        if (snoops[txnid].beats != 0) begin
          fail("l2", "SnpRespData beat 0 sent twice");
        end
        answer(txnid, 1'b1, resp);
        snoops[txnid].data0 = data;
        snoops[txnid].beats = 1;
        data_answers++;
      end else if (snoops[txnid].beats == 1) begin
        line = snoops[txnid].line;
        store_write(line, snoops[txnid].data0, data, "SnpRespData");
        state = line_state(line);
        state.held           = HELD_I;
        state.unique_granted = 1'b0;
        state.dirty_taken    = 1'b1;
        state.data_owed      = 1'b0;
        directory[line]      = state;
        finish_snoop(txnid);
      end
      return;
    end

    if (opcode != WDAT_COPYBACK) begin
      fail("l2", $sformatf("unknown write data opcode %0d", opcode));
      return;
    end
    if (!dbids[txnid].valid || dbids[txnid].purpose != FOR_WRITE) begin
      fail("l2", $sformatf("CopyBackWrData with DBID %h that no CompDBIDResp carried", txnid));
      return;
    end
    if (beat == 1'b0) begin
      dbids[txnid].data0 = data;
      dbids[txnid].resp  = resp;
      dbids[txnid].beats = 1;
      return;
    end
    if (resp != dbids[txnid].resp) begin
      fail("l2", "CopyBackWrData beats carry different states");
    end

    line  = dbids[txnid].line;
    state = line_state(line);
    if (resp == WRESP_UD) begin
      count_copyback_ud++;
      if (!is_unique(state) || state.dirty_taken) begin
        fail("l2", $sformatf("CopyBackWrData UD for line %h whose data a snoop already took", line));
      end
      store_write(line, dbids[txnid].data0, data, "CopyBackWrData");
    end else if (resp == WRESP_I) begin
      count_copyback_i++;
      if (!state.dirty_taken) begin
        fail("l2", $sformatf("CopyBackWrData I for line %h whose data no snoop took", line));
      end
    end else begin
      fail("l2", $sformatf("CopyBackWrData carries state %0d", resp));
    end
    state.held           = HELD_I;
    state.unique_granted = 1'b0;
    state.txn            = TXN_NONE;
    state.dirty_taken    = 1'b0;
    state.copyback_cycle = cycle - 1;
    if (state.store_after_write) begin
      core_store(line, state.store_snoop, state.store_answer);
      state.store_after_write = 1'b0;
    end
    directory[line] = state;
    dbids[txnid].valid = 1'b0;
    writes_out--;
  endfunction

  // ==========================================================================
  // Flits to the unit
  // ==========================================================================

  function automatic bit request_ready(int txnid, bit probe_open);
    line_state_t state;
    line_t       line;
    line = requests[txnid].line;
    if (cycle < requests[txnid].due || (hold_line.exists(line) && hold_line[line])) begin
      return 1'b0;
    end
    if (requests[txnid].beats > 0) begin
      return 1'b1;
    end
    state = line_state(line);
    if (state.snooped) begin
      return 1'b0;
    end
    if (requests[txnid].opcode == REQ_WRITEBACKFULL) begin
      return !probe_open && !(hold_writeback.exists(line) && hold_writeback[line]);
    end
    return 1'b1;
  endfunction

  function automatic void send_completion();
    int          pick;
    int          candidates [$];
    int          txnid;
    line_t       line;
    line_state_t state;
    bit          beat;

    rdat_valid = 1'b0;
    if (link_up && unit_rdat_credits == 0 && request_order.size() > 0) begin
      rdat_starved++;
    end
    if (!link_up || cycle < grant_start || unit_rdat_credits == 0) begin
      return;
    end
    if (rdat_idle_percent > 0 && $urandom_range(99) < rdat_idle_percent) begin
      return;
    end

    // A reserved opcode is dropped by the unit, which still returns the credit
    if (reserved_percent > 0 && $urandom_range(99) < reserved_percent) begin
      rdat_valid  = 1'b1;
      rdat_opcode = 2'd0;
      rdat_txnid  = 8'($urandom);
      rdat_dbid   = 8'($urandom);
      rdat_resp   = 2'($urandom);
      rdat_beat   = 1'($urandom);
      rdat_data   = {8{$urandom}};
      unit_rdat_credits--;
      rdat_return_due.push_back(cycle + 2);
      count_reserved++;
      return;
    end

    pick = -1;
    if (current_read >= 0 && !interleave) begin
      pick = current_read;
    end else begin
      foreach (request_order[index]) begin
        if (request_ready(request_order[index], probe_out)) begin
          candidates.push_back(request_order[index]);
          if (!interleave) begin
            break;
          end
        end
      end
      if (candidates.size() > 0) begin
        pick = candidates[interleave ? $urandom_range(candidates.size() - 1) : 0];
      end
    end
    if (pick < 0) begin
      return;
    end

    txnid = pick;
    line  = requests[txnid].line;
    state = line_state(line);
    if (requests[txnid].beats == 0) begin
      requests[txnid].dbid = free_dbid();
      dbids[requests[txnid].dbid].valid = 1'b1;
      dbids[requests[txnid].dbid].line  = line;
      dbids[requests[txnid].dbid].beats = 0;
      case (requests[txnid].opcode)
        REQ_READSHARED: begin
          dbids[requests[txnid].dbid].purpose = FOR_COMPDATA;
          requests[txnid].token = memory_token(line);
          state.txn      = TXN_READ_ACK;
          state.ack_wait = 1'b1;
        end
        REQ_WRITEBACKFULL: begin
          dbids[requests[txnid].dbid].purpose = FOR_WRITE;
          state.txn = TXN_WB_DATA;
          writes_out++;
        end
        default: begin
          dbids[requests[txnid].dbid].purpose = FOR_COMP;
          state.txn            = TXN_UP_ACK;
          state.ack_wait       = 1'b1;
          state.unique_granted = 1'b1;
        end
      endcase
      directory[line] = state;
    end

    note($sformatf("completion for txnid %h line %h", txnid, line));
    rdat_valid = 1'b1;
    rdat_txnid = 8'(txnid);
    rdat_dbid  = 8'(requests[txnid].dbid);
    rdat_beat  = 1'b0;
    rdat_data  = idle_junk ? {8{$urandom}} : '0;
    case (requests[txnid].opcode)
      REQ_READSHARED: begin
        // Beats may come in either order when interleaving
        if (requests[txnid].beats == 0 && interleave) begin
          beat = 1'($urandom);
        end else begin
          beat = requests[txnid].beat_sent[0] ? 1'b1 : 1'b0;
        end
        rdat_opcode = DAT_COMPDATA;
        rdat_resp   = RESP_SC;
        rdat_beat   = beat;
        rdat_data   = beat_data(requests[txnid].token, beat);
        requests[txnid].beat_sent[beat] = 1'b1;
        requests[txnid].beats++;
        dbids[requests[txnid].dbid].beats = requests[txnid].beats;
        current_read = (requests[txnid].beats == 2) ? -1 : txnid;
      end
      REQ_WRITEBACKFULL: begin
        rdat_opcode = DAT_COMPDBIDRESP;
        rdat_resp   = idle_junk ? 2'($urandom) : RESP_I;
        requests[txnid].beats = 2;
      end
      default: begin
        rdat_opcode = DAT_COMP;
        rdat_resp   = RESP_UC;
        requests[txnid].beats = 2;
      end
    endcase

    unit_rdat_credits--;
    rdat_return_due.push_back(cycle + 2);
    rdat_sent++;
    if (requests[txnid].beats == 2) begin
      requests[txnid].valid = 1'b0;
      foreach (request_order[index]) begin
        if (request_order[index] == txnid) begin
          request_order.delete(index);
          break;
        end
      end
    end
  endfunction

  function automatic void send_snoop(int channel, snoop_command_t command);
    int          txnid;
    int          squashed;
    line_state_t state;

    txnid = free_snoop_txnid();
    if (txnid < 0) begin
      return;
    end
    state = line_state(command.line);

    // The squash is decided in the bank, and its refetch may leave before
    // the answer when response credits are short, so it is booked here.
    squashed = -1;
    if (command.kind != CORE_READ && state.held == HELD_SC && state.txn == TXN_NONE) begin
      squash_bound++;
      squashed = squash(command.line, cycle);
    end

    // A line in UD or WB owes its data to the snoop
    if (is_unique(state) && state.txn != TXN_WB_DATA) begin
      data_expected++;
      state.data_owed = 1'b1;
    end
    state.snooped = 1'b1;
    directory[command.line] = state;

    snoops[txnid].valid      = 1'b1;
    snoops[txnid].channel    = channel;
    snoops[txnid].line       = command.line;
    snoops[txnid].opcode     = kind_opcode(command.kind);
    snoops[txnid].core_store = command.kind != CORE_READ;
    snoops[txnid].probe      = command.probe;
    snoops[txnid].sent       = cycle;
    snoops[txnid].answered   = -1;
    snoops[txnid].beats      = 0;
    snoops[txnid].squashed   = squashed;

    note($sformatf("snoop %h opcode %0d line %h channel %0d", txnid, snoops[txnid].opcode, command.line, channel));
    snoop_valid[channel]  = 1'b1;
    snoop_opcode[channel] = snoops[txnid].opcode;
    snoop_txnid[channel]  = 8'(txnid);
    snoop_addr[channel]   = command.line;
    unit_snoop_credits[channel]--;
    snoop_sent_cycles[channel].push_back(cycle);
    snoops_out++;
    snoops_sent++;
    channel_snoops[channel]++;
    probe_out = probe_out | command.probe;
  endfunction

  function automatic int auto_count(int channel);
    return (channel_lines[channel].size() > 0) ? channel_lines[channel].size() : auto_lines.size();
  endfunction

  function automatic line_t auto_pick(int channel);
    if (channel_lines[channel].size() > 0) begin
      channel_next[channel] = (channel_next[channel] + 1) % channel_lines[channel].size();
      return channel_lines[channel][channel_next[channel]];
    end
    return auto_lines[$urandom_range(auto_lines.size() - 1)];
  endfunction

  function automatic void send_snoops();
    line_t          blocked [$];
    snoop_command_t command;
    bit             found;
    bit             other_sent;
    bit             skip;

    other_sent = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      snoop_valid[channel] = 1'b0;
      if (link_up && unit_snoop_credits[channel] == 0 && auto_percent > 0) begin
        snoop_starved[channel]++;
      end
      if (!link_up || unit_snoop_credits[channel] == 0 || probe_out) begin
        continue;
      end

      // Commands to one line keep their order
      found = 1'b0;
      blocked.delete();
      foreach (commands[index]) begin
        skip = 1'b0;
        foreach (blocked[other]) begin
          skip = skip | (blocked[other] == commands[index].line);
        end
        if (!skip && (commands[index].channel < 0 || commands[index].channel == channel) &&
            snoop_allowed(commands[index].line) &&
            (!commands[index].probe || probe_clean(channel, other_sent))) begin
          command = commands[index];
          commands.delete(index);
          found = 1'b1;
          break;
        end
        blocked.push_back(commands[index].line);
      end

      if (!found && auto_percent > 0 && auto_channel[channel] && auto_count(channel) > 0 && commands.size() == 0 &&
          $urandom_range(99) < auto_percent) begin
        command.kind    = ($urandom_range(99) < auto_store_percent) ? $urandom_range(CORE_STORE_SPARE, CORE_STORE) : CORE_READ;
        command.channel = channel;
        command.probe   = 1'b0;
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          command.line = auto_pick(channel);
          found = snoop_allowed(command.line);
        end
      end

      if (found) begin
        send_snoop(channel, command);
        other_sent = 1'b1;
        if (command.probe) begin
          break;
        end
      end
    end
  endfunction

  function automatic void grant_credits();
    bit hold [4];
    hold[CHANNEL_REQ]  = hold_req_credit && req_credit_passes == 0;
    hold[CHANNEL_RSP0] = hold_rsp_credit0;
    hold[CHANNEL_RSP1] = hold_rsp_credit1;
    hold[CHANNEL_WDAT] = hold_wdat_credit;
    for (int channel = 0; channel < 4; channel++) begin
      credit_pulse[channel] = 1'b0;
      if (link_up && cycle >= grant_start && owed[channel] > 0 && !hold[channel] && held[channel] < L2_CREDITS) begin
        credit_pulse[channel] = 1'b1;
        owed[channel]--;
        held[channel]++;
        if (channel == CHANNEL_REQ && hold_req_credit) begin
          req_credit_passes--;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Cycle step, called at every rising core_clk edge
  // ==========================================================================

  task automatic step();
    bit any_flit;

    if (!active) begin
      return;
    end

    link_step(l2_link_req);

    any_flit = l2_req_valid | l2_rsp0_snp_valid | l2_rsp0_ack_valid | l2_rsp1_snp_valid | l2_rsp1_ack_valid |
               l2_wdat_valid | l2_snp0_crd | l2_snp1_crd | l2_rdat_crd;
    if (link_state == LINK_UP && link_up_cycle < cycle) begin
      take_unit_credits(l2_snp0_crd, l2_snp1_crd, l2_rdat_crd);

      // Answers and data of one cycle come ahead of its requests
      if (l2_rsp0_snp_valid || l2_rsp0_ack_valid) begin
        use_credit(CHANNEL_RSP0);
      end
      if (l2_rsp1_snp_valid || l2_rsp1_ack_valid) begin
        use_credit(CHANNEL_RSP1);
      end
      if (l2_rsp0_snp_valid) begin
        take_snoop_response(0, l2_rsp0_snp_txnid, l2_rsp0_snp_resp);
      end
      if (l2_rsp1_snp_valid) begin
        take_snoop_response(1, l2_rsp1_snp_txnid, l2_rsp1_snp_resp);
      end
      if (l2_rsp0_ack_valid) begin
        take_ack(l2_rsp0_ack_txnid);
      end
      if (l2_rsp1_ack_valid) begin
        take_ack(l2_rsp1_ack_txnid);
      end
      if (l2_wdat_valid) begin
        take_write_data(l2_wdat_opcode, l2_wdat_txnid, l2_wdat_resp, l2_wdat_beat, l2_wdat_data);
      end else if (wdat_expect >= 0) begin
        fail("l2", "second beat of a write data transfer did not follow its first");
        wdat_expect = -1;
      end
      take_deferred();
      if (l2_req_valid) begin
        take_request(l2_req_opcode, l2_req_txnid, l2_req_addr);
      end
    end else if (any_flit && link_state != LINK_UP && cycle - 1 > link_fall_cycle + 4) begin
      fail("l2", "flit or credit from the unit while the link is down");
    end

    send_completion();
    send_snoops();
    grant_credits();

    l2_link_ack    <= ack_now;
    l2_req_crd     <= credit_pulse[CHANNEL_REQ];
    l2_rsp0_crd    <= credit_pulse[CHANNEL_RSP0];
    l2_rsp1_crd    <= credit_pulse[CHANNEL_RSP1];
    l2_wdat_crd    <= credit_pulse[CHANNEL_WDAT];
    l2_snp0_valid  <= snoop_valid[0];
    l2_snp1_valid  <= snoop_valid[1];
    l2_rdat_valid  <= rdat_valid;
    if (snoop_valid[0] || idle_junk) begin
      l2_snp0_opcode <= snoop_valid[0] ? snoop_opcode[0] : 2'($urandom);
      l2_snp0_txnid  <= snoop_valid[0] ? snoop_txnid[0] : 8'($urandom);
      l2_snp0_addr   <= snoop_valid[0] ? snoop_addr[0] : {$urandom, 10'($urandom)};
    end
    if (snoop_valid[1] || idle_junk) begin
      l2_snp1_opcode <= snoop_valid[1] ? snoop_opcode[1] : 2'($urandom);
      l2_snp1_txnid  <= snoop_valid[1] ? snoop_txnid[1] : 8'($urandom);
      l2_snp1_addr   <= snoop_valid[1] ? snoop_addr[1] : {$urandom, 10'($urandom)};
    end
    if (rdat_valid || idle_junk) begin
      l2_rdat_opcode <= rdat_valid ? rdat_opcode : 2'($urandom);
      l2_rdat_txnid  <= rdat_valid ? rdat_txnid : 8'($urandom);
      l2_rdat_dbid   <= rdat_valid ? rdat_dbid : 8'($urandom);
      l2_rdat_resp   <= rdat_valid ? rdat_resp : 2'($urandom);
      l2_rdat_beat   <= rdat_valid ? rdat_beat : 1'($urandom);
      l2_rdat_data   <= rdat_valid ? rdat_data : {8{$urandom}};
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void report_open();
    foreach (request_order[index]) begin
      $display("INFO l2 open request txnid %h opcode %0h line %h beats %0d due %0d", request_order[index],
               requests[request_order[index]].opcode, requests[request_order[index]].line,
               requests[request_order[index]].beats, requests[request_order[index]].due);
    end
    foreach (snoops[index]) begin
      if (snoops[index].valid) begin
        $display("INFO l2 open snoop txnid %h line %h sent %0d", index, snoops[index].line, snoops[index].sent);
      end
    end
    foreach (dbids[index]) begin
      if (dbids[index].valid) begin
        $display("INFO l2 open DBID %h purpose %0d line %h", index, dbids[index].purpose, dbids[index].line);
      end
    end
    $display("INFO l2 credits: unit holds req %0d rsp %0d/%0d wdat %0d, L2 holds snoop %0d/%0d rdat %0d",
             held[CHANNEL_REQ], held[CHANNEL_RSP0], held[CHANNEL_RSP1], held[CHANNEL_WDAT],
             unit_snoop_credits[0], unit_snoop_credits[1], unit_rdat_credits);
  endfunction

  function automatic bit in_writeback(line_t line);
    return is_unique(line_state(line)) && line_state(line).txn == TXN_WB;
  endfunction

  function automatic bit in_write_data(line_t line);
    return line_state(line).txn == TXN_WB_DATA;
  endfunction

  function automatic bit in_unique_dirty(line_t line);
    return line_state(line).held == HELD_UD && line_state(line).txn == TXN_NONE;
  endfunction

  function automatic bit held_shared(line_t line);
    return line_state(line).held == HELD_SC;
  endfunction

  function automatic bit credits_settled();
    return owed[CHANNEL_REQ] == 0 && owed[CHANNEL_WDAT] == 0;
  endfunction

  function automatic int request_credits_held();
    return held[CHANNEL_REQ];
  endfunction

  function automatic int write_credits_held();
    return held[CHANNEL_WDAT];
  endfunction

  function automatic bit idle();
    return snoops_out == 0 && commands.size() == 0 && request_order.size() == 0 && writes_out == 0 &&
           deferred.size() == 0;
  endfunction

  function automatic void check_end();
    int open_dbids;
    int rdat_in_flight;
    open_dbids = 0;
    foreach (dbids[index]) begin
      open_dbids += dbids[index].valid ? 1 : 0;
    end

    // A credit of a flit sent in the last two cycles is still on its way back
    rdat_in_flight = 0;
    foreach (rdat_return_due[index]) begin
      rdat_in_flight += (rdat_return_due[index] >= cycle) ? 1 : 0;
    end
    if (!link_up) begin
      fail("l2", "link is down at the end of the run");
    end
    if (snoops_out != 0 || commands.size() != 0) begin
      fail("l2", $sformatf("%0d snoops unanswered and %0d not sent at the end", snoops_out, commands.size()));
    end
    if (request_order.size() != 0 || open_dbids != 0) begin
      fail("l2", $sformatf("%0d requests and %0d DBIDs still open at the end", request_order.size(), open_dbids));
    end
    if (unit_snoop_credits[0] != UNIT_CREDITS || unit_snoop_credits[1] != UNIT_CREDITS ||
        unit_rdat_credits + rdat_in_flight != UNIT_CREDITS) begin
      fail("l2", $sformatf("unit returned its credits only in part (snoop %0d and %0d, rdat %0d of %0d)",
                           unit_snoop_credits[0], unit_snoop_credits[1], unit_rdat_credits, UNIT_CREDITS));
    end
  endfunction

endmodule
