// Context command port, start broadcast and end of flush
//
// A command is taken into the input register on the edge where ctx_valid and
// ctx_ready are both high, and on the next edge a start register beside each
// slice drives its ctx_start. The flush ends when the slices and the crossbar
// have been quiet for one cycle, but not before the slices' reports have had
// time to show the start. Both outputs to the requester are gated by a reset
// synchronizer of the port's own, which asserts as rst_in_n falls, so that no
// edge in a core reset takes a command or shows a done.
module rbf_context
  import rbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_in_n,

  input  logic              ctx_valid,
  output logic              ctx_ready,
  input  logic [7:0]        ctx_id,
  output logic              ctx_done,

  output logic [SLICES-1:0] ctx_start,
  input  logic [SLICES-1:0] bist_busy,
  input  logic [SLICES-1:0] slice_busy,
  input  logic              crossbar_idle,

  output logic              running,
  output logic              settled,
  output logic              any_bist_busy,
  output logic [7:0]        context_id,
  output logic [15:0]       flushes
);

  // cycles from acceptance until the slices' busy flags are trusted
  localparam logic [3:0] SETTLE_CYCLES = 4'd9;

  logic                accept;
  logic                accepted;
  logic [SLICES-1:0]   start;
  logic                ready;
  logic                running_q;
  logic [3:0]          settle_count;
  logic                done;
  logic                finish;
  logic [SLICES-1:0]   bist_busy_q;
  logic [7:0]          id_q;
  logic [15:0]         flush_count;
  logic                port_up;

  rbf_reset_sync u_port_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(port_up)
  );

  assign accept = ctx_valid & ctx_ready;
  assign finish = running_q & (settle_count == '0) & ~|slice_busy & crossbar_idle & ~done;

  // BIST flags beside the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy_q <= '0;
    end else begin
      bist_busy_q <= bist_busy;
    end
  end

  // Input register and start broadcast. Each slice has its own copy of the
  // start register, placed beside it, because one register cannot reach
  // both ends of the column within the slice's input budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      start <= '0;
      id_q <= '0;
    end else begin
      accepted <= accept;
      start <= {SLICES{accepted}};
      if (accept) begin
        id_q <= ctx_id;
      end
    end
  end

  // flush state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      settle_count <= '0;
      done <= 1'b0;
      ready <= 1'b0;
      flush_count <= '0;
    end else begin
      running_q <= accept | (running_q & ~done);
      if (accept) begin
        settle_count <= SETTLE_CYCLES;
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 4'd1;
      end
      done <= finish;
      ready <= ~accept & ~(running_q & ~done) & ~|bist_busy_q;
      if (finish) begin
        flush_count <= flush_count + 16'd1;
      end
    end
  end

  assign ctx_ready = ready & port_up;
  assign ctx_done = done & port_up;
  assign ctx_start = start;
  assign running = running_q;
  assign settled = running_q & (settle_count == '0);
  assign any_bist_busy = |bist_busy_q;
  assign context_id = id_q;
  assign flushes = flush_count;

`ifndef SYNTHESIS
  // A command taken into the input register on edge E loads the start
  // register on edge E+1, exactly once. The checks sample registers only, so
  // they do not depend on how a testbench drives ctx_valid.
  assert property (@(posedge clk) disable iff (!rst_n) accepted |=> &start)
    else $error("rbf_context: accepted command gave no start");

  assert property (@(posedge clk) disable iff (!rst_n) |start |-> $past(accepted))
    else $error("rbf_context: start without an accepted command");

  assert property (@(posedge clk) disable iff (!rst_n) accepted |=> !accepted)
    else $error("rbf_context: command accepted on two edges in a row");

  assert property (@(posedge clk) disable iff (!rst_n) |start |=> !start)
    else $error("rbf_context: start longer than one cycle");
`endif

endmodule
