module xfb_tb;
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
  logic         vin_valid;
  logic         vin_ready;
  logic [255:0] vin_data;
  logic         vin_patch_start;
  logic         vin_restart;
  logic         vin_vertex_end;
  logic [1:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [15:0]  scan_out;
  logic         bist_mode;
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic [9:0]   bist_fail_map;

  xfb dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .vin_valid       (vin_valid),
    .vin_ready       (vin_ready),
    .vin_data        (vin_data),
    .vin_patch_start (vin_patch_start),
    .vin_restart     (vin_restart),
    .vin_vertex_end  (vin_vertex_end),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .test_mode       (1'b0),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_map   (bist_fail_map)
  );

  // link partners
  xfb_vertex_source u_source (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .vin_valid       (vin_valid),
    .vin_ready       (vin_ready),
    .vin_data        (vin_data),
    .vin_patch_start (vin_patch_start),
    .vin_restart     (vin_restart),
    .vin_vertex_end  (vin_vertex_end)
  );

  xfb_axi_memory u_memory (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cycle       (core_cycle),
    .reset_low_edges (core_low_edges),
    .reset_high_edges (core_high_edges),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  xfb_ahb_master u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .response_timed (!core_in_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // pins without a bus agent change here, at fixed points of the clock period,
  // as the sequences request.
  bit core_reset_request = 1'b1;
  bit fabric_reset_request = 1'b1;
  bit bist_mode_request;
  bit bist_start_request;

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    bist_mode = 1'b0;
    bist_start_request = 1'b0;
  end

  always @(negedge core_clk) begin
    #(core_period * 0.21);
    core_rst_n = !core_reset_request;
    bist_mode = bist_mode_request;
    bist_start = bist_start_request;
  end

  always @(negedge fabric_clk) begin
    #(fabric_period * 0.17);
    fabric_rst_n = !fabric_reset_request;
  end

  // fabric_clk edges at which a reset pin was first sampled high or low, numbered
  // as the master's edge count
  longint fabric_release_edge;
  longint core_release_fabric_edge;
  longint core_fall_fabric_edge;
  logic   fabric_pin_seen;
  logic   core_pin_seen;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && !fabric_pin_seen)
      fabric_release_edge = u_ahb.edges + 1;
    if (core_rst_n && !core_pin_seen)
      core_release_fabric_edge = u_ahb.edges + 1;
    if (!core_rst_n && core_pin_seen)
      core_fall_fabric_edge = u_ahb.edges + 1;
    fabric_pin_seen <= fabric_rst_n;
    core_pin_seen <= core_rst_n;
  end

  // core cycles from the last write response to the end of an access that finds IDLE set,
  // at least, and to the end of one that finds it clear, at most; the core cycles that the
  // idle window case sweeps its accesses over
  localparam int IDLE_MARGIN = 9;
  localparam int REFUSE_MARGIN = 13;
  localparam int IDLE_SWEEP = 22;

  // reference model and bench state
  xfb_model model = new();
  string    test_name = "workload";
  bit       verbose = $test$plusargs("verbose");
  longint   watchdog_cycles = 400000;
  bit       quiet;
  longint   first_backpressure = -1;
  longint   last_backpressure = -1;
  longint   last_traffic = -1;
  logic [255:0] data_mask = '1;
  ahb_response_t response_scratch;
  longint   cache_reads_before [STREAMS];
  longint   cache_writes_before [STREAMS];

  // scoreboard
  function automatic void check_writes();
    while (u_memory.written.size() != 0) begin
      written_beat_t beat;
      string         message;
      beat = u_memory.written.pop_front();
      message = model.check_write(beat);
      if (message != "")
        bench_error($sformatf("cycle %0d: %s", beat.cycle, message));
    end
  endfunction

  always @(posedge core_clk) begin
    check_writes();
    if (core_rst_n && vin_valid && vin_ready)
      model.accept_beat(vin_data, vin_patch_start, vin_restart, vin_vertex_end, core_cycle);
    if (core_rst_n && axi_bvalid && axi_bready)
      model.write_response(axi_bid, axi_bresp);
    if (core_rst_n && vin_valid && !vin_ready) begin
      if (first_backpressure < 0)
        first_backpressure = core_cycle;
      last_backpressure = core_cycle;
    end
    if ((model.enable && !u_source.empty()) || model.pending_writes() || !u_memory.idle())
      last_traffic = core_cycle;
  end

  always @(negedge core_rst_n) begin
    check_writes();
    model.core_reset();
    model.image.delete();
    u_memory.expected_awcache = model.awcache;
    u_memory.expected_awprot = model.awprot;
    u_memory.expected_awqos = model.awqos;
  end

  // vertex link rules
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

  // resets that have acted, for the macro models' check that no word is read before it is
  // written again
  always @(posedge core_clk)
    if (!core_rst_n && core_low_edges == RESET_SETTLE_CYCLES)
      xfb_macro_pkg::core_resets++;

  assert property (@(posedge core_clk) core_low_edges >= RESET_SETTLE_CYCLES |-> !vin_ready)
  else bench_error($sformatf("cycle %0d: vin_ready high in core reset", core_cycle));

  assert property (@(posedge core_clk) disable iff (!core_rst_n) bist_mode |-> !vin_ready && !axi_awvalid)
  else bench_error($sformatf("cycle %0d: vin_ready or awvalid high in BIST mode", core_cycle));

  assert property (@(posedge core_clk) core_low_edges >= RESET_SETTLE_CYCLES |->
                   !bist_done && !bist_fail && bist_fail_map == 0)
  else bench_error($sformatf("cycle %0d: BIST outputs high in core reset", core_cycle));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   vin_valid && !vin_ready |=> vin_valid &&
                   $stable({vin_data, vin_patch_start, vin_restart, vin_vertex_end}))
  else bench_error($sformatf("cycle %0d: source dropped a beat before vin_ready", core_cycle));

  // BIST results are static once done
  assert property (@(posedge core_clk) disable iff (!core_rst_n || bist_start)
                   bist_done && $past(bist_done) |->
                   $stable({bist_fail, bist_fail_map}) && bist_fail == (|bist_fail_map))
  else bench_error($sformatf("cycle %0d: BIST result changed after done", core_cycle));

  // watchdog
  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: %s not finished after %0d core cycles", test_name,
                            watchdog_cycles));
      $finish;
    end

  // sequences live in a class so that the simulator compiles each once
  class xfb_runs;

    // resets
    task automatic core_reset_assert();
      core_reset_request = 1'b1;
      @(negedge core_clk);
      #(core_period * 0.3);
      core_in_reset = 1'b1;
      quiet = 1'b0;
    endtask

    task automatic core_reset_release();
      core_reset_request = 1'b0;
      @(negedge core_clk);
      #(core_period * 0.3);
    endtask

    task automatic fabric_reset_assert();
      fabric_reset_request = 1'b1;
      @(negedge fabric_clk);
      #(fabric_period * 0.3);
    endtask

    task automatic fabric_reset_release();
      fabric_reset_request = 1'b0;
      @(negedge fabric_clk);
      #(fabric_period * 0.3);
    endtask

    // the core is taken out of reset once its synchronizers have released on both sides
    task automatic core_settle();
      repeat (RESET_SETTLE_CYCLES) @(posedge core_clk);
      repeat (RESET_SETTLE_CYCLES) @(posedge fabric_clk);
      core_in_reset = 1'b0;
    endtask

    task automatic core_reset(int cycles = CORE_RESET_CYCLES);
      core_reset_assert();
      repeat (cycles) @(posedge core_clk);
      core_reset_release();
      core_settle();
      quiet = 1'b1;
    endtask

    task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
      fabric_reset_assert();
      repeat (cycles) @(posedge fabric_clk);
      fabric_reset_release();
      repeat (RESET_SETTLE_CYCLES) @(posedge fabric_clk);
    endtask

    task automatic reset_all();
      fork
        begin
          core_reset_assert();
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        end
        begin
          fabric_reset_assert();
          repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        end
      join
      fork
        core_reset_release();
        fabric_reset_release();
      join
      core_settle();
      quiet = 1'b1;
    endtask

    // AHB transfers go through the master's queue
    task automatic ahb_transfer(ahb_request_t requests [$], output ahb_response_t responses [$]);
      int ticket;
      ticket = u_ahb.groups_requested;
      u_ahb.groups_requested++;
      foreach (requests[i]) begin
        u_ahb.request_queue.push_back(requests[i]);
        u_ahb.group_last.push_back(i == requests.size() - 1);
      end
      while (u_ahb.groups_done <= ticket)
        @(posedge fabric_clk);
      responses.delete();
      foreach (requests[i])
        responses.push_back(u_ahb.response_queue.pop_front());
    endtask

    task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                              output ahb_response_t response, input logic [2:0] size = HSIZE_WORD,
                              input longint start_edge = 0);
      ahb_request_t  requests [$];
      ahb_response_t responses [$];
      ahb_request_t  request;
      request.start_edge = start_edge;
      request.select = 1'b1;
      request.write = write;
      request.trans = HTRANS_NONSEQ;
      request.address = address;
      request.size = size;
      request.wdata = wdata;
      requests.push_back(request);
      ahb_transfer(requests, responses);
      response = responses[0];
    endtask

    // registers through the model
    task automatic register_access(bit write, logic [11:0] address, logic [31:0] wdata,
                                   output logic [31:0] rdata, output bit error,
                                   input bit check_data = 1'b1,
                                   input logic [2:0] size = HSIZE_WORD);
      bit            expect_error;
      logic [31:0]   expect_data;
      ahb_response_t response;
      if (core_in_reset)
        expect_error = 1'b1;
      else
        expect_error = model.access(write, address, size, wdata, quiet, expect_data);
      ahb_access(write, address, wdata, response, size);
      rdata = response.rdata;
      error = response.error;
      if (response.aborted) begin
        bench_error($sformatf("AHB %s of %h cut by a fabric reset", write ? "write" : "read",
                              address));
        return;
      end
      if (response.error != expect_error)
        bench_error($sformatf("AHB %s of %h size %0d: response %s, expected %s",
                              write ? "write" : "read", address, size,
                              response.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      else if (!write && !expect_error && check_data && response.rdata !== expect_data)
        bench_error($sformatf("AHB read of %h: %h, expected %h", address, response.rdata,
                              expect_data));
      if (write && address == AXI_ATTR_ADDRESS) begin
        u_memory.expected_awcache = model.awcache;
        u_memory.expected_awprot = model.awprot;
        u_memory.expected_awqos = model.awqos;
      end
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] wdata);
      logic [31:0] rdata;
      bit          error;
      register_access(1'b1, address, wdata, rdata, error);
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] rdata,
                                 input bit check_data = 1'b1);
      bit error;
      register_access(1'b0, address, 32'h0, rdata, error, check_data);
    endtask

    task automatic check_register(logic [11:0] address);
      logic [31:0] rdata;
      read_register(address, rdata);
    endtask

    int busy_status_reads;

    // STATUS with IDLE checked against the traffic at the ports. IDLE reads 1 at the
    // earliest two cycles after the last write response. The core raises the acknowledge
    // at the end of the cycle that performs the read, and the front end takes three of its
    // cycles to answer after that, so the response ends seven or more core cycles later.
    task automatic read_status(output logic [31:0] status);
      longint answered;
      read_register(STATUS_ADDRESS, status, 1'b0);
      answered = core_cycle;
      if (last_traffic > answered - IDLE_MARGIN)
        busy_status_reads++;
      if (status[0] && last_traffic > answered - IDLE_MARGIN)
        bench_error($sformatf("cycle %0d: STATUS.IDLE read 1 with traffic at cycle %0d", answered,
                              last_traffic));
      if ((status & ~32'h1) != (model.status(1'b0) & ~32'h1))
        bench_error($sformatf("STATUS %h, expected %h apart from IDLE", status, model.status(1'b0)));
    endtask

    task automatic check_all_registers();
      check_register(ID_ADDRESS);
      check_register(CTRL_ADDRESS);
      check_register(STATUS_ADDRESS);
      check_register(AXI_ATTR_ADDRESS);
      check_register(LINK_ERROR_COUNT_ADDRESS);
      check_register(PATCH_SEQUENCE_ADDRESS);
      for (int s = 0; s < STREAMS; s++)
        for (int index = 0; index < STREAM_REGISTERS; index++)
          check_register(stream_register(s, index));
    endtask

    // memory image against the prediction
    task automatic check_memory();
      foreach (model.image[address]) begin
        if (!u_memory.contents.exists(address))
          bench_error($sformatf("memory at %h never written", address));
        else if (u_memory.contents[address] != model.image[address])
          bench_error($sformatf("memory at %h holds %h, expected %h", address,
                                u_memory.contents[address], model.image[address]));
      end
    endtask

    // configuration
    task automatic set_attributes();
      write_register(AXI_ATTR_ADDRESS, {$urandom_range(15), 1'b0, 3'($urandom_range(7)),
                                        4'($urandom_range(15))});
    endtask

    task automatic set_stream(int stream, logic [47:0] base, logic [31:0] size, logic [31:0] offset);
      write_register(stream_register(stream, BASE_LO), base[31:0]);
      write_register(stream_register(stream, BASE_HI), {16'h0, base[47:32]});
      write_register(stream_register(stream, SIZE), size);
      write_register(stream_register(stream, OFFSET), offset);
    endtask

    function automatic logic [47:0] random_base();
      logic [47:0] base;
      base = {16'($urandom_range(1, 16'hFFF0)), 32'($urandom())};
      base[4:0] = 0;
      return base;
    endfunction

    task automatic configure(logic [3:0] streams, logic [31:0] size = 32'h0010_0000,
                             bit random_offset = 1'b0);
      for (int s = 0; s < STREAMS; s++)
        if (streams[s])
          set_stream(s, random_base(), size, random_offset ? 32'($urandom_range(0, 1000)) * 32 : 0);
      set_attributes();
      write_register(CTRL_ADDRESS, {24'h0, streams, 4'h1});
    endtask

    task automatic disable_block();
      write_register(CTRL_ADDRESS, {24'h0, model.stream_enable, 4'h0});
    endtask

    // vertex traffic
    function automatic void push_vertex(bit restart, bit patch_start, int beats = -1,
                                        int end_beat = -1);
      int count;
      count = beats < 0 ? model.stream_count() : beats;
      if (end_beat < 0)
        end_beat = count - 1;
      for (int i = 0; i < count; i++) begin
        source_beat_t beat;
        beat.data = random_beat() & data_mask;
        beat.restart = i == 0 ? restart : 1'($urandom_range(1));
        beat.patch_start = i == 0 ? patch_start : 1'($urandom_range(1));
        beat.vertex_end = i == end_beat;
        beat.idle_cycles = 0;
        u_source.push(beat);
      end
      quiet = 1'b0;
    endfunction

    // a strip of whole vertices; joins at random patch boundaries
    function automatic void push_strip(int length, int join_percent = 10, bit join_first = 1'b0,
                                       int gap = 0);
      for (int v = 0; v < length; v++) begin
        bit first;
        first = v == 0;
        if (first && join_first)
          push_vertex(1'b0, 1'b1);
        else if (first)
          push_vertex(1'b1, 1'($urandom_range(1)));
        else
          push_vertex(1'b0, $urandom_range(99) < join_percent);
        if (gap > 0)
          u_source.push_idle(gap);
      end
    endfunction

    function automatic void push_random_strips(int vertices, int longest = 20);
      while (vertices > 0) begin
        int length;
        case ($urandom_range(5))
          0: length = 1;
          1: length = 2;
          2: length = 3;
          default: length = $urandom_range(1, longest);
        endcase
        if (length > vertices)
          length = vertices;
        push_strip(length, 15, $urandom_range(9) == 0);
        vertices -= length;
      end
    endfunction

    // waits until the traffic has left, then until STATUS.IDLE is set
    task automatic wait_drained(int limit = 100000);
      logic [31:0] status;
      int          waited = 0;
      while (!u_source.empty() || model.pending_writes() || !u_memory.idle()) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("cycle %0d: traffic not drained: source %0d beats, memory idle %0d",
                                core_cycle, u_source.pending.size(), u_memory.idle()));
          dump_pending();
          return;
        end
      end
      repeat (20) @(posedge core_clk);
      check_writes();
      for (int poll = 0; poll < 200; poll++) begin
        read_register(STATUS_ADDRESS, status, 1'b0);
        if (status[0]) begin
          model.stripe_idle();
          break;
        end
        if (poll == 199)
          bench_error($sformatf("cycle %0d: STATUS.IDLE not set after the traffic (%h)", core_cycle,
                                status));
        repeat (20) @(posedge core_clk);
      end
      quiet = 1'b1;
    endtask

    function automatic void dump_pending();
      for (int s = 0; s < STREAMS; s++)
        if (model.expected[s].size() != 0)
          $display("stream %0d: %0d beats predicted but not written, next at %h", s,
                   model.expected[s].size(), model.expected[s][0].address);
    endfunction

    task automatic check_quiet();
      check_all_registers();
      check_memory();
    endtask

    // vertex cache accesses that the macro models count, from the end of the run's reset
    function automatic void cache_baseline();
      for (int s = 0; s < STREAMS; s++) begin
        cache_reads_before[s] = xfb_macro_pkg::reads[s];
        cache_writes_before[s] = xfb_macro_pkg::writes[s];
      end
    endfunction

    // every beat written into its stream's cache once, and no read for a vertex that was
    // held in the stripe register
    function automatic void check_vertex_caches(string run);
      longint held = 0;
      for (int s = 0; s < STREAMS; s++) begin
        longint reads;
        longint writes;
        longint allowed;
        if (xfb_macro_pkg::models[s] != 1) begin
          bench_error($sformatf("%s: no access counts from the model of vertex cache %0d", run, s));
          continue;
        end
        reads = xfb_macro_pkg::reads[s] - cache_reads_before[s];
        writes = xfb_macro_pkg::writes[s] - cache_writes_before[s];
        allowed = model.cache_vertices[s] - model.stripe_held[s];
        held += model.stripe_held[s];
        $display("%s: vertex cache %0d, %0d writes, %0d reads, %0d vertices, %0d held in the stripe register",
                 run, s, writes, reads, model.cache_vertices[s], model.stripe_held[s]);
        if (writes != model.cache_writes[s])
          bench_error($sformatf("%s: vertex cache %0d written %0d times for %0d beats", run, s, writes,
                                model.cache_writes[s]));
        if (reads > allowed)
          bench_error($sformatf("%s: vertex cache %0d read %0d times, at most %0d expected (%0d vertices, %0d held in the stripe register)",
                                run, s, reads, allowed, model.cache_vertices[s], model.stripe_held[s]));
      end
      if (held == 0)
        bench_error($sformatf("%s: no vertex held in a stripe register, so no cache read was checked", run));
    endfunction

    // figures
    function automatic int largest_latency(int first_triangle, int last_triangle,
                                           output int measured, output int worst);
      int largest = -1;
      measured = 0;
      worst = -1;
      for (int t = first_triangle; t < last_triangle; t++)
        if (model.triangles.exists(t) && model.triangles[t].committed) begin
          longint latency;
          latency = model.triangles[t].first_write_cycle - model.triangles[t].closing_cycle;
          if (model.triangles[t].first_write_cycle < 0)
            continue;
          measured++;
          if (verbose)
            $display("triangle %0d: closed at cycle %0d, first W beat %0d cycles later", t,
                     model.triangles[t].closing_cycle, latency);
          if (latency > largest) begin
            largest = int'(latency);
            worst = t;
          end
        end
      return largest;
    endfunction

    // first W beats of consecutive triangles, written while the input was held back, from
    // a settle time after it first was. The pattern of bursts repeats every four triangles
    // (three 128-byte lines of each stream), so the window spans a whole number of those.
    function automatic real steady_rate(int first_triangle, int last_triangle, int settle,
                                        output int measured);
      int     first = -1;
      int     last = -1;
      for (int t = first_triangle; t < last_triangle; t++) begin
        if (!model.triangles.exists(t) || !model.triangles[t].committed)
          continue;
        if (model.triangles[t].first_write_cycle <= first_backpressure + settle)
          continue;
        if (model.triangles[t].first_write_cycle >= last_backpressure)
          break;
        if (first < 0)
          first = t;
        else if (verbose)
          $display("triangle %0d: first W beat at cycle %0d, %0d cycles after the previous one", t,
                   model.triangles[t].first_write_cycle,
                   model.triangles[t].first_write_cycle - model.triangles[last].first_write_cycle);
        last = t;
      end
      measured = (last - first) / 4 * 4;
      last = first + measured;
      if (first < 0 || measured < 20)
        return -1.0;
      return real'(model.triangles[last].first_write_cycle - model.triangles[first].first_write_cycle)
             / real'(measured);
    endfunction

    // runs
    task automatic run_workload();
      int  first_triangle;
      int  measured;
      real rate;
      reset_all();
      cache_baseline();
      configure(4'hF);
      u_memory.response_latency = 120;
      first_triangle = model.triangle_serial;
      first_backpressure = -1;
      for (int strip = 0; strip < 3; strip++)
        push_strip(230, 5);
      wait_drained();
      rate = steady_rate(first_triangle, model.triangle_serial, 200, measured);
      $display("FIGURE cycles_per_triangle %0.3f", rate);
      $display("workload: %0d triangles, %0d in the steady window, %0d write beats, peak %0d bursts outstanding",
               model.commits, measured, u_memory.write_beats, u_memory.peak_outstanding[0]);
      if (rate < 0.0)
        bench_error("workload: no steady-state window");
      assert (rate <= 12.0)
      else bench_error($sformatf("workload: %0.3f cycles per triangle, goal 12.0", rate));
      check_vertex_caches("workload");
      check_quiet();
    endtask

    task automatic run_latency();
      logic [3:0] stream_sets [5] = '{4'hF, 4'h1, 4'h6, 4'hB, 4'h8};
      int         first_triangle;
      int         measured;
      int         largest;
      int         worst;
      int         last_triangle;
      reset_all();
      cache_baseline();
      u_memory.response_latency = 16;
      first_triangle = model.triangle_serial;

      // isolated strips
      foreach (stream_sets[i]) begin
        configure(stream_sets[i]);
        for (int strip = 0; strip < 3; strip++) begin
          push_strip($urandom_range(3, 6), 30, 1'b0, 24);
          u_source.push_idle(30);
        end
        wait_drained();
        disable_block();
      end

      // back-to-back three-vertex strips; with fewer streams the input is held to
      // one strip in 12 cycles, which the buffer ports sustain without a queue
      configure(4'hF);
      for (int strip = 0; strip < 24; strip++)
        push_strip(3, 0);
      wait_drained();
      disable_block();
      configure(4'h5);
      for (int strip = 0; strip < 24; strip++) begin
        push_strip(3, 0);
        u_source.push_idle(6);
      end
      wait_drained();
      disable_block();
      last_triangle = model.triangle_serial;

      // one-beat vertices on consecutive cycles meet vertex cache collisions (a
      // cache write goes first), so these triangles count outside the figure.
      configure(4'h8);
      for (int strip = 0; strip < 24; strip++) begin
        push_strip(3, 0);
        u_source.push_idle(9);
      end
      wait_drained();
      largest = largest_latency(last_triangle, model.triangle_serial, measured, worst);
      $display("latency with one-beat vertices on consecutive cycles: %0d cycles", largest);

      largest = largest_latency(first_triangle, last_triangle, measured, worst);
      $display("FIGURE write_latency_cycles %0d", largest);
      if (worst >= 0)
        $display("latency: %0d triangles measured, the largest closed at cycle %0d", measured,
                 model.triangles[worst].closing_cycle);
      if (measured == 0)
        bench_error("latency: no triangle measured");
      assert (largest <= 12)
      else bench_error($sformatf("latency: %0d cycles, goal 12", largest));
      check_vertex_caches("latency");
      check_quiet();
    endtask

    task automatic run_strips();
      reset_all();
      for (int round = 0; round < 6; round++) begin
        logic [3:0] streams;
        streams = 4'($urandom_range(1, 15));
        configure(streams, 32'h0010_0000, 1'b1);
        u_source.gap_percent = $urandom_range(0, 40);
        u_memory.awready_stall_percent = $urandom_range(0, 30);
        u_memory.wready_stall_percent = $urandom_range(0, 30);
        u_memory.response_latency = $urandom_range(4, 80);
        push_random_strips(90);
        wait_drained();
        check_quiet();
        disable_block();
      end
    endtask

    task automatic run_overflow();
      logic [31:0] rdata;
      bit          error;
      reset_all();

      // stream 0 fills after five triangles; the others have room
      set_stream(0, random_base(), 96 * 5, 0);
      set_stream(1, random_base(), 32'h0001_0000, 0);
      set_stream(2, random_base(), 32'h0001_0000, 32'h0000_0100);
      set_stream(3, random_base(), 32'h0001_0000, 0);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      push_strip(12, 0);
      wait_drained();
      check_quiet();
      disable_block();

      // more room: the strip carries on after the rollbacks
      set_stream(0, random_base(), 96 * 40, 0);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      push_strip(10, 0);
      wait_drained();
      check_quiet();
      disable_block();

      // OFFSET above SIZE, SIZE below 96, and remaining of exactly 96
      set_stream(1, random_base(), 32'h0000_0100, 32'h0000_0200);
      set_stream(2, random_base(), 32'h0000_0040, 0);
      set_stream(3, random_base(), 32'h0000_0060, 0);
      write_register(CTRL_ADDRESS, 32'h0000_0021);
      push_strip(5, 0);
      wait_drained();
      disable_block();
      write_register(CTRL_ADDRESS, 32'h0000_0041);
      push_strip(5, 0);
      wait_drained();
      disable_block();
      write_register(CTRL_ADDRESS, 32'h0000_0081);
      push_strip(6, 0);
      wait_drained();
      check_quiet();
      disable_block();

      // unaligned values keep their upper bits
      write_register(stream_register(0, BASE_LO), 32'hFFFF_FFFF);
      write_register(stream_register(0, BASE_HI), 32'hFFFF_1234);
      write_register(stream_register(0, SIZE), 32'h0000_0FFF);
      write_register(stream_register(0, OFFSET), 32'h0000_007F);
      check_all_registers();

      // one stream with no room: two triangles back to back both roll back
      set_stream(2, random_base(), 32'h0000_0C00, 32'h0000_0C00);
      write_register(CTRL_ADDRESS, 32'h0000_0041);
      push_strip(4, 0);
      wait_drained();
      read_register(stream_register(2, OVERFLOW_COUNT), rdata);
      check_quiet();

      // the counters clear on any write
      disable_block();
      for (int s = 0; s < STREAMS; s++) begin
        write_register(stream_register(s, OVERFLOW_COUNT), $urandom());
        write_register(stream_register(s, TRIANGLE_COUNT), $urandom());
      end
      check_all_registers();

      // cleared counts start again, every stream out of room at the same triangle
      for (int s = 0; s < STREAMS; s++)
        set_stream(s, random_base(), 32'h0000_0120, 0);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      push_strip(8, 0);
      wait_drained();
      check_quiet();
      disable_block();
      register_access(1'b1, stream_register(1, SIZE), 32'h100, rdata, error, 1'b1, 3'b001);
      register_access(1'b0, stream_register(1, SIZE) + 2, 32'h0, rdata, error);
    endtask

    task automatic run_backpressure();
      int stalled;
      reset_all();

      // random stalls with error responses
      configure(4'hF, 32'h0010_0000, 1'b1);
      u_memory.awready_stall_percent = 50;
      u_memory.wready_stall_percent = 40;
      u_memory.response_error_percent = 15;
      u_memory.response_latency = 100;
      push_random_strips(150, 40);
      wait_drained();
      check_quiet();
      disable_block();

      // the errors below count from a clear
      for (int s = 0; s < STREAMS; s++)
        write_register(stream_register(s, RESPONSE_ERROR_COUNT), $urandom());

      // hold the write channel until every buffer is full, then release
      configure(4'hF, 32'h0010_0000, 1'b1);
      u_memory.awready_stall_percent = 0;
      u_memory.wready_stall_percent = 0;
      u_memory.response_error_percent = 5;
      u_memory.stall = 1'b1;
      push_strip(250, 5);
      stalled = 0;
      while (stalled < 400) begin
        @(posedge core_clk);
        stalled = (vin_valid && !vin_ready) ? stalled + 1 : 0;
      end
      $display("backpressure: input held back at vertex beat %0d", u_source.accepted);
      u_memory.stall = 1'b0;
      wait_drained();
      check_quiet();
      disable_block();
      ring_capacity();
      drain_credit();

      // write responses at the bound, only wready stalls, then only awready stalls
      configure(4'h7, 32'h0010_0000, 1'b1);
      u_memory.response_latency = 128;
      u_memory.response_error_percent = 10;
      push_strip(120, 5);
      wait_drained();
      u_memory.wready_stall_percent = 60;
      push_strip(60, 5);
      wait_drained();
      u_memory.wready_stall_percent = 0;
      u_memory.awready_stall_percent = 60;
      push_strip(60, 5);
      wait_drained();
      check_quiet();
      $display("backpressure: peak outstanding %0d %0d %0d %0d, response errors %0d %0d %0d %0d",
               u_memory.peak_outstanding[0], u_memory.peak_outstanding[1],
               u_memory.peak_outstanding[2], u_memory.peak_outstanding[3],
               u_memory.response_errors[0], u_memory.response_errors[1],
               u_memory.response_errors[2], u_memory.response_errors[3]);
    endtask

    // Drain credit (protocol models, findings 2 and 3). One-beat vertices every cycle put
    // buffer writes between the drain reads, and wready holds each one-beat burst for a
    // while after its grant. A grant can then close an entry that a beat in flight was to
    // join, or a beat can arrive after its line's first entry was granted, while the next
    // beat already starts a new line; the drain must not read a beat that finds no entry.
    // Triangles are three beats and lines four, so every line position comes in turn.
    task automatic drain_credit();
      int line_end_splits;
      int open_entry_splits;
      line_end_splits = u_memory.line_end_splits;
      open_entry_splits = u_memory.open_entry_splits;
      for (int stream = 0; stream < STREAMS; stream++) begin
        configure(4'b0001 << stream, 32'h0010_0000, 1'b1);
        u_memory.awready_stall_percent = 0;
        u_memory.wready_stall_percent = 0;
        u_memory.response_error_percent = 0;
        u_memory.response_latency = $urandom_range(4, 40);
        u_memory.single_hold_limit = 10;
        push_random_strips(160, 60);
        wait_drained();
        check_quiet();
        disable_block();
      end
      u_memory.single_hold_limit = 0;
      $display("backpressure: %0d lines split after a held one-beat burst, %0d after a granted open entry",
               u_memory.line_end_splits - line_end_splits,
               u_memory.open_entry_splits - open_entry_splits);
    endtask

    // with the channel held, the splitter stops at the first triangle that finds no room
    // in its buffer. Its closing vertex cannot be taken while the trailing pair fills both
    // registers, so the 64 ring slots hold that vertex and the 63 after it. Gaps of four
    // cycles keep out the beat that the ready lag can let through.
    task automatic ring_capacity();
      int          stream;
      longint      accepted_before;
      longint      accepted;
      int          stalled;
      logic [31:0] committed;
      logic [31:0] counted_before;
      stream = $urandom_range(3);
      configure(4'b0001 << stream);
      accepted_before = u_source.accepted;
      counted_before = model.triangle_count[stream];
      u_memory.stall = 1'b1;
      push_strip(200, 0, 1'b0, 4);
      stalled = 0;
      while (stalled < 200) begin
        @(posedge core_clk);
        stalled = (vin_valid && !vin_ready) ? stalled + 1 : 0;
      end
      accepted = u_source.accepted - accepted_before;
      read_register(stream_register(stream, TRIANGLE_COUNT), committed, 1'b0);
      committed -= counted_before;
      $display("backpressure: stream %0d holds %0d vertices with %0d triangles committed",
               stream, accepted, committed);
      if (accepted != longint'(committed) + 2 + 64)
        bench_error($sformatf("ring: %0d vertices taken with %0d triangles committed, expected %0d",
                              accepted, committed, committed + 2 + 64));
      u_memory.stall = 1'b0;
      wait_drained();
      check_quiet();
      disable_block();
    endtask

    // a vertex with a wrong length: short ends early, long runs past its last stream
    function automatic void push_bad_vertex(bit long_vertex);
      int count;
      count = model.stream_count();
      if (long_vertex)
        push_vertex(1'($urandom_range(1)), 1'($urandom_range(1)), count + $urandom_range(0, 3),
                    count + $urandom_range(0, 2));
      else if (count > 1)
        push_vertex(1'($urandom_range(1)), 1'($urandom_range(1)), count, $urandom_range(0, count - 2));
    endfunction

    task automatic run_link_errors();
      logic [3:0]  stream_sets [4] = '{4'hF, 4'h3, 4'h1, 4'hA};
      logic [31:0] rdata;
      longint      accepted_before;
      reset_all();

      foreach (stream_sets[i]) begin
        configure(stream_sets[i]);
        for (int v = 0; v < 60; v++) begin
          case ($urandom_range(9))
            0: push_bad_vertex(1'b0);
            1: push_bad_vertex(1'b1);
            2: push_vertex(1'b1, 1'b0);
            default: push_vertex(1'b0, $urandom_range(9) == 0);
          endcase
        end

        // one whole vertex closes or ends whatever the errors left open
        push_vertex(1'b0, 1'b0);
        wait_drained();
        check_quiet();
        write_register(STATUS_ADDRESS, 32'h0000_0002);
        check_register(STATUS_ADDRESS);
        write_register(LINK_ERROR_COUNT_ADDRESS, 32'h0);
        disable_block();
      end

      // clears of the error count and flag while a short vertex arrives every cycle
      configure(4'h3);
      for (int phase = 0; phase < 10; phase++) begin
        longint issued;
        longint answered;
        int     surely_before;
        int     surely_after;
        int     total;
        logic [31:0] rdata;
        model.link_error_cycles.delete();
        for (int v = 0; v < 70; v++)
          push_vertex(1'b0, 1'b0, 1, 0);
        push_vertex(1'b0, 1'b0);
        while (model.link_error_cycles.size() == 0)
          @(posedge core_clk);
        repeat (phase * 3) @(posedge core_clk);
        issued = core_cycle;
        if (phase % 2 == 0)
          write_register(STATUS_ADDRESS, 32'h0000_0002);
        else
          ahb_access(1'b1, LINK_ERROR_COUNT_ADDRESS, 32'h0, response_scratch);
        answered = core_cycle;
        wait_drained();
        check_register(STATUS_ADDRESS);
        if (phase % 2 == 1) begin
          surely_before = 0;
          surely_after = 0;
          total = model.link_error_cycles.size();
          foreach (model.link_error_cycles[i]) begin
            if (model.link_error_cycles[i] < issued)
              surely_before++;
            if (model.link_error_cycles[i] > answered)
              surely_after++;
          end
          ahb_access(1'b0, LINK_ERROR_COUNT_ADDRESS, 32'h0, response_scratch);
          rdata = response_scratch.rdata;
          if (surely_after == 0 || rdata < surely_after || rdata > total - surely_before)
            bench_error($sformatf("LINK_ERROR_COUNT %0d after a clear, expected %0d to %0d", rdata,
                                  surely_after, total - surely_before));
          model.link_error_count = rdata;
        end
      end
      disable_block();

      // ENABLE cleared in the middle of a vertex
      configure(4'hF);
      accepted_before = u_source.accepted;
      push_strip(4, 0);
      push_vertex(1'b0, 1'b0);
      void'(u_source.pending.pop_back());
      void'(u_source.pending.pop_back());
      u_source.push_idle(400);
      begin
        source_beat_t beat;
        beat.data = random_beat();
        beat.restart = 1'b0;
        beat.patch_start = 1'b0;
        beat.vertex_end = 1'b0;
        beat.idle_cycles = 0;
        u_source.push(beat);
        beat.data = random_beat();
        beat.vertex_end = 1'b1;
        u_source.push(beat);
      end
      while (u_source.accepted < accepted_before + 4 * 4 + 2)
        @(posedge core_clk);
      disable_block();
      read_register(STATUS_ADDRESS, rdata, 1'b0);
      if (rdata[4] != 1'b1 || rdata[0] != 1'b0)
        bench_error($sformatf("STATUS %h in the middle of a vertex", rdata));
      push_strip(3, 0);
      while (u_source.pending.size() > 12)
        @(posedge core_clk);
      repeat (200) @(posedge core_clk);
      if (u_source.pending.size() != 12)
        bench_error("vertex beats accepted while ENABLE is clear");
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      wait_drained();
      check_quiet();
    endtask

    task automatic run_registers();
      logic [31:0] rdata;
      bit          error;
      reset_all();

      // reset values and the whole map
      check_all_registers();
      for (int address = 0; address < 12'h200; address += 4)
        register_access(1'b0, 12'(address), 32'h0, rdata, error);
      for (int i = 0; i < 32; i++)
        register_access($urandom_range(1), 12'($urandom_range(12'h200, 12'hFFF)) & 12'hFFC,
                        $urandom(), rdata, error);

      // sizes and alignment
      for (int size = 0; size < 8; size++)
        register_access($urandom_range(1), CTRL_ADDRESS, 32'h0, rdata, error, 1'b1, 3'(size));
      for (int low = 1; low < 4; low++)
        register_access($urandom_range(1), AXI_ATTR_ADDRESS + 12'(low), 32'h0, rdata, error);

      // read-only and refused writes
      write_register(ID_ADDRESS, 32'h0);
      write_register(PATCH_SEQUENCE_ADDRESS, 32'h5);
      write_register(CTRL_ADDRESS, 32'h0000_0001);
      for (int s = 0; s < STREAMS; s++)
        for (int index = 0; index < STREAM_REGISTERS; index++)
          write_register(stream_register(s, index), $urandom());
      write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
      write_register(LINK_ERROR_COUNT_ADDRESS, 32'h1);
      write_register(AXI_ATTR_ADDRESS, 32'hFFFF_FFFF);
      check_all_registers();

      // pipelined transfers, with other slaves' transfers between
      begin
        ahb_request_t  requests [$];
        ahb_response_t responses [$];
        logic [31:0]   expect_data [$];
        bit            expect_error [$];
        for (int i = 0; i < 40; i++) begin
          ahb_request_t request;
          logic [31:0]  data;
          request.select = $urandom_range(5) != 0;
          case ($urandom_range(5))
          0: request.trans = HTRANS_IDLE;
          1: request.trans = HTRANS_BUSY;
          default: request.trans = HTRANS_NONSEQ;
        endcase
          request.write = $urandom_range(1);
          request.size = HSIZE_WORD;
          case ($urandom_range(3))
            0: request.address = AXI_ATTR_ADDRESS;
            1: request.address = stream_register($urandom_range(3), $urandom_range(0, 3));
            2: request.address = 12'h020;
            default: request.address = ID_ADDRESS;
          endcase
          request.wdata = $urandom();
          requests.push_back(request);
          if (request.select && request.trans[1])
            expect_error.push_back(model.access(request.write, request.address, request.size,
                                                request.wdata, 1'b1, data));
          else
            expect_error.push_back(1'b0);
          expect_data.push_back(data);
        end
        ahb_transfer(requests, responses);
        foreach (requests[i])
          if (requests[i].select && requests[i].trans[1]) begin
            if (responses[i].error != expect_error[i])
              bench_error($sformatf("pipelined transfer %0d to %h: error %0d, expected %0d", i,
                                    requests[i].address, responses[i].error, expect_error[i]));
            else if (!requests[i].write && !expect_error[i] && responses[i].rdata != expect_data[i])
              bench_error($sformatf("pipelined read %0d of %h: %h, expected %h", i,
                                    requests[i].address, responses[i].rdata, expect_data[i]));
          end
        u_memory.expected_awcache = model.awcache;
        u_memory.expected_awprot = model.awprot;
        u_memory.expected_awqos = model.awqos;
        check_all_registers();
      end

      // writes refused while enabled, and while a drain is held
      configure(4'h5);
      write_register(stream_register(0, OFFSET), 32'h0);
      write_register(CTRL_ADDRESS, 32'h0000_0071);
      write_register(CTRL_ADDRESS, 32'h0000_0051);
      u_memory.stall = 1'b1;
      push_strip(20, 0);
      while (!u_source.empty())
        @(posedge core_clk);
      repeat (50) @(posedge core_clk);
      disable_block();
      write_register(stream_register(2, SIZE), 32'h0000_1000);
      write_register(CTRL_ADDRESS, 32'h0000_0030);
      read_register(STATUS_ADDRESS, rdata, 1'b0);
      if (rdata[0])
        bench_error("STATUS.IDLE set while the write channel holds beats");
      u_memory.stall = 1'b0;
      wait_drained();
      check_quiet();

      idle_window();

      // counter clears against increments
      write_register(CTRL_ADDRESS, 32'h0000_00F0);
      configure(4'hF);
      for (int phase = 0; phase < 16; phase++) begin
        int first_triangle;
        first_triangle = model.triangle_serial;
        push_strip(3 + phase % 4, 0);
        repeat (phase) @(posedge core_clk);
        clear_against_increment(stream_register(phase % 4, TRIANGLE_COUNT), first_triangle);
      end
      wait_drained();
      check_quiet();
    endtask

    // STATUS.IDLE while beats are between a buffer and its entries (protocol models, finding
    // 1). One stream has room for one triangle, so triangle A commits and B rolls back, and
    // B's buffer writes can hold back A's last reads. The first three vertices come four
    // cycles apart, so that A meets no vertex cache collision. With ENABLE set, a read of
    // STATUS and a refused write of a stream register are swept over every cycle of A's
    // drain. Then ENABLE is cleared around the fourth vertex and the write follows, one
    // access later, at the end of the drain: it must end with ERROR while the block is busy
    // and be performed once it is idle. An ERROR response ends two fabric cycles later than
    // an OKAY one, and the block is busy until two cycles after the last write response.
    task automatic idle_window();
      ahb_response_t response;
      logic [31:0]   status;
      logic [31:0]   rdata;
      bit            error;
      longint        answered;
      int            scenario = 0;
      int            refused = 0;
      disable_block();
      for (int s = 0; s < STREAMS; s++)
        set_stream(s, random_base(), 32'h0000_1000, 32'h0000_1000);
      for (int disabling = 0; disabling < 2; disabling++)
        for (int gap = 0; gap <= 8; gap++)
          for (int latency = 1; latency <= 3; latency++)
            for (int offset = 0; offset < IDLE_SWEEP; offset++) begin
              int stream;
              if (disabling && (offset < gap - 3 || offset > gap + 6))
                continue;
              stream = (gap + latency + offset) % STREAMS;
              write_register(stream_register(stream, OFFSET), 32'h0000_1000 -
                             32'(TRIANGLE_BYTES) - 32'(BEAT_BYTES * (scenario % 3)));
              write_register(CTRL_ADDRESS, {24'h0, 4'b0001 << stream, 4'h1});
              u_memory.response_latency = latency;
              scenario++;

              // fabric edges come every two core cycles, so the traffic starts on either
              // core edge after one
              @(posedge fabric_clk);
              if (offset % 2 == 1)
                @(posedge core_clk);
              push_vertex(1'b1, 1'b0);
              u_source.push_idle(3);
              push_vertex(1'b0, 1'b0);
              u_source.push_idle(3);
              push_vertex(1'b0, 1'b0);
              if (gap > 0)
                u_source.push_idle(gap);
              push_vertex(1'b0, 1'b0);
              repeat (offset / 2 * 2) @(posedge core_clk);
              if (disabling) begin
                disable_block();
                ahb_access(1'b1, stream_register(stream, SIZE), 32'h0000_1000, response);
                answered = core_cycle;
                if (!response.error && last_traffic > answered - IDLE_MARGIN)
                  bench_error($sformatf("cycle %0d: stream register written with traffic at cycle %0d",
                                        answered, last_traffic));
                if (response.error && last_traffic < answered - REFUSE_MARGIN)
                  bench_error($sformatf("cycle %0d: stream register write refused, last traffic at cycle %0d",
                                        answered, last_traffic));
                refused += response.error;
                read_status(status);
              end else if ((gap + offset) % 2 == 0) begin
                read_status(status);
                register_access(1'b1, stream_register(stream, SIZE), 32'h0000_2000, rdata, error);
              end else begin
                register_access(1'b1, stream_register(stream, SIZE), 32'h0000_2000, rdata, error);
                read_status(status);
              end

              // a fourth vertex that met ENABLE clear waits at the link for the next strip
              while ((model.enable && !u_source.empty()) || model.pending_writes() ||
                     !u_memory.idle())
                @(posedge core_clk);
              do
                read_status(status);
              while (!status[0]);
              quiet = 1'b1;
              if (model.enable)
                disable_block();
            end
      $display("idle window: %0d strips, %0d reads of STATUS in the drain, %0d writes refused with ENABLE clear",
               scenario, busy_status_reads, refused);
      if (!u_source.empty()) begin
        write_register(CTRL_ADDRESS, {24'h0, model.stream_enable, 4'h1});
        wait_drained();
        disable_block();
      end
      check_quiet();
    endtask

    // a counter cleared while triangles commit ends between the commits that
    // surely came after the clear and those that may have
    task automatic clear_against_increment(logic [11:0] address, int first_triangle);
      logic [31:0] rdata;
      bit          error;
      int          stream;
      int          surely_before;
      int          surely_after;
      int          total;
      longint      issued;
      longint      answered;
      stream = (address - STREAM_BLOCK_ADDRESS) / 32;
      issued = core_cycle;
      register_access(1'b1, address, 32'h0, rdata, error);
      answered = core_cycle;
      wait_drained();
      surely_before = 0;
      surely_after = 0;
      total = 0;
      foreach (model.triangles[t])
        if (t >= first_triangle && model.triangles[t].committed) begin
          total++;
          if (model.triangles[t].first_write_cycle < issued)
            surely_before++;
          if (model.triangles[t].closing_cycle > answered)
            surely_after++;
        end
      ahb_access(1'b0, address, 32'h0, response_scratch);
      if (response_scratch.rdata < surely_after || response_scratch.rdata > total - surely_before)
        bench_error($sformatf("triangle count %0d after a clear, expected %0d to %0d",
                              response_scratch.rdata, surely_after, total - surely_before));
      model.triangle_count[stream] = response_scratch.rdata;
    endtask

    // one BIST run from a start pulse; returns the cycles to done, or -1
    task automatic bist_run(output int cycles);
      int waited;
      @(posedge core_clk);
      bist_start_request = 1'b1;
      repeat (6) @(posedge core_clk);
      bist_start_request = 1'b0;
      repeat (6) @(posedge core_clk);
      if (bist_done)
        bench_error("BIST: done still set after a start");
      waited = 12;
      while (!bist_done && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      cycles = bist_done ? waited : -1;
      if (waited > 16384)
        bench_error($sformatf("BIST: done %0d cycles after the start, limit 16384", waited));
    endtask

    // The fault run makes every macro faulty, each kind at its first word in some macros
    // and at its last in the others, so every bit of the map stands for one of the two ends.
    function automatic void check_bist_result(bit faulty);
      logic [9:0] expected;
      expected = faulty ? planted_faults() : 10'h000;
      if (faulty) begin
        if (expected !== 10'h3FF)
          bench_error($sformatf("BIST: faults planted in macros %b, expected all ten", expected));
        if (!fault_planted(0, 7, 0) || !fault_planted(0, 7, 63) || !fault_planted(8, 9, 0) ||
            !fault_planted(8, 9, 31))
          bench_error("BIST: the faults do not cover the first and last word of both macro kinds");
      end
      for (int i = 0; i < 10; i++)
        if (bist_fail_map[i] !== expected[i])
          bench_error($sformatf("BIST: map %b, expected %b; macro %0d has its fault at word %0d",
                                bist_fail_map, expected, i, xfb_macro_pkg::fault_words[i]));
      if (bist_fail !== (|expected))
        bench_error($sformatf("BIST: fail %b with map %b", bist_fail, bist_fail_map));
      model.bist_done = 1'b1;
      model.bist_fail = |expected;
      model.bist_fail_map = expected;
    endfunction

    // Built here and not in place under if (faulty), where Verilator folded the map to zero.
    function automatic logic [9:0] planted_faults();
      logic [9:0] planted;
      for (int i = 0; i < 10; i++)
        planted[i] = xfb_macro_pkg::fault_words[i] >= 0;
      return planted;
    endfunction

    function automatic bit fault_planted(int first, int last, int word);
      for (int i = first; i <= last; i++)
        if (xfb_macro_pkg::fault_words[i] == word)
          return 1'b1;
      return 1'b0;
    endfunction

    function automatic void check_bist_cleared(string when);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_fail_map !== 10'h000)
        bench_error($sformatf("BIST: done %b, fail %b, map %b %s", bist_done, bist_fail,
                              bist_fail_map, when));
    endfunction

    // A core reset clears the results of a run that found faults, and stops a run that has
    // already found some, which then never finishes. bist_mode stays set through the resets.
    task automatic bist_against_reset(int cycles);
      int finished;
      bist_mode_request = 1'b1;
      repeat (8) @(posedge core_clk);
      bist_run(finished);
      check_bist_result(1'b1);
      check_register(STATUS_ADDRESS);
      core_reset();
      check_bist_cleared("after a core reset");
      check_register(STATUS_ADDRESS);

      // a quarter of a run in, the first two macros have been found faulty
      @(posedge core_clk);
      bist_start_request = 1'b1;
      repeat (6) @(posedge core_clk);
      bist_start_request = 1'b0;
      repeat (cycles / 4) @(posedge core_clk);
      core_reset();
      check_bist_cleared("after a core reset in a run");
      check_register(STATUS_ADDRESS);
      repeat (cycles) @(posedge core_clk);
      check_bist_cleared("a run's length after a core reset in it");
      check_register(STATUS_ADDRESS);
      bist_mode_request = 1'b0;
      repeat (8) @(posedge core_clk);
    endtask

    task automatic run_bist(bit faulty);
      logic [31:0] rdata;
      int          cycles;
      int          repeated;
      longint      accepted_before;
      reset_all();

      // the faulty 64x256 model holds bit 200 of one word at 0, so the traffic of the
      // fault run keeps that bit clear
      if (faulty)
        data_mask[200] = 1'b0;
      configure(4'hF);
      push_strip(8, 0);
      wait_drained();
      disable_block();

      // BIST mode holds the link even when enabled
      bist_mode_request = 1'b1;
      repeat (8) @(posedge core_clk);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      accepted_before = u_source.accepted;
      push_strip(3, 0);
      quiet = 1'b1;
      bist_run(cycles);
      $display("BIST: done after %0d cycles, fail %0d, map %b", cycles, bist_fail, bist_fail_map);
      if (cycles < 0)
        bench_error("BIST: no done");
      check_bist_result(faulty);
      if (u_source.accepted != accepted_before)
        bench_error("vertex beats accepted in BIST mode");
      check_register(STATUS_ADDRESS);
      repeat (200) @(posedge core_clk);
      check_register(STATUS_ADDRESS);

      // the traffic leaves functional data in every macro word, and the next run must
      // still report on the macros alone
      disable_block();
      bist_mode_request = 1'b0;
      repeat (8) @(posedge core_clk);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      push_strip(160, 100);
      wait_drained();
      check_quiet();
      disable_block();
      bist_mode_request = 1'b1;
      repeat (8) @(posedge core_clk);

      // a second start during a run is ignored
      fork
        bist_run(repeated);
        begin
          repeat (3000) @(posedge core_clk);
          bist_start_request = 1'b1;
          repeat (6) @(posedge core_clk);
          bist_start_request = 1'b0;
        end
      join
      if (repeated != cycles)
        bench_error($sformatf("BIST: %0d cycles with a second start, %0d without", repeated, cycles));
      check_bist_result(faulty);
      check_register(STATUS_ADDRESS);

      // BIST mode dropped during a run stops it without done
      if (!faulty) begin
        bist_start_request = 1'b1;
        repeat (6) @(posedge core_clk);
        bist_start_request = 1'b0;
        repeat (2000) @(posedge core_clk);
        disable_block();
        bist_mode_request = 1'b0;
        repeat (cycles) @(posedge core_clk);
        if (bist_done)
          bench_error("BIST: done after bist_mode fell during the run");
        model.bist_done = 1'b0;
        check_register(STATUS_ADDRESS);
      end else begin
        disable_block();
        bist_mode_request = 1'b0;
        repeat (8) @(posedge core_clk);
      end

      // back to functional mode: the held vertices go through
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      quiet = 1'b0;
      wait_drained();
      check_quiet();

      if (faulty) begin
        disable_block();
        bist_against_reset(cycles);
      end
    endtask

    task automatic wait_fabric_edge(longint target);
      while (u_ahb.edges + 1 < target)
        @(posedge fabric_clk);
    endtask

    function automatic logic [31:0] attributes_value();
      return {20'h0, model.awqos, 1'b0, model.awprot, model.awcache};
    endfunction

    function automatic void take_attributes(logic [31:0] value);
      model.awcache = value[3:0];
      model.awprot = value[6:4];
      model.awqos = value[11:8];
      u_memory.expected_awcache = model.awcache;
      u_memory.expected_awprot = model.awprot;
      u_memory.expected_awqos = model.awqos;
    endfunction

    // a short stretch of traffic after a reset, every beat checked
    task automatic traffic_check(logic [3:0] streams);
      configure(streams, 32'h0010_0000, 1'b1);
      push_random_strips(24, 8);
      wait_drained();
      check_quiet();
      disable_block();
    endtask

    // an AXI_ATTR write (or a read of ID) whose address phase is at a known edge,
    // with the resets asserted j fabric cycles after it. A fabric reset alone leaves
    // the write performed once or not at all, and the next read its own data; a core
    // reset clears everything.
    task automatic access_against_reset(bit core, bit fabric, int j, bit read = 1'b0);
      ahb_response_t response;
      ahb_response_t readback;
      logic [31:0]   previous;
      logic [31:0]   value;
      longint        start;
      previous = attributes_value();
      value = {20'h0, 4'($urandom_range(15)), 1'b0, 3'($urandom_range(7)), 4'($urandom_range(15))};
      if (value == previous)
        value[3:0] = ~value[3:0];
      start = u_ahb.edges + 4;
      fork
        if (read)
          ahb_access(1'b0, ID_ADDRESS, 32'h0, response, HSIZE_WORD, start);
        else
          ahb_access(1'b1, AXI_ATTR_ADDRESS, value, response, HSIZE_WORD, start);
        begin
          wait_fabric_edge(start + j);
          fork
            if (core)
              core_reset(CORE_RESET_CYCLES);
            if (fabric)
              fabric_reset(FABRIC_RESET_CYCLES);
          join
        end
      join
      repeat (4) @(posedge fabric_clk);
      ahb_access(1'b0, AXI_ATTR_ADDRESS, 32'h0, readback);
      if (readback.error)
        bench_error($sformatf("reset in cycle %0d of a write: read of AXI_ATTR ended with ERROR", j));
      else if (core && readback.rdata != {28'h0, AWCACHE_RESET})
        bench_error($sformatf("core reset in cycle %0d of a write: AXI_ATTR %h after it", j,
                              readback.rdata));
      else if (!core && read && readback.rdata != previous)
        bench_error($sformatf("fabric reset in cycle %0d of a read of ID: AXI_ATTR reads %h, not %h",
                              j, readback.rdata, previous));
      else if (!core && readback.rdata != previous && readback.rdata != value)
        bench_error($sformatf("fabric reset in cycle %0d of a write of %h over %h: AXI_ATTR %h", j,
                              value, previous, readback.rdata));
      else if (!core && !fabric && (response.error || readback.rdata != value))
        bench_error("write without a reset not performed");
      if (verbose)
        $display("%s%s reset %0d cycles after a write's address phase: %s, %s", core ? "core" : "",
                 fabric ? " fabric" : "", j, response.aborted ? "cut" : response.error ? "ERROR" : "OKAY",
                 readback.rdata == value ? "performed" : "not performed");
      if (!core)
        take_attributes(readback.rdata);
    endtask

    // queues an access for edge k after a reset pin change that is requested at the
    // next fabric_clk edge (X). Either pin then changes before edge X+1, which is
    // edge 1 of the new level. Returns edge X.
    task automatic access_after_pin_change(int k, bit write, logic [11:0] address,
                                           logic [31:0] wdata, bit core, bit level,
                                           output longint change_edge);
      ahb_request_t request;
      @(negedge fabric_clk);
      change_edge = u_ahb.edges + 1;
      request.start_edge = change_edge + k;
      request.select = 1'b1;
      request.write = write;
      request.trans = HTRANS_NONSEQ;
      request.address = address;
      request.size = HSIZE_WORD;
      request.wdata = wdata;
      u_ahb.groups_requested++;
      u_ahb.request_queue.push_back(request);
      u_ahb.group_last.push_back(1'b1);
      @(posedge fabric_clk);
      if (core)
        core_reset_request = !level;
      else
        fabric_reset_request = !level;
    endtask

    task automatic wait_queued_access(output ahb_response_t response);
      while (u_ahb.groups_done < u_ahb.groups_requested)
        @(posedge fabric_clk);
      response = u_ahb.response_queue.pop_front();
    endtask

    // an access at edge k after a core reset: ERROR at edges 1 and 2, performed
    // from edge 6, either at 3 to 5, and never performed after an ERROR
    task automatic access_after_core_reset(int k);
      ahb_response_t response;
      ahb_response_t readback;
      logic [31:0]   value;
      longint        change_edge;
      value = 32'h0000_0A5C;
      core_reset_assert();
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      access_after_pin_change(k, 1'b1, AXI_ATTR_ADDRESS, value, 1'b1, 1'b1, change_edge);
      wait_queued_access(response);
      if (core_release_fabric_edge != change_edge + 1)
        bench_error("core reset released later than the bench planned");
      core_settle();
      quiet = 1'b1;
      ahb_access(1'b0, AXI_ATTR_ADDRESS, 32'h0, readback);
      if (k <= 2 && !response.error)
        bench_error($sformatf("access at edge %0d after a core reset: OKAY", k));
      if (k >= 6 && response.error)
        bench_error($sformatf("access at edge %0d after a core reset: ERROR", k));
      if (readback.rdata != (response.error ? {28'h0, AWCACHE_RESET} : value))
        bench_error($sformatf("access at edge %0d after a core reset ended with %s, AXI_ATTR %h", k,
                              response.error ? "ERROR" : "OKAY", readback.rdata));
      if (verbose)
        $display("access at edge %0d after a core reset: %s", k, response.error ? "ERROR" : "OKAY");
      take_attributes(readback.rdata);
    endtask

    task automatic run_resets();
      ahb_response_t response;
      logic [31:0]   rdata;
      longint        accepted_before;
      longint        change_edge;
      int            waited;
      reset_all();

      // core reset in the middle of a burst
      configure(4'hF, 32'h0010_0000, 1'b1);
      u_memory.wready_stall_percent = 60;
      u_memory.response_latency = 60;
      push_strip(80, 5);
      waited = 0;
      while (u_memory.open_burst_beats == 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_memory.open_burst_beats == 0)
        bench_error("resets: no burst was ever half sent");
      core_reset();
      u_memory.wready_stall_percent = 0;

      // the first vertex after the reset waits for ENABLE and opens a strip
      accepted_before = u_source.accepted;
      push_strip(6, 0, 1'b1);
      repeat (40) @(posedge core_clk);
      if (u_source.accepted != accepted_before)
        bench_error("vertex beats taken after a core reset before ENABLE");
      quiet = 1'b1;
      check_all_registers();
      configure(4'hF, 32'h0010_0000, 1'b1);
      wait_drained();
      check_quiet();
      disable_block();

      // core reset in the middle of a vertex
      configure(4'hF, 32'h0010_0000, 1'b1);
      u_source.gap_percent = 30;
      push_strip(40, 5);
      repeat (60) @(posedge core_clk);
      while (u_source.accepted % 4 == 0)
        @(posedge core_clk);
      core_reset();
      u_source.gap_percent = 0;
      traffic_check(4'hF);

      // fabric reset in the middle of a clear of a counter that is not counting,
      // with traffic running
      configure(4'h5, 32'h0010_0000, 1'b1);
      push_strip(60, 5);
      fork
        begin
          ahb_access(1'b1, stream_register(1, TRIANGLE_COUNT), 32'h0, response);
        end
        begin
          repeat (6) @(posedge fabric_clk);
          fabric_reset();
        end
      join
      if (!response.aborted)
        bench_error("resets: an access survived a fabric reset");
      ahb_access(1'b0, stream_register(1, TRIANGLE_COUNT), 32'h0, response);
      if (response.rdata != 0 && response.rdata != model.triangle_count[1])
        bench_error($sformatf("stream 1 TRIANGLE_COUNT %0d after a clear cut by a fabric reset",
                              response.rdata));
      model.triangle_count[1] = response.rdata;
      wait_drained();
      check_quiet();
      disable_block();

      // the first access after a fabric reset, at edge 3
      fabric_reset_assert();
      repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
      access_after_pin_change(3, 1'b1, AXI_ATTR_ADDRESS, 32'h0000_0B21, 1'b0, 1'b1, change_edge);
      wait_queued_access(response);
      if (fabric_release_edge != change_edge + 1)
        bench_error("fabric reset released later than the bench planned");
      if (response.error || response.aborted)
        bench_error("access at edge 3 after a fabric reset not performed");
      take_attributes(32'h0000_0B21);
      check_all_registers();

      // accesses around a core reset
      for (int k = 1; k <= 7; k++)
        access_after_core_reset(k);

      // accesses whose data phase meets the front end's view of a falling core reset
      for (int k = 1; k <= 5; k++) begin
        access_after_pin_change(k, 1'b0, ID_ADDRESS, 32'h0, 1'b1, 1'b0, change_edge);
        core_in_reset = 1'b1;
        quiet = 1'b0;
        wait_queued_access(response);
        if (!response.error && response.rdata != ID_VALUE)
          bench_error($sformatf("read of ID at edge %0d of a core reset: %h", k, response.rdata));
        if (verbose)
          $display("access at edge %0d of a core reset: %s", k, response.error ? "ERROR" : "OKAY");
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_reset_release();
        core_settle();
        quiet = 1'b1;
      end
      access_after_pin_change(5, 1'b0, ID_ADDRESS, 32'h0, 1'b1, 1'b0, change_edge);
      core_in_reset = 1'b1;
      quiet = 1'b0;
      wait_queued_access(response);
      if (core_fall_fabric_edge != change_edge + 1)
        bench_error("core reset asserted later than the bench planned");
      if (!response.error)
        bench_error("access at the fifth edge of a core reset: OKAY");
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      core_reset_release();
      core_settle();
      quiet = 1'b1;

      // both resets together, from traffic
      configure(4'hA, 32'h0010_0000, 1'b1);
      push_strip(40, 5);
      repeat (100) @(posedge core_clk);
      reset_all();
      check_all_registers();
      traffic_check(4'h7);

      // each reset in each cycle of an AHB handshake
      for (int j = 0; j < 18; j++)
        access_against_reset(1'b0, 1'b1, j);
      for (int j = 0; j < 18; j++)
        access_against_reset(1'b0, 1'b1, j, 1'b1);
      for (int j = 0; j < 18; j++)
        access_against_reset(1'b1, 1'b0, j);
      for (int j = 0; j < 18; j += 3)
        access_against_reset(1'b1, 1'b1, j);
      access_against_reset(1'b0, 1'b0, 0);
      check_all_registers();
      traffic_check(4'hF);
    endtask

    task automatic run_single_stream();
      int  first_triangle;
      int  measured;
      real rate;
      real slowest = 0.0;
      int  first_stream;
      reset_all();

      // every stream in turn, from a random one
      first_stream = $urandom_range(3);
      for (int round = 0; round < STREAMS; round++) begin
        int stream;
        stream = (first_stream + round) % STREAMS;
        configure(4'b0001 << stream);
        u_memory.response_latency = 16;
        for (int strip = 0; strip < 60; strip++)
          push_strip($urandom_range(1, 4), 20);
        wait_drained();
        check_quiet();

        // a held channel stops assembly, the ring fills with one- and two-vertex
        // strips, and the records then leave the queue as fast as it refills
        u_memory.stall = 1'b1;
        push_strip(40, 0);
        for (int strip = 0; strip < 50; strip++)
          push_strip($urandom_range(1, 2), 0);
        push_strip(6, 0);
        repeat (600) @(posedge core_clk);
        u_memory.stall = 1'b0;
        wait_drained();
        check_quiet();

        // Long strips for the rate. A vertex cache written in every cycle holds off the
        // splitter's reads, so assembly starts when the ring is full and the link is first
        // held back. The buffer then gains one beat per triangle (three writes, two reads,
        // five port cycles), so its 64 beats are full 320 cycles later and every triangle
        // takes six port cycles from then on.
        first_triangle = model.triangle_serial;
        first_backpressure = -1;
        push_strip(300, 5);
        wait_drained();
        rate = steady_rate(first_triangle, model.triangle_serial, 64 * 5, measured);
        $display("single stream %0d: %0.3f cycles per triangle over %0d triangles", stream, rate,
                 measured);
        if (rate < 0.0)
          bench_error("single stream: no steady-state window");
        if (rate > slowest)
          slowest = rate;
        check_quiet();
        disable_block();
      end

      $display("FIGURE single_stream_cycles_per_triangle %0.3f", slowest);
      assert (slowest <= 6.0)
      else bench_error($sformatf("single_stream: %0.3f cycles per triangle, goal 6.0", slowest));
    endtask

    // streams with room for a given number of triangles each, then a long strip
    task automatic commit_round(logic [3:0] streams, int room [STREAMS], int vertices,
                                int stall_percent);
      for (int s = 0; s < STREAMS; s++)
        if (streams[s])
          set_stream(s, random_base(), 32'(room[s] * TRIANGLE_BYTES + $urandom_range(0, 2) * 32),
                     0);
      write_register(CTRL_ADDRESS, {24'h0, streams, 4'h1});
      u_memory.awready_stall_percent = stall_percent;
      u_memory.wready_stall_percent = stall_percent;
      push_strip(vertices, 10);
      wait_drained();
      check_quiet();
      disable_block();
    endtask

    // Decisions at the full rate (protocol models, finding 4). With the write channel held,
    // drain reads stop once the entries are full, so with a vertex always waiting each
    // splitter starts a triangle in the cycle after the previous decision. One-beat vertices
    // come every other cycle, since a vertex cache written in every cycle holds off the
    // splitter's reads until the link pauses. Rollbacks free
    // the buffer again, so decisions go on at that rate after the short stream runs out of
    // room. A decision needs the closing vertex registered first and the next one comes
    // four cycles or more later, while a count reads the decisions up to two cycles before
    // the access, seven or more core cycles before the response. The stream with room then
    // takes a commit after a rollback once its registers are rewritten.
    task automatic decision_spacing(logic [3:0] streams);
      ahb_response_t response;
      longint        accepted_before;
      longint        closed;
      int            short_stream;
      int            room;
      int            seen;
      int            limit;
      do
        short_stream = $urandom_range(3);
      while (!streams[short_stream]);
      room = $urandom_range(6, 16);
      for (int s = 0; s < STREAMS; s++)
        if (streams[s])
          set_stream(s, random_base(), (s == short_stream) ?
                     32'(room * TRIANGLE_BYTES + $urandom_range(0, 2) * BEAT_BYTES) : 32'h0001_0000, 0);
      write_register(stream_register(short_stream, TRIANGLE_COUNT), 32'h0);
      write_register(stream_register(short_stream, OVERFLOW_COUNT), 32'h0);
      write_register(CTRL_ADDRESS, {24'h0, streams, 4'h1});
      u_memory.stall = 1'b1;
      accepted_before = u_source.accepted;
      push_strip(64, 0, 1'b0, (model.stream_count() == 1) ? 1 : 0);
      while (u_source.accepted < accepted_before + 3 * model.stream_count())
        @(posedge core_clk);
      closed = core_cycle - 1;

      // commits while the room lasts, then rollbacks, each counted in the short stream
      for (int i = 0; i < 8; i++) begin
        bit rollbacks;
        rollbacks = i % 2 == 1;
        ahb_access(1'b0, stream_register(short_stream, rollbacks ? OVERFLOW_COUNT : TRIANGLE_COUNT),
                   32'h0, response);
        seen = int'(response.rdata);
        if (rollbacks && seen != 0)
          seen += room;
        limit = 1 + int'(core_cycle - closed - 11) / 4;
        if (seen > limit)
          bench_error($sformatf("streams %b: %0d decisions %0d cycles after the first triangle closed",
                                streams, seen, core_cycle - closed));
      end
      $display("commit: streams %b, %0d decisions within %0d cycles of the first closing vertex",
               streams, seen, core_cycle - closed);
      u_memory.stall = 1'b0;
      wait_drained();
      check_quiet();
      disable_block();

      write_register(stream_register(short_stream, SIZE), 32'h0001_0000);
      write_register(CTRL_ADDRESS, {24'h0, streams, 4'h1});
      push_strip(12, 0, 1'b1);
      wait_drained();
      check_quiet();
      disable_block();
    endtask

    task automatic run_commit();
      int room [STREAMS];
      reset_all();
      u_memory.response_latency = 24;

      // decisions four cycles apart at one, two, three and four streams
      decision_spacing(4'h4);
      decision_spacing(4'h3);
      decision_spacing(4'hD);
      decision_spacing(4'hF);

      // back-to-back decisions: commits, then rollbacks from the first short stream
      room = '{12, 40, 40, 40};
      commit_round(4'h1, room, 40, 0);
      room = '{30, 9, 30, 30};
      commit_round(4'h3, room, 30, 0);
      room = '{20, 20, 6, 14};
      commit_round(4'hF, room, 30, 0);

      // rollbacks while committed beats still drain behind a slow channel
      room = '{25, 25, 25, 25};
      commit_round(4'hF, room, 60, 70);
      room = '{8, 30, 30, 30};
      commit_round(4'h5, room, 50, 60);

      // the channel held until the buffers are full, the space running out meanwhile
      for (int s = 0; s < STREAMS; s++)
        set_stream(s, random_base(), 32'h0000_0C00, 0);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      u_memory.awready_stall_percent = 0;
      u_memory.wready_stall_percent = 0;
      u_memory.stall = 1'b1;
      push_strip(100, 5);
      repeat (1500) @(posedge core_clk);
      u_memory.stall = 1'b0;
      wait_drained();
      check_quiet();
      disable_block();

      // more room after the rollbacks: the strip carries on where it was
      for (int s = 0; s < STREAMS; s++)
        write_register(stream_register(s, SIZE), 32'h0000_3000);
      write_register(CTRL_ADDRESS, 32'h0000_00F1);
      push_strip(20, 0, 1'b1);
      wait_drained();
      check_quiet();
    endtask

    task automatic finish_run();
      repeat (10) @(posedge core_clk);
      check_writes();
      if (bench_errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", bench_errors);
      $finish;
    endtask

  endclass

  xfb_runs runs = new();

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, core period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": runs.run_workload();
      "latency": runs.run_latency();
      "strips": runs.run_strips();
      "overflow": runs.run_overflow();
      "backpressure": runs.run_backpressure();
      "link_errors": runs.run_link_errors();
      "registers": runs.run_registers();
      "bist": runs.run_bist(1'b0);
      "bist_fault": runs.run_bist(1'b1);
      "resets": runs.run_resets();
      "single_stream": runs.run_single_stream();
      "commit": runs.run_commit();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    runs.finish_run();
  end

endmodule
