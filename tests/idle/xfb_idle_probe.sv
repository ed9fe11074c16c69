`timescale 1ns/1ps

// STATUS.IDLE judged against the core cycle that a register access can have sampled, at
// any ratio of the two clocks. Bound into the bench's registers run.
module xfb_idle_probe;
  import xfb_model_pkg::*;

  localparam int HISTORY = 64;
  // quiet core cycles before a read that must then find IDLE set: a closing vertex is
  // decided and written, or rolled back, within 12
  localparam int QUIET_CYCLES = 16;
  // idle accesses this close to the bench's traffic, and refused writes this far from it,
  // are the ones that its own rules judge
  localparam int BENCH_MARGIN = 12;
  localparam int BENCH_REFUSE_MARGIN = 13;

  realtime edge_time [HISTORY];
  bit      busy [HISTORY];
  bit      running [HISTORY];
  longint  edges;
  longint  bursts;
  bit      taken;
  realtime fabric_edge;
  realtime fabric_period = 2.0;

  int reads;
  int busy_reads;
  int quiet_reads;
  int idle_near_traffic;
  int idle_writes;
  int refused_writes;
  int errors;
  bit enable;

  // per core cycle: the work that the ports show inside the block
  always @(posedge xfb_tb.core_clk) begin
    edges++;
    edge_time[edges % HISTORY] = $realtime;
    taken = xfb_tb.core_rst_n && xfb_tb.vin_valid && xfb_tb.vin_ready;
    if (!xfb_tb.core_rst_n)
      bursts = 0;
    else
      bursts += (xfb_tb.axi_awvalid && xfb_tb.axi_awready) - (xfb_tb.axi_bvalid && xfb_tb.axi_bready);
  end

  always @(negedge xfb_tb.core_clk) begin
    busy[(edges + 1) % HISTORY] = taken || bursts > 0 || xfb_tb.axi_awvalid || xfb_tb.axi_wvalid ||
                                  xfb_tb.model.vertex_open() || xfb_tb.model.pending_writes();
    running[(edges + 1) % HISTORY] = xfb_tb.core_rst_n;
  end

  // The access is performed in the core cycle that ends when the acknowledge rises, and
  // judges IDLE of the cycle before. The front end sees the acknowledge after three to
  // four fabric edges and ends an OKAY data phase at the next, so the reported cycle ends in
  // [end - 4 Tf - Tc, end - 3 Tf - Tc), and one fabric cycle earlier for an ERROR. The
  // window is widened by one core cycle at its early end, where a further core stage would
  // put it.
  function automatic void judge(logic [11:0] address, bit write, bit error, logic [31:0] data);
    realtime core_period;
    realtime earliest;
    realtime latest;
    int      candidates = 0;
    int      busy_candidates = 0;
    bit      quiet = 1'b1;
    bit      out_of_reset = 1'b1;
    longint  first = -1;
    bit      idle_register;
    string   kind;
    core_period = edge_time[edges % HISTORY] - edge_time[(edges - 1) % HISTORY];
    earliest = $realtime - (4 + error) * fabric_period - 2 * core_period;
    latest = $realtime - (3 + error) * fabric_period - core_period;
    for (longint n = edges; n > edges - HISTORY + 1 && n > 0; n--)
      if (edge_time[n % HISTORY] >= earliest && edge_time[n % HISTORY] < latest) begin
        candidates++;
        busy_candidates += busy[n % HISTORY];
        out_of_reset &= running[n % HISTORY];
        first = n;
      end
    if (candidates == 0 || first - QUIET_CYCLES < 1 || edges - first >= HISTORY - QUIET_CYCLES) begin
      errors++;
      $display("IDLE-PROBE ERROR at %0t: no reported cycle in the history", $realtime);
      return;
    end
    for (longint n = first - QUIET_CYCLES; n <= first + candidates - 1; n++) begin
      quiet &= !busy[n % HISTORY];
      out_of_reset &= running[n % HISTORY];
    end
    if (!out_of_reset)
      return;

    idle_register = address == AXI_ATTR_ADDRESS ||
                    (address >= STREAM_BLOCK_ADDRESS && address < STREAM_BLOCK_ADDRESS + 12'h080 && !address[4]);
    kind = write ? $sformatf("write of %h", address) : "read of STATUS";
    if (!write && address == STATUS_ADDRESS && !error) begin
      reads++;
      if (busy_candidates == candidates)
        busy_reads++;
      if (quiet)
        quiet_reads++;
      if (data[0] && busy_candidates == candidates) begin
        errors++;
        $display("IDLE-PROBE ERROR at %0t, cycle %0d: STATUS.IDLE read 1, every reported cycle busy",
                 $realtime, xfb_tb.core_cycle);
      end
      if (!data[0] && quiet) begin
        errors++;
        $display("IDLE-PROBE ERROR at %0t, cycle %0d: STATUS.IDLE read 0, quiet for %0d cycles",
                 $realtime, xfb_tb.core_cycle, QUIET_CYCLES);
      end
    end else if (write && idle_register && !error) begin
      idle_writes++;
      if (busy_candidates == candidates) begin
        errors++;
        $display("IDLE-PROBE ERROR at %0t, cycle %0d: %s performed, every reported cycle busy",
                 $realtime, xfb_tb.core_cycle, kind);
      end
    end else if (write && idle_register && !enable) begin
      refused_writes++;
      if (quiet) begin
        errors++;
        $display("IDLE-PROBE ERROR at %0t, cycle %0d: %s refused with ENABLE clear, quiet for %0d cycles",
                 $realtime, xfb_tb.core_cycle, kind, QUIET_CYCLES);
      end
      if (xfb_tb.last_traffic < xfb_tb.core_cycle - BENCH_REFUSE_MARGIN)
        $display("IDLE-PROBE refused %s ended at cycle %0d, %0d of %0d reported cycles busy, bench traffic at cycle %0d",
                 kind, xfb_tb.core_cycle, busy_candidates, candidates, xfb_tb.last_traffic);
      return;
    end else begin
      return;
    end
    if ((write || data[0]) && busy_candidates < candidates &&
        xfb_tb.last_traffic > xfb_tb.core_cycle - BENCH_MARGIN) begin
      idle_near_traffic++;
      $display("IDLE-PROBE idle %s ended at cycle %0d, %0d of %0d reported cycles busy, bench traffic at cycle %0d",
               kind, xfb_tb.core_cycle, busy_candidates, candidates, xfb_tb.last_traffic);
    end
  endfunction

  // data phases of the bench's master
  bit          phase;
  logic [11:0] phase_address;
  bit          phase_write;

  always @(posedge xfb_tb.fabric_clk) begin
    if (fabric_edge > 0)
      fabric_period = $realtime - fabric_edge;
    fabric_edge = $realtime;
    if (!xfb_tb.core_rst_n)
      enable = 1'b0;
    if (!xfb_tb.fabric_rst_n) begin
      phase = 1'b0;
    end else if (xfb_tb.ahb_hready) begin
      if (phase)
        judge(phase_address, phase_write, xfb_tb.ahb_hresp, phase_write ? xfb_tb.ahb_hwdata : xfb_tb.ahb_hrdata);
      if (phase && phase_write && phase_address == CTRL_ADDRESS && !xfb_tb.ahb_hresp)
        enable = xfb_tb.ahb_hwdata[0];
      phase = xfb_tb.ahb_hsel && xfb_tb.ahb_htrans[1];
      phase_address = xfb_tb.ahb_haddr;
      phase_write = xfb_tb.ahb_hwrite;
    end
  end

  final begin
    $display("IDLE-PROBE %0d reads of STATUS, %0d with every reported cycle busy, %0d after %0d quiet cycles, %0d idle-register writes performed, %0d refused with ENABLE clear, %0d idle accesses near the bench's traffic",
             reads, busy_reads, quiet_reads, QUIET_CYCLES, idle_writes, refused_writes, idle_near_traffic);
    if (busy_reads == 0 || quiet_reads == 0 || idle_writes == 0 || refused_writes == 0) begin
      errors++;
      $display("IDLE-PROBE ERROR: no read in a busy or a quiet window, or no idle-register write performed or refused");
    end
    $display("IDLE-PROBE %s", errors == 0 ? "PASS" : $sformatf("FAIL: %0d errors", errors));
  end

endmodule

bind xfb_tb xfb_idle_probe u_idle_probe ();
