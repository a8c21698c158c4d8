// ============================================================================
// tou_ref_model.sv : Transaction-level reference model and scoreboard
// ============================================================================

package tou_ref_model;

  import tou_pkg::*;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

  localparam int MAX_TILES    = 1024;
  localparam int MAX_MESSAGES = 20;
  localparam int ROWS         = 32;

  // A final beat first offered up to FINAL_OLD_LAST cycles after a core
  // store's snoop carries the data from before the store, and one offered
  // FINAL_NEW_GAP cycles or more after the snoop's answer is at the l2_rsp
  // pins carries the new data. In between either is correct.
  localparam int FINAL_OLD_LAST = 9;
  localparam int FINAL_NEW_GAP  = 3;

  // Cause of a line version that no snoop made
  localparam longint BY_START = -2;
  localparam longint BY_STORE = -1;

  // Booking of a ReadShared
  localparam int BOOK_NONE    = -1;
  localparam int BOOK_REFETCH = 0;
  localparam int BOOK_NEW     = 1;
  localparam int BOOK_LATE    = 2;

  // Snoop kinds of the other cores
  localparam int CORE_READ        = 0;
  localparam int CORE_STORE       = 1;
  localparam int CORE_FLUSH       = 2;
  localparam int CORE_STORE_SPARE = 3;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [63:0]          token_t;

  typedef enum int {
    TILE_ACTIVE,
    TILE_DONE,
    TILE_VOID
  } tile_status_t;

  typedef struct {
    bit           store;
    line_t        base;
    logic [19:0]  stride;
    int           slot;
    int           epoch;
    tile_status_t status;
    longint       accept_cycle;
    int           rows_left;
    logic [31:0]  beat0_in;
    logic [31:0]  beat1_in;
    logic [31:0]  requested;
    longint       first_request;
    longint       final_offer;
    longint       done_cycle;
  } tile_t;

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint cycle  = 0;
  int     errors = 0;

  tile_t  tiles [MAX_TILES];
  int     tile_count     = 0;
  int     epoch          = 0;
  int     epoch_accepted = 0;
  int     epoch_done     = 0;
  int     slot_queue [8][$];

  // Memory as the L2 holds it, every version of a line with its cause, and
  // what it must hold at the end
  token_t history_token  [line_t][$];
  longint history_cause  [line_t][$];
  longint history_made   [line_t][$];
  longint history_answer [line_t][$];
  int     history_writer [line_t][$];
  longint open_answer    [line_t];
  int     pending        [line_t][$];
  token_t expect_final   [line_t];
  bit     expect_unsure  [line_t];

  // Squashed load row (tile * ROWS + row) whose refetch has not been seen
  int     refetch_owed   [line_t];

  // Completion times for the throughput figure
  longint done_cycles [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // The first messages are printed, and after them the first of each source
  bit     sources_seen [string];

  // Transfers and bookings are printed with +trace
  bit     trace = 1'b0;

  function automatic void note(string text);
    if (trace) begin
      $display("TRACE cycle %0d %s", cycle - 1, text);
    end
  endfunction

  function automatic void fail(string source, string text);
    errors++;
    if (errors <= MAX_MESSAGES || !sources_seen.exists(source)) begin
      $display("ERROR cycle %0d %s: %s", cycle, source, text);
    end
    sources_seen[source] = 1'b1;
  endfunction

  // ==========================================================================
  // Addresses and data
  // ==========================================================================

  function automatic line_t row_line(line_t base, logic [19:0] stride, int row);
    logic [LINE_BITS-1:0] step;
    step = {{(LINE_BITS-20){stride[19]}}, stride};
    return base + step * LINE_BITS'(row);
  endfunction

  function automatic line_t tile_line(int tile, int row);
    return row_line(tiles[tile].base, tiles[tile].stride, row);
  endfunction

  function automatic logic [1:0] bank_of(line_t line);
    logic [8:0] index;
    index = line_index(line);
    return index[1:0];
  endfunction

  function automatic token_t mix(token_t value);
    token_t x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic token_t core_token(line_t line, int version);
    return mix({version[21:0], line} ^ 64'h0123456789ABCDEF);
  endfunction

  function automatic token_t store_token(int tile, int row);
    return mix({1'b1, tile[30:0], row[31:0]} ^ 64'hF0E1D2C3B4A59687);
  endfunction

  function automatic logic [255:0] beat_data(token_t token, bit beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = mix(token ^ {58'(word), beat, 5'h15});
    end
    return data;
  endfunction

  // ==========================================================================
  // Memory
  // ==========================================================================

  function automatic void touch_history(line_t line);
    if (!history_token.exists(line)) begin
      history_token[line].push_back(core_token(line, 0));
      history_cause[line].push_back(BY_START);
      history_made[line].push_back(0);
      history_answer[line].push_back(0);
      history_writer[line].push_back(-1);
    end
  endfunction

  function automatic token_t memory_token(line_t line);
    return history_token.exists(line) ? history_token[line][$] : core_token(line, 0);
  endfunction

  function automatic int pending_count(line_t line);
    return pending.exists(line) ? pending[line].size() : 0;
  endfunction

  // A core store is ordered at its snoop and done once the snoop's data has
  // moved, which may be after its answer is at the pins
  function automatic void core_store_answered(line_t line, longint answer_cycle);
    open_answer[line] = answer_cycle;
  endfunction

  function automatic void core_store(line_t line, longint snoop_cycle, longint answer_cycle);
    touch_history(line);
    history_token[line].push_back(core_token(line, history_token[line].size()));
    history_cause[line].push_back(snoop_cycle);
    history_made[line].push_back(cycle - 1);
    history_answer[line].push_back(answer_cycle);
    history_writer[line].push_back(-1);
    if (open_answer.exists(line)) begin
      open_answer.delete(line);
    end
    if (expect_final.exists(line) && pending_count(line) == 0) begin
      expect_final[line] = memory_token(line);
    end
  endfunction

  // Whether a load row of a tile holds a version of the line that its final
  // beat, first offered in cycle offer, may carry. Stores of older tiles must
  // be in it and stores of younger tiles must not. A core store may be in it
  // from FINAL_OLD_LAST + 1 cycles after its snoop, and must be from
  // FINAL_NEW_GAP cycles after its answer.
  function automatic bit load_data_ok(line_t line, bit beat, logic [255:0] data, longint offer, int tile);
    int     low;
    int     high;
    longint cause;
    int     writer;
    bit     before_low;
    bit     before_high;

    if (open_answer.exists(line) && open_answer[line] <= offer - FINAL_NEW_GAP) begin
      return 1'b0;
    end
    touch_history(line);
    low  = 0;
    high = 0;
    for (int version = 1; version < history_token[line].size(); version++) begin
      cause  = history_cause[line][version];
      writer = history_writer[line][version];
      if (cause == BY_STORE && writer > tile) begin
        break;
      end
      if (cause == BY_STORE) begin
        before_low  = 1'b1;
        before_high = 1'b1;
      end else begin
        before_high = cause <= offer - FINAL_OLD_LAST - 1;
        before_low  = before_high && history_answer[line][version] <= offer - FINAL_NEW_GAP;
      end
      low  = before_low  ? version : low;
      high = before_high ? version : high;
    end
    for (int version = low; version <= high; version++) begin
      if (data == beat_data(history_token[line][version], beat)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An older store tile with a row still pending on the line
  function automatic int older_store_pending(line_t line, int tile);
    int entry;
    for (int index = 0; index < pending_count(line); index++) begin
      entry = pending[line][index];
      if (entry / ROWS < tile) begin
        return entry / ROWS;
      end
    end
    return -1;
  endfunction

  // Write of a store row's data, by CopyBackWrData or SnpRespData
  function automatic void store_write(line_t line, logic [255:0] beat0, logic [255:0] beat1, string how);
    int     entry;
    int     tile;
    int     row;
    token_t token;

    if (pending_count(line) == 0) begin
      fail("l2", $sformatf("%s writes line %h, which no store tile has pending", how, line));
      return;
    end

    entry = pending[line][0];
    tile  = entry / ROWS;
    row   = entry % ROWS;
    token = store_token(tile, row);
    if (beat0 != beat_data(token, 0) || beat1 != beat_data(token, 1)) begin
      fail("l2", $sformatf("%s of line %h does not carry tile %0d row %0d%s", how, line, tile, row,
                           describe_data(line, beat0)));
    end

    void'(pending[line].pop_front());
    note($sformatf("%s writes line %h for tile %0d row %0d", how, line, tile, row));
    touch_history(line);
    history_token[line].push_back(token);
    history_cause[line].push_back(BY_STORE);
    history_made[line].push_back(cycle - 1);
    history_answer[line].push_back(cycle - 1);
    history_writer[line].push_back(tile);
    tiles[tile].rows_left--;
    if (tiles[tile].rows_left == 0) begin
      complete(tile);
    end
  endfunction

  function automatic string describe_data(line_t line, logic [255:0] beat0);
    int entry;
    for (int index = 0; index < pending_count(line); index++) begin
      entry = pending[line][index];
      if (beat0 == beat_data(store_token(entry / ROWS, entry % ROWS), 0)) begin
        return $sformatf(" (it carries tile %0d row %0d, which is younger)", entry / ROWS, entry % ROWS);
      end
    end
    return "";
  endfunction

  // ==========================================================================
  // Tiles
  // ==========================================================================

  function automatic int accept(bit store, line_t base, logic [19:0] stride);
    int    tile;
    int    slot;
    int    previous;
    int    entry;
    line_t line;

    tile = tile_count;
    slot = epoch_accepted % 8;
    if (tile >= MAX_TILES) begin
      fail("dispatch", "more tiles than the bench can track");
      return 0;
    end

    // A load tile may free its slot while its final beat is still in the output stages
    foreach (slot_queue[slot][index]) begin
      previous = slot_queue[slot][index];
      if (tiles[previous].status == TILE_ACTIVE && tiles[previous].store) begin
        fail("dispatch", $sformatf("tile %0d accepted into slot %0d while store tile %0d holds it", tile, slot, previous));
      end
    end

    tiles[tile].store         = store;
    tiles[tile].base          = base;
    tiles[tile].stride        = stride;
    tiles[tile].slot          = slot;
    tiles[tile].epoch         = epoch;
    tiles[tile].status        = TILE_ACTIVE;
    tiles[tile].accept_cycle  = cycle - 1;
    tiles[tile].rows_left     = (stride == 0) ? 1 : ROWS;
    tiles[tile].beat0_in      = '0;
    tiles[tile].beat1_in      = '0;
    tiles[tile].requested     = '0;
    tiles[tile].first_request = -1;
    tiles[tile].final_offer   = -1;
    tiles[tile].done_cycle    = -1;
    tile_count++;
    epoch_accepted++;
    slot_queue[slot].push_back(tile);
    note($sformatf("accept tile %0d %s slot %0d base %h stride %0d", tile, store ? "store" : "load", slot, base,
                   $signed(stride)));

    // Rows that reach the L2, in tile order per line
    if (store) begin
      for (int row = 0; row < ROWS; row++) begin
        if (stride != 0 || row == ROWS - 1) begin
          line  = row_line(base, stride, row);
          entry = tile * ROWS + row;
          pending[line].push_back(entry);
          expect_final[line]  = store_token(tile, row);
          expect_unsure[line] = 1'b0;
        end
      end
    end
    return tile;
  endfunction

  function automatic void complete(int tile);
    int slot;
    slot = tiles[tile].slot;
    tiles[tile].status     = TILE_DONE;
    tiles[tile].done_cycle = cycle - 1;
    note($sformatf("complete tile %0d", tile));
    epoch_done++;
    done_cycles.push_back(cycle - 1);
    foreach (slot_queue[slot][index]) begin
      if (slot_queue[slot][index] == tile) begin
        slot_queue[slot].delete(index);
        break;
      end
    end
  endfunction

  // The oldest tile in a slot is the one that arr_out beats of that slot belong to
  function automatic int slot_head(int slot);
    return slot_queue[slot].size() > 0 ? slot_queue[slot][0] : -1;
  endfunction

  function automatic int active_tiles();
    int count;
    count = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      count += (tiles[tile].status == TILE_ACTIVE) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic void store_beat_in(int tile, int row, bit beat);
    if (beat ? tiles[tile].beat1_in[row] : tiles[tile].beat0_in[row]) begin
      fail("array", $sformatf("tile %0d row %0d beat %0d sent twice", tile, row, beat));
    end
    if (beat) begin
      tiles[tile].beat1_in[row] = 1'b1;
    end else begin
      tiles[tile].beat0_in[row] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Requests seen by the L2
  // ==========================================================================

  // Books a ReadShared to its row. A squashed row that still owes its refetch
  // holds the line, because its entry stays reserved for the refetch, so the
  // request is that refetch. Otherwise it is the first request of the oldest
  // live load row on the line that has none yet.
  function automatic int read_request(line_t line);
    int owner;
    if (refetch_owed.exists(line)) begin
      owner = refetch_owed[line];
      refetch_owed.delete(line);
      check_older_store(line, owner / ROWS, owner % ROWS);
      return (tiles[owner / ROWS].status == TILE_ACTIVE) ? BOOK_REFETCH : BOOK_LATE;
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status != TILE_ACTIVE || tiles[tile].store) begin
        continue;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (tiles[tile].stride == 0 && row > 0) begin
          break;
        end
        if (tile_line(tile, row) == line && !tiles[tile].requested[row]) begin
          tiles[tile].requested = (tiles[tile].stride == 0) ? '1 : (tiles[tile].requested | (32'd1 << row));
          first_request(tile);
          check_older_store(line, tile, row);
          check_older_load(line, tile, row);
          return BOOK_NEW;
        end
      end
    end
    return BOOK_NONE;
  endfunction

  // An invalidating snoop on a line held SC squashes the load row that
  // fetched the line, when its tile had not completed before the snoop
  // reached the pins. A tile that completes after the snoop may still send
  // the refetch, which then counts as late. Returns the squashed row
  // (tile * ROWS + row), or -1.
  function automatic int squash(line_t line, longint snoop_cycle);
    for (int tile = tile_count - 1; tile >= 0; tile--) begin
      if (tiles[tile].store || tiles[tile].status == TILE_VOID ||
          (tiles[tile].status == TILE_DONE && tiles[tile].done_cycle < snoop_cycle)) begin
        continue;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (tiles[tile].stride == 0 && row > 0) begin
          break;
        end
        if (tile_line(tile, row) == line && tiles[tile].requested[row]) begin
          refetch_owed[line] = tile * ROWS + row;
          note($sformatf("squash tile %0d row %0d line %h", tile, row, line));
          return tile * ROWS + row;
        end
      end
    end
    return -1;
  endfunction

  // Checks an upgrade against the oldest pending store row of the line.
  // Returns 1 for a new row, -1 for an upgrade that must not be sent.
  function automatic int upgrade_request(line_t line);
    int entry;
    int tile;
    int row;
    if (pending_count(line) == 0) begin
      fail("l2", $sformatf("upgrade of line %h, which no store tile has pending", line));
      return -1;
    end
    entry = pending[line][0];
    tile  = entry / ROWS;
    row   = entry % ROWS;
    if (!(tiles[tile].beat0_in[row] && tiles[tile].beat1_in[row])) begin
      fail("l2", $sformatf("upgrade of line %h before both beats of tile %0d row %0d came in", line, tile, row));
      return -1;
    end
    if (tiles[tile].requested[row]) begin
      fail("l2", $sformatf("second upgrade of line %h for tile %0d row %0d", line, tile, row));
      return -1;
    end
    tiles[tile].requested[row] = 1'b1;
    first_request(tile);

    // A refetch that was never sent cannot come after an upgrade of its line
    if (refetch_owed.exists(line)) begin
      refetch_owed.delete(line);
    end
    for (int older = 0; older < tile; older++) begin
      if (tiles[older].status == TILE_ACTIVE && !tiles[older].store && tiles[older].final_offer < 0 &&
          uses_line(older, line)) begin
        fail("l2", $sformatf("upgrade for tile %0d row %0d (line %h) before older load tile %0d completed",
                             tile, row, line, older));
        break;
      end
    end
    return 1;
  endfunction

  function automatic bit uses_line(int tile, line_t line);
    for (int row = 0; row < ROWS; row++) begin
      if (tile_line(tile, row) == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A load row waits until every older store tile on its line has completed
  function automatic void check_older_store(line_t line, int tile, int row);
    int older;
    older = older_store_pending(line, tile);
    if (older >= 0) begin
      fail("l2", $sformatf("ReadShared for tile %0d row %0d (line %h) before older store tile %0d wrote the line",
                           tile, row, line, older));
    end
  endfunction

  // A load row waits until every older load tile on its line has completed
  function automatic void check_older_load(line_t line, int tile, int row);
    for (int older = 0; older < tile; older++) begin
      if (tiles[older].status == TILE_ACTIVE && !tiles[older].store && tiles[older].final_offer < 0 &&
          uses_line(older, line)) begin
        fail("l2", $sformatf("ReadShared for tile %0d row %0d (line %h) before older load tile %0d completed",
                             tile, row, line, older));
        return;
      end
    end
  endfunction

  function automatic void first_request(int tile);
    if (tiles[tile].first_request < 0) begin
      tiles[tile].first_request = cycle - 1;
    end
  endfunction

  // Number of rows of live load tiles on the line (a stride 0 tile counts 32)
  function automatic int live_load_rows(line_t line);
    int count;
    count = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status != TILE_ACTIVE || tiles[tile].store) begin
        continue;
      end
      for (int row = 0; row < ROWS; row++) begin
        count += (tile_line(tile, row) == line) ? 1 : 0;
      end
    end
    return count;
  endfunction

  // A line that a live load row fetched and that no squash has taken since.
  // Its tile has not offered its final beat, so the line must still be in
  // the bank's table.
  function automatic bit held_live(line_t line);
    if (refetch_owed.exists(line)) begin
      return 1'b0;
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status != TILE_ACTIVE || tiles[tile].store || tiles[tile].final_offer >= 0) begin
        continue;
      end
      for (int row = 0; row < ROWS; row++) begin
        if (tile_line(tile, row) == line && tiles[tile].requested[row]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  function automatic void core_reset();
    line_t line;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status != TILE_ACTIVE) begin
        continue;
      end
      tiles[tile].status = TILE_VOID;
      if (tiles[tile].store) begin
        for (int row = 0; row < ROWS; row++) begin
          line = tile_line(tile, row);
          expect_unsure[line] = 1'b1;
          for (int index = 0; index < pending_count(line); index++) begin
            if (pending[line][index] / ROWS == tile) begin
              pending[line].delete(index);
              break;
            end
          end
        end
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      slot_queue[slot].delete();
    end
    refetch_owed.delete();
    epoch++;
    epoch_accepted = 0;
    epoch_done     = 0;
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void check_end();
    int left;
    left = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].status == TILE_ACTIVE) begin
        left++;
        if (left <= 4) begin
          fail("end", $sformatf("tile %0d (%s, slot %0d) never completed", tile,
                                tiles[tile].store ? "store" : "load", tiles[tile].slot));
        end
      end
    end
    foreach (expect_final[line]) begin
      if (pending_count(line) != 0) begin
        fail("end", $sformatf("line %h still has %0d store rows pending", line, pending_count(line)));
      end else if (!expect_unsure[line] && memory_token(line) != expect_final[line]) begin
        fail("end", $sformatf("memory line %h does not hold the youngest store or core data", line));
      end
    end
  endfunction

  // Mean cycles per completed tile after the first
  function automatic real tile_cycles();
    if (done_cycles.size() < 2) begin
      return 0.0;
    end
    return real'(done_cycles[$] - done_cycles[0]) / real'(done_cycles.size() - 1);
  endfunction

endpackage
