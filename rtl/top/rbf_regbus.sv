// Register bus to the top registers and the slices
//
// The top's registers answer two edges after the request, and so does any
// unmapped address. A slice access passes a stage of its own for each slice
// and then a register beside the slice, since the slices stand up to 600 um
// from the port and one cycle does not cover that wire. The slice's answer
// comes back the same way, through a register beside the slice and one on the
// way, and every answer leaves the bus through one more register.
module rbf_regbus
  import rbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    bus_req,
  input  logic                    bus_write,
  input  logic [15:0]             bus_addr,
  input  logic [31:0]             bus_wdata,
  output logic                    bus_ack,
  output logic [31:0]             bus_rdata,

  output logic [SLICES-1:0]       rbus_req,
  output logic [SLICES-1:0]       rbus_write,
  output logic [SLICES-1:0][7:0]  rbus_addr,
  output logic [SLICES-1:0][31:0] rbus_wdata,
  input  logic [SLICES-1:0]       rbus_ack,
  input  logic [SLICES-1:0][31:0] rbus_rdata,

  output logic [6:0]              meta_base,
  input  logic                    running,
  input  logic                    any_bist_busy,
  input  logic [3:0]              slot,
  input  logic [7:0]              context_id,
  input  logic [CHANNELS-1:0][5:0] credits,
  input  logic [15:0]             flushes
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h04;
  localparam logic [7:0] ADDR_META_BASE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_CTX_ID = 8'h10;
  localparam logic [7:0] ADDR_CREDITS = 8'h14;
  localparam logic [7:0] ADDR_FLUSHES = 8'h18;

  localparam logic [31:0] CONFIG_VALUE = {18'b0, 6'(CHANNEL_CREDITS), 4'(SLICES), 4'(LANES)};

  // decode
  logic              top_hit;
  logic              slice_hit;
  logic [2:0]        slice_index;
  logic [SLICES-1:0] slice_select;

  assign top_hit = bus_addr[15:8] == 8'h00;
  assign slice_hit = bus_addr[15:11] == 5'b00010;
  assign slice_index = bus_addr[10:8];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_select[s] = bus_req & slice_hit & (slice_index == 3'(s));
    end
  end

  // top registers
  logic [6:0]  meta_base_q;
  logic [31:0] read_value;
  logic [31:0] credit_bytes;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credit_bytes[8*c +: 8] = {2'b0, credits[c]};
    end
  end

  always_comb begin
    read_value = '0;
    if (top_hit) begin
      case (bus_addr[7:0])
        ADDR_ID:        read_value = CLUSTER_ID;
        ADDR_CONFIG:    read_value = CONFIG_VALUE;
        ADDR_META_BASE: read_value = {meta_base_q, 25'b0};
        ADDR_STATUS:    read_value = {24'b0, slot, 2'b0, any_bist_busy, running};
        ADDR_CTX_ID:    read_value = {24'b0, context_id};
        ADDR_CREDITS:   read_value = credit_bytes;
        ADDR_FLUSHES:   read_value = {16'b0, flushes};
        default:        read_value = '0;
      endcase
    end
  end

  logic        local_ack;
  logic [31:0] local_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_base_q <= META_BASE_RESET[31:25];
      local_ack <= 1'b0;
      local_rdata <= '0;
    end else begin
      local_ack <= bus_req & ~slice_hit;
      if (bus_req && !slice_hit) begin
        local_rdata <= bus_write ? 32'b0 : read_value;
      end
      if (bus_req && bus_write && top_hit && bus_addr[7:0] == ADDR_META_BASE) begin
        meta_base_q <= bus_wdata[31:25];
      end
    end
  end

  assign meta_base = meta_base_q;

  // a stage for each slice on the way out
  logic [SLICES-1:0]       forward_req;
  logic [SLICES-1:0]       forward_write;
  logic [SLICES-1:0][7:0]  forward_addr;
  logic [SLICES-1:0][31:0] forward_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_req <= '0;
      forward_write <= '0;
      forward_addr <= '0;
      forward_wdata <= '0;
    end else begin
      forward_req <= slice_select;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_select[s]) begin
          forward_write[s] <= bus_write;
          forward_addr[s] <= bus_addr[7:0];
          forward_wdata[s] <= bus_wdata;
        end
      end
    end
  end

  // registers beside the slices, and the answer's way back
  logic [SLICES-1:0]       req_q;
  logic [SLICES-1:0]       write_q;
  logic [SLICES-1:0][7:0]  addr_q;
  logic [SLICES-1:0][31:0] wdata_q;
  logic [SLICES-1:0]       ack_side;
  logic [SLICES-1:0][31:0] rdata_side;
  logic [SLICES-1:0]       ack_q;
  logic [SLICES-1:0][31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      write_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
      ack_side <= '0;
      rdata_side <= '0;
      ack_q <= '0;
      rdata_q <= '0;
    end else begin
      req_q <= forward_req;
      ack_side <= rbus_ack;
      ack_q <= ack_side;
      for (int s = 0; s < SLICES; s++) begin
        if (forward_req[s]) begin
          write_q[s] <= forward_write[s];
          addr_q[s] <= forward_addr[s];
          wdata_q[s] <= forward_wdata[s];
        end
        if (rbus_ack[s]) begin
          rdata_side[s] <= rbus_rdata[s];
        end
        if (ack_side[s]) begin
          rdata_q[s] <= rdata_side[s];
        end
      end
    end
  end

  assign rbus_req = req_q;
  assign rbus_write = write_q;
  assign rbus_addr = addr_q;
  assign rbus_wdata = wdata_q;

  // answer register
  logic [31:0] answer;
  logic        answer_ack;
  logic [31:0] answer_rdata;

  always_comb begin
    answer = local_ack ? local_rdata : '0;
    for (int s = 0; s < SLICES; s++) begin
      answer = answer | (ack_q[s] ? rdata_q[s] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ack <= 1'b0;
      answer_rdata <= '0;
    end else begin
      answer_ack <= local_ack | (|ack_q);
      answer_rdata <= answer;
    end
  end

  assign bus_ack = answer_ack;
  assign bus_rdata = answer_rdata;

endmodule
