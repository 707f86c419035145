// Slice registers on the register bus
module rbf_slice_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic        rbus_req,
  input  logic        rbus_write,
  input  logic [7:0]  rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic        rbus_ack,
  output logic [31:0] rbus_rdata,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic [3:0]  bist_fail_macro,
  input  logic [7:0]  bist_fail_address,

  // tag debug read
  output logic        tag_valid,
  output logic        tag_cache,
  output logic [7:0]  tag_index,
  input  logic        tag_grant,
  input  logic [31:0] color_tag,
  input  logic [31:0] depth_tag,

  // line status
  input  logic        dirty_any,
  input  logic        pending_any,
  input  logic        flush_busy,
  input  logic        fill_busy
);

  localparam logic [7:0] BIST_CTRL = 8'h00;
  localparam logic [7:0] BIST_STATUS = 8'h04;
  localparam logic [7:0] TAG_READ = 8'h08;
  localparam logic [7:0] TAG_DATA = 8'h0C;
  localparam logic [7:0] LINE_STATUS = 8'h10;

  // input registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rbus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rbus_req) begin
      request_write <= rbus_write;
      request_addr <= rbus_addr;
      request_wdata <= rbus_wdata;
    end
  end

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = request && request_write;
  assign read_strobe = request && !request_write;

  // BIST start
  assign bist_start = write_strobe && request_addr == BIST_CTRL && request_wdata[0];

  // tag debug read
  logic        tag_issued;
  logic        tag_issued_cache;
  logic        tag_done;
  logic [16:0] tag_word;
  logic        tag_request;
  logic [31:0] tag_rdata;

  assign tag_request = write_strobe && request_addr == TAG_READ;
  assign tag_rdata = tag_issued_cache ? depth_tag : color_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_issued <= 1'b0;
      tag_done <= 1'b0;
      tag_word <= 17'd0;
    end else if (tag_request) begin
      tag_valid <= 1'b1;
      tag_issued <= 1'b0;
      tag_done <= 1'b0;
    end else begin
      if (tag_grant) begin
        tag_valid <= 1'b0;
      end
      tag_issued <= tag_grant;
      if (tag_issued) begin
        tag_done <= 1'b1;
        tag_word <= tag_rdata[16:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_request) begin
      tag_cache <= request_wdata[8];
      tag_index <= request_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      tag_issued_cache <= tag_cache;
    end
  end

  // read data and acknowledge
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (request_addr)
      BIST_STATUS: read_data = {16'd0, bist_fail_address, bist_fail_macro, bist_refused, bist_pass, bist_done, bist_busy};
      TAG_DATA: read_data = {tag_done, 14'd0, tag_word};
      LINE_STATUS: read_data = {28'd0, fill_busy, flush_busy, pending_any, dirty_any};
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbus_ack <= 1'b0;
      rbus_rdata <= 32'd0;
    end else begin
      rbus_ack <= request;
      rbus_rdata <= read_strobe ? read_data : 32'd0;
    end
  end

endmodule
