`timescale 1ns/1ps

// Holds every write response of the bench's memory at +response_latency core cycles after
// its AW handshake, over whatever latency the run itself sets.
module xfb_response_probe;

  int latency;

  initial
    if (!$value$plusargs("response_latency=%d", latency))
      $fatal(1, "RESPONSE-PROBE: no +response_latency given");

  // the bench sets its latency before it pushes the strip, many cycles before the first
  // burst ends, so the next core edge is in time
  always @(posedge xfb_tb.core_clk)
    if (xfb_tb.u_memory.response_latency != latency) begin
      $display("RESPONSE-PROBE cycle %0d: latency %0d replaced, held at %0d", xfb_tb.core_cycle,
               xfb_tb.u_memory.response_latency, latency);
      xfb_tb.u_memory.response_latency = latency;
    end

endmodule

bind xfb_tb xfb_response_probe u_response_probe ();
