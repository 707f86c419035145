// Four-phase register port and its crossing into clk
//
// The reg_clk side turns csr_req into a request level, which crosses into clk.
// The clk side samples the address, data and direction that the requester
// holds, performs one bus access, keeps the read data and raises an
// acknowledge level that crosses back. Both sides are held in reset while
// either domain is, and restart together.
module rbf_csr_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // Each side is reset while either domain is, through a synchronizer on its
  // own clock that asserts at once. A core reset of any width then stops the
  // reg_clk side before it can acknowledge an access that the reset undid.
  logic resets_n;
  logic port_rst_n;
  logic core_rst_n;

  assign resets_n = reg_rst_n & rst_n;

  rbf_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_in_n(resets_n),
    .rst_out_n(port_rst_n)
  );

  rbf_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(resets_n),
    .rst_out_n(core_rst_n)
  );

  // handshake levels and held values
  logic        request_level;
  logic        request_seen;
  logic        answer_level;
  logic        answer_seen;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        busy;
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] read_hold;

  rbf_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  rbf_sync u_answer_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .async_in(answer_level),
    .sync_out(answer_seen)
  );

  // reg_clk side
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_level <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (!request_level && !ack_q && !answer_seen && csr_req) begin
        request_level <= 1'b1;
      end else if (request_level && answer_seen) begin
        request_level <= 1'b0;
      end

      if (request_level && answer_seen) begin
        ack_q <= 1'b1;
        rdata_q <= read_hold;
      end else if (ack_q && !answer_seen && !csr_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign csr_ack = ack_q & port_rst_n;
  assign csr_rdata = rdata_q;

  // clk side
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      answer_level <= 1'b0;
      req_q <= 1'b0;
    end else begin
      req_q <= 1'b0;
      if (!busy && !answer_level && request_seen) begin
        busy <= 1'b1;
        req_q <= 1'b1;
      end else if (busy && bus_ack) begin
        busy <= 1'b0;
        answer_level <= 1'b1;
      end else if (answer_level && !request_seen) begin
        answer_level <= 1'b0;
      end
    end
  end

  // The port holds these while the request is up, so they are stable by the
  // time the request has crossed.
  always_ff @(posedge clk) begin
    if (!busy && !answer_level && request_seen) begin
      write_q <= csr_write;
      addr_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // held while the acknowledge level is up
  always_ff @(posedge clk) begin
    if (busy && bus_ack) begin
      read_hold <= bus_rdata;
    end
  end

  assign bus_req = req_q;
  assign bus_write = write_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;

endmodule
