`timescale 1ns/1ps

// Dumps the netlist's nets during a memory BIST run. Each macro reports the window of its
// own march, from its first gated clock edge with bist_mode high to one core cycle after
// its last, so that the IR check can take each macro under test's load alone.
module xfb_bist_probe;

  string path;

  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, xfb_bist_tb.dut);
    end
  end

endmodule

module xfb_macro_window (
  input logic clk
);

  realtime first_edge;
  realtime last_edge;
  longint  edges = 0;

  always @(posedge clk) begin
    if (xfb_bist_tb.bist_mode === 1'b1) begin
      if (edges == 0)
        first_edge = $realtime;
      last_edge = $realtime;
      edges++;
    end
  end

  final begin
    if (edges == 0)
      $display("MACRO-WINDOW %m none");
    else
      $display("MACRO-WINDOW %m %0d %0d ps, %0d gated edges", longint'(first_edge * 1000),
               longint'((last_edge + 1.0) * 1000), edges);
  end

endmodule

bind xfb_bist_tb xfb_bist_probe u_bist_probe ();
bind fakeram7_64x256 xfb_macro_window u_window (.clk(clk));
bind fakeram_32x46 xfb_macro_window u_window (.clk(clk));
