// Fill register stage in the west strip
//
// A beat accepted at the port is registered here and taken by the slice on
// the next edge. There is no skid buffer: the slice keeps room for the beats
// that can still arrive after its fill_ready falls.
module rbf_fill_stage
  import rbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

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
  logic                      beat_clk;
  logic                      ready_q;
  logic                      valid_q;
  logic [FILL_ADDR_BITS-1:0] addr_q;
  logic [BEAT_BITS-1:0]      data_q;

  assign accept = port_valid & ready_q;

  rbf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_mode(test_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= slice_ready;
      valid_q <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    addr_q <= port_addr;
    data_q <= port_data;
  end

  assign port_ready = ready_q;
  assign slice_valid = valid_q;
  assign slice_addr = addr_q;
  assign slice_data = data_q;

endmodule
