`timescale 1ns/1ps
// Self-checking testbench of the RBF cluster
module rbf_cluster_tb;
  import rbf_tb_pkg::*;

  localparam int CSR_LIMIT = 400;
  localparam int SETTLE = 24;
  localparam realtime REG_HALF_PERIOD = 2.5;

  // Clocks and resets

  real period_ns = 0.74074;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd picosecond offset keeps reg_clk edges away from clk edges.
  initial begin
    #1.713;
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  realtime reg_clk_edge_time = 0.0;

  always @(reg_clk) reg_clk_edge_time = $realtime;

  // Design ports

  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [36:0] test_scan_in = '0;
  wire [36:0] test_scan_out;

  logic [7:0] fill_valid = '0;
  wire [7:0] fill_ready;
  logic [7:0][25:0] fill_addr = '0;
  logic [7:0][255:0] fill_data = '0;

  logic ctx_valid = 1'b0;
  wire ctx_ready;
  logic [7:0] ctx_id = '0;
  wire ctx_done;

  wire [3:0] wch_valid;
  wire [3:0][31:0] wch_addr;
  wire [3:0][255:0] wch_data;
  wire [3:0][31:0] wch_strb;
  logic [3:0] wch_credit = '0;

  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;

  rbf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .fill0_valid(fill_valid[0]),
    .fill0_ready(fill_ready[0]),
    .fill0_addr(fill_addr[0]),
    .fill0_data(fill_data[0]),
    .fill1_valid(fill_valid[1]),
    .fill1_ready(fill_ready[1]),
    .fill1_addr(fill_addr[1]),
    .fill1_data(fill_data[1]),
    .fill2_valid(fill_valid[2]),
    .fill2_ready(fill_ready[2]),
    .fill2_addr(fill_addr[2]),
    .fill2_data(fill_data[2]),
    .fill3_valid(fill_valid[3]),
    .fill3_ready(fill_ready[3]),
    .fill3_addr(fill_addr[3]),
    .fill3_data(fill_data[3]),
    .fill4_valid(fill_valid[4]),
    .fill4_ready(fill_ready[4]),
    .fill4_addr(fill_addr[4]),
    .fill4_data(fill_data[4]),
    .fill5_valid(fill_valid[5]),
    .fill5_ready(fill_ready[5]),
    .fill5_addr(fill_addr[5]),
    .fill5_data(fill_data[5]),
    .fill6_valid(fill_valid[6]),
    .fill6_ready(fill_ready[6]),
    .fill6_addr(fill_addr[6]),
    .fill6_data(fill_data[6]),
    .fill7_valid(fill_valid[7]),
    .fill7_ready(fill_ready[7]),
    .fill7_addr(fill_addr[7]),
    .fill7_data(fill_data[7]),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_id(ctx_id),
    .ctx_done(ctx_done),
    .wch0_valid(wch_valid[0]),
    .wch0_addr(wch_addr[0]),
    .wch0_data(wch_data[0]),
    .wch0_strb(wch_strb[0]),
    .wch0_credit(wch_credit[0]),
    .wch1_valid(wch_valid[1]),
    .wch1_addr(wch_addr[1]),
    .wch1_data(wch_data[1]),
    .wch1_strb(wch_strb[1]),
    .wch1_credit(wch_credit[1]),
    .wch2_valid(wch_valid[2]),
    .wch2_addr(wch_addr[2]),
    .wch2_data(wch_data[2]),
    .wch2_strb(wch_strb[2]),
    .wch2_credit(wch_credit[2]),
    .wch3_valid(wch_valid[3]),
    .wch3_addr(wch_addr[3]),
    .wch3_data(wch_data[3]),
    .wch3_strb(wch_strb[3]),
    .wch3_credit(wch_credit[3]),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata)
  );

  // Run control

  string test_name = "";
  string inject = "";
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 40000;
  int latency_limit = 17;
  int lanes = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // Tasks that give up raise stop_requested, and one process ends the run.
  bit stop_requested = 1'b0;

  task automatic stop_run();
    stop_requested = 1'b1;
    wait (finished);
  endtask

  initial begin
    wait (stop_requested);
    finish_run();
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (!flush_active) check_history();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Reference model state

  logic [511:0] model_data [SLICES][2][256];
  logic [15:0] model_tag [SLICES][2][256];
  bit model_valid [SLICES][2][256];
  bit model_dirty [SLICES][2][256];
  bit model_known [SLICES][2][256];
  int model_fill_cycle [SLICES][2][256];
  logic [31:0] meta_base_model = META_BASE_RESET;
  int flush_count_model = 0;
  logic [7:0] ctx_id_model = '0;
  bit powered = 1'b0;

  // fill ports
  fill_beat_t fill_queue [SLICES][$];
  bit fill_driving [SLICES];
  int fill_gap_percent [SLICES];
  bit mid_line [SLICES];
  logic [8:0] mid_line_key [SLICES];
  bit carry_half1 [SLICES];
  int carry_entry [SLICES];
  int first_accept_since_marker [SLICES];
  int first_command_since_marker = -1;
  bit accept_logging = 1'b0;
  int accept_log_cycle [SLICES][$];
  logic [25:0] accept_log_addr [SLICES][$];

  // line generators
  bit gen_on [SLICES];
  int gen_index_first [SLICES];
  int gen_index_count [SLICES];
  int gen_tag_first [SLICES];
  int gen_tag_count [SLICES];
  int gen_format [SLICES];

  // context port
  bit ctx_request = 1'b0;
  bit ctx_stream = 1'b0;
  logic [7:0] ctx_request_id = '0;
  int ctx_drive_at = 0;
  int commands_accepted = 0;

  // running flush
  bit flush_active = 1'b0;
  int flush_cmd_cycle = 0;
  logic [6:0] flush_meta = '0;
  line_t entry_line [$];
  logic [2:0] entry_format [$];
  bit entry_format_known [$];
  bit entry_wait_half1 [$];
  int entry_beats [$];
  bit entry_record [$];
  int entry_index [logic [24:0]];
  int entries_complete = 0;
  int flush_channel_beats [CHANNELS];

  // results of the last flush
  int last_cmd_cycle = 0;
  int last_done_cycle = 0;
  int last_lines = 0;
  int slice_lines [SLICES];
  int slice_first_beat [SLICES];
  int slice_last_beat [SLICES];
  int flush_first_beat = -1;
  int flush_last_beat = -1;
  int flush_data_beats = 0;
  int flush_record_beats = 0;
  bit injected = 1'b0;

  // beats of each slice in the flush, as (cycle after the command) * 4 + kind (0 and 1 halves, 2 record)
  bit beat_logging = 1'b0;
  int beat_log [SLICES][$];

  // write channel receivers
  int credit_held [CHANNELS];
  int credit_due [CHANNELS][$];
  int credit_last_due [CHANNELS];
  int credit_delay_min [CHANNELS];
  int credit_delay_max [CHANNELS];
  bit credit_hold [CHANNELS];
  int credit_extra [CHANNELS];
  int channel_beats [CHANNELS];

  // DRAM behind the write channels, by 32-byte beat
  logic [255:0] dram_data [logic [26:0]];
  logic [31:0] dram_strb [logic [26:0]];
  line_t history_line [logic [24:0]];
  logic [6:0] history_meta [logic [24:0]];

  // reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_acted = 1'b0;
  bit core_judge = 1'b0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit reg_acted = 1'b0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 256; i++) begin
          model_data[s][c][i] = '0;
          model_tag[s][c][i] = '0;
          model_valid[s][c][i] = 1'b0;
          model_dirty[s][c][i] = 1'b0;
          model_known[s][c][i] = 1'b0;
          model_fill_cycle[s][c][i] = -1000000;
        end
      end
      fill_driving[s] = 1'b0;
      fill_gap_percent[s] = 0;
      mid_line[s] = 1'b0;
      mid_line_key[s] = '0;
      carry_half1[s] = 1'b0;
      carry_entry[s] = 0;
      first_accept_since_marker[s] = -1;
      gen_on[s] = 1'b0;
      gen_index_first[s] = 0;
      gen_index_count[s] = 256;
      gen_tag_first[s] = 1;
      gen_tag_count[s] = 1;
      gen_format[s] = -1;
      slice_lines[s] = 0;
      slice_first_beat[s] = -1;
      slice_last_beat[s] = -1;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      credit_held[ch] = CREDITS;
      credit_last_due[ch] = 0;
      credit_delay_min[ch] = 1;
      credit_delay_max[ch] = 2;
      credit_hold[ch] = 1'b0;
      credit_extra[ch] = 0;
      channel_beats[ch] = 0;
      flush_channel_beats[ch] = 0;
    end
  end

  // Model functions

  function automatic logic [15:0] tag_of(int slice, int number);
    return {13'(number), 3'(slice)};
  endfunction

  function automatic logic [7:0] bank_index(int bank, int row);
    return {4'(row), 4'(bank)};
  endfunction

  function automatic void dram_write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    logic [26:0] key;
    logic [255:0] old_data;
    logic [31:0] old_strobe;
    key = address[31:5];
    old_data = dram_data.exists(key) ? dram_data[key] : '0;
    old_strobe = dram_strb.exists(key) ? dram_strb[key] : '0;
    for (int b = 0; b < 32; b++) begin
      if (strobe[b]) old_data[8*b +: 8] = data[8*b +: 8];
    end
    dram_data[key] = old_data;
    dram_strb[key] = old_strobe | strobe;
  endfunction

  function automatic void check_line_in_dram(line_t line, logic [6:0] meta, string what);
    logic [2:0] format;
    logic [31:0] address;
    logic [26:0] key;
    logic [255:0] expected;
    format = line_format(line.data);
    for (int b = 0; b < format_beats(format); b++) begin
      address = beat_address(line.cache, line.tag, line.index, b[0]);
      key = address[31:5];
      expected = expected_beat(line.data, format, b);
      if (!dram_data.exists(key) || dram_strb[key] !== '1) begin
        fail($sformatf("%s: DRAM beat at %h of slice %0d line %0d/%h tag %h was never written",
                       what, address, line.slice, line.cache, line.index, line.tag));
      end else if (dram_data[key] !== expected) begin
        fail($sformatf("%s: DRAM beat at %h holds %h, expected %h", what, address, dram_data[key], expected));
      end
    end
    address = record_address(meta, line.cache, line.tag, line.index);
    key = address[31:5];
    if (!dram_strb.exists(key) || !dram_strb[key][address[4:0]]) begin
      fail($sformatf("%s: record byte %h of slice %0d line %0d/%h tag %h was never written",
                     what, address, line.slice, line.cache, line.index, line.tag));
    end else if (dram_data[key][8*address[4:0] +: 8] !== format_record(format)) begin
      fail($sformatf("%s: record byte %h holds %h, expected %h", what, address,
                     dram_data[key][8*address[4:0] +: 8], format_record(format)));
    end
  endfunction

  function automatic void check_history();
    foreach (history_line[key]) check_line_in_dram(history_line[key], history_meta[key], "history");
  endfunction

  function automatic logic [7:0] dram_byte(logic [31:0] address);
    logic [26:0] key;
    key = address[31:5];
    if (!dram_strb.exists(key) || !dram_strb[key][address[4:0]]) begin
      fail($sformatf("DRAM byte %h was never written", address));
      return 8'h00;
    end
    return dram_data[key][8*address[4:0] +: 8];
  endfunction

  function automatic logic [255:0] dram_beat(logic [31:0] address);
    logic [26:0] key;
    key = address[31:5];
    if (!dram_strb.exists(key) || dram_strb[key] !== '1) begin
      fail($sformatf("DRAM beat %h was never written whole", address));
      return '0;
    end
    return dram_data[key];
  endfunction

  // BIST leaves zeros in every macro, except in lines filled from cycle keep_from on
  function automatic void bist_wipe(int slice, int keep_from);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 256; i++) begin
        if (model_fill_cycle[slice][c][i] >= keep_from) continue;
        model_data[slice][c][i] = '0;
        model_tag[slice][c][i] = '0;
        model_valid[slice][c][i] = 1'b0;
        model_known[slice][c][i] = 1'b1;
      end
    end
  endfunction

  // Core clock monitor and drivers

  task automatic apply_core_reset();
    if (flush_active) begin
      foreach (entry_line[e]) begin
        logic [24:0] key;
        key = line_key(entry_line[e].cache, entry_line[e].tag, entry_line[e].index);
        if (history_line.exists(key)) begin
          history_line.delete(key);
          history_meta.delete(key);
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 256; i++) begin
          model_dirty[s][c][i] = 1'b0;
          // A fill shortly before the reset, or one deferred behind the flush, may not have
          // reached the macros, so that line's tag and data are no longer predicted.
          if (!powered || cycle - model_fill_cycle[s][c][i] < 300 ||
              (flush_active && model_fill_cycle[s][c][i] >= flush_cmd_cycle)) begin
            model_known[s][c][i] = 1'b0;
          end
        end
      end
      mid_line[s] = 1'b0;
      carry_half1[s] = 1'b0;
      fill_queue[s].delete();
      fill_driving[s] = 1'b0;
    end
    flush_active = 1'b0;
    clear_entries();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      credit_held[ch] = (inject == "credit" && ch == 0) ? CREDITS - 1 : CREDITS;
      credit_due[ch].delete();
      credit_last_due[ch] = 0;
    end
    flush_count_model = 0;
    ctx_id_model = '0;
    meta_base_model = META_BASE_RESET;
    powered = 1'b1;
  endtask

  function automatic void clear_entries();
    entry_line.delete();
    entry_format.delete();
    entry_format_known.delete();
    entry_wait_half1.delete();
    entry_beats.delete();
    entry_record.delete();
    entry_index.delete();
    entries_complete = 0;
  endfunction

  function automatic void check_quiet(string when);
    if (fill_ready !== 8'h00) fail($sformatf("fill_ready is %b %s", fill_ready, when));
    if (ctx_ready !== 1'b0) fail($sformatf("ctx_ready is %b %s", ctx_ready, when));
    if (ctx_done !== 1'b0) fail($sformatf("ctx_done is %b %s", ctx_done, when));
    if (wch_valid !== 4'h0) fail($sformatf("wch_valid is %b %s", wch_valid, when));
  endfunction

  // Outside flushes, BIST and reset, both command and fill ports must stay open.
  bit bist_window = 1'b0;

  function automatic void check_idle_ports();
    if (flush_active || bist_window || core_high_edges <= 6 || cycle <= last_done_cycle + 1) return;
    if (ctx_ready !== 1'b1) fail("ctx_ready is low with no flush, BIST or reset");
    if (cycle > last_done_cycle + 8 && fill_ready !== 8'hFF) begin
      fail($sformatf("fill_ready is %b with no flush, BIST or reset", fill_ready));
    end
  endfunction

  function automatic void check_known_outputs();
    if ($isunknown(fill_ready)) fail($sformatf("fill_ready is unknown: %b", fill_ready));
    if ($isunknown(ctx_ready)) fail("ctx_ready is unknown");
    if ($isunknown(ctx_done)) fail("ctx_done is unknown");
    if ($isunknown(wch_valid)) fail($sformatf("wch_valid is unknown: %b", wch_valid));
    if (test_scan_out !== '0) fail($sformatf("test_scan_out is %h outside scan", test_scan_out));
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (wch_valid[ch] === 1'b1 && $isunknown({wch_addr[ch], wch_strb[ch]})) begin
        fail($sformatf("channel %0d beat has unknown address or strobes", ch));
      end
    end
  endfunction

  task automatic track_core_reset();
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_judge = 1'b0;
      if (core_low_edges == 1) apply_core_reset();
      if (core_low_edges >= 2) core_acted = 1'b1;
      if (core_acted && core_low_edges >= 2) check_quiet("during core reset");
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      core_judge = core_acted;
      if (core_acted && core_high_edges <= 2) check_quiet("before the core reset synchronizer releases");
    end
  endtask

  function automatic void resolve_format(int e);
    if (entry_format_known[e]) return;
    entry_format[e] = line_format(entry_line[e].data);
    entry_format_known[e] = 1'b1;
  endfunction

  function automatic void note_complete(int e);
    if (entry_beats[e] == format_beats(entry_format[e]) && entry_record[e]) entries_complete++;
  endfunction

  task automatic accept_fill(int p);
    fill_beat_t beat;
    logic cache;
    logic [15:0] tag;
    logic [7:0] index;
    int e;
    if (fill_queue[p].size() == 0) begin
      fail($sformatf("fill port %0d took a beat that the bench did not offer", p));
      return;
    end
    beat = fill_queue[p].pop_front();
    fill_driving[p] = 1'b0;
    if (beat.addr !== fill_addr[p]) fail($sformatf("bench fault: port %0d shows %h, queue holds %h", p, fill_addr[p], beat.addr));
    {cache, tag, index} = beat.addr[25:1];
    if (first_accept_since_marker[p] < 0) first_accept_since_marker[p] = cycle;
    if (accept_logging) begin
      accept_log_cycle[p].push_back(cycle);
      accept_log_addr[p].push_back(beat.addr);
    end
    model_fill_cycle[p][cache][index] = cycle;
    if (beat.addr[0] == 1'b0) begin
      if (mid_line[p] && mid_line_key[p] != {cache, index}) fail($sformatf("bench fault: port %0d sent half 0 inside a line", p));
      mid_line[p] = 1'b1;
      mid_line_key[p] = {cache, index};
      model_tag[p][cache][index] = tag;
      model_valid[p][cache][index] = 1'b1;
      model_data[p][cache][index][255:0] = beat.data;
      model_dirty[p][cache][index] = 1'b1;
    end else begin
      if (!mid_line[p] || mid_line_key[p] != {cache, index}) begin
        fail($sformatf("bench fault: port %0d sent half 1 without its half 0", p));
      end
      mid_line[p] = 1'b0;
      model_data[p][cache][index][511:256] = beat.data;
      model_known[p][cache][index] = 1'b1;
      if (carry_half1[p]) begin
        // half 1 of a line opened before the command joins the flush and leaves the line clean
        carry_half1[p] = 1'b0;
        e = carry_entry[p];
        entry_line[e].data[511:256] = beat.data;
        entry_wait_half1[e] = 1'b0;
      end else begin
        model_dirty[p][cache][index] = 1'b1;
      end
    end
  endtask

  task automatic accept_command();
    line_t line;
    int e;
    flush_active = 1'b1;
    flush_cmd_cycle = cycle;
    flush_meta = meta_base_model[31:25] ^ ((inject == "meta") ? 7'h01 : 7'h00);
    ctx_id_model = ctx_id;
    commands_accepted++;
    if (first_command_since_marker < 0) first_command_since_marker = cycle;
    clear_entries();
    for (int s = 0; s < SLICES; s++) begin
      slice_lines[s] = 0;
      slice_first_beat[s] = -1;
      slice_last_beat[s] = -1;
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 256; i++) begin
          if (model_dirty[s][c][i]) begin
            line.data = model_data[s][c][i];
            line.tag = model_tag[s][c][i];
            line.index = 8'(i);
            line.cache = c[0];
            line.slice = 3'(s);
            if (entry_index.exists(line_key(line.cache, line.tag, line.index))) begin
              fail($sformatf("bench fault: two slices flush line %0d/%h tag %h", c, i, line.tag));
            end
            entry_index[line_key(line.cache, line.tag, line.index)] = entry_line.size();
            entry_line.push_back(line);
            entry_format.push_back(FORMAT_RAW);
            entry_format_known.push_back(1'b0);
            entry_wait_half1.push_back(1'b0);
            entry_beats.push_back(0);
            entry_record.push_back(1'b0);
            slice_lines[s]++;
            model_dirty[s][c][i] = 1'b0;
          end
        end
      end
    end
    for (int p = 0; p < SLICES; p++) begin
      carry_half1[p] = mid_line[p];
      if (mid_line[p]) begin
        e = entry_index[line_key(mid_line_key[p][8], model_tag[p][mid_line_key[p][8]][mid_line_key[p][7:0]],
                                 mid_line_key[p][7:0])];
        carry_entry[p] = e;
        entry_wait_half1[e] = 1'b1;
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) flush_channel_beats[ch] = 0;
    flush_first_beat = -1;
    flush_last_beat = -1;
    flush_data_beats = 0;
    flush_record_beats = 0;
    if (!ctx_stream) ctx_request = 1'b0;
    else ctx_request_id = ctx_request_id + 8'd1;
  endtask

  task automatic close_flush();
    int missing;
    if (!flush_active) begin
      fail("ctx_done pulsed with no flush running");
      return;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (credit_held[ch] != CREDITS) begin
        fail($sformatf("ctx_done with %0d credits of channel %0d not yet returned", CREDITS - credit_held[ch], ch));
      end
    end
    missing = 0;
    foreach (entry_line[e]) begin
      resolve_format(e);
      if (entry_beats[e] != format_beats(entry_format[e]) || !entry_record[e]) begin
        missing++;
        if (missing <= 8) begin
          fail($sformatf("ctx_done before slice %0d line %0d/%h tag %h was written (%0d of %0d beats, record %0d)",
                         entry_line[e].slice, entry_line[e].cache, entry_line[e].index, entry_line[e].tag,
                         entry_beats[e], format_beats(entry_format[e]), entry_record[e]));
        end
      end else begin
        check_line_in_dram(entry_line[e], flush_meta, "at ctx_done");
      end
      history_line[line_key(entry_line[e].cache, entry_line[e].tag, entry_line[e].index)] = entry_line[e];
      history_meta[line_key(entry_line[e].cache, entry_line[e].tag, entry_line[e].index)] = flush_meta;
    end
    flush_active = 1'b0;
    flush_count_model++;
    last_cmd_cycle = flush_cmd_cycle;
    last_done_cycle = cycle;
    last_lines = entry_line.size();
  endtask

  task automatic take_data_beat(int ch, logic [31:0] address, logic [255:0] data);
    logic [24:0] key;
    logic [255:0] expected;
    int e;
    int s;
    key = address[30:6];
    if (address[31] !== 1'b0 || address[4:0] !== 5'd0) begin
      fail($sformatf("channel %0d data beat with malformed address %h", ch, address));
      return;
    end
    if (!entry_index.exists(key)) begin
      fail($sformatf("channel %0d data beat at %h belongs to no line of the flush", ch, address));
      return;
    end
    e = entry_index[key];
    s = entry_line[e].slice;
    if (address[7:6] != 2'(ch)) fail($sformatf("line at %h sent on channel %0d", address, ch));
    if (entry_wait_half1[e]) begin
      fail($sformatf("slice %0d line at %h sent before its half 1 was accepted", s, address));
    end
    resolve_format(e);
    if (entry_beats[e] >= format_beats(entry_format[e])) begin
      fail($sformatf("line at %h sent again (format %0d)", address, entry_format[e]));
      return;
    end
    if (address[5] != 1'(entry_beats[e])) begin
      fail($sformatf("line beat at %h out of order, expected half %0d of format %0d", address, entry_beats[e],
                     entry_format[e]));
    end
    expected = expected_beat(entry_line[e].data, entry_format[e], entry_beats[e]);
    if (inject == "data" && !injected) begin
      expected[7] = ~expected[7];
      injected = 1'b1;
    end
    if (data !== expected) begin
      fail($sformatf("slice %0d line %0d/%h tag %h beat %0d (format %0d) on channel %0d: got %h, expected %h",
                     s, entry_line[e].cache, entry_line[e].index, entry_line[e].tag, entry_beats[e],
                     entry_format[e], ch, data, expected));
    end
    entry_beats[e]++;
    if (beat_logging) beat_log[s].push_back((cycle - flush_cmd_cycle) * 4 + int'(address[5]));
    if (slice_first_beat[s] < 0) slice_first_beat[s] = cycle;
    slice_last_beat[s] = cycle;
    if (flush_first_beat < 0) flush_first_beat = cycle;
    flush_last_beat = cycle;
    flush_data_beats++;
    note_complete(e);
  endtask

  task automatic take_record_beat(int ch, logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    logic [24:0] key;
    logic [7:0] index;
    logic [7:0] expected;
    logic high;
    int e;
    int owner;
    flush_record_beats++;
    owner = -1;
    if (address[31:25] !== flush_meta || address[4:0] !== 5'd0) begin
      fail($sformatf("channel %0d record beat with address %h outside META_BASE %h", ch, address,
                     {flush_meta, 25'd0}));
      return;
    end
    if ((strobe[15:0] != 16'd0) == (strobe[31:16] != 16'd0)) begin
      fail($sformatf("channel %0d record beat at %h with strobes %h spans no single group", ch, address, strobe));
      return;
    end
    high = strobe[31:16] != 16'd0;
    for (int b = 0; b < 32; b++) begin
      if (!strobe[b]) begin
        if (data[8*b +: 8] !== 8'h00) fail($sformatf("record beat at %h: byte %0d is not zero", address, b));
        continue;
      end
      index = {4'(b % 16), address[7:5], high};
      key = {address[24], address[23:8], index};
      if (!entry_index.exists(key)) begin
        fail($sformatf("record beat at %h byte %0d: line %0d/%h tag %h is not in the flush", address, b,
                       address[24], index, address[23:8]));
        continue;
      end
      e = entry_index[key];
      if (entry_record[e]) begin
        fail($sformatf("record of line %0d/%h tag %h sent twice", address[24], index, address[23:8]));
        continue;
      end
      if (entry_wait_half1[e]) fail($sformatf("record of line %0d/%h sent before its half 1", address[24], index));
      resolve_format(e);
      expected = format_record(entry_format[e]);
      if (inject == "record" && !injected) begin
        expected[0] = ~expected[0];
        injected = 1'b1;
      end
      if (data[8*b +: 8] !== expected) begin
        fail($sformatf("record of line %0d/%h tag %h at %h byte %0d: got %h, expected %h", address[24], index,
                       address[23:8], address, b, data[8*b +: 8], expected));
      end
      entry_record[e] = 1'b1;
      owner = entry_line[e].slice;
      note_complete(e);
    end
    if (beat_logging && owner >= 0) beat_log[owner].push_back((cycle - flush_cmd_cycle) * 4 + 2);
    if (address[7:6] != 2'(ch)) fail($sformatf("record beat at %h sent on channel %0d", address, ch));
  endtask

  task automatic take_beat(int ch);
    logic [31:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    int due;
    address = wch_addr[ch];
    data = wch_data[ch];
    strobe = wch_strb[ch];
    channel_beats[ch]++;
    flush_channel_beats[ch]++;
    if (credit_held[ch] <= 0) fail($sformatf("channel %0d sent a beat without credit", ch));
    else credit_held[ch]--;
    due = cycle + int'($urandom_range(credit_delay_max[ch], credit_delay_min[ch]));
    if (due <= credit_last_due[ch]) due = credit_last_due[ch] + 1;
    credit_due[ch].push_back(due);
    credit_last_due[ch] = due;
    dram_write(address, data, strobe);
    if (!flush_active) begin
      fail($sformatf("channel %0d beat at %h with no flush running", ch, address));
      return;
    end
    if (strobe === '1) take_data_beat(ch, address, data);
    else take_record_beat(ch, address, data, strobe);
  endtask

  task automatic generate_line(int p);
    logic cache;
    logic [7:0] index;
    logic [15:0] tag;
    logic [511:0] line;
    cache = 1'($urandom_range(1));
    index = 8'(gen_index_first[p] + int'($urandom_range(gen_index_count[p] - 1)));
    tag = tag_of(p, gen_tag_first[p] + int'($urandom_range(gen_tag_count[p] - 1)));
    case (gen_format[p])
      -1: line = make_line(random_format());
      -2: line = make_line(random_packed_format());
      5: line = random_line();
      default: line = make_line(3'(gen_format[p]));
    endcase
    push_line(p, cache, index, tag, line);
  endtask

  task automatic drive_inputs();
    bit pulse;
    for (int p = 0; p < SLICES; p++) begin
      if (fill_driving[p]) continue;
      if (gen_on[p] && fill_queue[p].size() == 0) generate_line(p);
      if (fill_queue[p].size() > 0 && fill_queue[p][0].drive_at <= cycle &&
          !(fill_gap_percent[p] > 0 && int'($urandom_range(99)) < fill_gap_percent[p])) begin
        fill_valid[p] <= 1'b1;
        fill_addr[p] <= fill_queue[p][0].addr;
        fill_data[p] <= fill_queue[p][0].data;
        fill_driving[p] = 1'b1;
      end else begin
        fill_valid[p] <= 1'b0;
      end
    end
    ctx_valid <= ctx_request && cycle >= ctx_drive_at;
    ctx_id <= ctx_request_id;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      pulse = 1'b0;
      if (credit_extra[ch] > 0) begin
        pulse = 1'b1;
        credit_extra[ch]--;
      end else if (!credit_hold[ch] && credit_due[ch].size() > 0 && credit_due[ch][0] <= cycle + 1) begin
        pulse = 1'b1;
        void'(credit_due[ch].pop_front());
      end
      wch_credit[ch] <= pulse;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    track_core_reset();
    if (core_judge) begin
      check_known_outputs();
      if (ctx_done === 1'b1) close_flush();
      check_idle_ports();
      if (flush_active && ctx_ready === 1'b1) fail("ctx_ready is high while a flush runs");
      for (int p = 0; p < SLICES; p++) begin
        if (fill_valid[p] && fill_ready[p] === 1'b1) accept_fill(p);
      end
      if (ctx_valid && ctx_ready === 1'b1 && !flush_active) accept_command();
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (wch_valid[ch] === 1'b1) take_beat(ch);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (wch_credit[ch] && credit_held[ch] < CREDITS) credit_held[ch]++;
      end
    end
    drive_inputs();
    if (cycle > watchdog_cycles && !stop_requested) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      stop_requested = 1'b1;
    end
  end

  // Register port

  logic csr_ack_seen = 1'b0;
  logic csr_req_seen = 1'b0;
  logic csr_write_seen = 1'b0;
  logic [31:0] csr_rdata_seen = '0;
  int csr_ack_cycle = 0;
  bit core_reset_quiet_csr = 1'b0;
  bit core_reset_fell = 1'b0;
  bit watch_ack_in_reset = 1'b0;

  // A core reset takes csr_ack down at once, even with csr_req high, and no
  // acknowledge may rise until rst_n is high again.
  always @(negedge rst_n) begin
    core_reset_fell = 1'b1;
    #0.001;
    if (watch_ack_in_reset && csr_ack !== 1'b0) fail($sformatf("csr_ack is %b 1 ps after rst_n fell", csr_ack));
  end

  always @(posedge csr_ack) begin
    if (watch_ack_in_reset && rst_n !== 1'b1) fail("csr_ack rose while rst_n was low");
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 2) reg_acted = 1'b1;
      if (reg_acted && reg_low_edges >= 2 && csr_ack !== 1'b0) fail("csr_ack is high during register reset");
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
      if (reg_acted && reg_high_edges > 2) begin
        if ($isunknown(csr_ack)) fail("csr_ack is unknown");
        if (csr_ack === 1'b1 && csr_ack_seen === 1'b0 && csr_req_seen !== 1'b1) begin
          fail("csr_ack rose with no request");
        end
        if (csr_ack === 1'b0 && csr_ack_seen === 1'b1 && csr_req_seen === 1'b1 && !core_reset_fell) begin
          fail("csr_ack fell while csr_req was high");
        end
        if (csr_ack === 1'b1 && csr_ack_seen === 1'b1 && !csr_write_seen && csr_rdata !== csr_rdata_seen) begin
          fail("csr_rdata changed while csr_ack was high");
        end
        if (core_reset_quiet_csr && csr_ack === 1'b1 && csr_ack_seen === 1'b0) begin
          fail("csr_ack rose while the core was in reset");
        end
      end
    end
    if (csr_ack === 1'b1 && csr_ack_seen !== 1'b1) csr_ack_cycle = cycle;
    csr_ack_seen = csr_ack;
    csr_req_seen = csr_req;
    csr_write_seen = csr_write;
    csr_rdata_seen = csr_rdata;
    core_reset_fell = 1'b0;
  end

  // register requests waiting for the handshake process
  bit csr_job_pending = 1'b0;
  bit csr_job_write = 1'b0;
  logic [15:0] csr_job_address = '0;
  logic [31:0] csr_job_wdata = '0;
  logic [31:0] csr_job_rdata = '0;
  bit csr_job_check = 1'b0;
  logic [31:0] csr_job_expected = '0;
  logic [31:0] csr_job_mask = '0;
  string csr_job_what = "";
  realtime csr_free_time = -1.0;

  // The handshake moves on falling edges of reg_clk, away from the edges on which the cluster
  // samples. A request that arrives on the edge where csr_ack was seen low goes out at once, which
  // gives back-to-back accesses with no idle cycle.
  initial begin
    int waited;
    forever begin
      wait (csr_job_pending);
      if ($realtime != csr_free_time) @(negedge reg_clk);
      csr_req = 1'b1;
      csr_write = csr_job_write;
      csr_addr = csr_job_address;
      csr_wdata = csr_job_wdata;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (csr_ack !== 1'b1 && waited < CSR_LIMIT);
      csr_job_rdata = csr_rdata;
      if (csr_ack !== 1'b1) begin
        fail($sformatf("register %s of %h not acknowledged in %0d reg_clk cycles", csr_job_write ? "write" : "read",
                       csr_job_address, CSR_LIMIT));
        csr_job_rdata = 'x;
      end else if (csr_job_check && (csr_job_rdata & csr_job_mask) !== (csr_job_expected & csr_job_mask)) begin
        fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", csr_job_address, csr_job_what,
                       csr_job_rdata, csr_job_expected, csr_job_mask));
      end
      csr_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (csr_ack !== 1'b0 && waited < CSR_LIMIT);
      if (csr_ack !== 1'b0) fail($sformatf("csr_ack stayed high after the access to %h", csr_job_address));
      if (csr_job_write && csr_job_address == REG_META_BASE) meta_base_model = csr_job_wdata & 32'hFE00_0000;
      csr_free_time = $realtime;
      csr_job_pending = 1'b0;
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit check = 1'b0, input logic [31:0] expected = '0,
                            input logic [31:0] mask = '0, input string what = "");
    wait (!csr_job_pending);
    csr_job_write = write;
    csr_job_address = address;
    csr_job_wdata = wdata;
    csr_job_check = check;
    csr_job_expected = expected;
    csr_job_mask = mask;
    csr_job_what = what;
    csr_job_pending = 1'b1;
    wait (!csr_job_pending);
    rdata = csr_job_rdata;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    csr_access(1'b0, address, '0, value);
  endtask

  task automatic csr_write_reg(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    csr_access(1'b1, address, value, unused);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1, input string what = "");
    logic [31:0] unused;
    csr_access(1'b0, address, '0, unused, 1'b1, expected, mask, what);
  endtask

  task automatic check_tag(int slice, logic cache, logic [7:0] index);
    logic [31:0] value;
    logic [31:0] expected;
    int polls;
    csr_write_reg(slice_register(slice, REG_TAG_READ), {23'd0, cache, index});
    polls = 0;
    do begin
      csr_read(slice_register(slice, REG_TAG_DATA), value);
      polls++;
    end while (value[31] !== 1'b1 && polls < 40);
    if (value[31] !== 1'b1) begin
      fail($sformatf("TAG_READ of slice %0d line %0d/%h never completed", slice, cache, index));
      return;
    end
    if (!model_known[slice][cache][index]) return;
    expected = {1'b1, 14'd0, model_valid[slice][cache][index], model_tag[slice][cache][index]};
    if (value !== expected) begin
      fail($sformatf("TAG_DATA of slice %0d line %0d/%h reads %h, expected %h", slice, cache, index, value, expected));
    end
  endtask

  // The clocks' ratio is 6.75, so gaps of 0 to 3 reg_clk cycles between the reads move them across
  // both phases of clk.
  task automatic check_tag_held(int slice, logic cache, logic [7:0] index);
    check_tag(slice, cache, index);
    for (int gap = 0; gap < 4; gap++) begin
      repeat (gap) @(negedge reg_clk);
      csr_expect(slice_register(slice, REG_TAG_DATA),
                 {1'b1, 14'd0, model_valid[slice][cache][index], model_tag[slice][cache][index]}, '1,
                 $sformatf("TAG_DATA of slice %0d held", slice));
    end
  endtask

  task automatic bist_poll(int slice, int limit_cycles, output logic [31:0] value, output int last_busy_cycle);
    int start;
    int read_start;
    start = cycle;
    last_busy_cycle = -1;
    do begin
      read_start = cycle;
      csr_read(slice_register(slice, REG_BIST_STATUS), value);
      if (value[0] === 1'b1) last_busy_cycle = read_start;
    end while (value[0] !== 1'b0 && cycle - start < limit_cycles);
    if (value[0] !== 1'b0) fail($sformatf("BIST of slice %0d still busy after %0d cycles", slice, limit_cycles));
  endtask

  // Test tasks

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_half(int slice, logic cache, logic [7:0] index, logic [15:0] tag, logic half,
                           logic [255:0] data, int drive_at = 0);
    fill_beat_t beat;
    beat.addr = {cache, tag, index, half};
    beat.data = data;
    beat.drive_at = drive_at;
    fill_queue[slice].push_back(beat);
  endtask

  task automatic push_line(int slice, logic cache, logic [7:0] index, logic [15:0] tag, logic [511:0] data,
                           int drive_at = 0);
    push_half(slice, cache, index, tag, 1'b0, data[255:0], drive_at);
    push_half(slice, cache, index, tag, 1'b1, data[511:256], drive_at);
  endtask

  function automatic bit fills_busy();
    for (int p = 0; p < SLICES; p++) begin
      if (fill_queue[p].size() > 0 || fill_driving[p] || gen_on[p]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_fills(int limit = 20000);
    int start;
    start = cycle;
    while (fills_busy()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("fill ports still busy after %0d cycles (ready %b)", limit, fill_ready));
        stop_run();
      end
    end
    tick(SETTLE);
  endtask

  task automatic generator(int slice, bit on, int index_first = 0, int index_count = 256, int tag_first = 1,
                           int tag_count = 1, int format = -1, int gap = 0);
    gen_index_first[slice] = index_first;
    gen_index_count[slice] = index_count;
    gen_tag_first[slice] = tag_first;
    gen_tag_count[slice] = tag_count;
    gen_format[slice] = format;
    fill_gap_percent[slice] = gap;
    gen_on[slice] = on;
  endtask

  task automatic generators_off();
    for (int p = 0; p < SLICES; p++) gen_on[p] = 1'b0;
  endtask

  task automatic set_credit_delay(int channel, int low, int high);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (channel < 0 || channel == ch) begin
        credit_delay_min[ch] = low;
        credit_delay_max[ch] = high;
      end
    end
  endtask

  task automatic hold_credits(bit [3:0] channels);
    for (int ch = 0; ch < CHANNELS; ch++) credit_hold[ch] = channels[ch];
  endtask

  task automatic request_command(logic [7:0] id, int drive_at = 0);
    ctx_request_id = id;
    ctx_drive_at = drive_at;
    ctx_request = 1'b1;
  endtask

  task automatic wait_command(int limit = 5000);
    int start;
    start = cycle;
    while (ctx_request) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("command not accepted within %0d cycles", limit));
        stop_run();
      end
    end
  endtask

  task automatic wait_flush(int limit = 8000);
    int start;
    start = cycle;
    while (ctx_request || flush_active) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("flush not done within %0d cycles (%0d of %0d lines written)", limit, entries_complete,
                       entry_line.size()));
        stop_run();
      end
    end
  endtask

  task automatic flush(logic [7:0] id, int limit = 8000);
    request_command(id);
    wait_flush(limit);
  endtask

  task automatic set_marker();
    for (int p = 0; p < SLICES; p++) first_accept_since_marker[p] = -1;
    first_command_since_marker = -1;
  endtask

  task automatic start_accept_log();
    for (int p = 0; p < SLICES; p++) begin
      accept_log_cycle[p].delete();
      accept_log_addr[p].delete();
    end
    accept_logging = 1'b1;
  endtask

  // cycle on which port p took the beat with this address (the first, or a later one), or -1
  function automatic int accept_cycle_of(int p, logic [25:0] address, int occurrence = 0);
    int found;
    found = 0;
    foreach (accept_log_addr[p][k]) begin
      if (accept_log_addr[p][k] != address) continue;
      if (found == occurrence) return accept_log_cycle[p][k];
      found++;
    end
    return -1;
  endfunction

  task automatic expect_accept(int p, logic cache, logic [7:0] index, logic [15:0] tag, logic half, int expected,
                               int occurrence = 0);
    int seen;
    seen = accept_cycle_of(p, {cache, tag, index, half}, occurrence);
    if (seen != expected) begin
      fail($sformatf("port %0d took half %0d of line %0d/%h on cycle %0d, where the run needed cycle %0d", p, half,
                     cache, index, seen, expected));
    end
  endtask

  task automatic check_flush_registers();
    csr_expect(REG_FLUSHES, 32'(flush_count_model & 16'hFFFF), 32'h0000_FFFF, "FLUSHES");
    csr_expect(REG_CTX_ID, {24'd0, ctx_id_model}, 32'h0000_00FF, "CTX_ID");
  endtask

  task automatic check_line_status(int slice, logic [3:0] expected, logic [3:0] mask = 4'hF);
    csr_expect(slice_register(slice, REG_LINE_STATUS), {28'd0, expected}, {28'hFFFFFFF, mask},
               $sformatf("LINE_STATUS of slice %0d", slice));
  endtask

  task automatic check_all_clean();
    for (int s = 0; s < SLICES; s++) check_line_status(s, 4'h0);
  endtask

  // Both resets fall just after time 0, so that every asynchronous reset sees an edge.
  task automatic power_up();
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tick(8);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    tick(8);
  endtask

  task automatic read_config();
    logic [31:0] value;
    csr_read(REG_CONFIG, value);
    lanes = int'(value[3:0]);
    if (value[7:4] !== 4'd8) fail($sformatf("CONFIG slices field is %0d", value[7:4]));
    if (value[13:8] !== 6'd32) fail($sformatf("CONFIG credits field is %0d", value[13:8]));
    if (value[31:14] !== '0) fail($sformatf("CONFIG reserved bits are %h", value[31:14]));
    if (lanes < 2 || lanes > 8) fail($sformatf("CONFIG lanes field is %0d", lanes));
    $display("FIGURE lanes %0d", lanes);
  endtask

  // Runs

  // slices 0 to 3 flush 512 packed lines each while slices 4 to 7 take fills
  // slices 0 to 3 flush 512 packed lines each while slices 4 to 7 take fills
  task automatic rate_flush(input int tags, input logic [7:0] id, output int worst);
    int interval;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 256; i++) begin
          push_line(s, c[0], 8'(i), tag_of(s, 16 + (i / 16) % tags), make_line(random_packed_format()));
        end
      end
    end
    wait_fills(6000);
    request_command(id);
    wait_command();
    for (int s = 4; s < SLICES; s++) generator(s, 1'b1, 0, 64, 40, 2, -2, 0);
    wait_flush(8000);
    generators_off();
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      if (slice_lines[s] != 512) fail($sformatf("slice %0d flushed %0d lines, expected 512", s, slice_lines[s]));
      interval = (slice_last_beat[s] - slice_first_beat[s]) * 100 / (slice_lines[s] - 1);
      note($sformatf("slice %0d, %0d tags a bank: %0d lines from cycle %0d to %0d, %0d.%02d cycles a line", s, tags,
                     slice_lines[s], slice_first_beat[s], slice_last_beat[s], interval / 100, interval % 100));
      if (interval > worst) worst = interval;
    end
    for (int s = 4; s < SLICES; s++) begin
      if (slice_lines[s] != 0) fail($sformatf("slice %0d flushed %0d lines with nothing dirty", s, slice_lines[s]));
    end
  endtask

  // Two workloads: one tag a cache in each bank, whose records merge into two
  // record beats a bank, and three tags a bank in turn, where every line
  // closes a record group. The figure is the worse of the two. The goal on it
  // is judged by the sign-off and by tests/lane_rate.sh, not here.
  task automatic run_rate();
    int one_tag;
    int three_tags;
    int worst;
    set_credit_delay(-1, 1, 2);
    rate_flush(1, 8'h11, one_tag);
    $display("FIGURE line_interval_one_tag_x100 %0d", one_tag);
    wait_fills();
    flush(8'h12);
    for (int s = 4; s < SLICES; s++) begin
      if (slice_lines[s] == 0) fail($sformatf("slice %0d had no line from its fills", s));
    end
    rate_flush(3, 8'h13, three_tags);
    $display("FIGURE line_interval_three_tags_x100 %0d", three_tags);
    worst = one_tag > three_tags ? one_tag : three_tags;
    $display("FIGURE line_interval_x100 %0d", worst);
    if (worst * lanes > 1600) note($sformatf("a line every %0d/100 cycles at %0d lanes misses 1600/lanes", worst, lanes));
    wait_fills();
    flush(8'h14);
    check_flush_registers();
    check_all_clean();
  endtask

  // one line in each slice's slot-0 bank
  task automatic run_latency();
    int worst;
    int worst_shared;
    int latency;
    int bank;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    set_credit_delay(-1, 1, 1);
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      bank = slot_bank(s, 0);
      push_line(s, 1'b0, bank_index(bank, s + 2), tag_of(s, 200), make_line(s % 2 ? FORMAT_RAW : random_packed_format()));
      wait_fills();
      flush(8'(s));
      latency = slice_first_beat[s] - last_cmd_cycle;
      note($sformatf("slice %0d: first beat %0d cycles after the command, ctx_done after %0d", s, latency,
                     last_done_cycle - last_cmd_cycle));
      if (slice_first_beat[s] < 0) fail($sformatf("slice %0d sent no beat", s));
      else if (latency > latency_limit) fail($sformatf("slice %0d flush latency %0d exceeds %0d", s, latency, latency_limit));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE flush_latency_cycles %0d", worst);

    // two slices on each channel
    worst_shared = 0;
    for (int s = 0; s < SLICES; s++) begin
      bank = slot_bank(s, 0);
      push_line(s, 1'b0, bank_index(bank, s + 5), tag_of(s, 201), make_line(s / 4 ? FORMAT_RAW : FORMAT_DELTA8));
    end
    wait_fills();
    flush(8'h40);
    for (int s = 0; s < SLICES; s++) begin
      latency = slice_first_beat[s] - last_cmd_cycle;
      if (latency > latency_limit + 1) begin
        fail($sformatf("slice %0d shared-channel latency %0d exceeds %0d", s, latency, latency_limit + 1));
      end
      if (latency > worst_shared) worst_shared = latency;
    end
    $display("FIGURE flush_latency_shared_cycles %0d", worst_shared);

    // a flush with nothing dirty still ends
    flush(8'h41, 200);
    if (last_lines != 0) fail("the empty flush carried lines");
    note($sformatf("empty flush took %0d cycles", last_done_cycle - last_cmd_cycle));
    if (last_done_cycle - last_cmd_cycle > 24) fail("the empty flush was slow to end");

    // the same lines on channels 0 and 1 and on channels 2 and 3
    mirror_flush(0, 6, 0, 4, 4, FORMAT_RAW);
    mirror_flush(0, 6, 0, 8, 8, FORMAT_RAW);
    mirror_flush(0, 6, 0, 6, 10, FORMAT_RAW);
    mirror_flush(0, 6, 0, 8, 8, -1);

    // every other slice against its mirror, with the slot change inside a run of lines
    mirror_flush(1, 7, 3, 8, 8, -1);
    mirror_flush(4, 2, 8, 8, 8, -1);
    mirror_flush(5, 3, 7, 8, 8, -1);
    mirror_flush(0, 6, 0, 12, 12, FORMAT_DELTA8);
    mirror_flush(1, 7, 3, 12, 12, FORMAT_DELTA8);
    mirror_flush(4, 2, 8, 12, 12, FORMAT_DELTA8);
    mirror_flush(5, 3, 7, 12, 12, FORMAT_DELTA8);
    // long raw runs: slices 1 and 7 are picked by two channels in one cycle more than once
    mirror_flush(1, 7, 3, 16, 16, FORMAT_RAW);
    check_flush_registers();
  endtask

  // Slice 0 reads banks 0 and 1 in slots 0 and 1, and slice 6 banks 10 and 11. Their data and record
  // channels differ in bit 1 only. Slices 1 and 7 in slots 3 and 4 (banks 4 and 5 against 14 and 15),
  // 4 and 2 in slots 8 and 9, and 5 and 3 in slots 7 and 8 (banks 0 and 1 against 10 and 11) pair up
  // the same way. Nothing else in the cluster tells the two pairs of channels apart, so lines of the
  // same formats in the same places must leave both slices on the same cycles.
  task automatic mirror_flush(int slice, int mirror, int slot, int first_lines, int second_lines, int format);
    logic [2:0] line_format_now;
    int bank;
    for (int b = 0; b < 2; b++) begin
      bank = slot_bank(slice, slot + b);
      if (slot_bank(mirror, slot + b) != (bank ^ 10)) fail($sformatf("bench fault: slices %0d and %0d are no mirror pair in slot %0d", slice, mirror, slot + b));
      for (int k = 0; k < (b ? second_lines : first_lines); k++) begin
        line_format_now = (format < 0) ? random_format() : 3'(format);
        push_line(slice, k[0], bank_index(bank, k / 2), tag_of(slice, 210), make_line(line_format_now));
        push_line(mirror, k[0], bank_index(bank ^ 10, k / 2), tag_of(mirror, 210), make_line(line_format_now));
      end
    end
    wait_fills();
    for (int s = 0; s < SLICES; s++) beat_log[s].delete();
    beat_logging = 1'b1;
    flush(8'h42);
    beat_logging = 1'b0;
    // beats of one cycle are logged in channel order, which the mirror can reverse
    beat_log[slice].sort();
    beat_log[mirror].sort();
    if (beat_log[slice].size() != beat_log[mirror].size()) begin
      fail($sformatf("mirrored flush of %0d and %0d lines: slice %0d sent %0d beats, slice %0d %0d", first_lines,
                     second_lines, slice, beat_log[slice].size(), mirror, beat_log[mirror].size()));
      return;
    end
    foreach (beat_log[slice][k]) begin
      if (beat_log[slice][k] != beat_log[mirror][k]) begin
        fail($sformatf("mirrored flush of %0d and %0d lines: beat %0d left slice %0d on cycle %0d (kind %0d) and slice %0d on cycle %0d (kind %0d)",
                       first_lines, second_lines, k, slice, beat_log[slice][k] / 4, beat_log[slice][k] % 4, mirror,
                       beat_log[mirror][k] / 4, beat_log[mirror][k] % 4));
        return;
      end
    end
  endtask

  // every slice flushes random lines while every fill port stays valid
  task automatic run_virus();
    int start;
    real start_ns;
    real end_ns;
    int flushes;
    logic [31:0] value;
    set_credit_delay(-1, 1, 3);
    for (int s = 0; s < SLICES; s++) generator(s, 1'b1, 0, 256, 8, 4, 5, 0);
    tick(500);
    start = cycle;
    start_ns = $realtime;
    flushes = 0;
    while (cycle - start < 2500) begin
      request_command(8'(8'h80 + flushes));
      if (flushes == 0) begin
        wait_command();
        // a tag read under full traffic must still get its tag array cycle
        csr_write_reg(slice_register(3, REG_TAG_READ), 32'h0000_0155);
        csr_read(slice_register(3, REG_TAG_DATA), value);
        for (int k = 0; k < 20 && value[31] !== 1'b1; k++) csr_read(slice_register(3, REG_TAG_DATA), value);
        if (value[31] !== 1'b1) fail("TAG_READ under fill traffic never completed");
      end
      wait_flush(8000);
      flushes++;
    end
    end_ns = $realtime;
    $display("FIGURE virus_from_ns %0.1f", start_ns);
    $display("FIGURE virus_to_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", cycle - start);
    note($sformatf("%0d flushes in the busy window", flushes));
    generators_off();
    wait_fills();
    flush(8'hFF);
    check_flush_registers();
    check_all_clean();
  endtask

  // Fill ordering against a command, from protocol model checking. Even slices use a line of their slot-0
  // bank, odd slices one of their slot-6 bank, behind dirty lines of the slot-0 and slot-3 banks.

  localparam int ORDER_FILLERS = 8;

  function automatic logic [7:0] order_index(int slice, int row);
    return bank_index(slot_bank(slice, (slice % 2 != 0) ? 6 : 0), row);
  endfunction

  task automatic order_fillers(int number);
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 12; r < 16; r++) begin
        push_line(s, 1'b1, bank_index(slot_bank(s, 0), r), tag_of(s, number), make_line(random_format()));
        push_line(s, 1'b1, bank_index(slot_bank(s, 3), r), tag_of(s, number), make_line(random_format()));
      end
    end
  endtask

  task automatic expect_lines(int slice, int expected, string what);
    if (slice_lines[slice] != expected) begin
      fail($sformatf("%s: slice %0d flushed %0d lines, expected %0d", what, slice, slice_lines[slice], expected));
    end
  endtask

  task automatic expect_command_at(int expected);
    if (last_cmd_cycle != expected) fail($sformatf("command taken on cycle %0d, not %0d", last_cmd_cycle, expected));
  endtask

  // case 1: a dirty line refilled whole from the edge after the command (slices 0 to 3) or two edges after (4 to 7)
  task automatic order_refill();
    logic [7:0] index [SLICES];
    logic [15:0] tag [SLICES];
    int first [SLICES];
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      index[s] = order_index(s, 2 + s / 2);
      // slices 2, 3, 6 and 7 refill with a new tag
      tag[s] = tag_of(s, (s % 4 < 2) ? 100 : 101);
      push_line(s, 1'b0, index[s], tag_of(s, 100), make_line(random_format()));
    end
    order_fillers(102);
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h26, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      first[s] = accept_at + 1 + s / 4;
      push_line(s, 1'b0, index[s], tag[s], make_line(random_format()), first[s] - 1);
    end
    wait_flush(2000);
    expect_command_at(accept_at);
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b0, index[s], tag[s], 1'b0, first[s]);
      expect_accept(s, 1'b0, index[s], tag[s], 1'b1, first[s] + 1);
      expect_lines(s, 1 + ORDER_FILLERS, "refill, flush 1");
    end
    accept_logging = 1'b0;
    // the new pair is dirty for the next flush, which carries it
    for (int s = 0; s < SLICES; s++) check_line_status(s, 4'h1);
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
    flush(8'h27, 2000);
    for (int s = 0; s < SLICES; s++) expect_lines(s, 1, "refill, flush 2");
    check_all_clean();
  endtask

  // case 2: half 0 before the command and half 1 on the edge after it, then at once a newer pair of the same
  // line (slices 0 to 3) or of another line of its bank (4 to 7)
  task automatic order_straddle();
    logic [7:0] index [SLICES];
    logic [7:0] newer_index [SLICES];
    logic [15:0] newer_tag [SLICES];
    logic [511:0] line [SLICES];
    bit repeated [SLICES];
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      index[s] = order_index(s, 4 + s / 2);
      newer_index[s] = (s < 4) ? index[s] : order_index(s, 1);
      newer_tag[s] = tag_of(s, (s % 2 != 0) ? 105 : 104);
      repeated[s] = newer_index[s] == index[s] && newer_tag[s] == tag_of(s, 104);
      // slices 2, 3, 6 and 7 hold an older dirty line there
      if (s % 4 >= 2) push_line(s, 1'b0, index[s], tag_of(s, 103), make_line(random_format()));
    end
    order_fillers(106);
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h28, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      line[s] = make_line(random_format());
      push_half(s, 1'b0, index[s], tag_of(s, 104), 1'b0, line[s][255:0], accept_at - 4);
      push_half(s, 1'b0, index[s], tag_of(s, 104), 1'b1, line[s][511:256], accept_at);
      push_line(s, 1'b0, newer_index[s], newer_tag[s], make_line(random_format()), accept_at + 1);
    end
    wait_flush(2000);
    expect_command_at(accept_at);
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b0, index[s], tag_of(s, 104), 1'b0, accept_at - 3);
      expect_accept(s, 1'b0, index[s], tag_of(s, 104), 1'b1, accept_at + 1);
      expect_accept(s, 1'b0, newer_index[s], newer_tag[s], 1'b0, accept_at + 2, repeated[s]);
      expect_accept(s, 1'b0, newer_index[s], newer_tag[s], 1'b1, accept_at + 3, repeated[s]);
      expect_lines(s, 1 + ORDER_FILLERS, "straddle, flush 1");
    end
    accept_logging = 1'b0;
    for (int s = 0; s < SLICES; s++) check_line_status(s, 4'h1);
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, newer_index[s]);
    for (int s = 4; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
    flush(8'h29, 2000);
    for (int s = 0; s < SLICES; s++) expect_lines(s, 1, "straddle, flush 2");
    check_all_clean();
  endtask

  // case 3: the port stalls between the halves of a line across a whole flush. In slices 0 to 3 half 0 comes
  // before the first command, which waits for half 1; in slices 4 to 7 half 0 comes after it over a dirty
  // line and half 1 only after the second command.
  task automatic order_stall();
    logic [7:0] index [SLICES];
    logic [15:0] tag [SLICES];
    logic [511:0] line [SLICES];
    int accept_at;
    int second_at;
    for (int s = 0; s < SLICES; s++) begin
      index[s] = order_index(s, 6 + s / 4);
      tag[s] = tag_of(s, (s % 2 != 0) ? 108 : 107);
      line[s] = make_line(random_format());
      if (s >= 4) push_line(s, 1'b0, index[s], tag_of(s, 107), make_line(random_format()));
    end
    order_fillers(109);
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h2A, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      push_half(s, 1'b0, index[s], tag[s], 1'b0, line[s][255:0], (s < 4) ? accept_at - 3 : accept_at + s % 2);
      if (s < 4) push_half(s, 1'b0, index[s], tag[s], 1'b1, line[s][511:256], accept_at + 149 + 20 * s);
    end
    wait_flush(2000);
    expect_command_at(accept_at);
    if (last_done_cycle <= accept_at + 210) fail($sformatf("stall: ctx_done on cycle %0d, before the last half 1", last_done_cycle));
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b0, index[s], tag[s], 1'b0, (s < 4) ? accept_at - 2 : accept_at + 1 + s % 2);
      if (s < 4) expect_accept(s, 1'b0, index[s], tag[s], 1'b1, accept_at + 150 + 20 * s);
      expect_lines(s, 1 + ORDER_FILLERS, "stall, flush 1");
    end
    // slices 4 to 7 hold half 0 of the new pair, dirty
    for (int s = 0; s < SLICES; s++) check_line_status(s, (s < 4) ? 4'h0 : 4'h1);
    second_at = cycle + 8;
    request_command(8'h2B, second_at - 1);
    for (int s = 4; s < SLICES; s++) push_half(s, 1'b0, index[s], tag[s], 1'b1, line[s][511:256], second_at + 3 * (s - 4));
    wait_flush(2000);
    expect_command_at(second_at);
    for (int s = 0; s < SLICES; s++) begin
      if (s >= 4) expect_accept(s, 1'b0, index[s], tag[s], 1'b1, second_at + 1 + 3 * (s - 4));
      expect_lines(s, (s < 4) ? 0 : 1, "stall, flush 2");
    end
    accept_logging = 1'b0;
    check_all_clean();
    for (int s = 4; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
  endtask

  // case 4: half 0 on the command's edge and half 1 four or more edges later; slices 4 to 7 over a dirty line
  task automatic order_edge();
    logic [7:0] index [SLICES];
    logic [15:0] tag [SLICES];
    logic [511:0] line [SLICES];
    int second [SLICES];
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      index[s] = order_index(s, 8 + s / 4);
      tag[s] = tag_of(s, (s % 2 != 0) ? 111 : 110);
      if (s >= 4) push_line(s, 1'b0, index[s], tag_of(s, 110), make_line(random_format()));
    end
    order_fillers(112);
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h2C, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      second[s] = accept_at + 4 + 3 * (s % 4);
      line[s] = make_line(random_format());
      push_half(s, 1'b0, index[s], tag[s], 1'b0, line[s][255:0], accept_at - 1);
      push_half(s, 1'b0, index[s], tag[s], 1'b1, line[s][511:256], second[s] - 1);
    end
    wait_flush(2000);
    expect_command_at(accept_at);
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b0, index[s], tag[s], 1'b0, accept_at);
      expect_accept(s, 1'b0, index[s], tag[s], 1'b1, second[s]);
      expect_lines(s, 1 + ORDER_FILLERS, "edge, flush 1");
    end
    accept_logging = 1'b0;
    check_all_clean();
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
    flush(8'h2D, 300);
    if (last_lines != 0) fail($sformatf("edge: the lines were left dirty: %0d lines in the next flush", last_lines));
  endtask

  // case 5: a pair straddling the command (half 0 on its edge), a newer pair of the line on the next two edges,
  // and a second command waiting at the port
  task automatic order_chain();
    logic [7:0] index [SLICES];
    logic [15:0] newer_tag [SLICES];
    logic [511:0] line [SLICES];
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      index[s] = order_index(s, 10 + s / 4);
      newer_tag[s] = tag_of(s, (s % 2 != 0) ? 114 : 113);
      if (s >= 4) push_line(s, 1'b0, index[s], tag_of(s, 113), make_line(random_format()));
    end
    order_fillers(115);
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h2E, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      line[s] = make_line(random_format());
      push_half(s, 1'b0, index[s], tag_of(s, 113), 1'b0, line[s][255:0], accept_at - 1);
      push_half(s, 1'b0, index[s], tag_of(s, 113), 1'b1, line[s][511:256], accept_at);
      push_line(s, 1'b0, index[s], newer_tag[s], make_line(random_format()), accept_at + 1);
    end
    wait_command(100);
    request_command(8'h2F);
    wait_command(2000);
    expect_command_at(accept_at);
    if (last_lines != SLICES * (1 + ORDER_FILLERS)) fail($sformatf("chain: flush 1 carried %0d lines", last_lines));
    wait_flush(2000);
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b0, index[s], tag_of(s, 113), 1'b0, accept_at);
      expect_accept(s, 1'b0, index[s], tag_of(s, 113), 1'b1, accept_at + 1);
      expect_accept(s, 1'b0, index[s], newer_tag[s], 1'b0, accept_at + 2, s % 2 == 0);
      expect_accept(s, 1'b0, index[s], newer_tag[s], 1'b1, accept_at + 3, s % 2 == 0);
      expect_lines(s, 1, "chain, flush 2");
    end
    accept_logging = 1'b0;
    check_all_clean();
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
  endtask

  // case 6: the half-written line of slice 1 (color row 2 of its slot-0 bank) does not count against the
  // slot change, so slice 2's line in slot 1 leaves as early as in the same flush without that line
  task automatic order_held();
    logic [511:0] line;
    int accept_at;
    int alone;
    for (int held = 0; held < 2; held++) begin
      for (int row = 0; row < 11; row++) begin
        if (row != 2) push_line(1, 1'b0, bank_index(slot_bank(1, 0), row), tag_of(1, 116), make_line(random_packed_format()));
      end
      push_line(2, 1'b0, bank_index(slot_bank(2, 1), 0), tag_of(2, 116), make_line(random_packed_format()));
      wait_fills();
      accept_at = cycle + 8;
      request_command(8'(8'h30 + held), accept_at - 1);
      if (held) begin
        line = make_line(random_packed_format());
        push_half(1, 1'b0, bank_index(slot_bank(1, 0), 2), tag_of(1, 117), 1'b0, line[255:0], accept_at - 3);
        push_half(1, 1'b0, bank_index(slot_bank(1, 0), 2), tag_of(1, 117), 1'b1, line[511:256], accept_at + 149);
      end
      wait_flush(2000);
      expect_command_at(accept_at);
      expect_lines(1, 10 + held, "held");
      if (!held) begin
        alone = slice_first_beat[2] - last_cmd_cycle;
      end else if (slice_first_beat[2] - last_cmd_cycle != alone) begin
        fail($sformatf("held: slice 2's slot-1 line left %0d cycles after the command, %0d without the half-written line",
                       slice_first_beat[2] - last_cmd_cycle, alone));
      end
    end
    check_all_clean();
  endtask

  // case 7: every bank holds eight color lines and three depth lines, so depth row 2 is read last. After
  // the command each slice refills depth row 2 of every bank, in slot order and with a new tag. Each
  // refill waits at the head of the fill queue from about the start of its bank until that line's read.
  task automatic order_late();
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 16; b++) begin
        for (int row = 0; row < 8; row++) push_line(s, 1'b0, bank_index(b, row), tag_of(s, 118), make_line(random_format()));
        for (int row = 0; row < 3; row++) push_line(s, 1'b1, bank_index(b, row), tag_of(s, 118), make_line(random_format()));
      end
    end
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h3A, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < 16; t++) begin
        push_line(s, 1'b1, bank_index(slot_bank(s, t), 2), tag_of(s, 119), make_line(random_format()), accept_at);
      end
    end
    wait_flush(4000);
    expect_command_at(accept_at);
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, 1'b1, bank_index(slot_bank(s, 0), 2), tag_of(s, 119), 1'b0, accept_at + 1);
      expect_lines(s, 176, "late, flush 1");
    end
    accept_logging = 1'b0;
    wait_fills();
    for (int s = 0; s < SLICES; s++) check_line_status(s, 4'h1);
    flush(8'h3B, 2000);
    for (int s = 0; s < SLICES; s++) expect_lines(s, 16, "late, flush 2");
    check_all_clean();
  endtask

  // case 8: one line of each slice has its half 0 sent twice before its half 1, so every later half 0
  // follows an odd number of beats on its port. Four lines of the slot-15 bank, read after the fillers,
  // are then refilled from the edge after the command, and each refill waits for its line's read.
  task automatic order_odd();
    logic [511:0] line;
    logic [255:0] first_half;
    logic [7:0] repeated;
    int accept_at;
    for (int s = 0; s < SLICES; s++) begin
      repeated = bank_index(slot_bank(s, 9), 14);
      line = make_line(random_format());
      first_half = make_line(FORMAT_RAW) >> 256;
      push_half(s, 1'b1, repeated, tag_of(s, 126), 1'b0, first_half);
      push_half(s, 1'b1, repeated, tag_of(s, 126), 1'b0, line[255:0]);
      push_half(s, 1'b1, repeated, tag_of(s, 126), 1'b1, line[511:256]);
      for (int r = 0; r < 4; r++) push_line(s, 1'b0, bank_index(slot_bank(s, 15), r), tag_of(s, 126), make_line(random_format()));
    end
    order_fillers(127);
    wait_fills();
    accept_at = cycle + 8;
    request_command(8'h3C, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < 4; r++) push_line(s, 1'b0, bank_index(slot_bank(s, 15), r), tag_of(s, 128), make_line(random_format()), accept_at);
    end
    wait_flush(2000);
    expect_command_at(accept_at);
    for (int s = 0; s < SLICES; s++) expect_lines(s, 5 + ORDER_FILLERS, "odd, flush 1");
    wait_fills();
    for (int s = 0; s < SLICES; s++) begin
      check_line_status(s, 4'h1);
      check_tag(s, 1'b1, bank_index(slot_bank(s, 9), 14));
      check_tag(s, 1'b0, bank_index(slot_bank(s, 15), 3));
    end
    flush(8'h3D, 2000);
    for (int s = 0; s < SLICES; s++) expect_lines(s, 4, "odd, flush 2");
    check_all_clean();
  endtask

  // a command between the two halves of a line, in every slice
  task automatic run_split();
    logic [7:0] index [SLICES];
    logic cache [SLICES];
    logic [511:0] line [SLICES];
    int delay [SLICES];
    int accept_at;
    delay = '{1, 2, 3, 6, 11, 25, 48, 90};
    set_credit_delay(-1, 1, 4);
    for (int s = 0; s < SLICES; s++) begin
      index[s] = bank_index(slot_bank(s, s % 5), s + 3);
      cache[s] = s[0];
      push_line(s, cache[s], index[s], tag_of(s, 64), make_line(random_format()));
    end
    wait_fills();
    flush(8'h21);

    // round 1: half 0 two cycles ahead of the command
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 5; k++) push_line(s, 1'($urandom_range(1)), bank_index(k * 3 + s, 9 + k), tag_of(s, 65),
                                            make_line(random_format()));
    end
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h22, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      line[s] = make_line(s % 2 ? random_packed_format() : FORMAT_RAW);
      push_half(s, cache[s], index[s], tag_of(s, 66 + s), 1'b0, line[s][255:0], accept_at - 3);
      push_half(s, cache[s], index[s], tag_of(s, 66 + s), 1'b1, line[s][511:256], accept_at + delay[s] - 1);
    end
    wait_flush();
    if (last_cmd_cycle != accept_at) fail($sformatf("command taken on cycle %0d, not %0d", last_cmd_cycle, accept_at));
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, cache[s], index[s], tag_of(s, 66 + s), 1'b0, accept_at - 2);
      expect_accept(s, cache[s], index[s], tag_of(s, 66 + s), 1'b1, accept_at + delay[s]);
      if (slice_lines[s] != 6) fail($sformatf("slice %0d flushed %0d lines, expected 6", s, slice_lines[s]));
    end
    accept_logging = 1'b0;
    check_all_clean();
    for (int s = 0; s < SLICES; s++) check_tag(s, cache[s], index[s]);
    flush(8'h23, 300);
    if (last_lines != 0) fail($sformatf("the split lines were left dirty: %0d lines in the next flush", last_lines));

    // round 2: half 0 on the command's edge in slices 0 to 3, over a dirty line in slices 4 to 7
    for (int s = 4; s < SLICES; s++) push_line(s, cache[s], index[s], tag_of(s, 80), make_line(random_format()));
    wait_fills();
    start_accept_log();
    accept_at = cycle + 10;
    request_command(8'h24, accept_at - 1);
    for (int s = 0; s < SLICES; s++) begin
      line[s] = make_line(s % 2 ? FORMAT_RAW : random_packed_format());
      push_half(s, cache[s], index[s], tag_of(s, 81 + s), 1'b0, line[s][255:0], s < 4 ? accept_at - 1 : accept_at - 5);
      push_half(s, cache[s], index[s], tag_of(s, 81 + s), 1'b1, line[s][511:256], accept_at + delay[7 - s] - 1);
    end
    wait_flush();
    if (last_cmd_cycle != accept_at) fail($sformatf("command taken on cycle %0d, not %0d", last_cmd_cycle, accept_at));
    for (int s = 0; s < SLICES; s++) begin
      expect_accept(s, cache[s], index[s], tag_of(s, 81 + s), 1'b0, s < 4 ? accept_at : accept_at - 4);
      expect_accept(s, cache[s], index[s], tag_of(s, 81 + s), 1'b1, accept_at + delay[7 - s]);
      if (slice_lines[s] != 1) fail($sformatf("slice %0d flushed %0d lines, expected 1", s, slice_lines[s]));
    end
    accept_logging = 1'b0;
    check_all_clean();
    for (int s = 0; s < SLICES; s += 3) check_tag(s, cache[s], index[s]);
    flush(8'h25, 300);
    if (last_lines != 0) fail($sformatf("the split lines were left dirty: %0d lines in the next flush", last_lines));

    // fill ordering against the command
    order_refill();
    order_straddle();
    order_stall();
    order_edge();
    order_chain();
    order_held();
    order_late();
    order_odd();
    check_flush_registers();
  endtask

  // Record beats of one slice's lines, each given as {cache, tag, bank} in read order. Two groups are
  // open; a line outside both takes a free group or closes the one used less recently, and the last
  // line closes every open group.
  function automatic int record_beats_of(logic [20:0] groups [$]);
    logic [20:0] open [2];
    bit valid [2];
    int used;
    int beats;
    valid = '{1'b0, 1'b0};
    used = 0;
    beats = 0;
    foreach (groups[k]) begin
      int target;
      target = -1;
      for (int g = 0; g < 2; g++) if (valid[g] && open[g] == groups[k]) target = g;
      if (target < 0) begin
        if (!valid[0]) target = 0;
        else if (!valid[1]) target = 1;
        else begin
          target = 1 - used;
          beats++;
        end
        open[target] = groups[k];
        valid[target] = 1'b1;
      end
      used = target;
    end
    return beats + int'(valid[0]) + int'(valid[1]);
  endfunction

  // two tags on one index, and record beats of many groups
  task automatic run_retag();
    logic [20:0] groups [$];
    logic [15:0] tag;
    logic [511:0] tile_a;
    logic [511:0] tile_b;
    logic [255:0] beat;
    set_credit_delay(-1, 1, 3);

    // tile A (compressed), then tile B (raw) on index 0x29 of slice 0, and the same in slice 5
    tile_a = make_line(FORMAT_DELTA4);
    tile_b = make_line(FORMAT_RAW);
    push_line(0, 1'b0, 8'h29, 16'h0100, tile_a);
    push_line(5, 1'b1, 8'hD6, 16'h0105, make_line(FORMAT_DELTA12));
    wait_fills();
    flush(8'h31);
    push_line(0, 1'b0, 8'h29, 16'h0200, tile_b);
    push_line(5, 1'b1, 8'hD6, 16'h0205, make_line(FORMAT_RAW));
    wait_fills();
    flush(8'h32);
    beat = packed_beat(tile_a, FORMAT_DELTA4);
    if (dram_beat(32'h0040_0A40) !== beat) fail("tile A's beat at 00400a40 was lost");
    if (dram_byte(32'h8001_0092) !== 8'h82) fail($sformatf("tile A's record at 80010092 is %h", dram_byte(32'h8001_0092)));
    if (dram_beat(32'h0080_0A40) !== tile_b[255:0]) fail("tile B's half 0 at 00800a40 is wrong");
    if (dram_beat(32'h0080_0A60) !== tile_b[511:256]) fail("tile B's half 1 at 00800a60 is wrong");
    if (dram_byte(32'h8002_0092) !== 8'h88) fail($sformatf("tile B's record at 80020092 is %h", dram_byte(32'h8002_0092)));
    check_history();

    // slice 3: every line of bank 7 with its own tag, bank 6 under one tag
    for (int c = 0; c < 2; c++) begin
      for (int row = 0; row < 16; row++) begin
        push_line(3, c[0], bank_index(7, row), tag_of(3, (c == 0 && row == 0) ? 768 : 512 + 16 * c + row),
                  make_line(random_format()));
        push_line(3, c[0], bank_index(6, row), tag_of(3, 768), make_line(random_format()));
      end
    end
    for (int k = 0; k < 40; k++) begin
      push_line(6, 1'($urandom_range(1)), 8'($urandom_range(255)), tag_of(6, 20 + k % 2), make_line(random_format()));
    end
    wait_fills();
    flush(8'h33);
    if (slice_lines[3] != 64) fail($sformatf("slice 3 flushed %0d lines, expected 64", slice_lines[3]));
    note($sformatf("%0d record beats for %0d lines", flush_record_beats, last_lines));

    // half of bank 6 again: the other records must keep their bytes
    for (int row = 0; row < 16; row += 2) push_line(3, 1'b0, bank_index(6, row), tag_of(3, 768), make_line(random_format()));
    push_line(3, 1'b1, bank_index(7, 9), tag_of(3, 512 + 16 + 9), make_line(random_format()));
    wait_fills();
    flush(8'h34);
    if (last_lines != 9) fail($sformatf("second flush carried %0d lines, expected 9", last_lines));
    check_history();

    // slice 2, color rows 0 to 3 of bank 9 under tags A, B, C and B: C closes A, the least recently used group
    groups.delete();
    for (int row = 0; row < 4; row++) begin
      tag = tag_of(2, 40 + ((row == 3) ? 1 : row));
      push_line(2, 1'b0, bank_index(9, row), tag, make_line(random_packed_format()));
      groups.push_back({1'b0, tag, 4'd9});
    end
    wait_fills();
    flush(8'h36);
    if (flush_record_beats != record_beats_of(groups)) begin
      fail($sformatf("tags A, B, C, B in one bank gave %0d record beats, expected %0d", flush_record_beats,
                     record_beats_of(groups)));
    end

    // Every slice, one wide delta at each word in turn and every other delta zero, so the format
    // depends on that word alone and a fit lost in either half of the line shows.
    for (int s = 0; s < SLICES; s++) begin
      for (int word = 1; word < 16; word++) begin
        for (int k = 0; k < 4; k++) begin
          push_line(s, 1'b0, 8'(4 * word + k), tag_of(s, 50), single_delta_line(word, (k == 3) ? 32 : 4 * (k + 1)));
        end
      end
    end
    wait_fills();
    flush(8'h37);
    if (last_lines != SLICES * 60) fail($sformatf("the single-delta flush carried %0d lines", last_lines));

    // records follow META_BASE
    csr_write_reg(REG_META_BASE, 32'hA7FF_FFFF);
    csr_expect(REG_META_BASE, 32'hA600_0000, '1, "META_BASE");
    for (int s = 1; s < 3; s++) begin
      for (int k = 0; k < 12; k++) push_line(s, k[0], bank_index(k, 4), tag_of(s, 30), make_line(random_format()));
    end
    wait_fills();
    flush(8'h35);
    csr_write_reg(REG_META_BASE, 32'h8000_0000);
    check_flush_registers();
  endtask

  // withheld credits stall beats and hold back ctx_done
  task automatic run_credits();
    logic [31:0] value;
    logic [31:0] expected;
    int release_cycle;
    set_credit_delay(-1, 1, 2);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 48; k++) push_line(s, k[0], bank_index(k % 16, k / 16), tag_of(s, 96), make_line(FORMAT_RAW));
    end
    wait_fills();

    // no credit returned: 32 beats a channel, then nothing
    hold_credits(4'hF);
    request_command(8'h41);
    wait_command();
    tick(300);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (flush_channel_beats[ch] != CREDITS) begin
        fail($sformatf("channel %0d sent %0d beats on 32 credits", ch, flush_channel_beats[ch]));
      end
    end
    if (!flush_active) fail("the flush ended without its credits");
    csr_expect(REG_CREDITS, 32'h0000_0000, '1, "CREDITS");
    csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS");
    for (int s = 0; s < SLICES; s++) begin
      csr_expect(slice_register(s, REG_LINE_STATUS), 32'h6, '1, $sformatf("LINE_STATUS of slice %0d in a stalled flush", s));
    end
    // a fill to a line of slot 15 waits in the fill queue behind the stalled flush
    push_line(0, 1'b1, bank_index(15, 0), tag_of(0, 96), make_line(FORMAT_DELTA8));
    tick(30);
    // whether a waiting fill already counts as dirty is left open, so bit 0 is not judged
    csr_expect(slice_register(0, REG_LINE_STATUS), 32'hE, 32'hFFFF_FFFE, "LINE_STATUS of slice 0 with a fill waiting");

    // slow credits, then hold them once every line is out
    hold_credits(4'h0);
    set_credit_delay(-1, 30, 40);
    while (entries_complete < entry_line.size()) begin
      tick();
      if (!flush_active) break;
    end
    hold_credits(4'hF);
    if (!flush_active) fail("the flush ended with credits still out");
    tick(150);
    if (!flush_active) fail("ctx_done came with credits withheld");
    expected = '0;
    for (int ch = 0; ch < CHANNELS; ch++) expected[8*ch +: 8] = 8'(credit_held[ch]);
    note($sformatf("credits held at the end of the flush: %h", expected));
    if (expected == 32'h2020_2020) fail("no credit was outstanding when the last line left");
    csr_expect(REG_CREDITS, expected, '1, "CREDITS with credits withheld");
    if (ctx_ready !== 1'b0) fail("ctx_ready is high with credits withheld");
    release_cycle = cycle;
    set_credit_delay(-1, 1, 3);
    hold_credits(4'h0);
    wait_flush(200);
    note($sformatf("ctx_done %0d cycles after the credits were released", last_done_cycle - release_cycle));
    if (last_done_cycle - release_cycle > 40) fail("ctx_done came late after the last credit");

    // one channel starved from the start, the others prompt
    set_credit_delay(-1, 1, 2);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 24; k++) push_line(s, k[0], bank_index(k % 16, 4 + k / 16), tag_of(s, 97), make_line(random_format()));
    end
    wait_fills();
    hold_credits(4'h2);
    request_command(8'h42);
    wait_command();
    tick(250);
    if (flush_channel_beats[1] != CREDITS) fail($sformatf("channel 1 sent %0d beats on 32 credits", flush_channel_beats[1]));
    csr_read(REG_CREDITS, value);
    if (value[15:8] !== 8'h00) fail($sformatf("CREDITS reads %h with channel 1 starved", value));
    hold_credits(4'h0);
    wait_flush();
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS after the flush");
    check_flush_registers();
  endtask

  // memory BIST from the register port
  task automatic run_bist();
    logic [7:0] old_index [SLICES];
    logic [7:0] new_index [SLICES];
    logic [31:0] value;
    int last_busy;
    int requested [SLICES];
    logic [511:0] fault_line;
    logic [7:0] fault_index;
    set_credit_delay(-1, 1, 3);
    for (int s = 0; s < SLICES; s++) begin
      old_index[s] = bank_index(s, s);
      new_index[s] = bank_index(s + 8, s);
      push_line(s, 1'b0, old_index[s], tag_of(s, 112), make_line(random_format()));
    end
    wait_fills();
    flush(8'h51);
    for (int s = 0; s < SLICES; s += 3) check_tag(s, 1'b0, old_index[s]);

    // every slice, with a command and fills waiting at the ports
    bist_window = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      requested[s] = cycle;
      csr_write_reg(slice_register(s, REG_BIST_CTRL), 32'h1);
    end
    csr_expect(REG_STATUS, 32'h2, 32'h2, "STATUS during BIST");
    for (int s = 0; s < SLICES; s++) csr_expect(slice_register(s, REG_BIST_STATUS), 32'h1, 32'hF, "BIST_STATUS");
    csr_write_reg(slice_register(3, REG_BIST_CTRL), 32'h1);
    for (int s = 0; s < SLICES; s++) bist_wipe(s, cycle);
    set_marker();
    for (int s = 0; s < SLICES; s++) push_line(s, 1'b0, new_index[s], tag_of(s, 113), make_line(random_format()));
    request_command(8'h52);
    bist_poll(7, 6000, value, last_busy);
    note($sformatf("slice 7 BIST seen done %0d cycles after its request", cycle - requested[7]));
    if (last_busy < 0) fail("slice 7 BIST was never seen busy");
    if (cycle - requested[7] > 3600) fail($sformatf("slice 7 BIST took %0d cycles", cycle - requested[7]));
    for (int s = 0; s < SLICES; s++) csr_expect(slice_register(s, REG_BIST_STATUS), 32'h6, '1, "BIST_STATUS after BIST");
    csr_expect(REG_STATUS, 32'h0, 32'h2, "STATUS after BIST");
    bist_window = 1'b0;
    wait_flush();
    // March C- alone takes 10 x 256 cycles, so nothing may be taken earlier than that after the request.
    for (int p = 0; p < SLICES; p++) begin
      note($sformatf("port %0d reopened %0d cycles after its BIST request", p, first_accept_since_marker[p] - requested[p]));
      if (first_accept_since_marker[p] < requested[p] + 2560) begin
        fail($sformatf("port %0d took a fill on cycle %0d, %0d cycles after its BIST request", p,
                       first_accept_since_marker[p], first_accept_since_marker[p] - requested[p]));
      end
      // slice 3 got a second request while busy, which must not start a new run; March C- and the closing
      // window take 2576 cycles, and the register path and the reopening a few more
      if (first_accept_since_marker[p] > requested[p] + 10 * 256 + 16 + 64) begin
        fail($sformatf("port %0d stayed closed %0d cycles after its BIST request", p,
                       first_accept_since_marker[p] - requested[p]));
      end
    end
    if (first_command_since_marker < requested[7] + 2560 || first_command_since_marker < last_busy) begin
      fail($sformatf("command taken on cycle %0d while BIST ran (requested on %0d, busy on %0d)",
                     first_command_since_marker, requested[7], last_busy));
    end
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, old_index[s]);
    for (int k = 0; k < 4; k++) check_tag(k, 1'($urandom_range(1)), 8'($urandom_range(255)));
    for (int s = 0; s < SLICES; s += 2) check_tag(s, 1'b0, new_index[s]);

    // dirty lines refuse BIST
    for (int k = 0; k < 3; k++) begin
      push_line(1, 1'b1, bank_index(k + 1, 2), tag_of(1, 114), make_line(random_format()));
      push_line(5, 1'b0, bank_index(k + 9, 3), tag_of(5, 114), make_line(random_format()));
    end
    wait_fills();
    check_line_status(1, 4'h1);
    bist_window = 1'b1;
    csr_write_reg(slice_register(1, REG_BIST_CTRL), 32'h1);
    csr_write_reg(slice_register(5, REG_BIST_CTRL), 32'h1);
    bist_poll(1, 600, value, last_busy);
    if (value !== 32'h8) fail($sformatf("BIST over dirty lines of slice 1 gave status %h, not refused", value));
    bist_poll(5, 600, value, last_busy);
    if (value !== 32'h8) fail($sformatf("BIST over dirty lines of slice 5 gave status %h, not refused", value));
    bist_window = 1'b0;
    flush(8'h53);
    if (last_lines != 6) fail($sformatf("flush after the refused BIST carried %0d lines, expected 6", last_lines));

    // once clean, a slice whose BIST was refused runs the next one, in no more time than its first
    bist_window = 1'b1;
    requested[5] = cycle;
    csr_write_reg(slice_register(5, REG_BIST_CTRL), 32'h1);
    bist_poll(5, 6000, value, last_busy);
    if (value !== 32'h6) fail($sformatf("BIST of slice 5 after its refusal gave status %h, not done and passed", value));
    if (last_busy > requested[5] + 10 * 256 + 16 + 64) begin
      fail($sformatf("BIST of slice 5 after its refusal was still busy %0d cycles after the request", last_busy - requested[5]));
    end
    bist_wipe(5, cycle);
    bist_window = 1'b0;

    // a running flush refuses BIST
    for (int k = 0; k < 40; k++) push_line(2, k[0], bank_index(k % 16, 5 + k / 16), tag_of(2, 115), make_line(FORMAT_RAW));
    wait_fills();
    hold_credits(4'hF);
    request_command(8'h54);
    wait_command();
    tick(60);
    csr_read(slice_register(2, REG_LINE_STATUS), value);
    if (value[0] !== 1'b0 || value[2:1] == 2'b00) fail($sformatf("LINE_STATUS of slice 2 is %h mid-flush", value));
    csr_write_reg(slice_register(2, REG_BIST_CTRL), 32'h1);
    bist_poll(2, 600, value, last_busy);
    if (value !== 32'h8) fail($sformatf("BIST during a flush gave status %h, not refused", value));
    hold_credits(4'h0);
    wait_flush();
    tick(SETTLE);
    if (last_lines != 40) fail($sformatf("flush under the refused BIST carried %0d lines, expected 40", last_lines));

    // fills streaming in refuse BIST, and none is lost
    for (int s = 0; s < SLICES; s++) generator(s, 1'b1, 64, 64, 116, 2, -1, 30);
    tick(40);
    bist_window = 1'b1;
    for (int s = 0; s < SLICES; s++) csr_write_reg(slice_register(s, REG_BIST_CTRL), 32'h1);
    for (int s = 0; s < SLICES; s++) begin
      bist_poll(s, 6000, value, last_busy);
      if (value !== 32'h8) fail($sformatf("BIST of slice %0d with fills in flight gave status %h, not refused", s, value));
    end
    generators_off();
    wait_fills();
    bist_window = 1'b0;
    flush(8'h55);

    // one line offered near each request: it lands first and BIST is refused, or it waits for the run
    bist_window = 1'b1;
    start_accept_log();
    for (int s = 0; s < SLICES; s++) begin
      requested[s] = cycle;
      push_line(s, 1'b1, bank_index(s + 4, 6), tag_of(s, 117), make_line(random_format()), cycle + 8 * s - 20);
      csr_write_reg(slice_register(s, REG_BIST_CTRL), 32'h1);
    end
    for (int s = 0; s < SLICES; s++) begin
      int taken;
      bist_poll(s, 6000, value, last_busy);
      taken = accept_cycle_of(s, {1'b1, tag_of(s, 117), bank_index(s + 4, 6), 1'b0});
      if (value === 32'h6) begin
        note($sformatf("slice %0d BIST ran; its line was taken %0d cycles after the request", s, taken - requested[s]));
        if (taken < requested[s] + 2560) fail($sformatf("slice %0d BIST passed over a fill taken on cycle %0d", s, taken));
        bist_wipe(s, requested[s] + 2560);
      end else if (value === 32'h8) begin
        note($sformatf("slice %0d BIST refused; its line was taken %0d cycles after the request", s, taken - requested[s]));
      end else begin
        fail($sformatf("slice %0d BIST beside one fill gave status %h", s, value));
      end
    end
    accept_logging = 1'b0;
    wait_fills();
    bist_window = 1'b0;
    flush(8'h56);
    if (last_lines != 8) fail($sformatf("flush after the BIST requests carried %0d lines, expected 8", last_lines));

    // commands streaming in when BIST starts: refused, or run once the command has ended
    bist_window = 1'b1;
    ctx_stream = 1'b1;
    request_command(8'h60);
    tick(20);
    csr_write_reg(slice_register(4, REG_BIST_CTRL), 32'h1);
    bist_poll(4, 6000, value, last_busy);
    ctx_stream = 1'b0;
    wait_flush();
    if (value === 32'h6) begin
      note("BIST of slice 4 ran between two commands");
      bist_wipe(4, cycle);
    end else if (value === 32'h8) begin
      note("BIST of slice 4 was refused by a command in its closing window");
    end else begin
      fail($sformatf("BIST of slice 4 beside commands gave status %h", value));
    end
    tick(SETTLE);
    bist_window = 1'b0;

    // a cell of color macro 1 in slice 3 stuck at 1: March C- reads 0 there first, in its first read element
    fault_index = 8'h9C;
    fault_line = make_line(FORMAT_RAW);
    fault_line[128 + 77] = 1'b1;
    fakeram_fault_pkg::key = fault_line[255:128];
    fakeram_fault_pkg::stuck_bit = 77;
    fakeram_fault_pkg::stuck_value = 1'b1;
    fakeram_fault_pkg::armed = 1'b1;
    push_line(3, 1'b0, fault_index, tag_of(3, 118), fault_line);
    wait_fills();
    flush(8'h57);
    check_tag(3, 1'b0, fault_index);
    bist_window = 1'b1;
    csr_write_reg(slice_register(3, REG_BIST_CTRL), 32'h1);
    bist_poll(3, 6000, value, last_busy);
    if (value !== {16'h0, fault_index, 4'd1, 4'h2}) begin
      fail($sformatf("BIST of slice 3 over a stuck cell at color macro 1, address %h gave status %h", fault_index, value));
    end

    // the same slice passes once the cell is repaired
    fakeram_fault_pkg::armed = 1'b0;
    csr_write_reg(slice_register(3, REG_BIST_CTRL), 32'h1);
    bist_poll(3, 6000, value, last_busy);
    if (value !== 32'h6) fail($sformatf("BIST of slice 3 after the repair gave status %h, not done and passed", value));
    bist_wipe(3, cycle);
    bist_window = 1'b0;
    check_tag(3, 1'b0, fault_index);
    check_all_clean();
    check_flush_registers();
  endtask

  // slots without work are skipped
  task automatic run_sparse();
    int reference;
    int near;
    int taken;
    set_credit_delay(-1, 1, 1);
    push_line(0, 1'b0, bank_index(slot_bank(0, 0), 5), tag_of(0, 120), make_line(FORMAT_DELTA4));
    wait_fills();
    flush(8'h71);
    reference = last_done_cycle - last_cmd_cycle;
    note($sformatf("one line in slot 0: ctx_done after %0d cycles", reference));
    // 17 cycles to the first beat, then the record beat and the credit's way back
    if (reference > 40) fail($sformatf("a one-line flush took %0d cycles", reference));

    // the slot moves once to the next slot with work, however far it is
    push_line(0, 1'b0, bank_index(slot_bank(0, 1), 6), tag_of(0, 121), make_line(FORMAT_DELTA4));
    wait_fills();
    flush(8'h76);
    near = last_done_cycle - last_cmd_cycle;
    note($sformatf("one line in slot 1: ctx_done after %0d cycles", near));
    push_line(0, 1'b0, bank_index(slot_bank(0, 15), 6), tag_of(0, 121), make_line(FORMAT_DELTA4));
    wait_fills();
    flush(8'h72);
    taken = last_done_cycle - last_cmd_cycle;
    note($sformatf("one line in slot 15: ctx_done after %0d cycles", taken));
    if (taken > reference + 32) fail($sformatf("a flush with work in slot 15 only took %0d cycles", taken));
    if (taken > near + 2) fail($sformatf("a flush with work in slot 15 took %0d cycles, in slot 1 %0d", taken, near));

    // slots 5 and 9
    push_line(1, 1'b0, bank_index(6, 1), tag_of(1, 122), make_line(FORMAT_RAW));
    push_line(4, 1'b1, bank_index(13, 2), tag_of(4, 122), make_line(FORMAT_DELTA8));
    push_line(6, 1'b0, bank_index(3, 3), tag_of(6, 122), make_line(FORMAT_DELTA0));
    push_line(7, 1'b1, bank_index(0, 4), tag_of(7, 122), make_line(FORMAT_RAW));
    wait_fills();
    flush(8'h73);
    taken = last_done_cycle - last_cmd_cycle;
    note($sformatf("four lines in slots 5 and 9: ctx_done after %0d cycles", taken));
    $display("FIGURE sparse_flush_cycles %0d", taken);
    if (taken > reference + 40) fail($sformatf("a flush with work in two slots took %0d cycles", taken));

    // every slice, one slot
    for (int s = 0; s < SLICES; s++) push_line(s, s[0], bank_index(slot_bank(s, 12), 7), tag_of(s, 123), make_line(random_format()));
    wait_fills();
    flush(8'h74);
    taken = last_done_cycle - last_cmd_cycle;
    note($sformatf("eight lines in slot 12: ctx_done after %0d cycles", taken));
    if (taken > reference + 32) fail($sformatf("a flush with work in slot 12 only took %0d cycles", taken));

    // A lone line of bank b leaves in the same time from every slice that reads b after slot 0,
    // because slots without work are skipped and grants take the same time for every slice. The slot
    // move costs at most 12 cycles over a read in slot 0: the top ignores the reports for 8 cycles
    // after the start, and the new bank passes 4 registers (slot, its own stage, beside the slice,
    // slice input) before the walker can take it.
    for (int b = 0; b < 16; b++) begin
      int slot_zero;
      int later;
      slot_zero = -1;
      later = -1;
      for (int s = 0; s < SLICES; s++) begin
        int slot;
        slot = (b - slot_bank(s, 0) + 16) % 16;
        push_line(s, 1'(s / 4), bank_index(b, 2 * (s % 4) + 1), tag_of(s, 125), make_line(FORMAT_DELTA4));
        wait_fills();
        flush(8'(8'hB0 + b), 200);
        taken = last_done_cycle - last_cmd_cycle;
        if (slot == 0) begin
          slot_zero = taken;
        end else if (later < 0) begin
          later = taken;
        end else if (taken != later) begin
          fail($sformatf("a lone line of bank %0d in slot %0d of slice %0d: ctx_done after %0d cycles, %0d in an earlier slice",
                         b, slot, s, taken, later));
        end
      end
      note($sformatf("a lone line of bank %0d: ctx_done after %0d cycles in slot 0, %0d in later slots", b, slot_zero, later));
      if (slot_zero >= 0 && later > slot_zero + 12) begin
        fail($sformatf("a lone line of bank %0d took %0d cycles after a slot move, %0d in slot 0", b, later, slot_zero));
      end
    end

    // a lone line in each slice, at each place of its bank in turn, is its bank's last and closes its group
    for (int k = 0; k < 32; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_line(s, 1'(k / 16), bank_index(slot_bank(s, 3), k % 16), tag_of(s, 124), make_line(random_packed_format()));
      end
      wait_fills();
      flush(8'(8'h90 + k), 200);
      if (flush_record_beats != SLICES) fail($sformatf("lone lines at place %0d gave %0d record beats", k, flush_record_beats));
    end
    check_flush_registers();
  endtask

  // each reset alone in mid-traffic
  task automatic run_reset();
    logic [7:0] keep_index [SLICES];
    logic [31:0] value;
    int release_cycle;
    int ack_cycle;
    int flushes_before;
    set_credit_delay(-1, 1, 4);
    for (int s = 0; s < SLICES; s++) begin
      keep_index[s] = bank_index(s, 15);
      push_line(s, 1'b1, keep_index[s], tag_of(s, 144), make_line(random_format()));
    end
    wait_fills();
    flush(8'h61);

    // core reset during a flush and fills, with a register read held across it
    for (int s = 0; s < SLICES; s++) generator(s, 1'b1, 16, 200, 145, 3, -1, 20);
    tick(300);
    request_command(8'h62);
    wait_command();
    tick(120);
    if (flush_data_beats == 0) fail("no beat had left before the core reset");
    generators_off();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    tick(3);
    for (int s = 0; s < SLICES; s++) begin
      push_line(s, 1'($urandom_range(1)), 8'(16 + s * 20), tag_of(s, 146), make_line(random_format()));
      push_line(s, 1'($urandom_range(1)), 8'(17 + s * 20), tag_of(s, 146), make_line(random_format()));
    end
    request_command(8'h63);
    set_marker();
    fork
      begin
        tick(12);
        core_reset_quiet_csr = 1'b1;
        csr_read(slice_register(6, REG_BIST_STATUS), value);
        ack_cycle = csr_ack_cycle;
        if (value !== 32'h0) fail($sformatf("BIST_STATUS read across the core reset gave %h", value));
        csr_expect(REG_ID, ID_VALUE, '1, "ID after the core reset");
      end
      begin
        tick(50);
        #(period_ns * 0.13);
        core_reset_quiet_csr = 1'b0;
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    if (ack_cycle <= release_cycle) fail($sformatf("register read acknowledged on cycle %0d during the core reset", ack_cycle));
    wait_flush();
    for (int p = 0; p < SLICES; p++) begin
      if (first_accept_since_marker[p] < 0 || first_accept_since_marker[p] > release_cycle + 8) begin
        fail($sformatf("port %0d first took a fill on cycle %0d after the reset ended on cycle %0d", p,
                       first_accept_since_marker[p], release_cycle));
      end
    end
    if (first_command_since_marker > release_cycle + 8) begin
      fail($sformatf("first command after the reset taken on cycle %0d, reset ended on %0d", first_command_since_marker,
                     release_cycle));
    end
    note($sformatf("after the reset: first fill on cycle %0d, command on cycle %0d, release on cycle %0d",
                   first_accept_since_marker[0], first_command_since_marker, release_cycle));
    check_flush_registers();
    flushes_before = last_lines;
    flush(8'h6E);
    if (flushes_before + last_lines != 16) begin
      fail($sformatf("the two flushes after the reset carried %0d lines, expected 16", flushes_before + last_lines));
    end
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS after reset");
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b1, keep_index[s]);

    // register reset alone during register traffic, flushes and fills
    for (int s = 0; s < SLICES; s++) generator(s, 1'b1, 16, 200, 147, 3, -1, 30);
    set_credit_delay(-1, 1, 6);
    flushes_before = flush_count_model;
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          request_command(8'(8'h64 + k));
          wait_flush();
          tick(60);
        end
      end
      begin
        tick(40);
        fork
          begin
            csr_read(slice_register(2, REG_BIST_STATUS), value);
            if (value !== 32'h0) fail($sformatf("BIST_STATUS read across the register reset gave %h", value));
            csr_expect(REG_ID, ID_VALUE, '1, "ID after the register reset");
          end
          begin
            @(posedge csr_req);
            @(posedge reg_clk);
            #1.1;
            reg_rst_n = 1'b0;
            repeat (4) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join
        csr_expect(REG_META_BASE, 32'h8000_0000, '1, "META_BASE after the register reset");

        // an access in the first cycle after the register reset ends
        @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b0;
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        // the register reset ends on the second rising edge, and the request follows it
        repeat (2) @(posedge reg_clk);
        csr_expect(REG_ID, ID_VALUE, '1, "ID just after the register reset");
        csr_expect(REG_CONFIG, 32'(lanes) | 32'h2080, '1, "CONFIG");
      end
    join
    generators_off();
    wait_fills();
    flush(8'h6F);
    if (flush_count_model - flushes_before != 5) fail("flushes lost across the register reset");
    check_flush_registers();
    check_all_clean();
    reset_after_fill();

    // core reset between two edges
    fill_gap_percent[0] = 0;
    reset_at_offered_ports(0.96);
    reset_at_offered_ports(0.4);
    reset_at_offered_ports(0.06);
    reset_during_beats(1'b0);
    reset_during_beats(1'b1);

    register_reset_at_ack(0.3);
    register_reset_at_ack(1.2);
    register_reset_at_ack(2.3);
  endtask

  // A beat is classified two edges after the port takes it. A core reset that falls between those
  // edges clears it with the fill queue before it can be written, so the line keeps its old tag.
  task automatic reset_after_fill();
    logic [7:0] index [SLICES];
    logic [15:0] old_tag [SLICES];
    logic [511:0] old_data [SLICES];
    int taken;
    int start;
    for (int s = 0; s < SLICES; s++) begin
      fill_gap_percent[s] = 0;
      index[s] = bank_index(s, 13);
      push_line(s, 1'b0, index[s], tag_of(s, 148), make_line(random_format()));
    end
    wait_fills();
    flush(8'h70);
    // older fills stay known to the model across a reset
    tick(320);
    for (int s = 0; s < SLICES; s++) begin
      old_tag[s] = model_tag[s][0][index[s]];
      old_data[s] = model_data[s][0][index[s]];
    end
    start_accept_log();
    for (int s = 0; s < SLICES; s++) push_line(s, 1'b0, index[s], tag_of(s, 149), make_line(random_format()));
    start = cycle;
    do begin
      tick();
      taken = accept_cycle_of(0, {1'b0, tag_of(0, 149), index[0], 1'b0});
    end while (taken < 0 && cycle - start < 20);
    if (taken != cycle) begin
      fail($sformatf("port 0 took the line on cycle %0d, seen on cycle %0d", taken, cycle));
      stop_run();
    end
    for (int s = 1; s < SLICES; s++) expect_accept(s, 1'b0, index[s], tag_of(s, 149), 1'b0, taken);
    accept_logging = 1'b0;
    tick();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    tick(20);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    tick(12);
    for (int s = 0; s < SLICES; s++) begin
      model_tag[s][0][index[s]] = old_tag[s];
      model_data[s][0][index[s]] = old_data[s];
      model_valid[s][0][index[s]] = 1'b1;
      model_known[s][0][index[s]] = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) check_tag(s, 1'b0, index[s]);
    check_all_clean();
  endtask

  // A core reset that falls between edges E-1 and E must close the ports at once, so that nothing is
  // handed over on E. The fall comes the given fraction of a period before E.
  task automatic reset_at_offered_ports(real ahead);
    logic [511:0] line;
    bit handed_beat;
    bit handed_command;
    int start;
    line = random_line();
    tick(SETTLE);
    push_half(0, 1'b0, bank_index(int'(ahead * 10.0), 12), tag_of(0, 150), 1'b0, line[255:0]);
    request_command(8'h71);

    // edge E-1 offers the beat and the command
    @(posedge clk);
    #0.01;
    if (fill_valid[0] !== 1'b1 || ctx_valid !== 1'b1 || fill_ready !== 8'hFF || ctx_ready !== 1'b1) begin
      fail($sformatf("bench fault: after edge E-1 fill0_valid %b ctx_valid %b fill_ready %b ctx_ready %b",
                     fill_valid[0], ctx_valid, fill_ready, ctx_ready));
    end
    #(period_ns * (1.0 - ahead) - 0.01);
    rst_n = 1'b0;
    #0.001;
    check_quiet($sformatf("1 ps after rst_n fell %0.0f ps before a clk edge", period_ns * ahead * 1000.0));

    // what the requesters see just before E
    #(period_ns * ahead - 0.016);
    handed_beat = fill_valid[0] === 1'b1 && fill_ready[0] === 1'b1;
    handed_command = ctx_valid === 1'b1 && ctx_ready === 1'b1;
    if (handed_beat) fail("fill0_ready is high 15 ps before the first clk edge of a core reset, so half 0 is handed over");
    if (handed_command) begin
      fail("ctx_ready is high 15 ps before the first clk edge of a core reset, so the command is handed over");
      ctx_request = 1'b0;
    end

    tick(4);
    #(period_ns * 0.13);
    rst_n = 1'b1;
    tick(12);

    // A command handed over waits for its ctx_done, and one held across the reset is carried out.
    if (handed_command) begin
      start = cycle;
      while (ctx_done !== 1'b1 && cycle - start < 200) tick();
      if (ctx_done !== 1'b1) fail("no ctx_done in 200 cycles for the command handed over on the first edge of reset");
    end else begin
      wait_flush(400);
      if (last_lines != 0) fail($sformatf("the flush after the reset carried %0d lines", last_lines));
    end
    check_line_status(0, 4'h0);
  endtask

  // Core reset between two edges while beats are up on the write channels. A pulse rises again before
  // the next edge, so the monitor never sees rst_n low and the model is reset here.
  task automatic reset_during_beats(bit pulse);
    logic [3:0] busy;
    int start;
    set_credit_delay(-1, 1, 1);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 16; k++) push_line(s, k[0], bank_index(k, 6), tag_of(s, 152 + int'(pulse)), make_line(FORMAT_RAW));
    end
    wait_fills();
    request_command(8'h72);
    wait_command();

    // wait for beats on every channel
    start = cycle;
    do begin
      @(posedge clk);
      #0.01;
      busy = wch_valid;
    end while (busy != 4'hF && cycle - start < 100);
    if (busy == 4'h0) fail("no write channel had a beat before the core reset");

    #(period_ns * 0.7 - 0.01);
    rst_n = 1'b0;
    if (pulse) begin
      apply_core_reset();
      core_high_edges = 0;
    end
    #0.001;
    check_quiet($sformatf("1 ps after rst_n fell, with beats on channels %b", busy));
    if (pulse) begin
      #(period_ns * 0.15);
      rst_n = 1'b1;
      #(period_ns * 0.15 - 0.016);
      check_quiet("15 ps before the first clk edge after a core reset pulse");
    end else begin
      #(period_ns * 0.3 - 0.016);
      check_quiet("15 ps before the first clk edge of a core reset");
      tick(4);
      #(period_ns * 0.13);
      rst_n = 1'b1;
    end

    tick(12);
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS after a core reset during beats");
    check_all_clean();
    flush(8'h73, 400);
    if (last_lines != 0) fail($sformatf("the flush after the reset carried %0d lines", last_lines));
  endtask

  // Register reset while csr_ack is high and csr_req is still held. The fall comes the given time after
  // the falling reg_clk edge on which the requester saw csr_ack.
  task automatic register_reset_at_ack(real offset);
    int waited;
    wait (!csr_job_pending);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = REG_ID;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < CSR_LIMIT);
    if (csr_ack !== 1'b1) fail("ID read before the register reset not acknowledged");

    #(offset);
    reg_rst_n = 1'b0;
    #0.001;
    if (csr_ack !== 1'b0) fail($sformatf("csr_ack is %b 1 ps after reg_rst_n fell", csr_ack));
    #(REG_HALF_PERIOD - offset - 0.011);
    if (csr_ack !== 1'b0) fail("csr_ack is high 10 ps before the first reg_clk edge of a register reset");

    // the requester is in reset too
    @(negedge reg_clk);
    csr_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a register reset at csr_ack");
  endtask

  // channel sharing, slow channels across slot changes, and fills next to the command
  task automatic run_sharing();
    int rate;
    int accept_at;
    logic [7:0] index [SLICES];
    logic [511:0] old_line [SLICES];
    logic [511:0] new_line [SLICES];
    logic [15:0] old_tag [SLICES];
    logic [15:0] new_tag [SLICES];
    set_credit_delay(-1, 1, 1);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 96; k++) push_line(s, k[0], bank_index(k % 16, k / 16), tag_of(s, 160), make_line(FORMAT_RAW));
    end
    wait_fills();
    flush(8'h81);
    rate = flush_data_beats * 100 / (flush_last_beat - flush_first_beat + 1);
    $display("FIGURE shared_beats_per_cycle_x100 %0d", rate);
    for (int s = 0; s < SLICES; s++) begin
      if (slice_lines[s] != 96) fail($sformatf("slice %0d flushed %0d lines, expected 96", s, slice_lines[s]));
    end
    if (rate < 200) fail($sformatf("eight raw slices reached only %0d/100 beats a cycle", rate));

    // channel 1 slow, so its beats queue while the slots move on
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 64; k++) push_line(s, k[0], bank_index(k % 16, 8 + k / 16), tag_of(s, 161), make_line(random_format()));
    end
    wait_fills();
    set_credit_delay(-1, 1, 2);
    set_credit_delay(1, 20, 40);
    flush(8'h82);
    set_credit_delay(-1, 1, 2);

    // fills on the command's edge and just after it
    for (int s = 0; s < SLICES; s++) begin
      index[s] = bank_index(slot_bank(s, 1 + s), 12 + s % 4);
      old_tag[s] = tag_of(s, 162);
      new_tag[s] = (s == 3) ? tag_of(s, 163) : old_tag[s];
      old_line[s] = make_line(random_format());
      new_line[s] = make_line(random_format());
      if (s inside {2, 3, 5, 6, 7}) push_line(s, 1'b0, index[s], old_tag[s], old_line[s]);
    end
    for (int k = 0; k < 20; k++) push_line(7, 1'b1, bank_index(slot_bank(7, 15), k % 16), tag_of(7, 164), make_line(FORMAT_RAW));
    wait_fills();
    start_accept_log();
    accept_at = cycle + 8;
    request_command(8'h83, accept_at - 1);
    // slices 0 and 6 (dirty) take half 1 on the command's edge, slices 1 and 5 half 0
    push_line(0, 1'b0, index[0], new_tag[0], new_line[0], accept_at - 2);
    push_half(1, 1'b0, index[1], new_tag[1], 1'b0, new_line[1][255:0], accept_at - 1);
    push_half(1, 1'b0, index[1], new_tag[1], 1'b1, new_line[1][511:256], accept_at);
    push_half(5, 1'b0, index[5], new_tag[5], 1'b0, new_line[5][255:0], accept_at - 1);
    push_half(5, 1'b0, index[5], new_tag[5], 1'b1, new_line[5][511:256], accept_at);
    push_line(6, 1'b0, index[6], new_tag[6], new_line[6], accept_at - 2);
    // slices 2, 3 and 7 refill a dirty line the cycle after, slice 3 with a new tag, and slice 4 a clean line
    push_line(2, 1'b0, index[2], new_tag[2], new_line[2], accept_at);
    push_line(3, 1'b0, index[3], new_tag[3], new_line[3], accept_at);
    push_line(4, 1'b0, index[4], new_tag[4], new_line[4], accept_at);
    push_line(7, 1'b1, bank_index(slot_bank(7, 15), 3), tag_of(7, 164), make_line(FORMAT_DELTA4), accept_at);
    push_line(7, 1'b0, index[7], new_tag[7], new_line[7], accept_at);
    wait_flush();
    if (last_cmd_cycle != accept_at) fail($sformatf("command taken on cycle %0d, not %0d", last_cmd_cycle, accept_at));
    expect_accept(0, 1'b0, index[0], new_tag[0], 1'b0, accept_at - 1);
    expect_accept(0, 1'b0, index[0], new_tag[0], 1'b1, accept_at);
    expect_accept(1, 1'b0, index[1], new_tag[1], 1'b0, accept_at);
    expect_accept(1, 1'b0, index[1], new_tag[1], 1'b1, accept_at + 1);
    expect_accept(5, 1'b0, index[5], new_tag[5], 1'b0, accept_at);
    expect_accept(6, 1'b0, index[6], new_tag[6], 1'b1, accept_at);
    expect_accept(2, 1'b0, index[2], new_tag[2], 1'b0, accept_at + 1);
    expect_accept(3, 1'b0, index[3], new_tag[3], 1'b0, accept_at + 1);
    expect_accept(4, 1'b0, index[4], new_tag[4], 1'b0, accept_at + 1);
    expect_accept(7, 1'b1, bank_index(slot_bank(7, 15), 3), tag_of(7, 164), 1'b0, accept_at + 1);
    accept_logging = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      check_line_status(s, (s inside {2, 3, 4, 7}) ? 4'h1 : 4'h0, 4'h1);
    end
    check_tag(3, 1'b0, index[3]);
    flush(8'h84);
    if (last_lines != 5) fail($sformatf("flush after the edge cases carried %0d lines, expected 5", last_lines));
    check_all_clean();
    check_flush_registers();
  endtask

  // every register, unmapped addresses and tag reads
  task automatic run_registers();
    logic [15:0] unmapped [$];
    logic [31:0] value;
    unmapped = '{16'h001C, 16'h0020, 16'h0040, 16'h0080, 16'h00FC, 16'h0100, 16'h0108, 16'h0200, 16'h0408,
                 16'h0808, 16'h0F08, 16'h1014, 16'h1020, 16'h1080, 16'h10FC, 16'h1800, 16'h1808, 16'h1F00,
                 16'h2000, 16'h2008, 16'h4008, 16'h8008, 16'h9000, 16'hF008, 16'hFFFC};
    csr_expect(REG_ID, ID_VALUE, '1, "ID");
    csr_expect(REG_META_BASE, META_BASE_RESET, '1, "META_BASE");
    csr_expect(REG_STATUS, 32'h0, '1, "STATUS");
    csr_expect(REG_CTX_ID, 32'h0, '1, "CTX_ID");
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS");
    csr_expect(REG_FLUSHES, 32'h0, '1, "FLUSHES");
    for (int s = 0; s < SLICES; s++) begin
      csr_expect(slice_register(s, REG_BIST_STATUS), 32'h0, '1, "BIST_STATUS");
      csr_expect(slice_register(s, REG_TAG_DATA), 32'h0, '1, "TAG_DATA");
      csr_expect(slice_register(s, REG_LINE_STATUS), 32'h0, '1, "LINE_STATUS");
    end

    // read-only registers ignore writes
    csr_write_reg(REG_ID, 32'hFFFF_FFFF);
    csr_write_reg(REG_CONFIG, 32'hFFFF_FFFF);
    csr_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    csr_write_reg(REG_CTX_ID, 32'hFFFF_FFFF);
    csr_write_reg(REG_CREDITS, 32'h0000_0000);
    csr_write_reg(REG_FLUSHES, 32'hFFFF_FFFF);
    csr_write_reg(slice_register(6, REG_BIST_STATUS), 32'hFFFF_FFFF);
    csr_write_reg(slice_register(6, REG_TAG_DATA), 32'hFFFF_FFFF);
    csr_write_reg(slice_register(6, REG_LINE_STATUS), 32'hFFFF_FFFF);
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    csr_expect(REG_CONFIG, 32'(lanes) | 32'h2080, '1, "CONFIG after a write");
    csr_expect(REG_STATUS, 32'h0, '1, "STATUS after a write");
    csr_expect(REG_CTX_ID, 32'h0, '1, "CTX_ID after a write");
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS after a write");
    csr_expect(REG_FLUSHES, 32'h0, '1, "FLUSHES after a write");
    csr_expect(slice_register(6, REG_BIST_STATUS), 32'h0, '1, "BIST_STATUS after a write");
    csr_expect(slice_register(6, REG_TAG_DATA), 32'h0, '1, "TAG_DATA after a write");
    csr_expect(slice_register(6, REG_LINE_STATUS), 32'h0, '1, "LINE_STATUS after a write");

    // META_BASE keeps bits 31:25 only
    csr_write_reg(REG_META_BASE, 32'hFFFF_FFFF);
    csr_expect(REG_META_BASE, 32'hFE00_0000, '1, "META_BASE");
    csr_write_reg(REG_META_BASE, 32'h01FF_FFFF);
    csr_expect(REG_META_BASE, 32'h0000_0000, '1, "META_BASE");
    csr_write_reg(REG_META_BASE, 32'h5A5A_5A5A);
    csr_expect(REG_META_BASE, 32'h5A00_0000, '1, "META_BASE");
    csr_write_reg(REG_META_BASE, 32'h8000_0000);

    // unmapped addresses read 0 and change nothing
    foreach (unmapped[k]) csr_expect(unmapped[k], 32'h0, '1, "unmapped");
    foreach (unmapped[k]) csr_write_reg(unmapped[k], 32'hFFFF_FFFF);
    csr_expect(REG_META_BASE, 32'h8000_0000, '1, "META_BASE after unmapped writes");
    csr_expect(REG_STATUS, 32'h0, '1, "STATUS after unmapped writes");
    for (int s = 0; s < SLICES; s++) csr_expect(slice_register(s, REG_BIST_STATUS), 32'h0, '1, "BIST_STATUS after unmapped writes");
    foreach (unmapped[k]) if (k % 5 == 0) csr_expect(unmapped[k], 32'h0, '1, "unmapped after writes");

    // tags and line state after fills
    for (int s = 0; s < SLICES; s += 2) begin
      push_line(s, 1'b0, bank_index(s, 1), tag_of(s, 4000 + s), make_line(random_format()));
      push_line(s, 1'b1, bank_index(15 - s, 14), 16'hFFF8 | 16'(s), make_line(random_format()));
    end
    wait_fills();
    for (int s = 0; s < SLICES; s++) check_line_status(s, (s % 2 == 0) ? 4'h1 : 4'h0);
    for (int s = 0; s < SLICES; s += 2) begin
      check_tag(s, 1'b0, bank_index(s, 1));
      check_tag(s, 1'b1, bank_index(15 - s, 14));
    end
    request_command(8'h5A);
    wait_flush();
    check_flush_registers();
    check_all_clean();
    csr_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after a flush");

    // extra credits leave 32 in hand
    for (int ch = 0; ch < CHANNELS; ch++) credit_extra[ch] = 3;
    tick(12);
    csr_expect(REG_CREDITS, 32'h2020_2020, '1, "CREDITS after surplus credit pulses");
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 40; k++) push_line(s, k[0], bank_index(k % 16, 2 + k / 16), tag_of(s, 4010), make_line(FORMAT_RAW));
    end
    wait_fills();
    hold_credits(4'hF);
    request_command(8'hA5);
    wait_command();
    tick(250);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (flush_channel_beats[ch] != CREDITS) fail($sformatf("channel %0d sent %0d beats on 32 credits", ch, flush_channel_beats[ch]));
    end
    csr_expect(REG_STATUS, 32'h1, 32'h3, "STATUS during a stalled flush");
    csr_expect(REG_CREDITS, 32'h0, '1, "CREDITS during a stalled flush");
    csr_expect(REG_CTX_ID, 32'hA5, '1, "CTX_ID during a flush");
    hold_credits(4'h0);
    wait_flush();
    check_flush_registers();

    // TAG_DATA keeps its word until the next TAG_READ, whenever it is read
    for (int s = 0; s < SLICES; s++) begin
      push_line(s, s[0], bank_index(s + 3, 9), tag_of(s, 4020 + 5 * s), make_line(random_format()));
    end
    wait_fills();
    for (int s = 0; s < SLICES; s++) check_tag_held(s, s[0], bank_index(s + 3, 9));
    flush(8'h5B);

    // META_BASE writes with a core reset inside the handshake
    watch_ack_in_reset = 1'b1;
    foreach (short_resets[k]) begin
      foreach (short_delays[d]) meta_write_across_reset(short_delays[d], short_resets[k]);
    end
    foreach (long_resets[k]) begin
      meta_write_across_reset(5.0, long_resets[k]);
      meta_write_across_reset(15.0, long_resets[k]);
    end
    watch_ack_in_reset = 1'b0;
    note($sformatf("%0d of %0d META_BASE writes had their core reset inside the handshake", writes_in_handshake,
                   writes_across_reset));
    csr_write_reg(REG_META_BASE, META_BASE_RESET);
    csr_expect(REG_META_BASE, META_BASE_RESET, '1, "META_BASE");
  endtask

  int short_resets [5] = '{1, 2, 4, 8, 16};
  real short_delays [5] = '{5.0, 10.0, 15.0, 18.0, 20.0};
  int long_resets [3] = '{20, 50, 100};
  int writes_across_reset = 0;
  int writes_in_handshake = 0;

  function automatic bit near_reg_clk_edge();
    realtime since;
    since = $realtime - reg_clk_edge_time;
    return since < 0.05 || since > REG_HALF_PERIOD - 0.05;
  endfunction

  // 0.2 or 0.35 of a period after a falling clk edge, and at least 50 ps from any reg_clk edge
  task automatic between_clock_edges();
    @(negedge clk);
    #(period_ns * 0.2);
    if (near_reg_clk_edge()) #(period_ns * 0.15);
  endtask

  // A write whose csr_ack the requester has not seen when rst_n falls must be carried out after the
  // reset. One that was answered before is undone by the reset, which restores META_BASE.
  task automatic meta_write_across_reset(real delay, int cycles);
    bit answered;
    realtime request;
    realtime fall;
    answered = 1'b0;
    fork
      csr_write_reg(REG_META_BASE, 32'h0800_0000);
      begin
        @(posedge csr_req);
        request = $realtime;
        #(delay);
        between_clock_edges();
        answered = csr_req !== 1'b1;
        rst_n = 1'b0;
        fall = $realtime;
        repeat (cycles - 1) @(negedge clk);
        between_clock_edges();
        rst_n = 1'b1;
      end
    join
    writes_across_reset++;
    if (!answered) writes_in_handshake++;
    csr_expect(REG_ID, ID_VALUE, '1, "ID after a write across a core reset");
    csr_expect(REG_META_BASE, answered ? META_BASE_RESET : 32'h0800_0000, '1,
               $sformatf("META_BASE after a %0d-cycle core reset from %0.3f ns, %0.2f ns after csr_req rose",
                         cycles, fall, fall - request));
  endtask

  // random traffic, random credit delays and commands at random times
  bit random_stalls = 1'b0;

  task automatic stall_channels();
    int ch;
    while (random_stalls) begin
      tick(50 + int'($urandom_range(100)));
      ch = int'($urandom_range(3));
      credit_hold[ch] = 1'b1;
      tick(10 + int'($urandom_range(70)));
      credit_hold[ch] = 1'b0;
    end
  endtask

  task automatic run_random();
    int rounds;
    rounds = 6;
    for (int ch = 0; ch < CHANNELS; ch++) set_credit_delay(ch, 1, 1 + int'($urandom_range(15)));
    random_stalls = 1'b1;
    fork
      stall_channels();
    join_none
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        generator(s, $urandom_range(4) != 0, int'($urandom_range(128)), 1 + int'($urandom_range(127)), 200 + r,
                  1 + int'($urandom_range(3)), -1, int'($urandom_range(60)));
      end
      tick(100 + int'($urandom_range(400)));
      request_command(8'($urandom));
      wait_flush();
      note($sformatf("round %0d: %0d lines, %0d record beats", r, last_lines, flush_record_beats));
    end
    generators_off();
    random_stalls = 1'b0;
    wait_fills();
    tick(200);
    hold_credits(4'h0);
    flush(8'hEE);
    check_flush_registers();
    check_all_clean();
  endtask

  // Main sequence

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "rate": watchdog_cycles = 24000;
      "virus": watchdog_cycles = 20000;
      "bist": watchdog_cycles = 30000;
      default: watchdog_cycles = 20000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    power_up();
    read_config();
    case (test_name)
      "rate": run_rate();
      "latency": run_latency();
      "virus": run_virus();
      "split": run_split();
      "retag": run_retag();
      "credits": run_credits();
      "bist": run_bist();
      "sparse": run_sparse();
      "reset": run_reset();
      "sharing": run_sharing();
      "registers": run_registers();
      "random": run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    tick(SETTLE);
    if (flush_active) fail("a flush is still running at the end of the run");
    if (fills_busy()) fail("fills are still queued at the end of the run");
    if (inject != "" && !injected && (inject == "data" || inject == "record")) fail("the injected fault found no beat");
    note($sformatf("%0d commands, beats by channel %0d %0d %0d %0d", commands_accepted, channel_beats[0],
                   channel_beats[1], channel_beats[2], channel_beats[3]));
    finish_run();
  end

endmodule
