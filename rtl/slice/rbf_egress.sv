// Egress FIFO, beat requests and grants
//
// Data beats wait in the FIFO and record beats in the record queue of
// rbf_meta, so a record that waits for its own channel holds up no data. The
// walker reserves room in both for a line's worst case before its read issues,
// and the room comes back as beats leave, once the line's format is known (a
// packed line needs one data entry of its two) and once its record count is
// known. A grant is used three edges after it arrives, for the FIFO head if
// that is for the granted channel, else for the record queue head if that is;
// any other grant is left unused and the top returns it. The pops are decided
// one edge ahead, so the rooms count a leaving beat one cycle early; no write
// that this room admits can land before that beat has left.
module rbf_egress
  import rbf_pkg::LANES;
#(
  parameter int RECORD_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // reservations, one edge after the pick
  output logic [4:0]   data_room,
  output logic [3:0]   record_room,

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

  // record queue, as it will be after this edge's pop
  input  logic [3:0]      record_waiting,
  input  logic [2:0][1:0] record_channels,
  output logic            record_pop,
  input  logic [255:0]    record_data,
  input  logic            record_cache,
  input  logic [15:0]     record_tag,
  input  logic [2:0]      record_bank_high,

  // busy sources
  input  logic         start_q,
  input  logic         pending_any,
  input  logic         line_buffer_busy,
  input  logic         packer_busy,
  input  logic         meta_busy,

  // flush port
  output logic [2:0]   flush_req,
  output logic [3:0]   flush_head_mask,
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

  // First-beat requests. A read reaches the FIFO four edges plus its own
  // stream time after it issues when it finds the lanes free, and a read that
  // queues behind another not yet in a line buffer entry finds about three
  // lines' worth of stream ahead of it (one cycle more behind two). The grant
  // of a request is used six edges later, so each request is held back by the
  // difference, rounded up: a grant that comes a cycle late costs that beat a
  // cycle, while one that comes early is returned and costs a round trip. At
  // eight lanes the holds are 0, 1 and 2 cycles.
  localparam int LINE_CYCLES = (16 + LANES - 1) / LANES;
  localparam int QUEUED_CYCLES = (48 + LANES - 1) / LANES;
  localparam int HOLD_ALONE = LINE_CYCLES - 2;
  localparam int HOLD_QUEUED = QUEUED_CYCLES - 5;

  logic [2:0] issued;
  logic [2:0] due;
  logic [2:0] holding;
  logic [1:0] issue_count;
  logic       delay_busy;

  for (genvar k = 0; k < 3; k++) begin : g_hold
    localparam int HOLD = (k == 0) ? HOLD_ALONE : HOLD_QUEUED + k - 1;

    assign issued[k] = request_valid && request_wait == 2'(k);

    if (HOLD == 0) begin : g_now
      assign due[k] = issued[k];
      assign holding[k] = 1'b0;
    end else begin : g_later
      logic [HOLD-1:0] held;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held <= '0;
        end else begin
          held <= HOLD'({held, issued[k]});
        end
      end

      assign due[k] = held[HOLD-1];
      assign holding[k] = |held;
    end
  end

  assign issue_count = {1'b0, due[0]} + {1'b0, due[1]} + {1'b0, due[2]};
  assign delay_busy = |holding;

  // FIFO
  logic [DEPTH-1:0][255:0] fifo_data;
  logic [DEPTH-1:0][25:0]  fifo_address;
  logic [DEPTH-1:0][1:0]   fifo_channel;
  logic [DEPTH-1:0][1:0]   channel_next;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [4:0]              count;
  logic [4:0]              count_next;
  logic                    pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = beat_valid && write_pointer == 4'(i);

    rbf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;
    logic [25:0]  address;
    logic [1:0]   channel;

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      address <= {beat_cache, beat_tag, beat_index, beat_half};
      channel <= beat_index[1:0];
    end

    assign fifo_data[i] = data;
    assign fifo_address[i] = address;
    assign fifo_channel[i] = channel;
    assign channel_next[i] = write ? beat_index[1:0] : channel;
  end

  assign count_next = count + {4'd0, beat_valid} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, beat_valid};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count_next;
    end
  end

  // grants: input register, delay register, then the pop registers, which
  // look at the heads as they will be after this edge. A record written on
  // this edge is left for a later grant, which keeps the record path short.
  logic [1:0]      grant_valid;
  logic [1:0][1:0] grant_channel;
  logic            pop_next;
  logic            record_pop_next;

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
  assign record_pop_next = grant_valid[1] && !pop_next && record_waiting != 4'd0 && record_channels[0] == grant_channel[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
      record_pop <= 1'b0;
    end else begin
      pop <= pop_next;
      record_pop <= record_pop_next;
    end
  end

  // output register
  logic output_clk;

  rbf_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop || record_pop),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  // a record byte has its top bit set exactly when it is written, so record
  // strobes are not stored; data beats have every strobe set
  logic [31:0] record_strb;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      record_strb[b] = record_data[8 * b + 7];
    end
  end

  always_ff @(posedge output_clk) begin
    flush_record <= record_pop;
    if (record_pop) begin
      flush_addr <= {7'd0, record_cache, record_tag, record_bank_high, 5'd0};
      flush_data <= record_data;
      flush_strb <= record_strb;
    end else begin
      flush_addr <= {1'b0, fifo_address[read_pointer], 5'd0};
      flush_data <= fifo_data[read_pointer];
      flush_strb <= '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= pop || record_pop;
    end
  end

  // rooms = free entries, counting the pops of the next edge, minus reservations
  logic [4:0] data_reserve;
  logic [4:0] data_release;
  logic [3:0] record_reserve;
  logic [3:0] record_release;

  always_comb begin
    data_reserve = request_valid ? 5'd2 : 5'd0;
    data_release = (format_valid && format_packed) ? 5'd1 : 5'd0;
    record_reserve = 4'd0;
    if (request_valid) begin
      record_reserve = request_last ? 4'd3 : 4'd1;
    end
    record_release = 4'd0;
    if (line_valid) begin
      record_release = (line_last ? 4'd3 : 4'd1) - {2'd0, record_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_room <= 5'(DEPTH);
      record_room <= 4'(RECORD_DEPTH);
    end else begin
      data_room <= data_room - data_reserve + data_release + {4'd0, pop_next};
      record_room <= record_room - record_reserve + record_release + {3'd0, record_pop_next};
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
      outstanding <= outstanding + {3'd0, flush_req} - {5'd0, pop} - {5'd0, record_pop};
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

  // Head channels as they will be after this edge, passing over the beats
  // that the two grants already received will take, so that the top starts
  // on the next channel while those grants are still on their way to the pop.
  // Only beats already queued are looked at, which keeps this off the late
  // write and pop decisions; past them the oldest line in flight is named.
  logic [3:0] after_pointer;
  logic [4:0] after_count;
  logic [2:0][1:0] data_channels;
  logic       data_first;
  logic       record_first;
  logic       data_second;
  logic       record_second;
  logic [1:0] data_covered;
  logic [1:0] record_covered;

  assign after_pointer = read_pointer + {3'd0, pop};
  assign after_count = count - {4'd0, pop};

  for (genvar k = 0; k < 3; k++) begin : g_after
    assign data_channels[k] = fifo_channel[after_pointer + 4'(k)];
  end

  // each grant takes the data head if it can, else the record head
  assign data_first = grant_valid[1] && after_count != 5'd0 && data_channels[0] == grant_channel[1];
  assign record_first = grant_valid[1] && !data_first && record_waiting != 4'd0 && record_channels[0] == grant_channel[1];
  assign data_second = grant_valid[0] && (data_first ? (after_count >= 5'd2 && data_channels[1] == grant_channel[0]) : (after_count != 5'd0 && data_channels[0] == grant_channel[0]));
  assign record_second = grant_valid[0] && !data_second && (record_first ? (record_waiting >= 4'd2 && record_channels[1] == grant_channel[0]) : (record_waiting != 4'd0 && record_channels[0] == grant_channel[0]));
  assign data_covered = {1'b0, data_first} + {1'b0, data_second};
  assign record_covered = {1'b0, record_first} + {1'b0, record_second};

  logic       data_named;
  logic [1:0] data_channel;
  logic       record_named;

  always_comb begin
    data_named = 1'b1;
    if (after_count > {3'd0, data_covered}) begin
      data_channel = data_channels[data_covered];
    end else if (flight_count != 4'd0) begin
      data_channel = flight_channel[flight_head];
    end else if (count_next != 5'd0) begin
      data_channel = channel_next[read_pointer + {3'd0, pop}];
    end else if (flight_count_next != 4'd0) begin
      data_channel = flight_next[flight_head + {2'd0, flight_pop}];
    end else begin
      data_named = 1'b0;
      data_channel = data_channels[0];
    end
  end

  assign record_named = record_waiting > {2'd0, record_covered};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_head_mask <= 4'd0;
    end else begin
      flush_head_mask <= (data_named ? 4'd1 << data_channel : 4'd0)
                       | (record_named ? 4'd1 << record_channels[record_covered] : 4'd0);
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
  assert property (@(posedge clk) disable iff (!rst_n) !pop_next || !record_pop_next);
  assert property (@(posedge clk) disable iff (!rst_n) flight_count_next <= 4'(FLIGHT_DEPTH));

endmodule
