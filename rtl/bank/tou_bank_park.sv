// ============================================================================
// tou_bank_park.sv : Rows parked beside the bank queues
// ============================================================================

module tou_bank_park #(
  parameter  int INDEX_BITS = 2,
  localparam int ENTRIES    = 1 << INDEX_BITS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [41:0]             lookup_line,
  output logic [ENTRIES-1:0]      lookup_match,

  input  logic [95:0]             slot_gen,
  input  logic [7:0]              slot_active,
  input  logic [31:0]             request_busy,
  input  logic                    space_event,

  output logic                    select_valid,
  output logic [INDEX_BITS-1:0]   select_index,
  output logic [41:0]             select_line,
  output logic                    select_store,
  output logic [2:0]              select_slot,
  output logic [5:0]              select_row,
  output logic [11:0]             select_gen,
  input  logic                    select_grant,

  output logic [ENTRIES-1:0]      free,
  output logic [INDEX_BITS:0]     free_count,
  output logic [2:0]              parked_slot [ENTRIES],

  input  logic                    park_write,
  input  logic                    park_new,
  input  logic [INDEX_BITS-1:0]   park_index,
  input  logic                    park_tail,
  input  logic [41:0]             park_line,
  input  logic                    park_store,
  input  logic [2:0]              park_slot,
  input  logic [5:0]              park_row,
  input  logic [11:0]             park_gen,
  input  logic [1:0]              park_wait,
  input  logic [2:0]              park_wait_slot,
  input  logic [11:0]             park_wait_gen,
  input  logic [4:0]              park_wait_index,
  input  logic                    park_space_seen,

  input  logic                    release_valid,
  input  logic [INDEX_BITS-1:0]   release_index
);

  localparam logic [1:0] WAIT_SLOT   = 2'd0;
  localparam logic [1:0] WAIT_ENTRY  = 2'd1;
  localparam logic [1:0] WAIT_SPACE  = 2'd2;
  localparam logic [1:0] WAIT_BEHIND = 2'd3;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] in_flight;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] space_seen;
  logic [ENTRIES-1:0] ready;
  logic [41:0]        line       [ENTRIES];
  logic [ENTRIES-1:0] store;
  logic [2:0]         slot       [ENTRIES];
  logic [5:0]         row        [ENTRIES];
  logic [11:0]        gen        [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        written;
    logic        gated_clk;
    logic [41:0] stored_line;
    logic        stored_store;
    logic [2:0]  stored_slot;
    logic [5:0]  stored_row;
    logic [11:0] stored_gen;
    logic [1:0]  wait_kind;
    logic [2:0]  wait_slot;
    logic [11:0] wait_gen;
    logic [4:0]  wait_index;

    assign written = park_write && (park_index == INDEX_BITS'(entry));

    // Row and wake condition
    tou_clock_gate u_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_line  <= park_line;
      stored_store <= park_store;
      stored_slot  <= park_slot;
      stored_row   <= park_row;
      stored_gen   <= park_gen;
      wait_kind    <= park_wait;
      wait_slot    <= park_wait_slot;
      wait_gen     <= park_wait_gen;
      wait_index   <= park_wait_index;
    end

    assign line[entry]  = stored_line;
    assign store[entry] = stored_store;
    assign slot[entry]  = stored_slot;
    assign row[entry]   = stored_row;
    assign gen[entry]   = stored_gen;

    // Status
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry]      <= 1'b0;
        in_flight[entry]  <= 1'b0;
        tail[entry]       <= 1'b0;
        space_seen[entry] <= 1'b0;
      end else begin
        if (written) begin
          valid[entry]      <= 1'b1;
          in_flight[entry]  <= 1'b0;
          space_seen[entry] <= park_space_seen || space_event;
        end else if (release_valid && (release_index == INDEX_BITS'(entry))) begin
          valid[entry]      <= 1'b0;
          in_flight[entry]  <= 1'b0;
        end else if (select_grant && (select_index == INDEX_BITS'(entry))) begin
          in_flight[entry]  <= 1'b1;
        end else if (space_event) begin
          space_seen[entry] <= 1'b1;
        end

        // A new row parked behind this one takes over the tail of the line
        if (written && park_new) begin
          tail[entry] <= park_tail;
        end else if (park_write && park_new && (park_wait == WAIT_BEHIND) && (park_wait_index == 5'(entry))) begin
          tail[entry] <= 1'b0;
        end
      end
    end

    // Wake condition, registered to keep it off the arbitration path. It is
    // cleared by a write, so a row never wakes on the condition of the row
    // that used the entry before it.
    logic wake;

    always_comb begin
      case (wait_kind)
        WAIT_SLOT:  wake = !(slot_active[wait_slot] && (slot_gen[wait_slot*12 +: 12] == wait_gen));
        WAIT_ENTRY: wake = !request_busy[wait_index];
        WAIT_SPACE: wake = space_seen[entry];
        default:    wake = !valid[wait_index[INDEX_BITS-1:0]];
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ready[entry] <= 1'b0;
      end else begin
        ready[entry] <= wake && !written;
      end
    end

    assign lookup_match[entry] = valid[entry] && tail[entry] && (line[entry] == lookup_line);
    assign free[entry]         = !valid[entry];
    assign parked_slot[entry]  = stored_slot;
  end

  // Lowest index first
  always_comb begin
    select_valid = 1'b0;
    select_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (valid[entry] && !in_flight[entry] && ready[entry]) begin
        select_valid = 1'b1;
        select_index = INDEX_BITS'(entry);
      end
    end
  end

  assign select_line  = line[select_index];
  assign select_store = store[select_index];
  assign select_slot  = slot[select_index];
  assign select_row   = row[select_index];
  assign select_gen   = gen[select_index];

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_count = free_count + (INDEX_BITS + 1)'(free[entry]);
    end
  end

endmodule
