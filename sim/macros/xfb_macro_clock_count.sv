// Counts a macro model's gated clock edges against its accesses. Each edge should come
// with an access. +macro_clock_counts prints the counts for the access rates, after the
// bench's last line; more edges without an access than the few of a random start before
// reset acts mean a gate enable stuck on, and fail the run. Scan runs, which clock the
// macro in every shift cycle, name +macro_idle_edges. Reads and writes are also counted
// in xfb_macro_pkg under the macro's number.
module xfb_macro_clock_count (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  localparam longint IDLE_EDGES_ALLOWED = 16;
  longint gated_edges = 0;
  longint accesses = 0;
  int     number;

  initial begin
    number = xfb_macro_pkg::macro_number($sformatf("%m"));
    if (number != xfb_macro_pkg::NO_MACRO)
      xfb_macro_pkg::models[number]++;
  end

  always @(posedge clk) begin
    gated_edges <= gated_edges + 1;
    if (ce_in === 1'b1)
      accesses <= accesses + 1;
  end

  always @(posedge clk)
    if (ce_in === 1'b1 && number != xfb_macro_pkg::NO_MACRO) begin
      if (we_in === 1'b1)
        xfb_macro_pkg::writes[number]++;
      else
        xfb_macro_pkg::reads[number]++;
    end

  final begin
    if ($test$plusargs("macro_clock_counts"))
      $display("MACRO-CLOCK %m: %0d gated edges, %0d accesses", gated_edges, accesses);
    if (gated_edges - accesses > IDLE_EDGES_ALLOWED && !$test$plusargs("macro_idle_edges"))
      $error("%m: %0d gated clock edges without an access", gated_edges - accesses);
  end

endmodule
