// Integrated clock gate with a test enable. A gate that drives an SRAM macro's clock pin
// (25 fF at the macro) takes the x4 cell, whose slew at SS stays within the library's
// limit and the macro's characterization; every other gate drives a few flops with the x1.
module xfb_clock_gate #(
  parameter bit MACRO_DRIVER = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (MACRO_DRIVER) begin : g_macro
    ICGx4_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_flops
    ICGx1_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
