// Line format choice and data beats
//
// Fits and 12-bit deltas are collected per line buffer entry as the lanes
// deliver them. When word 15 arrives the format is chosen and the line is
// copied out of its entry, which is freed on the edge of the copy. The next edge
// writes the beat (compressed, or raw half 0) into the egress FIFO, and a raw
// line writes half 1 one edge later.
module rbf_packer
  import rbf_pkg::LANES;
  import rbf_pkg::FORMAT_RAW;
  import rbf_pkg::FORMAT_DELTA0;
  import rbf_pkg::FORMAT_DELTA4;
  import rbf_pkg::FORMAT_DELTA8;
  import rbf_pkg::FORMAT_DELTA12;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // lane registers
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_entry,
  input  logic [LANES-1:0][3:0]  lane_position,
  input  logic [LANES-1:0][31:0] lane_delta,

  // line buffer entries
  input  logic [1:0][511:0]      entry_data,
  input  logic [1:0]             entry_cache,
  input  logic [1:0][15:0]       entry_tag,
  input  logic [1:0][7:0]        entry_index,
  input  logic [1:0]             entry_last,
  output logic                   release_valid,
  output logic                   release_entry,

  // format known, one edge before the line completes
  output logic                   format_valid,
  output logic                   format_packed,

  // data beat
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic [255:0]           beat_data,
  output logic                   beat_cache,
  output logic [15:0]            beat_tag,
  output logic [7:0]             beat_index,
  output logic                   beat_half,

  // completed line
  output logic                   line_valid,
  output logic                   line_cache,
  output logic [15:0]            line_tag,
  output logic [7:0]             line_index,
  output logic [2:0]             line_format,
  output logic                   line_raw,
  output logic                   line_last,

  output logic                   busy
);

  localparam bit DIVIDES = (16 % LANES) == 0;

  // fits of each lane: zero, then sign extension of the low 4, 8 and 12 bits
  logic [LANES-1:0][3:0] lane_fits;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_fits[j][0] = lane_delta[j] == 32'd0;
      lane_fits[j][1] = &lane_delta[j][31:3] || !(|lane_delta[j][31:3]);
      lane_fits[j][2] = &lane_delta[j][31:7] || !(|lane_delta[j][31:7]);
      lane_fits[j][3] = &lane_delta[j][31:11] || !(|lane_delta[j][31:11]);
    end
  end

  // per-entry accumulation
  logic [1:0][15:1][11:0] deltas;
  logic [1:0][3:0]        fits_collected;
  logic [1:0][3:0]        fits_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic line_start;
      logic [3:0] fits_now;
      line_start = 1'b0;
      fits_now = 4'hf;
      for (int j = 0; j < LANES; j++) begin
        if (lane_valid[j] && lane_entry[j] == 1'(e)) begin
          fits_now = fits_now & lane_fits[j];
          if (lane_position[j] == 4'd0) begin
            line_start = 1'b1;
          end
        end
      end
      fits_next[e] = (line_start ? 4'hf : fits_collected[e]) & fits_now;
    end
  end

  always_ff @(posedge clk) begin
    fits_collected <= fits_next;
  end

  // word p only ever comes from lane p mod LANES when LANES divides 16
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int p = 1; p < 16; p++) begin
        for (int j = 0; j < LANES; j++) begin
          if ((!DIVIDES || p % LANES == j) && lane_valid[j] && lane_entry[j] == 1'(e) && lane_position[j] == 4'(p)) begin
            deltas[e][p] <= lane_delta[j][11:0];
          end
        end
      end
    end
  end

  // completion on word 15
  logic       complete;
  logic       complete_entry;
  logic [3:0] fits_final;
  logic [2:0] format_choice;

  always_comb begin
    complete = 1'b0;
    complete_entry = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (lane_valid[j] && lane_position[j] == 4'd15) begin
        complete = 1'b1;
        complete_entry = lane_entry[j];
      end
    end
  end

  assign fits_final = fits_next[complete_entry];

  always_comb begin
    if (fits_final[0]) begin
      format_choice = FORMAT_DELTA0;
    end else if (fits_final[1]) begin
      format_choice = FORMAT_DELTA4;
    end else if (fits_final[2]) begin
      format_choice = FORMAT_DELTA8;
    end else if (fits_final[3]) begin
      format_choice = FORMAT_DELTA12;
    end else begin
      format_choice = FORMAT_RAW;
    end
  end


  // format register with the raw copy
  logic         line_new;
  logic         second_beat;
  logic         format_entry;
  logic [511:0] raw_copy;
  logic         raw_clk;

  rbf_clock_gate u_raw_gate (
    .clk(clk),
    .enable(complete),
    .test_mode(test_mode),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_copy <= entry_data[complete_entry];
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      format_entry <= complete_entry;
      line_format <= format_choice;
      line_cache <= entry_cache[complete_entry];
      line_tag <= entry_tag[complete_entry];
      line_index <= entry_index[complete_entry];
      line_last <= entry_last[complete_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_new <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      line_new <= complete;
      second_beat <= line_new && line_raw;
    end
  end

  // the entry is given back on the edge of the copy, so the line buffer can
  // load it in time for the stream to run on without a gap
  assign release_valid = complete;
  assign release_entry = complete_entry;

  // a width fits, so the line takes one beat
  assign format_valid = complete;
  assign format_packed = fits_final[3];

  assign line_valid = line_new;
  assign line_raw = line_format == FORMAT_RAW;

  // compressed beat; the entry's deltas stay intact until its next line reaches the lanes
  logic [255:0] packed4;
  logic [255:0] packed8;
  logic [255:0] packed12;
  logic [255:0] compressed;

  always_comb begin
    packed4 = '0;
    packed8 = '0;
    packed12 = '0;
    packed4[31:0] = raw_copy[31:0];
    packed8[31:0] = raw_copy[31:0];
    packed12[31:0] = raw_copy[31:0];
    for (int i = 1; i < 16; i++) begin
      packed4[32 + 4 * (i - 1) +: 4] = deltas[format_entry][i][3:0];
      packed8[32 + 8 * (i - 1) +: 8] = deltas[format_entry][i][7:0];
      packed12[32 + 12 * (i - 1) +: 12] = deltas[format_entry][i];
    end
    case (line_format)
      FORMAT_DELTA0: compressed = {224'd0, raw_copy[31:0]};
      FORMAT_DELTA4: compressed = packed4;
      FORMAT_DELTA8: compressed = packed8;
      FORMAT_DELTA12: compressed = packed12;
      default: compressed = raw_copy[255:0];
    endcase
  end

  // data beat
  assign beat_valid = line_new || second_beat;
  assign beat_first = line_new;
  assign beat_half = second_beat;
  assign beat_data = second_beat ? raw_copy[511:256] : compressed;
  assign beat_cache = line_cache;
  assign beat_tag = line_tag;
  assign beat_index = line_index;

  assign busy = |lane_valid || line_new || second_beat;

  // lines complete at least two cycles apart, so half 1 never meets a new line
  assert property (@(posedge clk) disable iff (!rst_n) !(line_new && second_beat));
  assert property (@(posedge clk) disable iff (!rst_n) !(line_new && complete));

endmodule
