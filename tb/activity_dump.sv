`timescale 1ns/1ps
// Switching activity of the design between two times of a bench run, for power
module activity_dump;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", file)) file = "activity.saif";
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rbf_cluster_tb.dut);
      #(to_ns - from_ns);
      $display("activity dumped from %0.1f to %0.1f ns into %s", from_ns, to_ns, file);
      $finish;
    end
  end
endmodule

bind rbf_cluster_tb activity_dump u_activity_dump ();
