// Egress FIFO, beat requests and grants
//
// Data beats and record beats share one FIFO with two write ports. The walker
// reserves room for a line's worst case before its read issues, and the room
// comes back as beats leave, once the line's format is known (a packed line
// needs one data entry of its two) and once its record count is known. A grant
// is used three edges after it arrives, and only for the FIFO head's channel;
// any other grant is left unused and the top returns it. The pop is decided
// one edge ahead, so the room counts a leaving beat one cycle early; no write
// that this room admits can land before that beat has left.
module rbf_egress
  import rbf_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // reservation, one edge after the pick
  output logic [4:0]   room,

  // read request, issued on the next edge
  input  logic         request_valid,
  input  logic         request_last,
  input  logic [1:0]   request_channel,
  input  logic [1:0]   request_wait,

  // data beats
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  input  logic         beat_cache,
  input  logic [15:0]  beat_tag,
  input  logic [7:0]   beat_index,
  input  logic         beat_half,

  // line format, one edge before the line completes
  input  logic         format_valid,
  input  logic         format_packed,

  // completed line
  input  logic         line_valid,
  input  logic         line_raw,
  input  logic         line_last,
  input  logic [1:0]   record_count,

  // record beats
  input  logic         record_valid,
  input  logic [255:0] record_data,
  input  logic         record_cache,
  input  logic [15:0]  record_tag,
  input  logic [2:0]   record_bank_high,
  input  logic [1:0]   record_channel,

  // busy sources
  input  logic         start_q,
  input  logic         pending_any,
  input  logic         line_buffer_busy,
  input  logic         packer_busy,
  input  logic         meta_busy,

  // flush port
  output logic [2:0]   flush_req,
  output logic [1:0]   flush_head_channel,
  input  logic         flush_grant,
  input  logic [1:0]   flush_grant_channel,
  output logic         flush_valid,
  output logic         flush_record,
  output logic [31:0]  flush_addr,
  output logic [255:0] flush_data,
  output logic [31:0]  flush_strb,
  output logic         flush_busy
);

  localparam int DEPTH = 16;
  localparam int FLIGHT_DEPTH = 8;

  // below eight lanes the first beat is later, so its request is delayed to match
  localparam int REQUEST_DELAY = (16 / LANES > 2) ? 16 / LANES - 2 : 0;

  // first-beat request
  logic [1:0] issue_count;
  logic       delay_busy;

  if (REQUEST_DELAY == 0 && 16 % LANES == 0) begin : g_aligned
    // A read that queues behind reads not yet in a line buffer entry reaches
    // the packer one cycle later for each, and so does its request; an
    // earlier grant would find no beat and be returned.
    logic       late_one;
    logic [1:0] late_two;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_one <= 1'b0;
        late_two <= 2'd0;
      end else begin
        late_one <= request_valid && request_wait == 2'd1;
        late_two <= {late_two[0], request_valid && request_wait == 2'd2};
      end
    end

    assign issue_count = {1'b0, request_valid && request_wait == 2'd0} + {1'b0, late_one} + {1'b0, late_two[1]};
    assign delay_busy = late_one || |late_two;
  end else if (REQUEST_DELAY == 0) begin : g_no_delay
    assign issue_count = {1'b0, request_valid};
    assign delay_busy = 1'b0;
  end else begin : g_delay
    logic [REQUEST_DELAY-1:0] delay;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay <= '0;
      end else begin
        delay <= REQUEST_DELAY'({delay, request_valid});
      end
    end

    assign issue_count = {1'b0, delay[REQUEST_DELAY-1]};
    assign delay_busy = |delay;
  end

  // write slots; a record beat was closed by a line whose first beat is already
  // in the FIFO, so it takes slot 0, ahead of a data beat of the same cycle
  logic         slot0_valid;
  logic         slot1_valid;
  logic [1:0]   slot0_channel;
  logic [255:0] slot0_data;
  logic [25:0]  slot0_address;
  logic [25:0]  record_address;

  assign record_address = {6'd0, record_cache, record_tag, record_bank_high};
  assign slot0_valid = beat_valid || record_valid;
  assign slot1_valid = beat_valid && record_valid;
  assign slot0_channel = record_valid ? record_channel : beat_index[1:0];
  assign slot0_data = record_valid ? record_data : beat_data;
  assign slot0_address = record_valid ? record_address : {beat_cache, beat_tag, beat_index, beat_half};

  // FIFO
  logic [DEPTH-1:0][255:0] fifo_data;
  logic [DEPTH-1:0][25:0]  fifo_address;
  logic [DEPTH-1:0]        fifo_record;
  logic [DEPTH-1:0][1:0]   fifo_channel;
  logic [DEPTH-1:0][1:0]   channel_next;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [4:0]              count;
  logic [4:0]              count_next;
  logic [1:0]              write_count;
  logic                    pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write0;
    logic write1;
    logic entry_clk;

    assign write0 = slot0_valid && write_pointer == 4'(i);
    assign write1 = slot1_valid && write_pointer + 4'd1 == 4'(i);

    rbf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write0 || write1),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;
    logic [25:0]  address;
    logic         record;
    logic [1:0]   channel;

    always_ff @(posedge entry_clk) begin
      if (write1) begin
        data <= beat_data;
        address <= {beat_cache, beat_tag, beat_index, beat_half};
        record <= 1'b0;
        channel <= beat_index[1:0];
      end else begin
        data <= slot0_data;
        address <= slot0_address;
        record <= record_valid;
        channel <= slot0_channel;
      end
    end

    assign fifo_data[i] = data;
    assign fifo_address[i] = address;
    assign fifo_record[i] = record;
    assign fifo_channel[i] = channel;

    always_comb begin
      if (write1) begin
        channel_next[i] = beat_index[1:0];
      end else if (write0) begin
        channel_next[i] = slot0_channel;
      end else begin
        channel_next[i] = fifo_channel[i];
      end
    end
  end

  assign write_count = {1'b0, slot0_valid} + {1'b0, slot1_valid};
  assign count_next = count + {3'd0, write_count} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_count};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count_next;
    end
  end

  // grants: input register, delay register, then the pop register, which
  // looks at the head as it will be after this edge
  logic [1:0]      grant_valid;
  logic [1:0][1:0] grant_channel;
  logic            pop_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 2'd0;
    end else begin
      grant_valid <= {grant_valid[0], flush_grant};
    end
  end

  always_ff @(posedge clk) begin
    grant_channel <= {grant_channel[0], flush_grant_channel};
  end

  assign pop_next = grant_valid[1] && count_next != 5'd0 && channel_next[read_pointer + {3'd0, pop}] == grant_channel[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_next;
    end
  end

  // output register
  logic output_clk;

  rbf_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  // a record byte has its top bit set exactly when it is written, so record
  // strobes are not stored; data beats have every strobe set
  logic [255:0] head_data;
  logic [31:0]  head_strb;

  assign head_data = fifo_data[read_pointer];

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      head_strb[b] = !fifo_record[read_pointer] || head_data[8 * b + 7];
    end
  end

  always_ff @(posedge output_clk) begin
    flush_record <= fifo_record[read_pointer];
    flush_addr <= {1'b0, fifo_address[read_pointer], 5'd0};
    flush_data <= head_data;
    flush_strb <= head_strb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= pop;
    end
  end

  // room = free entries, counting the pop of the next edge, minus reservations
  logic [4:0] reserve_amount;
  logic [4:0] release_amount;

  always_comb begin
    reserve_amount = 5'd0;
    if (request_valid) begin
      reserve_amount = request_last ? 5'd5 : 5'd3;
    end
    release_amount = 5'd0;
    if (format_valid && format_packed) begin
      release_amount = 5'd1;
    end
    if (line_valid) begin
      release_amount = release_amount + (line_last ? 5'd3 : 5'd1) - {3'd0, record_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 5'(DEPTH);
    end else begin
      room <= room - reserve_amount + release_amount + {4'd0, pop_next};
    end
  end

  // beat requests
  logic [5:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req <= 3'd0;
      outstanding <= 6'd0;
    end else begin
      flush_req <= {1'b0, issue_count} + {2'd0, line_valid && line_raw} + {1'b0, record_count};
      outstanding <= outstanding + {3'd0, flush_req} - {5'd0, pop};
    end
  end

  // channels of lines between read issue and their first beat
  logic [FLIGHT_DEPTH-1:0][1:0] flight_channel;
  logic [FLIGHT_DEPTH-1:0][1:0] flight_next;
  logic [2:0]                   flight_head;
  logic [2:0]                   flight_tail;
  logic [3:0]                   flight_count;
  logic [3:0]                   flight_count_next;
  logic                         flight_pop;

  assign flight_pop = beat_valid && beat_first;
  assign flight_count_next = flight_count + {3'd0, request_valid} - {3'd0, flight_pop};

  always_comb begin
    flight_next = flight_channel;
    if (request_valid) begin
      flight_next[flight_tail] = request_channel;
    end
  end

  always_ff @(posedge clk) begin
    flight_channel <= flight_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head <= 3'd0;
      flight_tail <= 3'd0;
      flight_count <= 4'd0;
    end else begin
      flight_head <= flight_head + {2'd0, flight_pop};
      flight_tail <= flight_tail + {2'd0, request_valid};
      flight_count <= flight_count_next;
    end
  end

  // Head channel as it will be after this edge, passing over the beats that
  // the two grants already received will take, so that the top starts on
  // the next channel while those grants are still on their way to the pop.
  // Only beats already in the FIFO are looked at, which keeps this off the
  // late write and pop decisions; past them the oldest line in flight is
  // named.
  logic [3:0] after_pointer;
  logic [4:0] after_count;
  logic [1:0] after_channel0;
  logic [1:0] after_channel1;
  logic [1:0] after_channel2;
  logic       first_covered;
  logic       second_covered;
  logic [1:0] covered;
  logic [1:0] uncovered_channel;

  assign after_pointer = read_pointer + {3'd0, pop};
  assign after_count = count - {4'd0, pop};
  assign after_channel0 = fifo_channel[after_pointer];
  assign after_channel1 = fifo_channel[after_pointer + 4'd1];
  assign after_channel2 = fifo_channel[after_pointer + 4'd2];

  assign first_covered = grant_valid[1] && after_count != 5'd0 && after_channel0 == grant_channel[1];
  assign second_covered = grant_valid[0] && (first_covered ? (after_count >= 5'd2 && after_channel1 == grant_channel[0]) : (after_count != 5'd0 && after_channel0 == grant_channel[0]));
  assign covered = {1'b0, first_covered} + {1'b0, second_covered};

  always_comb begin
    case (covered)
      2'd0: uncovered_channel = after_channel0;
      2'd1: uncovered_channel = after_channel1;
      default: uncovered_channel = after_channel2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_head_channel <= 2'd0;
    end else if (after_count > {3'd0, covered}) begin
      flush_head_channel <= uncovered_channel;
    end else if (flight_count != 4'd0) begin
      flush_head_channel <= flight_channel[flight_head];
    end else if (count_next != 5'd0) begin
      flush_head_channel <= channel_next[read_pointer + {3'd0, pop}];
    end else if (flight_count_next != 4'd0) begin
      flush_head_channel <= flight_next[flight_head + {2'd0, flight_pop}];
    end
  end

  // busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= start_q || pending_any || request_valid || delay_busy || line_buffer_busy || packer_busy || meta_busy || count != 5'd0 || outstanding != 6'd0 || flight_count != 4'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) count_next <= 5'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) flight_count_next <= 4'(FLIGHT_DEPTH));

endmodule
