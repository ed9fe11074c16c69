module xfb_mbist_collar
  import xfb_pkg::*;
#(
  parameter int BIST_ID = 0,
  parameter int WORDS = 64,
  parameter int BITS = 256,
  parameter int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  bist_command_t           bist_command,

  input  logic                    chip_enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         write_data,

  output logic                    macro_clk,
  output logic                    macro_chip_enable,
  output logic                    macro_write_enable,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [BITS-1:0]         macro_write_data,
  input  logic [BITS-1:0]         macro_read_data,

  output logic                    bist_fail
);

  // command register at the macro
  logic                    active;
  logic                    clear;
  logic                    selected;
  logic                    write;
  logic [ADDRESS_BITS-1:0] command_address;
  logic                    checkerboard;
  logic                    invert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      clear <= 1'b0;
      selected <= 1'b0;
    end else begin
      active <= bist_command.active;
      clear <= bist_command.clear;
      selected <= bist_command.enable & (bist_command.target == 4'(BIST_ID));
    end
  end

  always_ff @(posedge clk) begin
    write <= bist_command.write;
    command_address <= bist_command.address[ADDRESS_BITS-1:0];
    checkerboard <= bist_command.checkerboard;
    invert <= bist_command.invert;
  end

  // background pattern
  function automatic logic [BITS-1:0] background(input logic row_parity, input logic alternate, input logic inverted);
    logic [BITS-1:0] pattern;
    for (int i = 0; i < BITS; i++) begin
      pattern[i] = inverted ^ (alternate & (row_parity ^ i[0]));
    end
    return pattern;
  endfunction

  // macro port select
  assign macro_chip_enable = active ? selected : chip_enable;
  assign macro_write_enable = active ? write : write_enable;
  assign macro_address = active ? command_address : address;
  assign macro_write_data = active ? background(command_address[0], checkerboard, invert) : write_data;

  // The macro is clocked only in a cycle in which it takes an access, functional or BIST,
  // as selected above; rd_out holds between accesses. In shift scan_en opens the gate every
  // cycle, as on every other gate. The gate is the x4 cell, placed at the macro's clock pin.
  xfb_clock_gate #(.MACRO_DRIVER(1'b1)) u_macro_gate (
    .clk         (clk),
    .enable      (macro_chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // A chip enable that is high in the low phase before an edge, while the gate's latch is
  // open, gets a gated edge: the gated clock is high through the high phase after it.
  macro_access_clocked: assert property (@(negedge clk) disable iff (rst_n !== 1'b1)
    $past(macro_chip_enable) |-> macro_clk)
  else $error("%m: chip enable high without a gated macro clock edge");

  // compare one cycle after the read, flagged a cycle later
  logic            compare;
  logic            read_failed;
  logic            expected_even;
  logic            expected_odd;
  logic [BITS-1:0] expected;
  logic            mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      compare <= active & selected & ~write;
      read_failed <= compare & mismatch;
    end
  end

  // The expected word has one value on its even bits and one on its odd bits. Both are
  // registered, so that the compare starts from flops rather than from the pattern logic.
  always_ff @(posedge clk) begin
    expected_even <= invert ^ (checkerboard & command_address[0]);
    expected_odd <= invert ^ (checkerboard & ~command_address[0]);
  end

  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      expected[i] = i[0] ? expected_odd : expected_even;
    end
  end

  assign mismatch = |(macro_read_data ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear) begin
      bist_fail <= 1'b0;
    end else if (read_failed) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
