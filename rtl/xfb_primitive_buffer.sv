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
  logic [6:0] drain_pointer_next;
  logic [5:0] write_address;

  assign write_fill = write_pointer - drain_pointer;
  assign commit_fill = commit_pointer - drain_pointer;

  // assembly writes win the port
  assign drain_issue = drain_pending & drain_ready & ~ppb_write;

  assign drain_pointer_next = drain_pointer + 7'(drain_issue);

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
      ppb_space <= 1'b0;
    end else begin
      drain_pointer <= drain_pointer_next;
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

      drain_pending <= commit | (drain_pointer_next != commit_pointer);

      // a drain read shows in the space a cycle late
      if (rollback) begin
        ppb_space <= (commit_fill <= 7'd61);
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
    .chip_enable  (ppb_write | drain_issue),
    .write_enable (ppb_write),
    .address      (ppb_write ? write_address : drain_pointer[5:0]),
    .write_data   (ppb_write_data),
    .read_data    (drain_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  assign idle = (write_pointer == drain_pointer) & ~drain_rvalid;

endmodule
