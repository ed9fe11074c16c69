module xfb_vertex_input
  import xfb_pkg::*;
(
  input  logic [3:0]   clk_group,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic         enable,
  input  logic [3:0]   stream_enable,

  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [255:0] vin_data,
  input  logic         vin_patch_start,
  input  logic         vin_restart,
  input  logic         vin_vertex_end,

  input  logic [5:0]   write_slot,
  input  logic         slot_free,

  output logic         beat_valid,
  output logic [1:0]   beat_stream,
  output logic [5:0]   beat_slot,
  output logic [255:0] beat_data,
  output logic         vertex_close,
  output logic         vertex_close_restart,
  output logic         vertex_close_patch_start,
  output logic         vertex_open,
  output logic         link_busy,
  output logic         link_error
);

  logic clk;

  assign clk = clk_group[3];

  logic bist_active;

  xfb_sync u_bist_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (bist_active)
  );

  // link state
  logic       ready;
  logic       skid_valid;
  logic       skid_select;
  logic       skid_end;
  logic       skid_restart;
  logic       skid_patch_start;
  logic       skid_forced;
  logic       receiving;
  logic       discarding;
  logic [1:0] stream;
  logic       first_restart;
  logic       first_patch_start;

  // head beat: the skid buffer, else the port
  logic accept;
  logic head_valid;
  logic head_end;
  logic head_restart;
  logic head_patch_start;

  assign accept = vin_valid & ready;
  assign head_valid = skid_valid | accept;
  assign head_end = skid_valid ? skid_end : vin_vertex_end;
  assign head_restart = skid_valid ? skid_restart : vin_restart;
  assign head_patch_start = skid_valid ? skid_patch_start : vin_patch_start;

  // beat i goes to the i-th enabled stream
  logic [1:0] first_stream;
  logic [1:0] head_stream;
  logic [3:0] streams_above;
  logic       last_beat;
  logic [1:0] following_stream;

  always_comb begin
    if (stream_enable[0]) begin
      first_stream = 2'd0;
    end else if (stream_enable[1]) begin
      first_stream = 2'd1;
    end else if (stream_enable[2]) begin
      first_stream = 2'd2;
    end else begin
      first_stream = 2'd3;
    end
  end

  assign head_stream = receiving ? stream : first_stream;
  assign streams_above = stream_enable & 4'(4'b1110 << head_stream);
  assign last_beat = streams_above == 4'd0;

  always_comb begin
    if (streams_above[1]) begin
      following_stream = 2'd1;
    end else if (streams_above[2]) begin
      following_stream = 2'd2;
    end else begin
      following_stream = 2'd3;
    end
  end

  // a new vertex waits in the skid buffer until the ring has a slot for it
  logic go;
  logic take;
  logic closing;
  logic long_vertex;
  logic receiving_next;
  logic discarding_next;
  logic skid_next;
  logic skid_load;
  logic input_load;

  // what a head beat would do is decided from flops, and the beat from the port comes last
  logic go_any;
  logic take_any;
  logic close_any;

  assign go_any = receiving | discarding | slot_free;
  assign take_any = ~discarding & (receiving | slot_free);
  assign close_any = take_any & last_beat;

  assign go = head_valid & go_any;
  assign take = head_valid & take_any;
  assign closing = head_valid & close_any;
  assign long_vertex = closing & ~head_end;

  assign receiving_next = take ? (~head_end & ~last_beat) : receiving;
  assign discarding_next = discarding ? ~(go & head_end) : long_vertex;
  assign skid_next = head_valid & ~go;
  assign skid_load = accept & ~go;
  assign input_load = head_valid & ~discarding;

  // a vertex closes, and its beat is in error, when the beat transfers on the port,
  // also if it then waits in the skid buffer
  logic port_close;
  logic port_error;

  assign port_close = accept & ~discarding & last_beat;
  assign port_error = accept & ~discarding & (head_end ^ last_beat);

  // forced restart after reset and after ENABLE rises
  // A vertex that closed into the skid buffer keeps the restart it met there, so that an
  // ENABLE rise while it waits passes to the vertex after it.
  logic enable_previous;
  logic restart_pending;
  logic port_closed;
  logic restart_next;

  assign restart_next = (enable & ~enable_previous) | (restart_pending & ~port_closed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      restart_pending <= 1'b1;
      port_closed <= 1'b0;
    end else begin
      enable_previous <= enable;
      restart_pending <= restart_next;
      port_closed <= port_close;
    end
  end

  // vin_ready's next value for no head beat, a last head beat and any other head beat,
  // so that the beat from the port only selects among them
  logic ready_idle;
  logic ready_end;
  logic ready_more;

  assign ready_idle = ~bist_active & (receiving | (enable & (discarding | slot_free)));
  assign ready_end = ~bist_active & go_any & ((~take_any & receiving) | (enable & slot_free));
  assign ready_more = ~bist_active & go_any & ((take_any ? ~last_beat : receiving)
                      | (enable & (discarding | close_any | slot_free)));

  // discarded beats of a long vertex wait for ENABLE like a new vertex
  // skid_select is a copy of skid_valid for the 256 lane selects, so that their buffer
  // tree stays off the link control and vin_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      receiving <= 1'b0;
      discarding <= 1'b0;
    end else begin
      ready <= head_valid ? (head_end ? ready_end : ready_more) : ready_idle;
      skid_valid <= skid_next;
      skid_select <= skid_next;
      receiving <= receiving_next;
      discarding <= discarding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_end <= vin_vertex_end;
      skid_restart <= vin_restart;
      skid_patch_start <= vin_patch_start;
      skid_forced <= restart_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stream <= following_stream;
    end
    if (take & ~receiving) begin
      first_restart <= head_restart;
      first_patch_start <= head_patch_start;
    end
  end

  // beat and vertex outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_stream <= 2'd0;
      vertex_close <= 1'b0;
      vertex_close_restart <= 1'b0;
      vertex_close_patch_start <= 1'b0;
      link_error <= 1'b0;
    end else begin
      beat_valid <= take;
      vertex_close <= closing;
      link_error <= port_error;
      if (take) begin
        beat_stream <= head_stream;
      end

      // read only beside vertex_close, so they load in every cycle and not on the late closing
      vertex_close_restart <= (receiving ? first_restart : head_restart)
                              | (skid_valid ? skid_forced : restart_next);
      vertex_close_patch_start <= receiving ? first_patch_start : head_patch_start;
    end
  end

  assign vin_ready = ready;
  assign beat_slot = write_slot;
  assign vertex_open = receiving | (skid_valid & ~skid_end & ~last_beat);
  assign link_busy = receiving | skid_valid;

  // byte lanes, each clocked by the group of its stripe
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       skid_clk;
    logic       input_clk;
    logic [7:0] skid_byte;
    logic [7:0] input_byte;

    xfb_clock_gate u_skid_gate (
      .clk         (clk_group[lane / 8]),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    xfb_clock_gate u_input_gate (
      .clk         (clk_group[lane / 8]),
      .enable      (input_load),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_byte <= vin_data[8 * lane +: 8];
    end

    always_ff @(posedge input_clk) begin
      if (skid_select) begin
        input_byte <= skid_byte;
      end else begin
        input_byte <= vin_data[8 * lane +: 8];
      end
    end

    assign beat_data[8 * lane +: 8] = input_byte;
  end

endmodule
