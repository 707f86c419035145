`timescale 1ns/1ps
// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CHECKED = 128;
  localparam int MAX_LENGTH = 20000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift at the same 10 ns, and the resets are held off.
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
`ifdef SCAN_REG_CLK
    .reg_clk(clk),
    .reg_rst_n(1'b1),
`endif
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED];
  bit seen [CHAINS][MAX_LENGTH + CHECKED];
  int mismatches [CHAINS];
  int errors = 0;

  // Lengths file: one "chain length" pair a line
  task automatic read_lengths();
    string file_name;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("lengths=%s", file_name)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "cannot read %s", file_name);
    foreach (length[c]) length[c] = 0;
    while ($fscanf(file, "%d %d", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in %s is not a port of the netlist", chain, file_name);
      length[chain] = value;
    end
    $fclose(file);
    foreach (length[c]) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "chain %0d has no usable length (%0d)", c, length[c]);
    end
  endtask

  // The length at which a failing chain's output does follow its input, if any
  task automatic report_shift(int c, int longest);
    for (int shift = 1; shift <= longest; shift++) begin
      int same;
      int inverted;
      same = 0;
      inverted = 0;
      for (int first = 0; first < CHECKED; first++) begin
        if (first + shift - 1 >= longest + CHECKED) break;
        if (seen[c][first + shift - 1] === pattern[c][first]) same++;
        else inverted++;
      end
      if (same == CHECKED || inverted == CHECKED) begin
        $display("chain %0d shifts like a chain of %0d flops, %s", c, shift, same == CHECKED ? "true" : "inverted");
        return;
      end
    end
    $display("chain %0d does not carry the pattern at any length", c);
  endtask

  initial begin
    int longest;
    int seed;
    read_lengths();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    longest = 0;
    foreach (length[c]) longest = (length[c] > longest) ? length[c] : longest;
    foreach (pattern[c, n]) pattern[c][n] = 1'($urandom);

    // Shift edge n takes pattern bit n. Each scan flop stores its input
    // inverted on QN, so after a chain of odd length the bits come out
    // inverted. Bit n must appear exactly after edge n + length - 1.
    for (int n = 0; n < longest + CHECKED; n++) begin
      foreach (scan_in[c]) scan_in[c] = pattern[c][n];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      foreach (length[c]) seen[c][n] = scan_out[c];
      foreach (length[c]) begin
        int first;
        logic expected;
        first = n - length[c] + 1;
        if (first < 0 || first >= CHECKED) continue;
        expected = pattern[c][first] ^ length[c][0];
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3) begin
            $display("chain %0d: bit %0d after %0d edges is %b, expected %b", c, first, length[c], scan_out[c], expected);
          end
        end
      end
    end

    foreach (length[c]) begin
      $display("chain %2d length %5d: %0d of %0d bits wrong", c, length[c], mismatches[c], CHECKED);
      if (mismatches[c] > 0) begin
        errors++;
        report_shift(c, longest);
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
