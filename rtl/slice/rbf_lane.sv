// Compressor lane: delta of one word against word 0 of its line
module rbf_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_entry,
  input  logic [3:0]  in_position,
  input  logic [31:0] in_word,
  input  logic [31:0] in_base,

  output logic        out_valid,
  output logic        out_entry,
  output logic [3:0]  out_position,
  output logic [31:0] out_delta
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // the whole delta is kept so that its fits are found after the register
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_entry <= in_entry;
      out_position <= in_position;
      out_delta <= in_word - in_base;
    end
  end

endmodule
