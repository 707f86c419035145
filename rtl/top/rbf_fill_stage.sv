// Fill register stage in the west strip
//
// A beat accepted at the port is registered here and taken by the slice on
// the next edge. There is no skid buffer: the slice keeps room for the beats
// that can still arrive after its fill_ready falls. The beat registers take
// the port on every edge, since the slice reads them only with slice_valid.
// A clock gate or an enable would put the port's valid, which arrives 300 ps
// into the cycle, in front of all 282 of them: the gate takes its clock well
// ahead of its registers, and the enable needs a buffer tree. The port's
// ready is gated by a reset synchronizer of its own, which asserts as rst_in_n
// falls, so that no edge in a core reset takes a beat.
module rbf_fill_stage
  import rbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_in_n,

  input  logic                      port_valid,
  output logic                      port_ready,
  input  logic [FILL_ADDR_BITS-1:0] port_addr,
  input  logic [BEAT_BITS-1:0]      port_data,

  output logic                      slice_valid,
  input  logic                      slice_ready,
  output logic [FILL_ADDR_BITS-1:0] slice_addr,
  output logic [BEAT_BITS-1:0]      slice_data
);

  logic                      accept;
  logic                      ready_q;
  logic                      valid_q;
  logic [FILL_ADDR_BITS-1:0] addr_q;
  logic [BEAT_BITS-1:0]      data_q;
  logic                      port_up;

  rbf_reset_sync u_port_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(port_up)
  );

  assign port_ready = ready_q & port_up;
  assign accept = port_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= slice_ready;
      valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= port_addr;
    data_q <= port_data;
  end

  assign slice_valid = valid_q;
  assign slice_addr = addr_q;
  assign slice_data = data_q;

endmodule
