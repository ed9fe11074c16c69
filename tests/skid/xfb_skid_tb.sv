module xfb_skid_tb;
  import xfb_model_pkg::*;

  // clocks
  real    core_period = 1.0;
  real    fabric_period = 2.0;
  real    fabric_phase = 0.37;
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  longint core_cycle;
  int     core_low_edges;
  int     core_high_edges;
  bit     core_in_reset = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(fabric_phase);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ports
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         vin_valid, vin_ready, vin_patch_start, vin_restart, vin_vertex_end;
  logic [255:0] vin_data;

  logic         axi_awvalid, axi_awready, axi_awlock;
  logic [1:0]   axi_awid, axi_awburst;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize, axi_awprot;
  logic [3:0]   axi_awcache, axi_awqos;
  logic         axi_wvalid, axi_wready, axi_wlast;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_bvalid, axi_bready;
  logic [1:0]   axi_bid, axi_bresp;

  logic         ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata, ahb_hrdata;

  // scan and self-test held off
  xfb dut (
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (),
    .test_mode     (1'b0),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .bist_fail_map (),
    .*
  );

  // link partners
  xfb_vertex_source u_source (.clk(core_clk), .rst_n(core_rst_n), .*);

  xfb_axi_memory u_memory (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cycle            (core_cycle),
    .reset_low_edges  (core_low_edges),
    .reset_high_edges (core_high_edges),
    .*
  );

  xfb_ahb_master u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n),
    .response_timed (!core_in_reset),
    .*
  );

  // resets change at fixed points of their clock's period
  bit core_reset_request = 1'b1;
  bit fabric_reset_request = 1'b1;

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  always @(negedge core_clk) begin
    #(core_period * 0.21);
    core_rst_n = !core_reset_request;
  end

  always @(negedge fabric_clk) begin
    #(fabric_period * 0.17);
    fabric_rst_n = !fabric_reset_request;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      if (core_high_edges < 1000)
        core_high_edges <= core_high_edges + 1;
    end
  end

  // the macro models check that no word is read after a core reset before it is written
  always @(posedge core_clk)
    if (!core_rst_n && core_low_edges == RESET_SETTLE_CYCLES)
      xfb_macro_pkg::core_resets++;

  // The reference model predicts the strip, the triangles and the link errors; the bench
  // adds what it reports of the last beat before the link is held back.
  class skid_model extends xfb_model;

    longint transfers;
    int     last_vertex = -1;
    int     restart_vertex = -1;
    string  last_kind = "no beat";

    function int short_vertices();
      return vertices_dropped;
    endfunction

    function int long_vertices();
      return link_errors - vertices_dropped;
    endfunction

    function void accept_beat(logic [255:0] data, bit patch_start, bit restart, bit vertex_end,
                              longint cycle);
      bit pending = restart_pending;
      int kept = vertices_kept;
      int dropped_triangles = rollbacks;
      transfers++;
      last_vertex = int'(data[31:0]);
      if (discarding)
        last_kind = "a discarded beat";
      else if (beat_index + 1 < stream_count())
        last_kind = vertex_end ? "a short vertex's end beat" : "a partly received vertex's beat";
      else
        last_kind = vertex_end ? "the last beat of a whole vertex" : "a long vertex's last beat";

      super.accept_beat(data, patch_start, restart, vertex_end, cycle);

      // the first vertex of a run starts its strip anyway
      if (pending && !restart_pending && kept != 0)
        restart_vertex = last_vertex;
      if (rollbacks != dropped_triangles)
        bench_error($sformatf("v%0d: a stream has no room left for a triangle", last_vertex));
    endfunction

  endclass

  skid_model model = new();
  string     test_name = "restart";
  longint    watchdog_cycles = 60000;
  int        held_cycles;
  int        next_vertex = 1;

  always @(posedge core_clk) begin
    if (core_rst_n && vin_valid && vin_ready)
      model.accept_beat(vin_data, vin_patch_start, vin_restart, vin_vertex_end, core_cycle);
    held_cycles <= core_rst_n && vin_valid && !vin_ready ? held_cycles + 1 : 0;
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   vin_valid && !vin_ready |=> vin_valid &&
                   $stable({vin_data, vin_patch_start, vin_restart, vin_vertex_end}))
  else bench_error($sformatf("cycle %0d: source dropped a beat before vin_ready", core_cycle));

  // watchdog
  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: %s not finished after %0d core cycles", test_name,
                            watchdog_cycles));
      $display("BENCH FAIL: %0d errors", bench_errors);
      $finish;
    end

  // resets
  task automatic reset_all();
    core_reset_request = 1'b1;
    fabric_reset_request = 1'b1;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    join
    core_reset_request = 1'b0;
    fabric_reset_request = 1'b0;
    @(posedge core_rst_n);
    repeat (RESET_SETTLE_CYCLES) @(posedge core_clk);
    repeat (RESET_SETTLE_CYCLES) @(posedge fabric_clk);
    core_in_reset = 1'b0;
  endtask

  // registers
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    ahb_request_t  request;
    ahb_response_t response;
    int            ticket;
    request = '{start_edge: 0, select: 1'b1, write: write, trans: HTRANS_NONSEQ,
                address: address, size: HSIZE_WORD, wdata: wdata};
    ticket = u_ahb.groups_requested;
    u_ahb.groups_requested++;
    u_ahb.request_queue.push_back(request);
    u_ahb.group_last.push_back(1'b1);
    while (u_ahb.groups_done <= ticket)
      @(posedge fabric_clk);
    response = u_ahb.response_queue.pop_front();
    rdata = response.rdata;
    if (response.error || response.aborted)
      bench_error($sformatf("AHB %s of %h: %s", write ? "write" : "read", address,
                            response.aborted ? "cut short" : "ERROR response"));
  endtask

  // Writes reach the model first, as idle: the bench changes the stream registers only
  // straight after a reset, and later CTRL writes keep the stream enables.
  task automatic write_register(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    if (model.access(1'b1, address, HSIZE_WORD, wdata, 1'b1, rdata))
      bench_error($sformatf("the model refuses the write of %h to %h", wdata, address));
    ahb_access(1'b1, address, wdata, rdata);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] rdata);
    ahb_access(1'b0, address, 32'h0, rdata);
  endtask

  // Streams with room for far more triangles than a run closes, the AW channel held and
  // the W channel open, then ENABLE. No burst completes, so the ring fills.
  task automatic start(logic [3:0] streams);
    reset_all();
    u_memory.awready_stall_percent = 100;
    u_memory.wready_stall_percent = 0;
    for (int s = 0; s < STREAMS; s++) begin
      logic [47:0] base;
      if (!streams[s])
        continue;
      base = 48'h0042_1000_0000 + 48'(s) * 48'h0000_0100_0000;
      write_register(stream_register(s, BASE_LO), base[31:0]);
      write_register(stream_register(s, BASE_HI), {16'h0, base[47:32]});
      write_register(stream_register(s, SIZE), 32'h0010_0000);
      write_register(stream_register(s, OFFSET), 32'h0);
    end
    write_register(CTRL_ADDRESS, {24'h0, streams, 4'h1});
  endtask

  // vertex traffic; each beat carries its vertex number in its low word and its
  // stream in the byte above
  function automatic logic [255:0] vertex_beat(int vertex, int stream);
    logic [255:0] data;
    data = random_beat();
    data[31:0] = 32'(vertex);
    data[39:32] = 8'(stream);
    return data;
  endfunction

  function automatic void push_beat(logic [255:0] data, bit vertex_end);
    u_source.push('{data: data, patch_start: 1'b0, restart: 1'b0, vertex_end: vertex_end,
                    idle_cycles: 0});
  endfunction

  function automatic void push_whole();
    for (int i = 0; i < model.stream_count(); i++)
      push_beat(vertex_beat(next_vertex, model.beat_stream(i)), i == model.stream_count() - 1);
    next_vertex++;
  endfunction

  function automatic void push_short();
    push_beat(vertex_beat(next_vertex, model.beat_stream(0)), 1'b1);
    next_vertex++;
  endfunction

  // one beat without vin_vertex_end on the last, then one discarded beat that ends it
  function automatic void push_long();
    for (int i = 0; i < model.stream_count(); i++)
      push_beat(vertex_beat(next_vertex, model.beat_stream(i)), 1'b0);
    push_beat(vertex_beat(next_vertex, 8'hFF), 1'b1);
    next_vertex++;
  endfunction

  // the link counts as held back once vin_valid has waited this long
  localparam int HELD_CYCLES = 50;

  task automatic wait_held(int limit = 20000);
    int waited = 0;
    while (held_cycles < HELD_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit || u_source.empty()) begin
        bench_error($sformatf("%s: the link was never held back (%0d beats transferred)",
                              test_name, model.transfers));
        return;
      end
    end
    $display("%s: link held back after %0d beats, the last v%0d, %s; %0d kept, %0d short, %0d long",
             test_name, model.transfers, model.last_vertex, model.last_kind, model.vertices_kept,
             model.short_vertices(), model.long_vertices());
  endtask

  task automatic wait_last(string last_kind);
    wait_held();
    if (model.last_kind != last_kind)
      bench_error($sformatf("%s: the last beat before the hold was %s, not %s", test_name,
                            model.last_kind, last_kind));
  endtask

  // a run whose link is held back with the given kind of beat the last to transfer
  task automatic hold_link(logic [3:0] streams, string pattern, string last_kind);
    start(streams);
    for (int n = 0; n < 300; n++)
      case (pattern)
        "whole": push_whole();
        "whole_short": begin
          push_whole();
          push_short();
        end
        default: bench_error($sformatf("unknown pattern %s", pattern));
      endcase
    wait_last(last_kind);
  endtask

  task automatic wait_idle(int limit = 20000);
    logic [31:0] status;
    int          waited = 0;
    while (!u_source.empty() || !u_memory.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: traffic not drained, %0d beats still at the source",
                              test_name, u_source.pending.size()));
        return;
      end
    end
    for (int poll = 0; poll < 100; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[0])
        return;
      repeat (20) @(posedge core_clk);
    end
    bench_error($sformatf("%s: STATUS.IDLE not set after the traffic (%h)", test_name, status));
  endtask

  function automatic string vertex_name(logic [255:0] data);
    return $sformatf("v%0d", data[31:0]);
  endfunction

  // every triangle of the model in memory, and nothing else written
  task automatic check_triangles();
    int wrong = 0;
    int extra = 0;
    int triangles = 0;
    int written [logic [47:0]];
    for (int s = 0; s < STREAMS; s++)
      for (int first = 0; first + 2 < model.expected[s].size(); first += 3) begin
        string seen = "";
        string wanted = "";
        bit    match = 1'b1;
        triangles++;
        for (int b = 0; b < 3; b++) begin
          expected_beat_t item;
          string          separator;
          item = model.expected[s][first + b];
          separator = b == 0 ? "" : ", ";
          if (!u_memory.contents.exists(item.address)) begin
            match = 1'b0;
            seen = {seen, separator, "-"};
          end else begin
            if (u_memory.contents[item.address] != item.data)
              match = 1'b0;
            seen = {seen, separator, vertex_name(u_memory.contents[item.address])};
          end
          wanted = {wanted, separator, vertex_name(item.data)};
        end
        if (!match) begin
          wrong++;
          if (wrong <= 4)
            bench_error($sformatf("%s: triangle %0d of stream %0d at %h holds (%s), expected (%s)",
                                  test_name, model.expected[s][first].triangle, s,
                                  model.expected[s][first].address, seen, wanted));
        end
      end
    foreach (u_memory.written[i]) begin
      logic [47:0] address;
      address = u_memory.written[i].address;
      if (written.exists(address))
        written[address]++;
      else
        written[address] = 1;
      if (!model.image.exists(address) || written[address] > 1) begin
        extra++;
        if (extra <= 4)
          bench_error($sformatf("%s: beat %s written at %h, %s", test_name,
                                vertex_name(u_memory.written[i].data), address,
                                model.image.exists(address) ? "a second time"
                                                            : "outside every triangle"));
      end
    end
    if (wrong != 0)
      bench_error($sformatf("%s: %0d of %0d triangles differ in memory", test_name, wrong,
                            triangles));
    $display("%s: %0d triangles checked in memory, %0d beats written", test_name, triangles,
             u_memory.written.size());
  endtask

  // runs
  task automatic run_restart();
    longint held_transfers;
    int     waiting;
    hold_link(4'b0001, "whole", "the last beat of a whole vertex");
    held_transfers = model.transfers;
    waiting = model.last_vertex;

    repeat (250) @(posedge core_clk);
    write_register(CTRL_ADDRESS, 32'h0000_0010);
    repeat (15) @(posedge core_clk);
    write_register(CTRL_ADDRESS, 32'h0000_0011);

    // With the ring full no beat can transfer between the two writes, so the restart that
    // the model took from the rising ENABLE goes to the first vertex to transfer from here on.
    if (model.transfers != held_transfers)
      bench_error($sformatf("restart: %0d beats transferred while ENABLE was cleared and set",
                            model.transfers - held_transfers));

    repeat (200) @(posedge core_clk);
    u_memory.awready_stall_percent = 0;
    for (int n = 0; n < 40; n++)
      push_whole();
    wait_idle();
    $display("restart: v%0d waited at the hold and continues its strip, v%0d begins the next",
             waiting, model.restart_vertex);
    if (model.restart_vertex != waiting + 1)
      bench_error($sformatf("restart: the first vertex after ENABLE rose was v%0d, not v%0d",
                            model.restart_vertex, waiting + 1));
    check_triangles();
  endtask

  task automatic run_link_count(logic [3:0] streams, string pattern, string last_kind);
    logic [31:0] count;
    logic [31:0] status;
    longint      held_transfers;
    if (pattern != "")
      hold_link(streams, pattern, last_kind);
    else
      wait_last(last_kind);
    held_transfers = model.transfers;
    repeat (100) @(posedge core_clk);
    read_register(LINK_ERROR_COUNT_ADDRESS, count);
    read_register(STATUS_ADDRESS, status);
    if (model.transfers != held_transfers)
      bench_error($sformatf("%s: the link moved while it was held back", test_name));
    $display("%s: LINK_ERROR_COUNT %0d, STATUS %h; %0d short and %0d long vertices transferred",
             test_name, count, status, model.short_vertices(), model.long_vertices());
    if (count != model.link_error_count)
      bench_error($sformatf("%s: LINK_ERROR_COUNT %0d, expected %0d (%0d short, %0d long vertices transferred, the last v%0d waiting)",
                            test_name, count, model.link_error_count, model.short_vertices(),
                            model.long_vertices(), model.last_vertex));
    if (status[1] != model.link_error)
      bench_error($sformatf("%s: STATUS.LINK_ERROR %0d, expected %0d", test_name, status[1],
                            model.link_error));
  endtask

  task automatic run_vertex_open(logic [3:0] streams, string pattern, string last_kind);
    logic [31:0] status;
    longint      held_transfers;
    hold_link(streams, pattern, last_kind);
    held_transfers = model.transfers;
    repeat (100) @(posedge core_clk);
    read_register(STATUS_ADDRESS, status);
    if (model.transfers != held_transfers)
      bench_error($sformatf("%s: the link moved while it was held back", test_name));
    $display("%s: STATUS %h with the link held back after %s", test_name, status, last_kind);
    if (status[4] != model.vertex_open())
      bench_error($sformatf("%s: STATUS.VERTEX_OPEN %0d with the link held back after %s (v%0d), expected %0d",
                            test_name, status[4], last_kind, model.last_vertex,
                            model.vertex_open()));
  endtask

  // After a long vertex's discarded beat vin_ready falls at once when the ring is full, so
  // the next long vertex waits at the port. The vertex that filled the ring in a first pass
  // is therefore sent whole in a second, and the long vertex after it transfers in the
  // following cycle.
  task automatic run_link_count_long();
    int filling;
    start(4'b0001);
    for (int n = 0; n < 300; n++)
      push_long();
    wait_held();
    filling = model.vertices_kept;
    if (model.last_kind != "a long vertex's last beat") begin
      $display("link_count_long: v%0d filled the ring, sent whole in the second pass", filling);
      model = new();
      next_vertex = 1;
      start(4'b0001);
      for (int n = 1; n < filling; n++)
        push_long();
      push_whole();
      for (int n = 0; n < 300; n++)
        push_long();
    end
    run_link_count(4'b0001, "", "a long vertex's last beat");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "restart": run_restart();
      "link_count_short": run_link_count(4'b0011, "whole_short", "a short vertex's end beat");
      "link_count_long": run_link_count_long();
      "vertex_open_single": run_vertex_open(4'b0001, "whole", "the last beat of a whole vertex");
      "vertex_open_short": run_vertex_open(4'b0011, "whole_short", "a short vertex's end beat");
      "vertex_open_partial": run_vertex_open(4'b0011, "whole", "a partly received vertex's beat");
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge core_clk);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench_errors);
    $finish;
  end

endmodule
