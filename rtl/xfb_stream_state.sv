module xfb_stream_state (
  input  logic        clk,
  // the start address's clock: the core clock through the clock mux of the shift group that
  // holds these flops (the specification's shift-group table)
  input  logic        address_clk,
  input  logic        rst_n,
  input  logic        stream_enabled,

  input  logic        commit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rollback,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        overflow,
  input  logic        response_error,
  output logic        space_ok,
  output logic [47:5] start_address,

  input  logic        cfg_write,
  input  logic [2:0]  cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  // addresses and sizes in 32-byte units
  logic [47:5]        base;
  logic [31:5]        size;
  logic [31:5]        offset;
  logic [9:0]         difference [3];
  logic               borrow_low;
  logic               borrow_middle;
  logic signed [27:0] remaining;
  logic [5:0]         room;
  logic [2:0]         commits_unseen;
  logic [31:0]        counter [3];
  logic [2:0]         counter_event;
  logic [2:0]         counter_clear;
  logic               counter_full [3];
  logic               address_carry;

  logic               commit_enabled;
  logic               commit_taken;
  logic [2:0]         commit_history;
  logic               write_base_low;
  logic               write_base_high;
  logic               write_size;
  logic               write_offset;

  // sum with a parallel-prefix carry, so that a wide add takes log2 levels and no ripple
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 31; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return (a ^ b) ^ {carry_generate[30:0], carry_in};
  endfunction

  assign commit_enabled = commit & stream_enabled;

  assign write_base_low = cfg_write & (cfg_index == 3'd0);
  assign write_base_high = cfg_write & (cfg_index == 3'd1);
  assign write_size = cfg_write & (cfg_index == 3'd2);
  assign write_offset = cfg_write & (cfg_index == 3'd3);

  // configuration; the registered commit pulse is the last select of OFFSET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      size <= '0;
      offset <= '0;
    end else begin
      if (write_base_low) begin
        base[31:5] <= cfg_wdata[31:5];
      end
      if (write_base_high) begin
        base[47:32] <= cfg_wdata[15:0];
      end
      if (write_size) begin
        size <= cfg_wdata[31:5];
      end
      if (write_offset) begin
        offset <= cfg_wdata[31:5];
      end
      if (commit_taken) begin
        offset <= 27'(prefix_sum(32'(offset), 32'd3, 1'b0));
      end
    end
  end

  // OFFSET takes a commit in the cycle after the decision. Remaining is SIZE - OFFSET in
  // two steps and the room compares take a third, so space_ok subtracts the commits that
  // the compares have not yet seen, the one being decided among them. A write of SIZE or
  // OFFSET reaches space_ok in the fifth cycle after it. Configuration is written only
  // while the block is disabled and idle, so this lag ends long before the next commit.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      difference[part] <= {1'b0, size[5 + 9 * part +: 9]} - {1'b0, offset[5 + 9 * part +: 9]};
    end
  end

  assign borrow_low = difference[0][9];
  assign borrow_middle = difference[1][9] | (borrow_low & (difference[1][8:0] == 9'd0));

  always_ff @(posedge clk) begin
    remaining <= {difference[2] - 10'(borrow_middle), difference[1][8:0] - 9'(borrow_low), difference[0][8:0]};
    for (int i = 0; i < 6; i++) begin
      room[i] <= remaining >= $signed(28'(3 * (i + 1)));
    end
  end

  // Checked against the unsplit difference once a reset has cleared the state. The flag
  // takes its zero from the initializer, so that a random start cannot arm the check.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  remaining_split: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    remaining == $past({1'b0, size} - {1'b0, offset}, 2));

  assign commits_unseen = 3'(commit_taken) + 3'(commit_history[0]) + 3'(commit_history[1]) + 3'(commit_history[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_history <= '0;
      space_ok <= 1'b0;
    end else begin
      commit_history <= {commit_history[1:0], commit_taken};
      space_ok <= commit_enabled ? room[commits_unseen + 3'd1] : room[commits_unseen];
    end
  end

  // start address in two steps: it is read only while the block is idle, so the upper
  // part may follow the lower part a cycle later
  always_ff @(posedge address_clk) begin
    {address_carry, start_address[31:5]} <= {1'b0, base[31:5]} + {1'b0, offset};
    start_address[47:32] <= base[47:32] + 16'(address_carry);
  end

  // counters in cfg_index order: overflow, triangle, response error; events and clears
  // are registered here, so each counter sees local flops only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_event <= '0;
      counter_clear <= '0;
    end else begin
      counter_event <= {response_error, commit_enabled, overflow};
      for (int i = 0; i < 3; i++) begin
        counter_clear[i] <= cfg_write & (cfg_index == 3'(4 + i));
      end
    end
  end

  assign commit_taken = counter_event[1];

  // a clear that meets an event reads 1; full keeps the all-ones compare off the enable
  for (genvar i = 0; i < 3; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
        counter_full[i] <= 1'b0;
      end else if (counter_clear[i]) begin
        counter[i] <= {31'd0, counter_event[i]};
        counter_full[i] <= 1'b0;
      end else if (counter_event[i] & ~counter_full[i]) begin
        counter[i] <= prefix_sum(counter[i], 32'd0, 1'b1);
        counter_full[i] <= (counter[i] == 32'hFFFF_FFFE);
      end
    end
  end

  // register read
  always_comb begin
    case (cfg_index)
      3'd0:    cfg_rdata = {base[31:5], 5'd0};
      3'd1:    cfg_rdata = {16'd0, base[47:32]};
      3'd2:    cfg_rdata = {size, 5'd0};
      3'd3:    cfg_rdata = {offset, 5'd0};
      3'd4:    cfg_rdata = counter[0];
      3'd5:    cfg_rdata = counter[1];
      3'd6:    cfg_rdata = counter[2];
      default: cfg_rdata = 32'd0;
    endcase
  end

endmodule
