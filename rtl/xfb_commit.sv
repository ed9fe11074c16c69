module xfb_commit
  import xfb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [STREAMS-1:0] stream_enable,
  input  logic [STREAMS-1:0] triangle_written,
  input  logic [STREAMS-1:0] space_ok,
  output logic               commit,
  output logic               rollback,
  output logic [STREAMS-1:0] overflow
);

  logic [STREAMS-1:0] written;
  logic [STREAMS-1:0] written_next;
  logic [STREAMS-1:0] enabled;
  logic               ready;
  logic               space_all;

  // copy of STREAM_EN beside the decision
  // STREAM_EN changes only while the block is idle and no triangle is written in the
  // cycle after, so the copy's lag is never seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= stream_enable;
    end
  end

  // ready is registered, so the decision is an and of flops
  assign written_next = written | triangle_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      ready <= 1'b0;
    end else if (ready) begin
      written <= '0;
      ready <= 1'b0;
    end else begin
      written <= written_next;
      ready <= (|written_next) & (&(written_next | ~enabled));
    end
  end

  // decision
  assign space_all = &(space_ok | ~enabled);
  assign commit = ready & space_all;
  assign rollback = ready & ~space_all;
  assign overflow = {STREAMS{rollback}} & enabled & ~space_ok;

`ifndef SYNTHESIS
  // assertions armed by the first reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  enabled_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ready | (|written) | (|triangle_written) |-> enabled == stream_enable);
`endif

endmodule
