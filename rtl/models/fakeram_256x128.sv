// Stuck-at cell for BIST tests, inert until a testbench sets armed. The bench
// may not name instances inside the design, and netlists rename them, so a
// macro turns faulty when it is written with key while armed, and the cell
// sits at the address of that write.
package fakeram_fault_pkg;
  bit           armed = 1'b0;
  logic [127:0] key = '0;
  int           stuck_bit = 0;
  bit           stuck_value = 1'b0;
endpackage

// Simulation model of the 256x128 macro: a write replaces the word, a read
// returns it on the next edge, and the output is unknown after a cycle
// without an access.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // fault injection
  logic       faulty;
  logic [7:0] faulty_address;

  always_ff @(posedge clk) begin
    if (!fakeram_fault_pkg::armed) begin
      faulty <= 1'b0;
    end else if (ce_in && we_in && wd_in == fakeram_fault_pkg::key) begin
      faulty <= 1'b1;
      faulty_address <= addr_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (fakeram_fault_pkg::armed && faulty && addr_in == faulty_address) begin
        rd_out[fakeram_fault_pkg::stuck_bit] <= fakeram_fault_pkg::stuck_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
