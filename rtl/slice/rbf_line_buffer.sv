// Read capture state, the two line buffer entries and the word stream to the lanes
//
// The capture register of the cache read (in rbf_array) takes the line one
// edge after its read. From there the line moves into the next free entry, and
// it waits in the capture register while both entries are busy. The lanes
// see one continuous stream of words, LANES a cycle, and a cycle may carry the
// tail of one line and the head of the next. An entry stays busy until the
// packer has copied it, but its credit returns one cycle before the stream
// passes its last word: the read that the credit admits is captured four edges
// later, one edge after the copy has let the line in the capture register move
// into the entry.
module rbf_line_buffer
  import rbf_pkg::LANES;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // read request, issued on the next edge
  input  logic                    request_valid,
  input  logic                    request_cache,
  input  logic [7:0]              request_index,
  input  logic                    request_last,

  // capture registers of the two caches
  input  logic [511:0]            color_data,
  input  logic [15:0]             color_tag,
  input  logic [511:0]            depth_data,
  input  logic [15:0]             depth_tag,

  // packer copy
  input  logic                    release_valid,
  input  logic                    release_entry,
  output logic                    credit_return,

  // lanes
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0]        lane_entry,
  output logic [LANES-1:0][3:0]   lane_position,
  output logic [LANES-1:0][31:0]  lane_word,
  output logic [LANES-1:0][31:0]  lane_base,

  // entries
  output logic [1:0][511:0]       entry_data,
  output logic [1:0]              entry_cache,
  output logic [1:0][15:0]        entry_tag,
  output logic [1:0][7:0]         entry_index,
  output logic [1:0]              entry_last,

  // reads not yet in an entry, ahead of a read issued now
  output logic [1:0]              waiting,

  output logic                    busy
);

  // with 16 / LANES whole cycles a line the stream never straddles two lines
  localparam bit DIVIDES = (16 % LANES) == 0;

  // read in flight
  logic       issued_valid;
  logic       issued_cache;
  logic [7:0] issued_index;
  logic       issued_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      issued_cache <= request_cache;
      issued_index <= request_index;
      issued_last <= request_last;
    end
  end

  // capture register
  logic         capture_valid;
  logic         capture_cache;
  logic [7:0]   capture_index;
  logic         capture_last;
  logic [15:0]  capture_tag;
  logic [511:0] capture_data;
  logic         capture_move;
  logic         write_pointer;
  logic [1:0]   entry_full;
  logic [1:0]   entry_consumed;
  logic         entry_free;

  always_ff @(posedge clk) begin
    if (issued_valid) begin
      capture_cache <= issued_cache;
      capture_index <= issued_index;
      capture_last <= issued_last;
    end
  end

  assign capture_data = capture_cache ? depth_data : color_data;
  assign capture_tag = capture_cache ? depth_tag : color_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (issued_valid) begin
      capture_valid <= 1'b1;
    end else if (capture_move) begin
      capture_valid <= 1'b0;
    end
  end

  // entries are filled and copied in order; a copy frees an entry for the same edge
  assign entry_free = !entry_full[write_pointer] || (release_valid && release_entry == write_pointer);
  assign capture_move = capture_valid && entry_free;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic         entry_load;
    logic [511:0] data;

    assign entry_load = capture_move && write_pointer == 1'(e);

    rbf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= capture_data;
    end

    assign entry_data[e] = data;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_cache[e] <= capture_cache;
        entry_tag[e] <= capture_tag;
        entry_index[e] <= capture_index;
        entry_last[e] <= capture_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (capture_move) begin
      write_pointer <= !write_pointer;
    end
  end

  // word stream
  logic       stream_pointer;
  logic [3:0] stream_position;
  logic [3:0] stream_start;
  logic [4:0] remaining;
  logic       current_ready;
  logic       next_ready;
  logic       line_end;

  assign stream_start = DIVIDES ? (stream_position & ~4'(LANES - 1)) : stream_position;
  assign remaining = 5'd16 - {1'b0, stream_start};
  assign current_ready = entry_full[stream_pointer] && !entry_consumed[stream_pointer];
  assign next_ready = entry_full[!stream_pointer] && !entry_consumed[!stream_pointer];
  assign line_end = current_ready && remaining <= 5'(LANES);
  // one cycle before line_end; a line has exactly one such cycle
  assign credit_return = current_ready && remaining > 5'(LANES) && remaining <= 5'(2 * LANES);

  // next stream and entry state
  logic       pointer_next;
  logic [3:0] position_next;
  logic [1:0] full_next;
  logic [1:0] consumed_next;

  always_comb begin
    pointer_next = stream_pointer;
    position_next = stream_position;
    if (current_ready) begin
      if (!line_end) begin
        position_next = stream_start + 4'(LANES);
      end else begin
        pointer_next = !stream_pointer;
        position_next = next_ready ? 4'(5'(LANES) - remaining) : 4'd0;
      end
    end
    full_next = entry_full;
    consumed_next = entry_consumed;
    for (int e = 0; e < 2; e++) begin
      if (capture_move && write_pointer == 1'(e)) begin
        full_next[e] = 1'b1;
        consumed_next[e] = 1'b0;
      end else if (release_valid && release_entry == 1'(e)) begin
        full_next[e] = 1'b0;
        consumed_next[e] = 1'b0;
      end else if (line_end && stream_pointer == 1'(e)) begin
        consumed_next[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_pointer <= 1'b0;
      stream_position <= 4'd0;
      entry_full <= 2'b00;
      entry_consumed <= 2'b00;
    end else begin
      stream_pointer <= pointer_next;
      stream_position <= position_next;
      entry_full <= full_next;
      entry_consumed <= consumed_next;
    end
  end

  // Each lane has its own copy of the stream selection, computed a cycle
  // ahead, so that no single register drives all word multiplexers. The
  // copies are equal at eight lanes and must be kept apart in synthesis.
  logic [3:0] start_next;
  logic [4:0] remaining_next;
  logic       current_next;
  logic       following_next;

  assign start_next = DIVIDES ? (position_next & ~4'(LANES - 1)) : position_next;
  assign remaining_next = 5'd16 - {1'b0, start_next};
  assign current_next = full_next[pointer_next] && !consumed_next[pointer_next];
  assign following_next = full_next[!pointer_next] && !consumed_next[!pointer_next];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       in_current;
    logic       select_valid;
    logic       select_entry;
    logic [3:0] select_position;
    logic [3:0] position;

    assign in_current = DIVIDES ? 1'b1 : 5'(j) < remaining_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= current_next && (in_current || following_next);
      end
    end

    always_ff @(posedge clk) begin
      select_entry <= in_current ? pointer_next : !pointer_next;
      select_position <= in_current ? start_next + 4'(j) : 4'(5'(j) - remaining_next);
    end

    assign position = DIVIDES ? ((select_position & ~4'(LANES - 1)) | 4'(j)) : select_position;

    assign lane_valid[j] = select_valid;
    assign lane_entry[j] = select_entry;
    assign lane_position[j] = position;
    assign lane_word[j] = entry_data[select_entry][{position, 5'd0} +: 32];
    assign lane_base[j] = entry_data[select_entry][31:0];
  end

  assign waiting = {1'b0, issued_valid} + {1'b0, capture_valid};

  assign busy = issued_valid || capture_valid || |entry_full;

  // credits keep the capture register free for every read
  assert property (@(posedge clk) disable iff (!rst_n) !issued_valid || !capture_valid || capture_move);
  assert property (@(posedge clk) disable iff (!rst_n) !release_valid || (entry_full[release_entry] && entry_consumed[release_entry]));

endmodule
