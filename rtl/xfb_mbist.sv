module xfb_mbist
  import xfb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              bist_start,
  input  logic [MACROS-1:0] macro_fail,
  output bist_command_t     command,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_map
);

  // ids 0 to 7 are 64-word macros, 8 and 9 are 32-word macros
  localparam logic [3:0] LAST_MACRO = 4'(MACROS - 1);
  localparam logic [3:0] FIRST_SMALL_MACRO = 4'd8;

  // march c- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // pins
  logic mode;
  logic start;
  logic start_previous;
  logic start_edge;

  xfb_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode)
  );

  xfb_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (start)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start;
    end
  end

  assign start_edge = start & ~start_previous;

  // sequence state
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] macro;
  logic       background;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic [2:0] drain_count;

  logic       descending;
  logic       two_operations;
  logic [5:0] last_address;
  logic [5:0] next_first_address;
  logic       address_last;
  logic       operation_write;
  logic       operation_value;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_address = (macro < FIRST_SMALL_MACRO) ? 6'd63 : 6'd31;
  assign address_last = descending ? (address == 6'd0) : (address == last_address);

  // the second operation of an element writes, a lone one writes only in the first element
  assign operation_write = second | (element == 3'd0);
  assign operation_value = operation_write ? (element == 3'd1) | (element == 3'd3) : (element == 3'd2) | (element == 3'd4);

  // elements 3 and 4 run down from the last word
  always_comb begin
    next_first_address = 6'd0;
    if ((element == 3'd2) | (element == 3'd3)) begin
      next_first_address = last_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      macro <= 4'd0;
      background <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
      drain_count <= 3'd0;
    end else if (!mode) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= RUN;
          macro <= 4'd0;
          background <= 1'b0;
          element <= 3'd0;
          address <= 6'd0;
          second <= 1'b0;
        end
        RUN: begin
          if (two_operations & ~second) begin
            second <= 1'b1;
          end else if (!address_last) begin
            second <= 1'b0;
            address <= descending ? address - 6'd1 : address + 6'd1;
          end else if (element != LAST_ELEMENT) begin
            second <= 1'b0;
            element <= element + 3'd1;
            address <= next_first_address;
          end else if (!background) begin
            element <= 3'd0;
            background <= 1'b1;
            address <= 6'd0;
          end else if (macro != LAST_MACRO) begin
            element <= 3'd0;
            background <= 1'b0;
            address <= 6'd0;
            macro <= macro + 4'd1;
          end else begin
            state <= DRAIN;
            drain_count <= 3'd0;
          end
        end
        // five cycles: collar register, macro read, compare, mismatch flag, fail flag
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // broadcast command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command.active <= 1'b0;
      command.clear <= 1'b0;
      command.enable <= 1'b0;
    end else begin
      command.active <= mode;
      command.clear <= mode & (state == CLEAR);
      command.enable <= mode & (state == RUN);
    end
  end

  always_ff @(posedge clk) begin
    command.target <= macro;
    command.write <= operation_write;
    command.address <= address;
    command.checkerboard <= background;
    command.invert <= operation_value;
  end

  // results, static once done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if (mode & (state == IDLE) & start_edge) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
    end else if (mode & (state == DRAIN) & (drain_count == 3'd4)) begin
      done <= 1'b1;
      fail <= |macro_fail;
      fail_map <= macro_fail;
    end
  end

endmodule
