// Dirty and pending line state and flush read scheduling
//
// Every line has a dirty bit (written since the last snapshot) and a pending
// bit (dirty at the snapshot and not yet read). We read the pending lines of
// one bank at a time, color before depth and then in increasing index[7:4],
// and stay on the working bank until nothing there can be read. In the
// snapshot cycle the pick looks at dirty | pending directly, so the first read
// issues two edges after the start register.
module rbf_walker
  import rbf_pkg::SLOT_LEAD;
(
  input  logic        clk,
  input  logic        rst_n,

  // context and slot ports
  input  logic        ctx_start,
  input  logic [3:0]  slot_bank,
  output logic        start_q,
  output logic        slot_done,
  output logic [3:0]  slot_done_bank,
  output logic [15:0] slot_pending,

  // fill classification and queue head
  input  logic [31:0] lookup_slot_select,
  input  logic [15:0] lookup_bank_select,
  output logic        lookup_dirty,
  output logic        lookup_pending,
  input  logic        mark_valid,
  input  logic [8:0]  head_line,
  output logic        head_pending,
  input  logic        fill_block,
  input  logic        exclude_valid,
  input  logic [8:0]  exclude_line,

  // issue gating
  input  logic        credit_return,
  input  logic [4:0]  data_room,
  input  logic [3:0]  record_room,
  input  logic        bist_active,

  // read request
  output logic        request_valid,
  output logic        request_cache,
  output logic [7:0]  request_index,
  output logic        request_last,

  // status
  output logic        dirty_any,
  output logic        pending_any,
  output logic        bank_pickable
);

  // bit {cache, index} of each vector, so bank b holds bits {k, b}
  logic [511:0] dirty;
  logic [511:0] pending;
  logic [3:0]   slot_bank_q;
  logic [15:0]  slot_select;
  logic [3:0]   working_bank;
  logic [15:0]  working_select;
  logic [1:0]   credits;

  function automatic logic [31:0] lower_mask(input int position);
    lower_mask = '0;
    for (int j = 0; j < position; j++) begin
      lower_mask[j] = 1'b1;
    end
  endfunction

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      slot_bank_q <= 4'd0;
      slot_select <= 16'd1;
    end else begin
      start_q <= ctx_start;
      slot_bank_q <= slot_bank;
      slot_select <= 16'd1 << slot_bank;
    end
  end

  // fill lookups; the classified line comes as one-hot slot and bank selects
  logic [31:0] lookup_dirty_rows;
  logic [31:0] lookup_pending_rows;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lookup_dirty_rows[k] = |(dirty[k * 16 +: 16] & lookup_bank_select);
      lookup_pending_rows[k] = |(pending[k * 16 +: 16] & lookup_bank_select);
    end
  end

  assign lookup_dirty = |(lookup_dirty_rows & lookup_slot_select);
  assign lookup_pending = |(lookup_pending_rows & lookup_slot_select);
  assign head_pending = pending[head_line];

  // Working bank lines. The dirty and pending bits of the working bank are
  // kept in registers of their own, beside the full vectors, so that the pick
  // starts from a register instead of a 16-to-1 selection.
  logic [31:0]  bank_lines;
  logic [31:0]  bank_dirty;
  logic [31:0]  bank_pending;
  logic [31:0]  exclude_mask;
  logic [31:0]  candidates;

  assign bank_lines = bank_pending | (start_q ? bank_dirty : 32'd0);

  always_comb begin
    exclude_mask = '0;
    if (exclude_valid && exclude_line[3:0] == working_bank) begin
      exclude_mask[exclude_line[8:4]] = 1'b1;
    end
  end

  assign candidates = bank_lines & ~exclude_mask;
  assign bank_pickable = |candidates;

  // lowest candidate, and whether the bank holds a second line
  logic [31:0] below_candidates;
  logic [31:0] below_lines;
  logic [31:0] pick_onehot;
  logic [4:0]  pick_slot;
  logic        bank_last;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      below_candidates[k] = |(candidates & lower_mask(k));
      below_lines[k] = |(bank_lines & lower_mask(k));
    end
  end

  assign pick_onehot = candidates & ~below_candidates;
  assign bank_last = ~|(bank_lines & below_lines);

  always_comb begin
    pick_slot = 5'd0;
    for (int k = 0; k < 32; k++) begin
      pick_slot = pick_slot | (pick_onehot[k] ? 5'(k) : 5'd0);
    end
  end

  // issue permission; the rooms do not yet hold the reservations of last cycle's pick
  logic [4:0] data_left;
  logic [3:0] record_left;
  logic       room_ok;
  logic       pick;

  assign data_left = data_room - (request_valid ? 5'd2 : 5'd0);
  assign record_left = record_room - (request_valid ? (request_last ? 4'd3 : 4'd1) : 4'd0);
  assign room_ok = data_left >= 5'd2 && record_left >= (bank_last ? 4'd3 : 4'd1);
  assign pick = bank_pickable && credits != 2'd0 && room_ok && !fill_block && !bist_active;

  // read request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      request_cache <= pick_slot[4];
      request_index <= {pick_slot[3:0], working_bank};
      request_last <= bank_last;
    end
  end

  // dirty and pending update
  logic [511:0] clear_mask;
  logic [511:0] mark_mask;
  logic [31:0]  pick_clear;

  assign pick_clear = pick ? pick_onehot : 32'd0;

  always_comb begin
    for (int i = 0; i < 512; i++) begin
      clear_mask[i] = pick_clear[i / 16] && working_select[i % 16];
      mark_mask[i] = mark_valid && lookup_slot_select[i / 16] && lookup_bank_select[i % 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
      pending <= '0;
    end else begin
      dirty <= (start_q ? '0 : dirty) | mark_mask;
      pending <= (start_q ? (pending | dirty) : pending) & ~clear_mask;
    end
  end

  // line buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd3;
    end else begin
      credits <= credits - {1'b0, pick} + {1'b0, credit_return};
    end
  end

  // working bank moves on once nothing in it can be read
  logic        working_mark;
  logic        slot_mark;
  logic [31:0] slot_dirty;
  logic [31:0] slot_pending_lines;

  assign working_mark = mark_valid && |(lookup_bank_select & working_select);
  assign slot_mark = mark_valid && |(lookup_bank_select & slot_select);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      slot_dirty[k] = |(dirty[k * 16 +: 16] & slot_select);
      slot_pending_lines[k] = |(pending[k * 16 +: 16] & slot_select);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_bank <= 4'd0;
      working_select <= 16'd1;
      bank_dirty <= '0;
      bank_pending <= '0;
    end else if (!bank_pickable) begin
      // no pick this cycle, so the new bank's bits change only by snapshot and marks
      working_bank <= slot_bank_q;
      working_select <= slot_select;
      bank_dirty <= (start_q ? 32'd0 : slot_dirty) | (slot_mark ? lookup_slot_select : 32'd0);
      bank_pending <= slot_pending_lines | (start_q ? slot_dirty : 32'd0);
    end else begin
      bank_dirty <= (start_q ? 32'd0 : bank_dirty) | (working_mark ? lookup_slot_select : 32'd0);
      bank_pending <= bank_lines & ~pick_clear;
    end
  end

  // slot reports: the bank's lines are registered before they are counted
  logic [31:0] slot_exclude_mask;
  logic [31:0] slot_readable;
  logic [3:0]  slot_readable_bank;
  logic [15:0] bank_any;

  always_comb begin
    slot_exclude_mask = '0;
    if (exclude_valid && exclude_line[3:0] == slot_bank_q) begin
      slot_exclude_mask[exclude_line[8:4]] = 1'b1;
    end
    for (int b = 0; b < 16; b++) begin
      bank_any[b] = 1'b0;
      for (int k = 0; k < 32; k++) begin
        bank_any[b] = bank_any[b] | pending[k * 16 + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_readable <= slot_pending_lines & ~slot_exclude_mask;
    slot_readable_bank <= slot_bank_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      slot_done_bank <= 4'd0;
      slot_pending <= '0;
      dirty_any <= 1'b0;
      pending_any <= 1'b0;
    end else begin
      slot_done <= $countones(slot_readable) <= SLOT_LEAD;
      slot_done_bank <= slot_readable_bank;
      slot_pending <= bank_any;
      dirty_any <= |dirty;
      pending_any <= |pending || (start_q && |dirty);
    end
  end

  // the working bank registers follow the full vectors
  logic [31:0] check_dirty;
  logic [31:0] check_pending;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      check_dirty[k] = |(dirty[k * 16 +: 16] & working_select);
      check_pending[k] = |(pending[k * 16 +: 16] & working_select);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) bank_dirty == check_dirty && bank_pending == check_pending);

  // a return always follows a pick, so the count stays within 0 to 3
  assert property (@(posedge clk) disable iff (!rst_n) !(credits == 2'd3 && credit_return && !pick));

endmodule
