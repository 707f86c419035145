// RBF slice partition
module rbf_slice
  import rbf_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,

  // fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [25:0]  fill_addr,
  input  logic [255:0] fill_data,

  // flush control
  input  logic         ctx_start,
  output logic         flush_busy,
  output logic         bist_busy,
  input  logic [3:0]   slot_bank,
  output logic         slot_done,
  output logic [3:0]   slot_done_bank,
  output logic [15:0]  slot_pending,

  // flush beats
  output logic [2:0]   flush_req,
  output logic [3:0]   flush_head_mask,
  input  logic         flush_grant,
  input  logic [1:0]   flush_grant_channel,
  output logic         flush_valid,
  output logic         flush_record,
  output logic [31:0]  flush_addr,
  output logic [255:0] flush_data,
  output logic [31:0]  flush_strb,

  // register bus
  input  logic         rbus_req,
  input  logic         rbus_write,
  input  logic [7:0]   rbus_addr,
  input  logic [31:0]  rbus_wdata,
  output logic         rbus_ack,
  output logic [31:0]  rbus_rdata,

  // test
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [3:0]   test_scan_in,
  output logic [3:0]   test_scan_out
);

  // scan chains are stitched in the layout
  assign test_scan_out = 4'd0;

  // reset
  logic reset_n;

  rbf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(reset_n)
  );

  // walker
  logic        start_q;
  logic [31:0] lookup_slot_select;
  logic [15:0] lookup_bank_select;
  logic        lookup_dirty;
  logic        lookup_pending;
  logic        mark_valid;
  logic [8:0]  head_line;
  logic        head_pending;
  logic        fill_block;
  logic        exclude_valid;
  logic [8:0]  exclude_line;
  logic        credit_return;
  logic [4:0]  data_room;
  logic [3:0]  record_room;
  logic        request_valid;
  logic        request_cache;
  logic [7:0]  request_index;
  logic        request_last;
  logic        dirty_any;
  logic        pending_any;
  logic        bank_pickable;
  logic        bist_active;

  rbf_walker u_walker (
    .clk(clk),
    .rst_n(reset_n),
    .ctx_start(ctx_start),
    .slot_bank(slot_bank),
    .start_q(start_q),
    .slot_done(slot_done),
    .slot_done_bank(slot_done_bank),
    .slot_pending(slot_pending),
    .lookup_slot_select(lookup_slot_select),
    .lookup_bank_select(lookup_bank_select),
    .lookup_dirty(lookup_dirty),
    .lookup_pending(lookup_pending),
    .mark_valid(mark_valid),
    .head_line(head_line),
    .head_pending(head_pending),
    .fill_block(fill_block),
    .exclude_valid(exclude_valid),
    .exclude_line(exclude_line),
    .credit_return(credit_return),
    .data_room(data_room),
    .record_room(record_room),
    .bist_active(bist_active),
    .request_valid(request_valid),
    .request_cache(request_cache),
    .request_index(request_index),
    .request_last(request_last),
    .dirty_any(dirty_any),
    .pending_any(pending_any),
    .bank_pickable(bank_pickable)
  );

  // fill
  logic         write_valid;
  logic         write_cache;
  logic         write_half;
  logic [7:0]   write_index;
  logic [15:0]  write_tag;
  logic [255:0] write_data;
  logic         write_grant;
  logic         fill_busy;
  logic         half_open;
  logic         queue_empty;

  rbf_fill u_fill (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .start_q(start_q),
    .bist_busy(bist_busy),
    .lookup_slot_select(lookup_slot_select),
    .lookup_bank_select(lookup_bank_select),
    .lookup_dirty(lookup_dirty),
    .lookup_pending(lookup_pending),
    .mark_valid(mark_valid),
    .head_line(head_line),
    .head_pending(head_pending),
    .fill_block(fill_block),
    .exclude_valid(exclude_valid),
    .exclude_line(exclude_line),
    .write_valid(write_valid),
    .write_cache(write_cache),
    .write_half(write_half),
    .write_index(write_index),
    .write_tag(write_tag),
    .write_data(write_data),
    .write_grant(write_grant),
    .fill_busy(fill_busy),
    .half_open(half_open),
    .queue_empty(queue_empty)
  );

  // arrays
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_pattern;
  logic         tag_valid;
  logic         tag_cache;
  logic [7:0]   tag_index;
  logic         tag_grant;
  logic [1:0]   array_write_grant;
  logic [1:0]   array_tag_grant;
  logic [1:0][511:0] array_data;
  logic [1:0][31:0]  array_tag;
  logic [1:0][31:0]  array_tag_rdata;
  logic              bist_compare;
  logic              bist_expected;
  logic [1:0][4:0]   bist_mismatch;

  for (genvar c = 0; c < 2; c++) begin : g_array
    rbf_array u_array (
      .clk(clk),
      .rst_n(reset_n),
      .test_mode(test_mode),
      .bist_active(bist_active),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_pattern(bist_pattern),
      .bist_compare(bist_compare),
      .bist_expected(bist_expected),
      .bist_mismatch(bist_mismatch[c]),
      .read_valid(request_valid && request_cache == 1'(c)),
      .read_index(request_index),
      .write_valid(write_valid && write_cache == 1'(c)),
      .write_half(write_half),
      .write_index(write_index),
      .write_tag(write_tag),
      .write_data(write_data),
      .write_grant(array_write_grant[c]),
      .tag_valid(tag_valid && tag_cache == 1'(c)),
      .tag_index(tag_index),
      .tag_grant(array_tag_grant[c]),
      .tag_rdata(array_tag_rdata[c]),
      .capture_data(array_data[c]),
      .capture_tag(array_tag[c])
    );
  end

  assign write_grant = |array_write_grant;
  assign tag_grant = |array_tag_grant;

  // line buffers and lanes
  logic                   release_valid;
  logic                   release_entry;
  logic [LANES-1:0]       stream_valid;
  logic [LANES-1:0]       stream_entry;
  logic [LANES-1:0][3:0]  stream_position;
  logic [LANES-1:0][31:0] stream_word;
  logic [LANES-1:0][31:0] stream_base;
  logic [1:0][511:0]      entry_data;
  logic [1:0]             entry_cache;
  logic [1:0][15:0]       entry_tag;
  logic [1:0][7:0]        entry_index;
  logic [1:0]             entry_last;
  logic [1:0]             line_buffer_waiting;
  logic                   line_buffer_busy;

  rbf_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .request_valid(request_valid),
    .request_cache(request_cache),
    .request_index(request_index),
    .request_last(request_last),
    .color_data(array_data[0]),
    .color_tag(array_tag[0][15:0]),
    .depth_data(array_data[1]),
    .depth_tag(array_tag[1][15:0]),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .credit_return(credit_return),
    .lane_valid(stream_valid),
    .lane_entry(stream_entry),
    .lane_position(stream_position),
    .lane_word(stream_word),
    .lane_base(stream_base),
    .entry_data(entry_data),
    .entry_cache(entry_cache),
    .entry_tag(entry_tag),
    .entry_index(entry_index),
    .entry_last(entry_last),
    .waiting(line_buffer_waiting),
    .busy(line_buffer_busy)
  );

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_entry;
  logic [LANES-1:0][3:0]  lane_position;
  logic [LANES-1:0][31:0] lane_delta;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    rbf_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .in_valid(stream_valid[j]),
      .in_entry(stream_entry[j]),
      .in_position(stream_position[j]),
      .in_word(stream_word[j]),
      .in_base(stream_base[j]),
      .out_valid(lane_valid[j]),
      .out_entry(lane_entry[j]),
      .out_position(lane_position[j]),
      .out_delta(lane_delta[j])
    );
  end

  // packer
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic         beat_cache;
  logic [15:0]  beat_tag;
  logic [7:0]   beat_index;
  logic         beat_half;
  logic         line_valid;
  logic         line_cache;
  logic [15:0]  line_tag;
  logic [7:0]   line_index;
  logic [2:0]   line_format;
  logic         line_raw;
  logic         line_last;
  logic         format_valid;
  logic         format_packed;
  logic         packer_busy;

  rbf_packer u_packer (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .lane_valid(lane_valid),
    .lane_entry(lane_entry),
    .lane_position(lane_position),
    .lane_delta(lane_delta),
    .entry_data(entry_data),
    .entry_cache(entry_cache),
    .entry_tag(entry_tag),
    .entry_index(entry_index),
    .entry_last(entry_last),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .format_valid(format_valid),
    .format_packed(format_packed),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_cache(beat_cache),
    .beat_tag(beat_tag),
    .beat_index(beat_index),
    .beat_half(beat_half),
    .line_valid(line_valid),
    .line_cache(line_cache),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_format(line_format),
    .line_raw(line_raw),
    .line_last(line_last),
    .busy(packer_busy)
  );

  // metadata records
  localparam int RECORD_DEPTH = 8;

  logic [1:0]      record_count;
  logic [3:0]      record_waiting;
  logic [2:0][1:0] record_channels;
  logic            record_pop;
  logic [255:0]    record_data;
  logic            record_cache;
  logic [15:0]     record_tag;
  logic [2:0]      record_bank_high;
  logic            meta_busy;

  rbf_meta #(
    .QUEUE_DEPTH(RECORD_DEPTH)
  ) u_meta (
    .clk(clk),
    .rst_n(reset_n),
    .line_valid(line_valid),
    .line_cache(line_cache),
    .line_tag(line_tag),
    .line_index(line_index),
    .line_format(line_format),
    .line_raw(line_raw),
    .line_last(line_last),
    .record_count(record_count),
    .record_waiting(record_waiting),
    .record_channels(record_channels),
    .record_pop(record_pop),
    .record_data(record_data),
    .record_cache(record_cache),
    .record_tag(record_tag),
    .record_bank_high(record_bank_high),
    .busy(meta_busy)
  );

  // egress
  rbf_egress #(
    .RECORD_DEPTH(RECORD_DEPTH)
  ) u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .data_room(data_room),
    .record_room(record_room),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_channel(request_index[1:0]),
    .request_wait(line_buffer_waiting),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .beat_cache(beat_cache),
    .beat_tag(beat_tag),
    .beat_index(beat_index),
    .beat_half(beat_half),
    .format_valid(format_valid),
    .format_packed(format_packed),
    .line_valid(line_valid),
    .line_raw(line_raw),
    .line_last(line_last),
    .record_count(record_count),
    .record_waiting(record_waiting),
    .record_channels(record_channels),
    .record_pop(record_pop),
    .record_data(record_data),
    .record_cache(record_cache),
    .record_tag(record_tag),
    .record_bank_high(record_bank_high),
    .start_q(start_q),
    .pending_any(pending_any),
    .line_buffer_busy(line_buffer_busy),
    .packer_busy(packer_busy),
    .meta_busy(meta_busy),
    .flush_req(flush_req),
    .flush_head_mask(flush_head_mask),
    .flush_grant(flush_grant),
    .flush_grant_channel(flush_grant_channel),
    .flush_valid(flush_valid),
    .flush_record(flush_record),
    .flush_addr(flush_addr),
    .flush_data(flush_data),
    .flush_strb(flush_strb),
    .flush_busy(flush_busy)
  );

  // memory BIST
  logic       bist_start;
  logic       bist_done;
  logic       bist_pass;
  logic       bist_refused;
  logic [3:0] bist_fail_macro;
  logic [7:0] bist_fail_address;

  rbf_mbist u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start),
    .start_q(start_q),
    .dirty_any(dirty_any),
    .pending_any(pending_any),
    .half_open(half_open),
    .fill_busy(fill_busy),
    .flush_busy(flush_busy),
    .active(bist_active),
    .enable(bist_enable),
    .write(bist_write),
    .address(bist_address),
    .pattern(bist_pattern),
    .compare(bist_compare),
    .expected(bist_expected),
    .color_mismatch(bist_mismatch[0]),
    .depth_mismatch(bist_mismatch[1]),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .refused(bist_refused),
    .fail_macro(bist_fail_macro),
    .fail_address(bist_fail_address)
  );

  // registers
  rbf_slice_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .rbus_req(rbus_req),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rbus_ack(rbus_ack),
    .rbus_rdata(rbus_rdata),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_address(bist_fail_address),
    .tag_valid(tag_valid),
    .tag_cache(tag_cache),
    .tag_index(tag_index),
    .tag_grant(tag_grant),
    .color_tag(array_tag_rdata[0]),
    .depth_tag(array_tag_rdata[1]),
    .dirty_any(dirty_any),
    .pending_any(pending_any),
    .flush_busy(flush_busy),
    .fill_busy(fill_busy)
  );

  // Four-edge rule: with the start register high at edge -2, a readable line
  // in the slot-0 bank and an empty fill queue, the request register is loaded
  // at edge -1 and the read issues at edge 0.
  logic first_read_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_read_due <= 1'b0;
    end else begin
      first_read_due <= start_q && bank_pickable && queue_empty && !flush_busy;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) !first_read_due || request_valid);

  // the walker's read always wins its array
  assert property (@(posedge clk) disable iff (!reset_n) !request_valid || !bist_active);

endmodule
