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
  input  logic          vertex_new,
  input  logic [5:0]    vertex_slot,
  input  logic [5:0]    upcoming_slot,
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
  logic       read_busy;
  logic       held;
  logic [5:0] slot;
  logic [1:0] strip_position;
  logic       strip_odd;
  logic       triangle;
  logic       odd;
  logic [1:0] step;
  logic       fetched;
  logic       read_pending;
  logic       read_select;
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
  logic       write_first;
  logic       write_first_next;
  logic       write_second;
  logic       write_third;
  logic       fetch;
  logic       early_read;
  logic       late_read;
  logic       cache_read;
  logic       complete;

  // a vertex still shown after this stream took it is not taken twice
  assign fresh = vertex_valid & stream_enabled & (~held | vertex_new);
  assign accept = ~busy & fresh;

  assign position_now = vertex_restart ? 2'd0 : strip_position;
  assign odd_now = vertex_restart ? 1'b0 : strip_odd;
  assign closes_now = position_now[1];

  // slot compares, registered from the slots' next values
  // the shown vertex changes only in a cycle marked by vertex_new, and then to the slot
  // that upcoming_slot held, so both outcomes are compared a cycle ahead and the compares
  // stay off the tracker's release and the cache enable
  logic [5:0] stripe_slot_next;
  logic       stripe_hit_next;
  logic       stripe_on_shown;
  logic       stripe_on_upcoming;
  logic       stripe_on_vertex;

  assign stripe_slot_next = capture ? beat_slot : stripe_slot;
  assign stripe_hit_next = stripe_slot_next == (accept ? vertex_slot : slot);

  always_ff @(posedge clk) begin
    stripe_hit <= stripe_hit_next;
    stripe_on_shown <= stripe_slot_next == vertex_slot;
    stripe_on_upcoming <= stripe_slot_next == upcoming_slot;
  end

  assign stripe_on_vertex = vertex_new ? stripe_on_upcoming : stripe_on_shown;

  // the older register is free once v[k-2] is in the buffer
  // the conditions are registered from their next values, so that the take reaches the
  // tracker from flops and the PPB's room only
  // take_ready: v[k] still to be fetched, v[k-2] written or not needed
  // fetch_ready: take_ready with v[k] at hand
  // fetch_on_room: v[k] at hand, fetched in the cycle that writes v[k-2]
  logic take_ready;
  logic take_ready_next;
  logic fetch_ready;
  logic fetch_on_room;

  assign older_free = take_ready | (write_first & ppb_space);

  assign fetch = fetch_ready | (fetch_on_room & ppb_space);

  // read at accept unless the stripe register keeps v[k]; the cache must be free
  // and the older register must take the data next cycle
  // read_busy copies busy, so that the cache enable does not wait for the accept's fanout
  assign stripe_keeps = stripe_on_vertex & ~capture;
  assign early_read = ~read_busy & fresh & ~stripe_keeps & ~cache_write
                      & (~closes_now | (~awaiting & ppb_space));
  assign late_read = older_free & ~read_pending & ~stripe_hit & ~cache_write;
  assign cache_read = early_read | late_read;

  // buffer writes: v[k-2], v[k-1], then v[k] from the older register
  // each step's write condition is registered from the next state, so that the strobe to
  // the PPB port comes from flops and the room for v[k-2]
  // write_first: v[k-2], after the decision on the previous triangle
  // write_second: v[k-1], in the cycle after
  // write_third: v[k], once it is in the older register
  assign take_ready_next = accept ? ~closes_now
                                  : (busy & ~fetched & ~fetch & ~(triangle & (step == 2'd0) & ~ppb_write));
  assign write_first_next = (accept ? closes_now : (busy & triangle & (step == 2'd0) & ~ppb_write))
                            & (decision | ~awaiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ready <= 1'b0;
      fetch_ready <= 1'b0;
      fetch_on_room <= 1'b0;
      write_first <= 1'b0;
      write_second <= 1'b0;
      write_third <= 1'b0;
    end else begin
      take_ready <= take_ready_next;
      fetch_ready <= take_ready_next & (cache_read | stripe_hit_next);
      fetch_on_room <= write_first_next & (cache_read | stripe_hit_next);
      write_first <= write_first_next;
      write_second <= ppb_write & (step == 2'd0);
      write_third <= ((ppb_write & (step == 2'd1)) | (busy & triangle & (step == 2'd2) & ~ppb_write))
                     & (fetched | fetch);
    end
  end

  assign ppb_write = write_second | write_third | (write_first & ppb_space);

  assign ppb_write_position = {step[1], ~step[1] & (step[0] ^ odd)};
  assign ppb_write_data = (older_is_b ^ (step == 2'd1)) ? pair_b : pair_a;
  assign triangle_written = write_third;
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
      read_busy <= 1'b0;
      held <= 1'b0;
      strip_position <= 2'd0;
      strip_odd <= 1'b0;
      triangle <= 1'b0;
      odd <= 1'b0;
      step <= 2'd0;
      fetched <= 1'b0;
      read_pending <= 1'b0;
      read_select <= 1'b0;
      older_is_b <= 1'b0;
      awaiting <= 1'b0;
    end else begin
      held <= accept | (held & vertex_valid & ~vertex_new);
      read_pending <= cache_read;
      read_select <= cache_read;

      if (fetch) begin
        fetched <= 1'b1;
      end
      if (ppb_write) begin
        step <= step + 2'd1;
      end
      if (complete) begin
        busy <= 1'b0;
        read_busy <= 1'b0;
        older_is_b <= ~older_is_b;
      end

      // accept and the steps above never meet, since they need busy
      if (accept) begin
        busy <= 1'b1;
        read_busy <= 1'b1;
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
  // read_select copies read_pending for the 256 data selects, so that their buffer tree
  // stays off the take and the cache enable
  assign fetch_data = read_select ? cache_rdata : stripe_data;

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

`ifndef SYNTHESIS
  // assertions armed by the first reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // each registered compare equals the direct one wherever it is used
  stripe_hit_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    busy |-> stripe_hit == (stripe_slot == slot));

  stripe_on_vertex_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    vertex_valid |-> stripe_on_vertex == (stripe_slot == vertex_slot));

  read_busy_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_busy == busy);

  take_ready_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    take_ready == (busy & ~fetched & ~(triangle & (step == 2'd0))));

  fetch_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fetch == (busy & ~fetched & older_free & (read_pending | stripe_hit)));

  // v[k] is never fetched before v[k-2] is written
  fetched_after_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    busy & triangle & (step == 2'd0) |-> !fetched);

  write_first_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_first == (busy & triangle & (step == 2'd0) & ~awaiting));

  write_second_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_second == (busy & triangle & (step == 2'd1)));

  write_third_equal: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_third == (busy & triangle & step[1] & fetched));

  held_until_new: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    vertex_valid & stream_enabled & held |-> vertex_new == (vertex_slot != slot));
`endif

endmodule
