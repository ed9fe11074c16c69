module xfb_splitter
  import xfb_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          stream_enabled,

  input  logic          beat_valid,
  input  logic [1:0]    beat_stream,
  input  logic [5:0]    beat_slot,
  input  logic [255:0]  beat_data,

  input  logic          vertex_valid,
  input  logic [5:0]    vertex_slot,
  input  logic          vertex_restart,
  // a join keeps pair and parity, which is what every vertex without restart does
  // verilator lint_off UNUSEDSIGNAL
  input  logic          vertex_join,
  // verilator lint_on UNUSEDSIGNAL
  output logic          vertex_take,

  input  logic          ppb_space,
  output logic          ppb_write,
  output logic [1:0]    ppb_write_position,
  output logic [255:0]  ppb_write_data,
  output logic          triangle_written,
  input  logic          decision,
  output logic          idle,

  input  bist_command_t bist_command,
  output logic          bist_fail
);

  // stripe register
  logic         capture;
  logic         stripe_clk;
  logic [255:0] stripe_data;
  logic [5:0]   stripe_slot;
  logic         cache_write;

  assign capture = beat_valid & (beat_stream == 2'(STREAM));

  xfb_clock_gate u_stripe_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk)
  );

  always_ff @(posedge stripe_clk) begin
    stripe_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      stripe_slot <= beat_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_write <= 1'b0;
    end else begin
      cache_write <= capture;
    end
  end

  // trailing pair and cache read data
  logic         pair_a_clk;
  logic         pair_b_clk;
  logic [255:0] pair_a;
  logic [255:0] pair_b;
  logic [255:0] cache_rdata;
  logic [255:0] fetch_data;

  // vertex state
  logic       busy;
  logic       held;
  logic [5:0] slot;
  logic [1:0] strip_position;
  logic       strip_odd;
  logic       triangle;
  logic       odd;
  logic [1:0] step;
  logic       fetched;
  logic       read_pending;
  logic       older_is_b;
  logic       awaiting;

  logic       fresh;
  logic       accept;
  logic [1:0] position_now;
  logic       odd_now;
  logic       closes_now;
  logic       stripe_hit;
  logic       stripe_keeps;
  logic       older_free;
  logic       fetch;
  logic       early_read;
  logic       late_read;
  logic       cache_read;
  logic       complete;

  // a vertex still shown after this stream took it is not taken twice
  assign fresh = vertex_valid & stream_enabled & (~held | (vertex_slot != slot));
  assign accept = ~busy & fresh;

  assign position_now = vertex_restart ? 2'd0 : strip_position;
  assign odd_now = vertex_restart ? 1'b0 : strip_odd;
  assign closes_now = position_now[1];

  assign stripe_hit = (stripe_slot == slot);

  // the older register is free once v[k-2] is in the buffer
  assign older_free = ~triangle | (step != 2'd0) | ppb_write;

  assign fetch = busy & ~fetched & older_free & (read_pending | stripe_hit);

  // read at accept unless the stripe register keeps v[k]; the cache must be free
  // and the older register must take the data next cycle
  assign stripe_keeps = (stripe_slot == vertex_slot) & ~capture;
  assign early_read = accept & ~stripe_keeps & ~cache_write & (~closes_now | (~awaiting & ppb_space));
  assign late_read = busy & ~fetched & ~read_pending & ~stripe_hit & ~cache_write & older_free;
  assign cache_read = early_read | late_read;

  // buffer writes: v[k-2], v[k-1], then v[k] from the older register
  always_comb begin
    ppb_write = 1'b0;
    if (busy & triangle) begin
      case (step)
        2'd0:    ppb_write = ~awaiting & ppb_space;
        2'd1:    ppb_write = 1'b1;
        default: ppb_write = fetched;
      endcase
    end
  end

  assign ppb_write_position = {step[1], ~step[1] & (step[0] ^ odd)};
  assign ppb_write_data = (older_is_b ^ (step == 2'd1)) ? pair_b : pair_a;
  assign triangle_written = ppb_write & step[1];
  assign complete = triangle ? triangle_written : fetch;
  assign vertex_take = fetch;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot <= vertex_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held <= 1'b0;
      strip_position <= 2'd0;
      strip_odd <= 1'b0;
      triangle <= 1'b0;
      odd <= 1'b0;
      step <= 2'd0;
      fetched <= 1'b0;
      read_pending <= 1'b0;
      older_is_b <= 1'b0;
      awaiting <= 1'b0;
    end else begin
      held <= accept | (held & vertex_valid);
      read_pending <= cache_read;

      if (fetch) begin
        fetched <= 1'b1;
      end
      if (ppb_write) begin
        step <= step + 2'd1;
      end
      if (complete) begin
        busy <= 1'b0;
        older_is_b <= ~older_is_b;
      end

      // accept and the steps above never meet, since they need busy
      if (accept) begin
        busy <= 1'b1;
        triangle <= closes_now;
        odd <= odd_now;
        step <= 2'd0;
        fetched <= 1'b0;
        strip_position <= closes_now ? 2'd2 : position_now + 2'd1;
        strip_odd <= ~odd_now;
      end

      if (triangle_written) begin
        awaiting <= 1'b1;
      end else if (decision) begin
        awaiting <= 1'b0;
      end
    end
  end

  // trailing pair
  assign fetch_data = read_pending ? cache_rdata : stripe_data;

  xfb_clock_gate u_pair_a_gate (
    .clk         (clk),
    .enable      (fetch & ~older_is_b),
    .test_enable (scan_en),
    .gated_clk   (pair_a_clk)
  );

  xfb_clock_gate u_pair_b_gate (
    .clk         (clk),
    .enable      (fetch & older_is_b),
    .test_enable (scan_en),
    .gated_clk   (pair_b_clk)
  );

  always_ff @(posedge pair_a_clk) begin
    pair_a <= fetch_data;
  end

  always_ff @(posedge pair_b_clk) begin
    pair_b <= fetch_data;
  end

  // vertex cache, writes first
  xfb_sram_64x256 #(.BIST_ID(STREAM)) u_vertex_cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .chip_enable  (cache_write | cache_read),
    .write_enable (cache_write),
    .address      (cache_write ? stripe_slot : vertex_slot),
    .write_data   (stripe_data),
    .read_data    (cache_rdata),
    .bist_command (bist_command),
    .bist_fail    (bist_fail)
  );

  assign idle = ~busy & ~awaiting & ~cache_write;

endmodule
