// RBF cluster top level
module rbf_cluster
  import rbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [CLUSTER_CHAINS-1:0] test_scan_in,
  output logic [CLUSTER_CHAINS-1:0] test_scan_out,

  input  logic         fill0_valid,
  output logic         fill0_ready,
  input  logic [25:0]  fill0_addr,
  input  logic [255:0] fill0_data,

  input  logic         fill1_valid,
  output logic         fill1_ready,
  input  logic [25:0]  fill1_addr,
  input  logic [255:0] fill1_data,

  input  logic         fill2_valid,
  output logic         fill2_ready,
  input  logic [25:0]  fill2_addr,
  input  logic [255:0] fill2_data,

  input  logic         fill3_valid,
  output logic         fill3_ready,
  input  logic [25:0]  fill3_addr,
  input  logic [255:0] fill3_data,

  input  logic         fill4_valid,
  output logic         fill4_ready,
  input  logic [25:0]  fill4_addr,
  input  logic [255:0] fill4_data,

  input  logic         fill5_valid,
  output logic         fill5_ready,
  input  logic [25:0]  fill5_addr,
  input  logic [255:0] fill5_data,

  input  logic         fill6_valid,
  output logic         fill6_ready,
  input  logic [25:0]  fill6_addr,
  input  logic [255:0] fill6_data,

  input  logic         fill7_valid,
  output logic         fill7_ready,
  input  logic [25:0]  fill7_addr,
  input  logic [255:0] fill7_data,

  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic [7:0]   ctx_id,
  output logic         ctx_done,

  output logic         wch0_valid,
  output logic [31:0]  wch0_addr,
  output logic [255:0] wch0_data,
  output logic [31:0]  wch0_strb,
  input  logic         wch0_credit,

  output logic         wch1_valid,
  output logic [31:0]  wch1_addr,
  output logic [255:0] wch1_data,
  output logic [31:0]  wch1_strb,
  input  logic         wch1_credit,

  output logic         wch2_valid,
  output logic [31:0]  wch2_addr,
  output logic [255:0] wch2_data,
  output logic [31:0]  wch2_strb,
  input  logic         wch2_credit,

  output logic         wch3_valid,
  output logic [31:0]  wch3_addr,
  output logic [255:0] wch3_data,
  output logic [31:0]  wch3_strb,
  input  logic         wch3_credit,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  // resets
  logic core_rst_n;

  rbf_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .rst_out_n(core_rst_n)
  );

  // cluster ports as arrays
  logic [SLICES-1:0]                      port_fill_valid;
  logic [SLICES-1:0]                      port_fill_ready;
  logic [SLICES-1:0][FILL_ADDR_BITS-1:0]  port_fill_addr;
  logic [SLICES-1:0][BEAT_BITS-1:0]       port_fill_data;
  logic [CHANNELS-1:0]                    wch_valid;
  logic [CHANNELS-1:0][31:0]              wch_addr;
  logic [CHANNELS-1:0][BEAT_BITS-1:0]     wch_data;
  logic [CHANNELS-1:0][STRB_BITS-1:0]     wch_strb;
  logic [CHANNELS-1:0]                    wch_credit;

  assign port_fill_valid[0] = fill0_valid;
  assign port_fill_addr[0] = fill0_addr;
  assign port_fill_data[0] = fill0_data;
  assign fill0_ready = port_fill_ready[0];
  assign port_fill_valid[1] = fill1_valid;
  assign port_fill_addr[1] = fill1_addr;
  assign port_fill_data[1] = fill1_data;
  assign fill1_ready = port_fill_ready[1];
  assign port_fill_valid[2] = fill2_valid;
  assign port_fill_addr[2] = fill2_addr;
  assign port_fill_data[2] = fill2_data;
  assign fill2_ready = port_fill_ready[2];
  assign port_fill_valid[3] = fill3_valid;
  assign port_fill_addr[3] = fill3_addr;
  assign port_fill_data[3] = fill3_data;
  assign fill3_ready = port_fill_ready[3];
  assign port_fill_valid[4] = fill4_valid;
  assign port_fill_addr[4] = fill4_addr;
  assign port_fill_data[4] = fill4_data;
  assign fill4_ready = port_fill_ready[4];
  assign port_fill_valid[5] = fill5_valid;
  assign port_fill_addr[5] = fill5_addr;
  assign port_fill_data[5] = fill5_data;
  assign fill5_ready = port_fill_ready[5];
  assign port_fill_valid[6] = fill6_valid;
  assign port_fill_addr[6] = fill6_addr;
  assign port_fill_data[6] = fill6_data;
  assign fill6_ready = port_fill_ready[6];
  assign port_fill_valid[7] = fill7_valid;
  assign port_fill_addr[7] = fill7_addr;
  assign port_fill_data[7] = fill7_data;
  assign fill7_ready = port_fill_ready[7];

  assign wch0_valid = wch_valid[0];
  assign wch0_addr = wch_addr[0];
  assign wch0_data = wch_data[0];
  assign wch0_strb = wch_strb[0];
  assign wch_credit[0] = wch0_credit;
  assign wch1_valid = wch_valid[1];
  assign wch1_addr = wch_addr[1];
  assign wch1_data = wch_data[1];
  assign wch1_strb = wch_strb[1];
  assign wch_credit[1] = wch1_credit;
  assign wch2_valid = wch_valid[2];
  assign wch2_addr = wch_addr[2];
  assign wch2_data = wch_data[2];
  assign wch2_strb = wch_strb[2];
  assign wch_credit[2] = wch2_credit;
  assign wch3_valid = wch_valid[3];
  assign wch3_addr = wch_addr[3];
  assign wch3_data = wch_data[3];
  assign wch3_strb = wch_strb[3];
  assign wch_credit[3] = wch3_credit;

  // slice ports as arrays
  logic [SLICES-1:0]                     slice_fill_valid;
  logic [SLICES-1:0]                     slice_fill_ready;
  logic [SLICES-1:0][FILL_ADDR_BITS-1:0] slice_fill_addr;
  logic [SLICES-1:0][BEAT_BITS-1:0]      slice_fill_data;
  logic [SLICES-1:0]                     slice_flush_busy;
  logic [SLICES-1:0]                     slice_bist_busy;
  logic [SLICES-1:0][3:0]                slice_slot_bank;
  logic [SLICES-1:0]                     slice_slot_done;
  logic [SLICES-1:0][3:0]                slice_slot_done_bank;
  logic [SLICES-1:0][15:0]               slice_slot_pending;
  logic [SLICES-1:0][2:0]                slice_flush_req;
  logic [SLICES-1:0][CHANNELS-1:0]       slice_flush_head_mask;
  logic [SLICES-1:0]                     slice_flush_grant;
  logic [SLICES-1:0][1:0]                slice_flush_grant_channel;
  logic [SLICES-1:0]                     slice_flush_valid;
  logic [SLICES-1:0]                     slice_flush_record;
  logic [SLICES-1:0][31:0]               slice_flush_addr;
  logic [SLICES-1:0][BEAT_BITS-1:0]      slice_flush_data;
  logic [SLICES-1:0][STRB_BITS-1:0]      slice_flush_strb;
  logic [SLICES-1:0]                     slice_rbus_req;
  logic [SLICES-1:0]                     slice_rbus_write;
  logic [SLICES-1:0][7:0]                slice_rbus_addr;
  logic [SLICES-1:0][31:0]               slice_rbus_wdata;
  logic [SLICES-1:0]                     slice_rbus_ack;
  logic [SLICES-1:0][31:0]               slice_rbus_rdata;
  logic [SLICES-1:0]                     slice_ctx_start;

  // register port and bus
  logic                      bus_req;
  logic                      bus_write;
  logic [15:0]               bus_addr;
  logic [31:0]               bus_wdata;
  logic                      bus_ack;
  logic [31:0]               bus_rdata;
  logic [6:0]                meta_base;
  logic                      running;
  logic                      settled;
  logic                      any_bist_busy;
  logic [3:0]                slot;
  logic [7:0]                context_id;
  logic [15:0]               flushes;
  logic [CHANNELS-1:0][5:0]  credits;
  logic [SLICES-1:0]         slice_busy;
  logic                      crossbar_idle;

  rbf_csr_port u_csr_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata)
  );

  rbf_regbus u_regbus (
    .clk(clk),
    .rst_n(core_rst_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .rbus_req(slice_rbus_req),
    .rbus_write(slice_rbus_write),
    .rbus_addr(slice_rbus_addr),
    .rbus_wdata(slice_rbus_wdata),
    .rbus_ack(slice_rbus_ack),
    .rbus_rdata(slice_rbus_rdata),
    .meta_base(meta_base),
    .running(running),
    .any_bist_busy(any_bist_busy),
    .slot(slot),
    .context_id(context_id),
    .credits(credits),
    .flushes(flushes)
  );

  // context command
  rbf_context u_context (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_in_n(rst_n),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_id(ctx_id),
    .ctx_done(ctx_done),
    .ctx_start(slice_ctx_start),
    .bist_busy(slice_bist_busy),
    .slice_busy(slice_busy),
    .crossbar_idle(crossbar_idle),
    .running(running),
    .settled(settled),
    .any_bist_busy(any_bist_busy),
    .context_id(context_id),
    .flushes(flushes)
  );

  // bank slots
  rbf_slot u_slot (
    .clk(clk),
    .rst_n(core_rst_n),
    .running(running),
    .settled(settled),
    .slot_bank(slice_slot_bank),
    .slot_done(slice_slot_done),
    .slot_done_bank(slice_slot_done_bank),
    .slot_pending(slice_slot_pending),
    .slot(slot)
  );

  // write channels
  rbf_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .meta_base(meta_base),
    .flush_valid(slice_flush_valid),
    .flush_record(slice_flush_record),
    .flush_addr(slice_flush_addr),
    .flush_data(slice_flush_data),
    .flush_strb(slice_flush_strb),
    .flush_req(slice_flush_req),
    .flush_head_mask(slice_flush_head_mask),
    .flush_busy(slice_flush_busy),
    .flush_grant(slice_flush_grant),
    .flush_grant_channel(slice_flush_grant_channel),
    .wch_valid(wch_valid),
    .wch_addr(wch_addr),
    .wch_data(wch_data),
    .wch_strb(wch_strb),
    .wch_credit(wch_credit),
    .slice_busy(slice_busy),
    .credits(credits),
    .idle(crossbar_idle)
  );

  // fill registers in the west strip
  for (genvar s = 0; s < SLICES; s++) begin : g_fill
    rbf_fill_stage u_fill_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .rst_in_n(rst_n),
      .port_valid(port_fill_valid[s]),
      .port_ready(port_fill_ready[s]),
      .port_addr(port_fill_addr[s]),
      .port_data(port_fill_data[s]),
      .slice_valid(slice_fill_valid[s]),
      .slice_ready(slice_fill_ready[s]),
      .slice_addr(slice_fill_addr[s]),
      .slice_data(slice_fill_data[s])
    );
  end

  // The top's own chains are stitched in the layout.
  assign test_scan_out[CLUSTER_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^test_scan_in[CLUSTER_CHAINS-1:SLICES*SLICE_CHAINS];

  // slices
  rbf_slice u_slice_0 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[0]),
    .fill_ready(slice_fill_ready[0]),
    .fill_addr(slice_fill_addr[0]),
    .fill_data(slice_fill_data[0]),
    .ctx_start(slice_ctx_start[0]),
    .flush_busy(slice_flush_busy[0]),
    .bist_busy(slice_bist_busy[0]),
    .slot_bank(slice_slot_bank[0]),
    .slot_done(slice_slot_done[0]),
    .slot_done_bank(slice_slot_done_bank[0]),
    .slot_pending(slice_slot_pending[0]),
    .flush_req(slice_flush_req[0]),
    .flush_head_mask(slice_flush_head_mask[0]),
    .flush_grant(slice_flush_grant[0]),
    .flush_grant_channel(slice_flush_grant_channel[0]),
    .flush_valid(slice_flush_valid[0]),
    .flush_record(slice_flush_record[0]),
    .flush_addr(slice_flush_addr[0]),
    .flush_data(slice_flush_data[0]),
    .flush_strb(slice_flush_strb[0]),
    .rbus_req(slice_rbus_req[0]),
    .rbus_write(slice_rbus_write[0]),
    .rbus_addr(slice_rbus_addr[0]),
    .rbus_wdata(slice_rbus_wdata[0]),
    .rbus_ack(slice_rbus_ack[0]),
    .rbus_rdata(slice_rbus_rdata[0]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[3:0]),
    .test_scan_out(test_scan_out[3:0])
  );

  rbf_slice u_slice_1 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[1]),
    .fill_ready(slice_fill_ready[1]),
    .fill_addr(slice_fill_addr[1]),
    .fill_data(slice_fill_data[1]),
    .ctx_start(slice_ctx_start[1]),
    .flush_busy(slice_flush_busy[1]),
    .bist_busy(slice_bist_busy[1]),
    .slot_bank(slice_slot_bank[1]),
    .slot_done(slice_slot_done[1]),
    .slot_done_bank(slice_slot_done_bank[1]),
    .slot_pending(slice_slot_pending[1]),
    .flush_req(slice_flush_req[1]),
    .flush_head_mask(slice_flush_head_mask[1]),
    .flush_grant(slice_flush_grant[1]),
    .flush_grant_channel(slice_flush_grant_channel[1]),
    .flush_valid(slice_flush_valid[1]),
    .flush_record(slice_flush_record[1]),
    .flush_addr(slice_flush_addr[1]),
    .flush_data(slice_flush_data[1]),
    .flush_strb(slice_flush_strb[1]),
    .rbus_req(slice_rbus_req[1]),
    .rbus_write(slice_rbus_write[1]),
    .rbus_addr(slice_rbus_addr[1]),
    .rbus_wdata(slice_rbus_wdata[1]),
    .rbus_ack(slice_rbus_ack[1]),
    .rbus_rdata(slice_rbus_rdata[1]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[7:4]),
    .test_scan_out(test_scan_out[7:4])
  );

  rbf_slice u_slice_2 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[2]),
    .fill_ready(slice_fill_ready[2]),
    .fill_addr(slice_fill_addr[2]),
    .fill_data(slice_fill_data[2]),
    .ctx_start(slice_ctx_start[2]),
    .flush_busy(slice_flush_busy[2]),
    .bist_busy(slice_bist_busy[2]),
    .slot_bank(slice_slot_bank[2]),
    .slot_done(slice_slot_done[2]),
    .slot_done_bank(slice_slot_done_bank[2]),
    .slot_pending(slice_slot_pending[2]),
    .flush_req(slice_flush_req[2]),
    .flush_head_mask(slice_flush_head_mask[2]),
    .flush_grant(slice_flush_grant[2]),
    .flush_grant_channel(slice_flush_grant_channel[2]),
    .flush_valid(slice_flush_valid[2]),
    .flush_record(slice_flush_record[2]),
    .flush_addr(slice_flush_addr[2]),
    .flush_data(slice_flush_data[2]),
    .flush_strb(slice_flush_strb[2]),
    .rbus_req(slice_rbus_req[2]),
    .rbus_write(slice_rbus_write[2]),
    .rbus_addr(slice_rbus_addr[2]),
    .rbus_wdata(slice_rbus_wdata[2]),
    .rbus_ack(slice_rbus_ack[2]),
    .rbus_rdata(slice_rbus_rdata[2]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[11:8]),
    .test_scan_out(test_scan_out[11:8])
  );

  rbf_slice u_slice_3 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[3]),
    .fill_ready(slice_fill_ready[3]),
    .fill_addr(slice_fill_addr[3]),
    .fill_data(slice_fill_data[3]),
    .ctx_start(slice_ctx_start[3]),
    .flush_busy(slice_flush_busy[3]),
    .bist_busy(slice_bist_busy[3]),
    .slot_bank(slice_slot_bank[3]),
    .slot_done(slice_slot_done[3]),
    .slot_done_bank(slice_slot_done_bank[3]),
    .slot_pending(slice_slot_pending[3]),
    .flush_req(slice_flush_req[3]),
    .flush_head_mask(slice_flush_head_mask[3]),
    .flush_grant(slice_flush_grant[3]),
    .flush_grant_channel(slice_flush_grant_channel[3]),
    .flush_valid(slice_flush_valid[3]),
    .flush_record(slice_flush_record[3]),
    .flush_addr(slice_flush_addr[3]),
    .flush_data(slice_flush_data[3]),
    .flush_strb(slice_flush_strb[3]),
    .rbus_req(slice_rbus_req[3]),
    .rbus_write(slice_rbus_write[3]),
    .rbus_addr(slice_rbus_addr[3]),
    .rbus_wdata(slice_rbus_wdata[3]),
    .rbus_ack(slice_rbus_ack[3]),
    .rbus_rdata(slice_rbus_rdata[3]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[15:12]),
    .test_scan_out(test_scan_out[15:12])
  );

  rbf_slice u_slice_4 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[4]),
    .fill_ready(slice_fill_ready[4]),
    .fill_addr(slice_fill_addr[4]),
    .fill_data(slice_fill_data[4]),
    .ctx_start(slice_ctx_start[4]),
    .flush_busy(slice_flush_busy[4]),
    .bist_busy(slice_bist_busy[4]),
    .slot_bank(slice_slot_bank[4]),
    .slot_done(slice_slot_done[4]),
    .slot_done_bank(slice_slot_done_bank[4]),
    .slot_pending(slice_slot_pending[4]),
    .flush_req(slice_flush_req[4]),
    .flush_head_mask(slice_flush_head_mask[4]),
    .flush_grant(slice_flush_grant[4]),
    .flush_grant_channel(slice_flush_grant_channel[4]),
    .flush_valid(slice_flush_valid[4]),
    .flush_record(slice_flush_record[4]),
    .flush_addr(slice_flush_addr[4]),
    .flush_data(slice_flush_data[4]),
    .flush_strb(slice_flush_strb[4]),
    .rbus_req(slice_rbus_req[4]),
    .rbus_write(slice_rbus_write[4]),
    .rbus_addr(slice_rbus_addr[4]),
    .rbus_wdata(slice_rbus_wdata[4]),
    .rbus_ack(slice_rbus_ack[4]),
    .rbus_rdata(slice_rbus_rdata[4]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[19:16]),
    .test_scan_out(test_scan_out[19:16])
  );

  rbf_slice u_slice_5 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[5]),
    .fill_ready(slice_fill_ready[5]),
    .fill_addr(slice_fill_addr[5]),
    .fill_data(slice_fill_data[5]),
    .ctx_start(slice_ctx_start[5]),
    .flush_busy(slice_flush_busy[5]),
    .bist_busy(slice_bist_busy[5]),
    .slot_bank(slice_slot_bank[5]),
    .slot_done(slice_slot_done[5]),
    .slot_done_bank(slice_slot_done_bank[5]),
    .slot_pending(slice_slot_pending[5]),
    .flush_req(slice_flush_req[5]),
    .flush_head_mask(slice_flush_head_mask[5]),
    .flush_grant(slice_flush_grant[5]),
    .flush_grant_channel(slice_flush_grant_channel[5]),
    .flush_valid(slice_flush_valid[5]),
    .flush_record(slice_flush_record[5]),
    .flush_addr(slice_flush_addr[5]),
    .flush_data(slice_flush_data[5]),
    .flush_strb(slice_flush_strb[5]),
    .rbus_req(slice_rbus_req[5]),
    .rbus_write(slice_rbus_write[5]),
    .rbus_addr(slice_rbus_addr[5]),
    .rbus_wdata(slice_rbus_wdata[5]),
    .rbus_ack(slice_rbus_ack[5]),
    .rbus_rdata(slice_rbus_rdata[5]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[23:20]),
    .test_scan_out(test_scan_out[23:20])
  );

  rbf_slice u_slice_6 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[6]),
    .fill_ready(slice_fill_ready[6]),
    .fill_addr(slice_fill_addr[6]),
    .fill_data(slice_fill_data[6]),
    .ctx_start(slice_ctx_start[6]),
    .flush_busy(slice_flush_busy[6]),
    .bist_busy(slice_bist_busy[6]),
    .slot_bank(slice_slot_bank[6]),
    .slot_done(slice_slot_done[6]),
    .slot_done_bank(slice_slot_done_bank[6]),
    .slot_pending(slice_slot_pending[6]),
    .flush_req(slice_flush_req[6]),
    .flush_head_mask(slice_flush_head_mask[6]),
    .flush_grant(slice_flush_grant[6]),
    .flush_grant_channel(slice_flush_grant_channel[6]),
    .flush_valid(slice_flush_valid[6]),
    .flush_record(slice_flush_record[6]),
    .flush_addr(slice_flush_addr[6]),
    .flush_data(slice_flush_data[6]),
    .flush_strb(slice_flush_strb[6]),
    .rbus_req(slice_rbus_req[6]),
    .rbus_write(slice_rbus_write[6]),
    .rbus_addr(slice_rbus_addr[6]),
    .rbus_wdata(slice_rbus_wdata[6]),
    .rbus_ack(slice_rbus_ack[6]),
    .rbus_rdata(slice_rbus_rdata[6]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[27:24]),
    .test_scan_out(test_scan_out[27:24])
  );

  rbf_slice u_slice_7 (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(slice_fill_valid[7]),
    .fill_ready(slice_fill_ready[7]),
    .fill_addr(slice_fill_addr[7]),
    .fill_data(slice_fill_data[7]),
    .ctx_start(slice_ctx_start[7]),
    .flush_busy(slice_flush_busy[7]),
    .bist_busy(slice_bist_busy[7]),
    .slot_bank(slice_slot_bank[7]),
    .slot_done(slice_slot_done[7]),
    .slot_done_bank(slice_slot_done_bank[7]),
    .slot_pending(slice_slot_pending[7]),
    .flush_req(slice_flush_req[7]),
    .flush_head_mask(slice_flush_head_mask[7]),
    .flush_grant(slice_flush_grant[7]),
    .flush_grant_channel(slice_flush_grant_channel[7]),
    .flush_valid(slice_flush_valid[7]),
    .flush_record(slice_flush_record[7]),
    .flush_addr(slice_flush_addr[7]),
    .flush_data(slice_flush_data[7]),
    .flush_strb(slice_flush_strb[7]),
    .rbus_req(slice_rbus_req[7]),
    .rbus_write(slice_rbus_write[7]),
    .rbus_addr(slice_rbus_addr[7]),
    .rbus_wdata(slice_rbus_wdata[7]),
    .rbus_ack(slice_rbus_ack[7]),
    .rbus_rdata(slice_rbus_rdata[7]),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in[31:28]),
    .test_scan_out(test_scan_out[31:28])
  );

endmodule
