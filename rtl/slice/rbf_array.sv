// One cache: four data macros (words 4m to 4m+3 in macro m) and the tag macro
//
// Every macro input is one level of selection from registered requests. The
// BIST owns all macros while it runs; otherwise a flush read takes the whole
// line, a fill write takes the two macros of its half (and the tag macro on
// half 0), and a tag debug read takes the tag macro when it is left free.
// The cache's own capture register takes the line of a flush or BIST read one
// edge after the read, so that no macro output has to cross the slice, and
// BIST compares each macro's part of it on the next edge.
module rbf_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // memory BIST
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_compare,
  input  logic         bist_expected,
  output logic [4:0]   bist_mismatch,

  // flush read
  input  logic         read_valid,
  input  logic [7:0]   read_index,

  // fill write
  input  logic         write_valid,
  input  logic         write_half,
  input  logic [7:0]   write_index,
  input  logic [15:0]  write_tag,
  input  logic [255:0] write_data,
  output logic         write_grant,

  // tag debug read
  input  logic         tag_valid,
  input  logic [7:0]   tag_index,
  output logic         tag_grant,

  // tag macro output, for the debug read
  output logic [31:0]  tag_rdata,

  // line and tag word of the last flush or BIST read
  output logic [511:0] capture_data,
  output logic [31:0]  capture_tag
);

  logic read_go;
  logic tag_write_go;

  // arbitration
  assign read_go = read_valid && !bist_active;
  assign write_grant = write_valid && !bist_active && !read_valid;
  assign tag_write_go = write_grant && !write_half;
  assign tag_grant = tag_valid && !bist_active && !read_valid && !tag_write_go;

  logic [511:0] data_rdata;

  // data macros
  for (genvar m = 0; m < 4; m++) begin : g_data
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] wdata;

    always_comb begin
      if (bist_active) begin
        enable = bist_enable;
        write = bist_write;
        address = bist_address;
        wdata = {128{bist_pattern}};
      end else begin
        enable = read_go || (write_grant && write_half == 1'(m / 2));
        write = !read_go;
        address = read_go ? read_index : write_index;
        wdata = write_data[(m % 2) * 128 +: 128];
      end
    end

    rbf_sram_256x128 u_data (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(address),
      .wdata(wdata),
      .rdata(data_rdata[m * 128 +: 128])
    );
  end

  // tag macro
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [31:0] tag_wdata;

  always_comb begin
    if (bist_active) begin
      tag_enable = bist_enable;
      tag_write = bist_write;
      tag_address = bist_address;
      tag_wdata = {32{bist_pattern}};
    end else begin
      tag_enable = read_go || tag_write_go || tag_grant;
      tag_write = tag_write_go;
      if (read_go) begin
        tag_address = read_index;
      end else if (tag_write_go) begin
        tag_address = write_index;
      end else begin
        tag_address = tag_index;
      end
      tag_wdata = {16'h0001, write_tag};
    end
  end

  rbf_sram_256x32 u_tag (
    .clk(clk),
    .enable(tag_enable),
    .write(tag_write),
    .addr(tag_address),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // read capture
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= bist_active ? bist_enable && !bist_write : read_go;
    end
  end

  rbf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= data_rdata;
    capture_tag <= tag_rdata;
  end

  // BIST compare: data macros 0 to 3, then the tag macro
  always_ff @(posedge clk) begin
    if (bist_compare) begin
      for (int m = 0; m < 4; m++) begin
        bist_mismatch[m] <= capture_data[m * 128 +: 128] != {128{bist_expected}};
      end
      bist_mismatch[4] <= capture_tag != {32{bist_expected}};
    end
  end

endmodule
