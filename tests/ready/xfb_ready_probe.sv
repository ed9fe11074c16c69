`timescale 1ns/1ps

// vin_ready in the middle of a vertex
// After a beat that is neither a vertex's first nor its closing beat, the link must be
// ready in the next cycle, whatever ENABLE and the ring's room. The first beat is not
// judged, because it may wait in the skid buffer for a slot.
module xfb_ready_probe;

  // bist_mode reaches vin_ready through a two-flop synchronizer and the ready flop
  localparam int BIST_CYCLES = 4;

  int  beat_index;
  bit  discarding;
  bit  judge_next;
  int  bist_left;
  int  judged;
  int  judged_disabled;
  int  errors;

  always @(posedge xfb_tb.core_clk) begin
    if (!xfb_tb.core_rst_n || xfb_tb.bist_mode)
      judge_next = 1'b0;
    if (judge_next && bist_left == 0) begin
      judged++;
      if (!xfb_tb.model.enable)
        judged_disabled++;
      if (!xfb_tb.vin_ready) begin
        errors++;
        $error("vin_ready low in the middle of a vertex, after beat %0d of %0d", beat_index - 1,
               xfb_tb.model.stream_count());
      end
    end
    judge_next = 1'b0;
    bist_left = xfb_tb.bist_mode ? BIST_CYCLES : (bist_left > 0 ? bist_left - 1 : 0);

    if (!xfb_tb.core_rst_n) begin
      beat_index = 0;
      discarding = 1'b0;
    end else if (xfb_tb.vin_valid && xfb_tb.vin_ready) begin
      if (discarding) begin
        discarding = !xfb_tb.vin_vertex_end;
      end else if (xfb_tb.vin_vertex_end) begin
        beat_index = 0;
      end else if (beat_index + 1 >= xfb_tb.model.stream_count()) begin
        // long vertex: it closes here and the rest is discarded
        beat_index = 0;
        discarding = 1'b1;
      end else begin
        judge_next = beat_index > 0;
        beat_index++;
      end
    end
  end

  final begin
    $display("READY-PROBE %0d middle beats judged, %0d of them with ENABLE clear, %0d errors",
             judged, judged_disabled, errors);
    if (judged == 0)
      $error("READY-PROBE judged no beat");
  end

endmodule

bind xfb_tb xfb_ready_probe u_ready_probe ();
