// Write channel crossbar
//
// Each slice asks for one grant per beat. For every channel we grant, round
// robin, one slice whose oldest data beat or oldest record beat is for that
// channel, while the channel holds a credit. A slice can be picked by two
// channels at once and keeps one of the two grants, alternating between the
// lower and the higher channel. A grant issued on edge g comes back as a beat on edge g+8,
// when the crossbar register takes it from the slice named by the channel's
// schedule, and leaves on the write channel on edge g+9. A scheduled slice
// that sends nothing returns the grant, so its credit and its request count
// are restored.
module rbf_xbar
  import rbf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_in_n,
  input  logic                                test_mode,
  input  logic [6:0]                          meta_base,

  input  logic [SLICES-1:0]                   flush_valid,
  input  logic [SLICES-1:0]                   flush_record,
  input  logic [SLICES-1:0][31:0]             flush_addr,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]    flush_data,
  input  logic [SLICES-1:0][STRB_BITS-1:0]    flush_strb,
  input  logic [SLICES-1:0][2:0]              flush_req,
  input  logic [SLICES-1:0][CHANNELS-1:0]     flush_head_mask,
  input  logic [SLICES-1:0]                   flush_busy,
  output logic [SLICES-1:0]                   flush_grant,
  output logic [SLICES-1:0][1:0]              flush_grant_channel,

  output logic [CHANNELS-1:0]                 wch_valid,
  output logic [CHANNELS-1:0][31:0]           wch_addr,
  output logic [CHANNELS-1:0][BEAT_BITS-1:0]  wch_data,
  output logic [CHANNELS-1:0][STRB_BITS-1:0]  wch_strb,
  input  logic [CHANNELS-1:0]                 wch_credit,

  output logic [SLICES-1:0]                   slice_busy,
  output logic [CHANNELS-1:0][5:0]            credits,
  output logic                                idle
);

  localparam int SCHEDULE_DEPTH = 8;
  localparam int COUNT_BITS = 8;
  localparam logic [6:0] FULL_CREDITS = 7'(CHANNEL_CREDITS);

  typedef struct packed {
    logic                 record;
    logic [31:0]          addr;
    logic [STRB_BITS-1:0] strb;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  // ingress stage beside each slice
  logic [SLICES-1:0]                ingress_valid;
  logic [SLICES-1:0][2:0]           ingress_count;
  logic [SLICES-1:0]                ingress_request;
  logic [SLICES-1:0][CHANNELS-1:0]  ingress_head;
  logic [SLICES-1:0]                ingress_busy;

  // transport stage in the spine
  logic [SLICES-1:0]                transport_valid;
  beat_t [SLICES-1:0]               transport_beat;

  // grant schedule, stage 0 is the grant register
  logic [SCHEDULE_DEPTH-1:0][CHANNELS-1:0][SLICES-1:0] schedule;
  logic [CHANNELS-1:0][SLICES-1:0] due;

  // grants, registered at the crossbar and again beside each slice
  logic [SLICES-1:0]                grant_issued;
  logic [SLICES-1:0][1:0]           grant_issued_channel;
  logic [SLICES-1:0]                grant_side;
  logic [SLICES-1:0][1:0]           grant_side_channel;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       ingress_clk;
    logic       transport_clk;
    logic [3:0] grant_age;
    beat_t      ingress_q;
    beat_t      transport_q;

    // The ingress register opens on every edge where a beat may arrive,
    // which is the edge g+6 of each grant, and not on flush_valid itself: a
    // gate takes its clock well before the registers behind it, and the
    // slice's output did not reach its enable in time. A returned grant
    // loads a beat that ingress_valid never passes on.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_age <= '0;
      end else begin
        grant_age <= {grant_age[2:0], grant_side[s]};
      end
    end

    rbf_clock_gate u_ingress_gate (
      .clk(clk),
      .enable(grant_age[3]),
      .test_mode(test_mode),
      .gated_clk(ingress_clk)
    );

    rbf_clock_gate u_transport_gate (
      .clk(clk),
      .enable(ingress_valid[s]),
      .test_mode(test_mode),
      .gated_clk(transport_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ingress_valid[s] <= 1'b0;
        ingress_count[s] <= '0;
        ingress_request[s] <= 1'b0;
        ingress_head[s] <= '0;
        ingress_busy[s] <= 1'b0;
        transport_valid[s] <= 1'b0;
      end else begin
        ingress_valid[s] <= flush_valid[s];
        ingress_count[s] <= flush_req[s];
        ingress_request[s] <= |flush_req[s];
        ingress_head[s] <= flush_head_mask[s];
        ingress_busy[s] <= flush_busy[s];
        transport_valid[s] <= ingress_valid[s];
      end
    end

    always_ff @(posedge ingress_clk) begin
      ingress_q.record <= flush_record[s];
      ingress_q.addr <= flush_addr[s];
      ingress_q.strb <= flush_strb[s];
      ingress_q.data <= flush_data[s];
    end

    always_ff @(posedge transport_clk) begin
      transport_q <= ingress_q;
    end

    assign transport_beat[s] = transport_q;
  end

  assign flush_grant = grant_side;
  assign flush_grant_channel = grant_side_channel;
  assign slice_busy = ingress_busy;

  assign due = schedule[SCHEDULE_DEPTH-1];

  // returned grants
  logic [SLICES-1:0]   slice_returned;
  logic [CHANNELS-1:0] channel_returned;
  logic [CHANNELS-1:0] channel_arrived;

  always_comb begin
    slice_returned = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_returned[c] = |(due[c] & ~transport_valid);
      channel_arrived[c] = |(due[c] & transport_valid);
      slice_returned = slice_returned | (due[c] & ~transport_valid);
    end
  end

  // arbitration
  logic [SLICES-1:0]                  eligible;
  logic [SLICES-1:0]                  has_request;
  logic [CHANNELS-1:0]                has_credit;
  logic [CHANNELS-1:0][SLICES-1:0]    candidate;
  logic [CHANNELS-1:0][SLICES-1:0]    above_last;
  logic [CHANNELS-1:0][SLICES-1:0]    pick;
  logic [CHANNELS-1:0][SLICES-1:0]    grant;
  logic [SLICES-1:0]                  granted;
  logic [SLICES-1:0]                  prefer_high;
  logic [SLICES-1:0]                  double;

  assign eligible = has_request | ingress_request;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [SLICES-1:0] masked;
      logic [SLICES-1:0] pool;
      for (int s = 0; s < SLICES; s++) begin
        candidate[c][s] = eligible[s] & ingress_head[s][c] & has_credit[c];
      end
      masked = candidate[c] & above_last[c];
      pool = (|masked) ? masked : candidate[c];
      pick[c] = pool & ~(pool - SLICES'(1));
    end
  end

  // a slice names at most two channels, so it keeps its lowest or highest pick
  always_comb begin
    granted = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [CHANNELS-1:0] picks;
      logic [CHANNELS-1:0] keep;
      for (int c = 0; c < CHANNELS; c++) begin
        picks[c] = pick[c][s];
      end
      keep = prefer_high[s] ? picks & ~((picks >> 1) | (picks >> 2) | (picks >> 3)) : picks & ~(picks - CHANNELS'(1));
      double[s] = picks != keep;
      for (int c = 0; c < CHANNELS; c++) begin
        grant[c][s] = keep[c];
      end
      granted[s] = |picks;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= '0;
      above_last <= '0;
      prefer_high <= '0;
    end else begin
      schedule[0] <= grant;
      for (int k = 1; k < SCHEDULE_DEPTH; k++) begin
        schedule[k] <= schedule[k-1];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (|grant[c]) begin
          above_last[c] <= ~((pick[c] << 1) - SLICES'(1));
        end
      end
      prefer_high <= prefer_high ^ double;
    end
  end

  // Grant output stage. The issue register holds the grant of schedule[0]
  // once more, one wire a bit, so that the stage after it can stand beside
  // its slice and the long wire between them gets a whole cycle. The slice
  // still sees the grant on edge g+2.
  for (genvar s = 0; s < SLICES; s++) begin : g_grant
    logic [1:0] grant_channel;

    always_comb begin
      grant_channel = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c][s]) begin
          grant_channel = 2'(c);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_issued[s] <= 1'b0;
        grant_issued_channel[s] <= '0;
        grant_side[s] <= 1'b0;
        grant_side_channel[s] <= '0;
      end else begin
        grant_issued[s] <= granted[s];
        grant_issued_channel[s] <= grant_channel;
        grant_side[s] <= grant_issued[s];
        grant_side_channel[s] <= grant_issued_channel[s];
      end
    end
  end

  // Request and credit counts. The grant is the last signal of the cycle,
  // so both counts are worked out with and without it and the grant only
  // chooses between them; one adder behind the arbitration missed setup by
  // up to 120 ps at global route.
  logic [SLICES-1:0][COUNT_BITS-1:0] request_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      has_request <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [COUNT_BITS-1:0] count_kept;
        logic [COUNT_BITS-1:0] count_taken;
        count_kept = request_count[s] + COUNT_BITS'(ingress_count[s]) + COUNT_BITS'(slice_returned[s]);
        count_taken = count_kept - COUNT_BITS'(1);
        request_count[s] <= granted[s] ? count_taken : count_kept;
        has_request[s] <= granted[s] ? |count_taken : |count_kept;
      end
    end
  end

  // credit counts
  logic [CHANNELS-1:0]        credit_pulse;
  logic [CHANNELS-1:0][6:0]   credit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      credit_count <= {CHANNELS{FULL_CREDITS}};
      has_credit <= '1;
    end else begin
      credit_pulse <= wch_credit;
      for (int c = 0; c < CHANNELS; c++) begin
        logic [6:0] credit_kept;
        logic [6:0] credit_taken;
        credit_kept = credit_count[c] + 7'(channel_returned[c]) + 7'(credit_pulse[c]);
        credit_taken = credit_kept - 7'd1;
        if (credit_kept > FULL_CREDITS) begin
          credit_kept = FULL_CREDITS;
        end
        if (credit_taken > FULL_CREDITS) begin
          credit_taken = FULL_CREDITS;
        end
        credit_count[c] <= (|grant[c]) ? credit_taken : credit_kept;
        has_credit[c] <= (|grant[c]) ? |credit_taken : |credit_kept;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credits
    assign credits[c] = credit_count[c][5:0];
  end

  // crossbar and write channel registers
  logic [CHANNELS-1:0]  crossbar_valid;
  logic [CHANNELS-1:0]  output_valid;
  logic                 channels_up;

  // The channels' valid is gated by a reset synchronizer of its own, which
  // asserts as rst_in_n falls, so that no edge in a core reset passes a beat.
  rbf_reset_sync u_channel_reset (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(channels_up)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                 crossbar_clk;
    logic                 output_clk;
    beat_t                selected;
    beat_t                crossbar_q;
    logic [31:0]          output_addr;
    logic [STRB_BITS-1:0] output_strb;
    logic [BEAT_BITS-1:0] output_data;

    rbf_clock_gate u_crossbar_gate (
      .clk(clk),
      .enable(channel_arrived[c]),
      .test_mode(test_mode),
      .gated_clk(crossbar_clk)
    );

    rbf_clock_gate u_output_gate (
      .clk(clk),
      .enable(crossbar_valid[c]),
      .test_mode(test_mode),
      .gated_clk(output_clk)
    );

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected = selected | (transport_beat[s] & {$bits(beat_t){due[c][s]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        crossbar_valid[c] <= 1'b0;
        output_valid[c] <= 1'b0;
      end else begin
        crossbar_valid[c] <= channel_arrived[c];
        output_valid[c] <= crossbar_valid[c];
      end
    end

    always_ff @(posedge crossbar_clk) begin
      crossbar_q <= selected;
    end

    // strobes are reset so that no control output is unknown after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_strb <= '0;
      end else if (crossbar_valid[c]) begin
        output_strb <= crossbar_q.strb;
      end
    end

    // record beats carry only the low 25 address bits
    always_ff @(posedge output_clk) begin
      output_data <= crossbar_q.data;
      if (crossbar_q.record) begin
        output_addr <= {meta_base, crossbar_q.addr[24:0]};
      end else begin
        output_addr <= crossbar_q.addr;
      end
    end

    assign wch_valid[c] = output_valid[c] & channels_up;
    assign wch_addr[c] = output_addr;
    assign wch_data[c] = output_data;
    assign wch_strb[c] = output_strb;

`ifndef SYNTHESIS
    // data and record beats alike go on the channel of their own address
    assert property (@(posedge clk) disable iff (!rst_n) channel_arrived[c] |-> selected.addr[7:6] == 2'(c))
      else $error("rbf_xbar: beat at %h on channel %0d", selected.addr, c);
`endif
  end

  // nothing held, requested, scheduled or owed
  logic idle_q;
  logic credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      credits_full = credits_full & (credit_count[c] == FULL_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= credits_full & ~|ingress_valid & ~|transport_valid & ~|crossbar_valid & ~|output_valid & ~|ingress_request & ~|has_request & ~|schedule & ~|grant_side;
    end
  end

  assign idle = idle_q;

`ifndef SYNTHESIS
  // a beat must answer a grant issued eight edges earlier
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    logic scheduled;

    always_comb begin
      scheduled = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        scheduled = scheduled | due[c][s];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) transport_valid[s] |-> scheduled)
      else $error("rbf_xbar: beat from slice %0d without a grant", s);

    assert property (@(posedge clk) disable iff (!rst_n) flush_valid[s] |-> g_slice[s].grant_age[3])
      else $error("rbf_xbar: beat from slice %0d outside the edge of its grant", s);

    assert property (@(posedge clk) disable iff (!rst_n) request_count[s] != '1)
      else $error("rbf_xbar: request count of slice %0d overflows", s);

    assert property (@(posedge clk) disable iff (!rst_n) $countones(ingress_head[s]) <= 2)
      else $error("rbf_xbar: slice %0d names more than two channels", s);

    logic [CHANNELS-1:0] issued;

    always_comb begin
      for (int c = 0; c < CHANNELS; c++) begin
        issued[c] = schedule[0][c][s];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(issued))
      else $error("rbf_xbar: two grants for slice %0d in one cycle", s);
  end
`endif

endmodule
