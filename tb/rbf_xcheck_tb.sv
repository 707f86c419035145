`timescale 1ns/1ps
// Four-state check that no control output of the cluster or of a slice is unknown once reset has acted
module rbf_xcheck_tb;

  real period_ns = 0.74074;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  string inject = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.713;
    forever #2.5 reg_clk = ~reg_clk;
  end

  logic [7:0] fill_valid = '0;
  wire [7:0] fill_ready;
  logic [7:0][25:0] fill_addr = '0;
  logic [7:0][255:0] fill_data = '0;
  logic ctx_valid = 1'b0;
  wire ctx_ready;
  logic [7:0] ctx_id = 8'h3C;
  wire ctx_done;
  wire [3:0] wch_valid;
  wire [3:0][31:0] wch_addr;
  wire [3:0][255:0] wch_data;
  wire [3:0][31:0] wch_strb;
  logic [3:0] wch_credit = '0;
  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = 16'h0004;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  wire [36:0] test_scan_out;

  rbf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in(37'd0),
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

  int errors = 0;
  int cycle = 0;
  int core_low_edges = 0;
  int reg_low_edges = 0;
  bit judging = 1'b0;
  int beats = 0;
  int dones = 0;
  int fills = 0;
  int commands = 0;
  logic [3:0] beat_seen = '0;

  // each signal reports its first unknown cycle and then counts quietly
  int unknown_count [string];
  int unknown_last [string];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void unknown(string name, string value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      fail($sformatf("%s is %s", name, value));
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
  endfunction

  // Control outputs of each slice partition, at its ports
  function automatic void check_slice(int s, logic fill_ready, logic flush_busy, logic bist_busy, logic slot_done,
                                      logic [3:0] slot_done_bank, logic [15:0] slot_pending, logic [2:0] flush_req,
                                      logic [3:0] flush_head_mask, logic flush_valid, logic flush_record,
                                      logic [31:0] flush_strb, logic rbus_ack);
    string name;
    name = $sformatf("slice %0d ", s);
    if ($isunknown(fill_ready)) unknown({name, "fill_ready"}, $sformatf("%b", fill_ready));
    if ($isunknown(flush_busy)) unknown({name, "flush_busy"}, $sformatf("%b", flush_busy));
    if ($isunknown(bist_busy)) unknown({name, "bist_busy"}, $sformatf("%b", bist_busy));
    if ($isunknown(slot_done)) unknown({name, "slot_done"}, $sformatf("%b", slot_done));
    if ($isunknown(slot_done_bank)) unknown({name, "slot_done_bank"}, $sformatf("%b", slot_done_bank));
    if ($isunknown(slot_pending)) unknown({name, "slot_pending"}, $sformatf("%h", slot_pending));
    if ($isunknown(flush_req)) unknown({name, "flush_req"}, $sformatf("%b", flush_req));
    if ($isunknown(flush_head_mask)) unknown({name, "flush_head_mask"}, $sformatf("%b", flush_head_mask));
    if ($isunknown(flush_valid)) unknown({name, "flush_valid"}, $sformatf("%b", flush_valid));
    // a beat's kind and strobes count only with the beat
    if (flush_valid === 1'b1 && $isunknown(flush_record)) unknown({name, "flush_record"}, $sformatf("%b", flush_record));
    if (flush_valid === 1'b1 && $isunknown(flush_strb)) unknown({name, "flush_strb"}, $sformatf("%h", flush_strb));
    if ($isunknown(rbus_ack)) unknown({name, "rbus_ack"}, $sformatf("%b", rbus_ack));
  endfunction

`define CHECK_SLICE(n) check_slice(n, dut.u_slice_``n``.fill_ready, dut.u_slice_``n``.flush_busy, \
    dut.u_slice_``n``.bist_busy, dut.u_slice_``n``.slot_done, dut.u_slice_``n``.slot_done_bank, \
    dut.u_slice_``n``.slot_pending, dut.u_slice_``n``.flush_req, dut.u_slice_``n``.flush_head_mask, \
    dut.u_slice_``n``.flush_valid, dut.u_slice_``n``.flush_record, dut.u_slice_``n``.flush_strb, \
    dut.u_slice_``n``.rbus_ack)

  // Control outputs on every core clock edge

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (judging && !(rst_n !== 1'b1 && core_low_edges < 2)) begin
      if ($isunknown(fill_ready)) unknown("fill_ready", $sformatf("%b", fill_ready));
      if ($isunknown(ctx_ready)) unknown("ctx_ready", $sformatf("%b", ctx_ready));
      if ($isunknown(ctx_done)) unknown("ctx_done", $sformatf("%b", ctx_done));
      if ($isunknown(wch_valid)) unknown("wch_valid", $sformatf("%b", wch_valid));
      for (int ch = 0; ch < 4; ch++) begin
        if ($isunknown(wch_strb[ch])) unknown($sformatf("wch%0d_strb", ch), $sformatf("%h", wch_strb[ch]));
      end
      `CHECK_SLICE(0);
      `CHECK_SLICE(1);
      `CHECK_SLICE(2);
      `CHECK_SLICE(3);
      `CHECK_SLICE(4);
      `CHECK_SLICE(5);
      `CHECK_SLICE(6);
      `CHECK_SLICE(7);
    end

    // a little traffic: credits come back the next cycle
    beat_seen = '0;
    for (int ch = 0; ch < 4; ch++) begin
      if (rst_n === 1'b1 && wch_valid[ch] === 1'b1) begin
        beats++;
        beat_seen[ch] = 1'b1;
      end
    end
    wch_credit <= beat_seen;
    if (rst_n === 1'b1 && ctx_done === 1'b1) dones++;
    for (int p = 0; p < 8; p++) begin
      if (rst_n === 1'b1 && fill_valid[p] && fill_ready[p] === 1'b1) begin
        fills++;
        fill_addr[p][0] <= ~fill_addr[p][0];
        fill_data[p] <= {8{cycle}};
        if (fill_addr[p][0]) fill_valid[p] <= 1'b0;
      end
    end
    if (rst_n === 1'b1 && ctx_valid && ctx_ready === 1'b1) begin
      commands++;
      ctx_valid <= 1'b0;
    end
  end

  // Register port

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end
    if (judging && $isunknown(csr_ack)) begin
      unknown("csr_ack", $sformatf("%b", csr_ack));
    end
    if (reg_rst_n === 1'b1 && csr_req && csr_ack === 1'b1) csr_req <= 1'b0;
  end

  initial begin
    void'($value$plusargs("inject=%s", inject));
    // the fault case leaves the design without reset
    #0.05;
    if (inject != "noreset") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    // both resets have acted by now, unless the fault case left them out
    judging = 1'b1;
    repeat (12) @(negedge clk);

    // two lines on ports 0 and 5, then a command
    fill_addr[0] = {1'b0, 16'h0120, 8'h13, 1'b0};
    fill_addr[5] = {1'b1, 16'h0455, 8'h2E, 1'b0};
    fill_valid[0] = 1'b1;
    fill_valid[5] = 1'b1;
    repeat (40) @(negedge clk);
    ctx_valid = 1'b1;
    repeat (20) @(negedge clk);
    @(negedge reg_clk);
    csr_req = 1'b1;
    repeat (300) @(negedge clk);

    // a core reset in the middle of a second flush
    fill_addr[3] = {1'b0, 16'h0203, 8'h51, 1'b0};
    fill_valid[3] = 1'b1;
    repeat (12) @(negedge clk);
    ctx_valid = 1'b1;
    repeat (9) @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);

    // a register reset alone while a request is held
    @(negedge reg_clk);
    csr_addr = 16'h1310;
    csr_req = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (200) @(negedge clk);

    $display("%0d fill beats, %0d commands, %0d write beats, %0d ctx_done", fills, commands, beats, dones);
    foreach (unknown_count[name]) begin
      $display("%s unknown on %0d cycles, the last on cycle %0d of %0d", name, unknown_count[name],
               unknown_last[name], cycle);
    end
    if (fills < 4 || commands < 1 || beats < 2 || dones < 1) fail("the traffic did not reach the write channels");
    if (csr_req !== 1'b0) fail("the request held across the register reset was never acknowledged");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
