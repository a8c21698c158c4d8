// ============================================================================
// tou_array_model.sv : Matrix array model with delivery checks
// ============================================================================

module tou_array_model
  import tou_pkg::*;
  import tou_ref_model::*;
(
  input  logic         clk,

  input  logic         arr_out_valid,
  output logic         arr_out_ready,
  input  logic [255:0] arr_out_data,
  input  logic [2:0]   arr_out_slot,
  input  logic [4:0]   arr_out_row,
  input  logic         arr_out_beat,
  input  logic         arr_out_squash,
  input  logic         arr_out_final,

  output logic         arr_in_valid,
  input  logic         arr_in_ready,
  output logic [255:0] arr_in_data,
  output logic [2:0]   arr_in_slot,
  output logic [4:0]   arr_in_row,
  output logic         arr_in_beat
);

  // ==========================================================================
  // Settings for the tests
  // ==========================================================================

  bit active            = 1'b0;
  int ready_percent     = 100;
  bit hold_ready        = 1'b0;
  int gap_percent       = 0;
  int swap_percent      = 0;
  bit shuffle           = 1'b1;
  bit idle_junk         = 1'b0;
  bit hold_row [int];
  bit hold_beat [int];

  // Pin cycle of the last core reset, which may drop a beat not yet taken
  longint reset_cycle   = -100;

  // ==========================================================================
  // State
  // ==========================================================================

  // Row delivery states
  localparam int ROW_NONE    = 0;
  localparam int ROW_HALF    = 1;
  localparam int ROW_DONE    = 2;
  localparam int ROW_AGAIN   = 3;

  int           row_state  [MAX_TILES][ROWS];
  logic [255:0] row_beat0  [MAX_TILES][ROWS];
  logic [255:0] row_beat1  [MAX_TILES][ROWS];
  int           first_row  [MAX_TILES];

  int     send_queue [$];
  int     presenting     = -1;
  int     scanned_tiles  = 0;
  int     seen_epoch     = 0;
  bit     valid_driven   = 1'b0;
  bit     ready_driven   = 1'b0;

  // Offer tracking of arr_out
  bit           offer_open  = 1'b0;
  longint       offer_start = 0;
  logic [266:0] offer_payload;

  // Counts
  int     beats_out      = 0;
  int     beats_in       = 0;
  int     in_stalls      = 0;
  int     finals         = 0;
  int     redeliveries   = 0;
  int     stride0_redeliveries = 0;
  int     tile_redeliveries [MAX_TILES];
  int     last_final_tile = -1;
  int     last_final_row  = -1;

  initial begin
    arr_out_ready = 1'b0;
    arr_in_valid  = 1'b0;
    arr_in_data   = '0;
    arr_in_slot   = '0;
    arr_in_row    = '0;
    arr_in_beat   = 1'b0;
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      first_row[tile] = 0;
      tile_redeliveries[tile] = 0;
      for (int row = 0; row < ROWS; row++) begin
        row_state[tile][row] = ROW_NONE;
      end
    end
  end

  // ==========================================================================
  // Load rows
  // ==========================================================================

  // Oldest live load tile of this epoch whose first deliveries are not done
  function automatic int first_delivery_tile();
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile].epoch == epoch && tiles[tile].status == TILE_ACTIVE && !tiles[tile].store &&
          first_row[tile] < ROWS) begin
        return tile;
      end
    end
    return -1;
  endfunction

  function automatic void check_final(int tile, longint offer);
    line_t line;
    int    older;
    for (int row = 0; row < ROWS; row++) begin
      if (row_state[tile][row] != ROW_DONE) begin
        fail("array", $sformatf("final beat of tile %0d while row %0d is not delivered", tile, row));
        return;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      line  = tile_line(tile, row);
      older = older_store_pending(line, tile);
      if (older >= 0) begin
        fail("array", $sformatf("tile %0d went final before older store tile %0d wrote line %h", tile, older, line));
      end else if (!load_data_ok(line, 1'b0, row_beat0[tile][row], offer, tile) ||
                   !load_data_ok(line, 1'b1, row_beat1[tile][row], offer, tile)) begin
        fail("array", $sformatf("tile %0d row %0d (line %h) does not hold current data at its final beat (offered in cycle %0d)",
                                tile, row, line, offer));
      end
    end
  endfunction

  function automatic void take_beat(logic [2:0] slot, logic [4:0] row, bit beat, bit squash, bit final_beat,
                                    logic [255:0] data, longint offer);
    int tile;
    int state;
    int expected;

    beats_out++;
    tile = slot_head(slot);
    if (tile < 0 || tiles[tile].store) begin
      fail("array", $sformatf("arr_out beat on slot %0d, which holds no live load tile", slot));
      return;
    end

    state = row_state[tile][row];
    note($sformatf("arr_out tile %0d row %0d beat %0d squash %0d final %0d", tile, row, beat, squash, final_beat));
    case (state)
      ROW_NONE: begin
        expected = first_delivery_tile();
        if (tile != expected || row != first_row[tile]) begin
          fail("array", $sformatf("tile %0d row %0d delivered out of order (next is tile %0d row %0d)",
                                  tile, row, expected, (expected >= 0) ? first_row[expected] : 0));
        end
        if (beat != 1'b0 || squash) begin
          fail("array", $sformatf("first delivery of tile %0d row %0d starts with beat %0d squash %0d",
                                  tile, row, beat, squash));
        end
        row_state[tile][row] = ROW_HALF;
        row_beat0[tile][row] = data;
      end
      ROW_HALF, ROW_AGAIN: begin
        if (beat != 1'b1 || squash != (state == ROW_AGAIN)) begin
          fail("array", $sformatf("tile %0d row %0d beat 1 missing or with the wrong squash flag", tile, row));
        end
        row_state[tile][row] = ROW_DONE;
        row_beat1[tile][row] = data;
        if (state == ROW_HALF) begin
          first_row[tile]++;
        end
      end
      default: begin
        if (beat != 1'b0 || !squash) begin
          fail("array", $sformatf("tile %0d row %0d delivered again without the squash flag", tile, row));
        end
        row_state[tile][row] = ROW_AGAIN;
        row_beat0[tile][row] = data;
        tile_redeliveries[tile]++;
        if (tiles[tile].stride == 0) begin
          stride0_redeliveries++;
        end else begin
          redeliveries++;
        end
      end
    endcase

    if (final_beat) begin
      finals++;
      last_final_tile = tile;
      last_final_row  = row;
      check_final(tile, offer);
      complete(tile);
    end
  endfunction

  // ==========================================================================
  // Store rows
  // ==========================================================================

  function automatic void queue_store_tile(int tile);
    int order [ROWS];
    int pick;
    int swap;
    for (int row = 0; row < ROWS; row++) begin
      order[row] = row;
    end
    if (shuffle) begin
      for (int row = ROWS - 1; row > 0; row--) begin
        pick        = $urandom_range(row);
        swap        = order[row];
        order[row]  = order[pick];
        order[pick] = swap;
      end
    end
    for (int index = 0; index < ROWS; index++) begin
      if (swap_percent > 0 && $urandom_range(99) < swap_percent) begin
        send_queue.push_back((tile * ROWS + order[index]) * 2 + 1);
        send_queue.push_back((tile * ROWS + order[index]) * 2);
      end else begin
        send_queue.push_back((tile * ROWS + order[index]) * 2);
        send_queue.push_back((tile * ROWS + order[index]) * 2 + 1);
      end
    end
  endfunction

  function automatic int next_beat();
    int entry;
    int tile;
    for (int index = 0; index < send_queue.size(); index++) begin
      entry = send_queue[index];
      tile  = entry / (2 * ROWS);
      if (tiles[tile].status != TILE_ACTIVE) begin
        send_queue.delete(index);
        index--;
        continue;
      end
      if ((hold_row.exists(entry / 2) && hold_row[entry / 2]) || (hold_beat.exists(entry) && hold_beat[entry])) begin
        continue;
      end
      send_queue.delete(index);
      return entry;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Cycle step, called at every rising core_clk edge
  // ==========================================================================

  task automatic step();
    logic [266:0] payload;
    int           entry;
    int           tile;
    int           row;
    bit           beat;
    bit           ready_now;

    if (!active) begin
      return;
    end

    // A core reset discards every tile, and with them the beats still to send
    if (seen_epoch != epoch) begin
      seen_epoch   = epoch;
      redeliveries = 0;
      presenting = -1;
      send_queue.delete();
      offer_open = 1'b0;
      scanned_tiles = tile_count;
    end

    // arr_out: payload held until taken, except in a core reset
    payload = {arr_out_slot, arr_out_row, arr_out_beat, arr_out_squash, arr_out_final, arr_out_data};
    if (offer_open && cycle - 1 > reset_cycle + 4) begin
      if (!arr_out_valid) begin
        fail("array", "arr_out_valid fell before its beat was taken");
      end else if (payload != offer_payload) begin
        fail("array", "arr_out payload changed before its beat was taken");
      end
    end
    if (arr_out_valid && (!offer_open || payload != offer_payload)) begin
      offer_start = cycle - 1;
      tile = slot_head(arr_out_slot);
      if (arr_out_final && tile >= 0 && tiles[tile].final_offer < 0) begin
        tiles[tile].final_offer = cycle - 1;
      end
    end
    offer_open    = arr_out_valid && !ready_driven;
    offer_payload = payload;
    if (arr_out_valid && ready_driven) begin
      take_beat(arr_out_slot, arr_out_row, arr_out_beat, arr_out_squash, arr_out_final, arr_out_data, offer_start);
    end

    // arr_in
    if (presenting >= 0 && valid_driven && !arr_in_ready) begin
      in_stalls++;
    end
    if (presenting >= 0 && valid_driven && arr_in_ready) begin
      tile = presenting / (2 * ROWS);
      row  = (presenting / 2) % ROWS;
      beat = presenting % 2;
      store_beat_in(tile, row, beat);
      beats_in++;
      presenting = -1;
    end
    if (presenting >= 0 && tiles[presenting / (2 * ROWS)].status != TILE_ACTIVE) begin
      presenting = -1;
    end

    for (int index = scanned_tiles; index < tile_count; index++) begin
      if (tiles[index].store && tiles[index].status == TILE_ACTIVE) begin
        queue_store_tile(index);
      end
    end
    scanned_tiles = tile_count;

    if (presenting < 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      presenting = next_beat();
    end

    ready_now    = !hold_ready && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    ready_driven = ready_now;
    valid_driven = presenting >= 0;
    arr_out_ready <= ready_now;
    arr_in_valid  <= presenting >= 0;
    if (presenting >= 0) begin
      tile = presenting / (2 * ROWS);
      row  = (presenting / 2) % ROWS;
      beat = presenting % 2;
      arr_in_slot <= 3'(tiles[tile].slot);
      arr_in_row  <= 5'(row);
      arr_in_beat <= beat;
      arr_in_data <= beat_data(store_token(tile, row), beat);
    end else if (idle_junk) begin
      arr_in_slot <= 3'($urandom);
      arr_in_row  <= 5'($urandom);
      arr_in_beat <= 1'($urandom);
      arr_in_data <= {8{$urandom}};
    end
  endtask

  function automatic bit idle();
    return presenting < 0 && send_queue.size() == 0;
  endfunction

endmodule
