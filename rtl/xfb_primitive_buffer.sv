module xfb_primitive_buffer
  import xfb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          ppb_write,
  input  logic [1:0]    ppb_write_position,
  input  logic [255:0]  ppb_write_data,
  output logic          ppb_space,

  input  logic          commit,
  input  logic          rollback,

  input  logic          drain_ready,
  output logic          drain_issue,
  output logic          drain_rvalid,
  output logic [255:0]  drain_rdata,
  output logic          idle,

  input  bist_command_t bist_command,
  output logic          bist_fail
);

  // pointers carry a wrap bit
  logic [6:0] write_pointer;
  logic [6:0] commit_pointer;
  logic [6:0] drain_pointer;
  logic       drain_pending;

  logic [6:0] write_fill;
  logic [6:0] commit_fill;
  logic [6:0] commit_pointer_next;
  logic [6:0] drain_pointer_step;
  logic       pending_after_read;
  logic       pending_without_read;
  logic       commit_room;
  logic [5:0] write_address;

  assign write_fill = write_pointer - drain_pointer;
  assign commit_fill = commit_pointer - drain_pointer;

  // assembly writes win the port
  logic drain_request;

  assign drain_request = drain_pending & drain_ready;
  assign drain_issue = drain_request & ~ppb_write;

  // both outcomes of a drain read come from registered state, and the read only selects
  assign drain_pointer_step = drain_pointer + 7'd1;
  assign pending_after_read = drain_pointer_step != commit_pointer;
  assign pending_without_read = drain_pointer != commit_pointer;

  // each triangle starts at the commit pointer, since the splitter waits for the decision
  assign write_address = commit_pointer[5:0] + 6'(ppb_write_position);

  assign commit_pointer_next = commit_pointer + 7'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      commit_pointer <= 7'd0;
      drain_pointer <= 7'd0;
      drain_pending <= 1'b0;
      drain_rvalid <= 1'b0;
      commit_room <= 1'b1;
      ppb_space <= 1'b0;
    end else begin
      drain_pointer <= drain_issue ? drain_pointer_step : drain_pointer;
      drain_rvalid <= drain_issue;

      // decision selects among values prepared from registered state
      if (rollback) begin
        write_pointer <= commit_pointer;
      end else if (ppb_write) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (commit) begin
        commit_pointer <= commit_pointer_next;
      end

      drain_pending <= commit | (drain_issue ? pending_after_read : pending_without_read);

      // room at the commit pointer for a rollback in the next cycle, registered to keep
      // the subtraction off the decision
      // decisions are at least four cycles apart, so only a drain read changes the fill
      commit_room <= drain_issue ? (commit_fill <= 7'd62) : (commit_fill <= 7'd61);

      // a drain read shows in the space a cycle late
      if (rollback) begin
        ppb_space <= commit_room;
      end else if (ppb_write) begin
        ppb_space <= (write_fill <= 7'd60);
      end else begin
        ppb_space <= (write_fill <= 7'd61);
      end
    end
  end

  xfb_sram_64x256 #(.BIST_ID(4 + STREAM)) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  (ppb_write | drain_request),
    .write_enable (ppb_write),
    .address      (ppb_write ? write_address : drain_pointer[5:0]),
    .write_data   (ppb_write_data),
    .read_data    (drain_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  assign idle = (write_pointer == drain_pointer) & ~drain_rvalid;

`ifndef SYNTHESIS
  // assertions armed by the first reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  commit_room_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rollback |-> commit_room == (commit_fill <= 7'd61));
`endif

endmodule
