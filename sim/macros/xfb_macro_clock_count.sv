// Counts a macro model's gated clock edges against its accesses. Each edge should come
// with an access. +macro_clock_counts prints the counts for the access rates, after the
// bench's last line; more edges without an access than the few of a random start before
// reset acts mean a gate enable stuck on, and fail the run. Scan runs, which clock the
// macro in every shift cycle, name +macro_idle_edges.
module xfb_macro_clock_count (
  input logic clk,
  input logic ce_in
);

  localparam longint IDLE_EDGES_ALLOWED = 16;
  longint gated_edges = 0;
  longint accesses = 0;

  always @(posedge clk) begin
    gated_edges <= gated_edges + 1;
    if (ce_in === 1'b1)
      accesses <= accesses + 1;
  end

  final begin
    if ($test$plusargs("macro_clock_counts"))
      $display("MACRO-CLOCK %m: %0d gated edges, %0d accesses", gated_edges, accesses);
    if (gated_edges - accesses > IDLE_EDGES_ALLOWED && !$test$plusargs("macro_idle_edges"))
      $error("%m: %0d gated clock edges without an access", gated_edges - accesses);
  end

endmodule
