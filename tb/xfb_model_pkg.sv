package xfb_model_pkg;

  localparam int STREAMS = 4;
  localparam int BEAT_BYTES = 32;
  localparam int TRIANGLE_BYTES = 96;
  localparam int OUTSTANDING_LIMIT = 8;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;

  // edges from a reset pin change until its synchronized reset has acted
  localparam int RESET_SETTLE_CYCLES = 4;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] AXI_ATTR_ADDRESS = 12'h00C;
  localparam logic [11:0] LINK_ERROR_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] PATCH_SEQUENCE_ADDRESS = 12'h014;
  localparam logic [11:0] STREAM_BLOCK_ADDRESS = 12'h100;

  localparam int BASE_LO = 0;
  localparam int BASE_HI = 1;
  localparam int SIZE = 2;
  localparam int OFFSET = 3;
  localparam int OVERFLOW_COUNT = 4;
  localparam int TRIANGLE_COUNT = 5;
  localparam int RESPONSE_ERROR_COUNT = 6;
  localparam int STREAM_REGISTERS = 7;

  localparam logic [31:0] ID_VALUE = 32'h5846_4201;
  localparam logic [3:0] AWCACHE_RESET = 4'b0011;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  function automatic logic [11:0] stream_register(int stream, int index);
    return STREAM_BLOCK_ADDRESS + 12'(stream * 32 + index * 4);
  endfunction

  // error accounting for every part of the bench
  int bench_errors;

  function automatic void bench_error(string message);
    if (bench_errors == 0)
      $display("BENCH FAIL");
    bench_errors++;
    $error("%s", message);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[word * 32 +: 32] = $urandom();
    return data;
  endfunction

  typedef struct {
    logic [255:0] data;
    bit           patch_start;
    bit           restart;
    bit           vertex_end;
    int           idle_cycles;
  } source_beat_t;

  typedef struct {
    int           stream;
    logic [47:0]  address;
    logic [255:0] data;
    longint       cycle;
  } written_beat_t;

  typedef struct {
    logic [47:0]  address;
    logic [255:0] data;
    int           triangle;
  } expected_beat_t;

  typedef struct {
    longint closing_cycle;
    longint first_write_cycle;
    bit     committed;
  } triangle_record_t;

  // start_edge: the fabric_clk edge of the first address phase, or 0 for the next one
  typedef struct {
    longint       start_edge;
    bit           select;
    bit           write;
    logic [1:0]   trans;
    logic [11:0]  address;
    logic [2:0]   size;
    logic [31:0]  wdata;
  } ahb_request_t;

  typedef struct {
    bit           error;
    bit           aborted;
    logic [31:0]  rdata;
  } ahb_response_t;

  class xfb_model;

    // configuration
    bit           enable;
    logic [3:0]   stream_enable;
    logic [3:0]   awcache;
    logic [2:0]   awprot;
    logic [3:0]   awqos;
    logic [31:0]  base_low [STREAMS];
    logic [15:0]  base_high [STREAMS];
    logic [31:0]  size [STREAMS];
    logic [31:0]  offset [STREAMS];

    // counters and status
    logic [31:0]  overflow_count [STREAMS];
    logic [31:0]  triangle_count [STREAMS];
    logic [31:0]  response_error_count [STREAMS];
    logic [31:0]  link_error_count;
    bit           link_error;
    logic [31:0]  patch_sequence;
    bit           bist_done;
    bit           bist_fail;
    logic [9:0]   bist_fail_map;

    // vertex link
    int           beat_index;
    bit           discarding;
    bit           first_restart;
    bit           first_patch_start;
    logic [255:0] vertex_data [STREAMS];
    bit           restart_pending;

    // strip
    longint       position;
    logic [255:0] trailing [STREAMS][2];

    // predictions
    expected_beat_t   expected [STREAMS][$];
    triangle_record_t triangles [int];
    int               triangle_serial;
    logic [255:0]     image [logic [47:0]];

    // Vertex caches. Every beat is written into its stream's cache. v[k] is read from the
    // cache only if a later beat of the stream reached the stripe register before the
    // splitter took v[k]. That moment is not seen at the ports, so a vertex counts as held in
    // the stripe register only when no later beat of its stream came before its triangle's
    // first W beat, or before the block was next found idle.
    longint           cache_writes [STREAMS];
    longint           cache_vertices [STREAMS];
    longint           stripe_held [STREAMS];
    int               newest_triangle [STREAMS];
    bit               newest_open [STREAMS];
    bit [STREAMS-1:0] held_pending [int];
    longint           later_beat [int];

    // statistics
    int vertices_kept;
    int vertices_dropped;
    int commits;
    int rollbacks;
    int link_errors;
    longint link_error_cycles [$];

    // deliberate faults of the prediction, to show that the bench fails on them
    string fault;

    function new();
      void'($value$plusargs("model_fault=%s", fault));
      core_reset();
    endfunction

    // core reset clears every register and the link and strip state;
    // beats that were predicted but not yet written are abandoned
    function void core_reset();
      enable = 0;
      stream_enable = 0;
      awcache = AWCACHE_RESET;
      awprot = 0;
      awqos = 0;
      for (int s = 0; s < STREAMS; s++) begin
        base_low[s] = 0;
        base_high[s] = 0;
        size[s] = 0;
        offset[s] = 0;
        overflow_count[s] = 0;
        triangle_count[s] = 0;
        response_error_count[s] = 0;
        expected[s].delete();
      end
      for (int s = 0; s < STREAMS; s++) begin
        cache_writes[s] = 0;
        cache_vertices[s] = 0;
        stripe_held[s] = 0;
        newest_triangle[s] = -1;
        newest_open[s] = 0;
      end
      held_pending.delete();
      later_beat.delete();
      link_error_count = 0;
      link_error = 0;
      patch_sequence = 0;
      bist_done = 0;
      bist_fail = 0;
      bist_fail_map = 0;
      beat_index = 0;
      discarding = 0;
      restart_pending = 1;
      position = 0;
    endfunction

    function int stream_count();
      return $countones(stream_enable);
    endfunction

    // the stream of beat i of a vertex: the i-th enabled stream
    function int beat_stream(int index);
      int seen = 0;
      for (int s = 0; s < STREAMS; s++)
        if (stream_enable[s]) begin
          if (seen == index)
            return s;
          seen++;
        end
      return -1;
    endfunction

    function logic [47:0] base(int stream);
      return {base_high[stream], base_low[stream][31:5], 5'b0};
    endfunction

    function longint remaining(int stream);
      return longint'(size[stream]) - longint'(offset[stream]);
    endfunction

    function logic [31:0] saturating_increment(logic [31:0] count);
      return (count == 32'hFFFF_FFFF) ? count : count + 1;
    endfunction

    function bit vertex_open();
      return beat_index != 0;
    endfunction

    function bit pending_writes();
      for (int s = 0; s < STREAMS; s++)
        if (expected[s].size() != 0)
          return 1;
      return 0;
    endfunction

    function void count_link_error(longint cycle);
      link_error_count = saturating_increment(link_error_count);
      link_error = 1;
      link_errors++;
      link_error_cycles.push_back(cycle);
    endfunction

    // one accepted beat of the vertex link
    function void accept_beat(logic [255:0] data, bit patch_start, bit restart, bit vertex_end,
                              longint cycle);
      int last;
      if (discarding) begin
        if (vertex_end)
          discarding = 0;
        return;
      end
      if (beat_index == 0) begin
        first_restart = restart;
        first_patch_start = patch_start;
      end
      stripe_beat(beat_stream(beat_index), cycle);
      vertex_data[beat_stream(beat_index)] = data;
      beat_index++;
      last = stream_count();
      if (beat_index == last) begin
        beat_index = 0;
        if (!vertex_end) begin
          count_link_error(cycle);
          discarding = 1;
        end
        close_vertex(cycle);
      end else if (vertex_end) begin
        beat_index = 0;
        count_link_error(cycle);
        vertices_dropped++;
      end
    endfunction

    function void close_vertex(longint cycle);
      int committed = -1;
      if (first_restart || restart_pending) begin
        position = 0;
        restart_pending = 0;
      end
      if (first_patch_start)
        patch_sequence++;
      if (position >= 2) begin
        close_triangle(cycle);
        if (triangles[triangle_serial - 1].committed) begin
          committed = triangle_serial - 1;
          held_pending[committed] = stream_enable;
        end
      end
      for (int s = 0; s < STREAMS; s++)
        if (stream_enable[s]) begin
          trailing[s][0] = trailing[s][1];
          trailing[s][1] = vertex_data[s];
          cache_vertices[s]++;
          newest_triangle[s] = committed;
          newest_open[s] = 1;
        end
      position++;
      vertices_kept++;
    endfunction

    function void close_triangle(longint cycle);
      bit fits = 1;
      logic [255:0] beat [3];
      triangle_record_t record;
      for (int s = 0; s < STREAMS; s++)
        if (stream_enable[s] && remaining(s) < TRIANGLE_BYTES)
          fits = 0;
      record.closing_cycle = cycle;
      record.first_write_cycle = -1;
      record.committed = fits;
      triangles[triangle_serial] = record;
      for (int s = 0; s < STREAMS; s++) begin
        if (!stream_enable[s])
          continue;
        if (!fits) begin
          if (remaining(s) < TRIANGLE_BYTES)
            overflow_count[s] = saturating_increment(overflow_count[s]);
          continue;
        end
        if (position[0] == (fault == "winding")) begin
          beat[0] = trailing[s][0];
          beat[1] = trailing[s][1];
        end else begin
          beat[0] = trailing[s][1];
          beat[1] = trailing[s][0];
        end
        beat[2] = vertex_data[s];
        for (int b = 0; b < 3; b++) begin
          expected_beat_t item;
          item.address = base(s) + 48'(offset[s]) + 48'(b * BEAT_BYTES);
          item.data = beat[b];
          item.triangle = triangle_serial;
          expected[s].push_back(item);
          image[item.address] = item.data;
        end
        offset[s] = offset[s] + TRIANGLE_BYTES;
        triangle_count[s] = saturating_increment(triangle_count[s]);
      end
      if (fits)
        commits++;
      else
        rollbacks++;
      triangle_serial++;
    endfunction

    // a beat that replaces the stream's newest vertex in its stripe register
    function void stripe_beat(int stream, longint cycle);
      cache_writes[stream]++;
      if (newest_open[stream]) begin
        newest_open[stream] = 0;
        if (newest_triangle[stream] >= 0)
          later_beat[newest_triangle[stream] * STREAMS + stream] = cycle;
      end
    endfunction

    // The splitters took the closing vertex before the triangle's first W beat, so each
    // stream whose later beat came no earlier than that beat held the vertex in its stripe
    // register.
    function void stripe_written(int triangle, longint cycle);
      if (!held_pending.exists(triangle))
        return;
      for (int s = 0; s < STREAMS; s++)
        if (held_pending[triangle][s]) begin
          int key;
          key = triangle * STREAMS + s;
          if (!later_beat.exists(key) || later_beat[key] >= cycle) begin
            stripe_held[s]++;
            if (newest_triangle[s] == triangle)
              newest_open[s] = 0;
          end
          later_beat.delete(key);
        end
      held_pending.delete(triangle);
    endfunction

    // STATUS.IDLE read as 1: every splitter has taken its stream's newest vertex
    function void stripe_idle();
      for (int s = 0; s < STREAMS; s++)
        if (newest_open[s]) begin
          stripe_held[s]++;
          newest_open[s] = 0;
        end
      held_pending.delete();
      later_beat.delete();
    endfunction

    function void write_response(int stream, logic [1:0] bresp);
      if (bresp[1])
        response_error_count[stream] = saturating_increment(response_error_count[stream]);
    endfunction

    // one written beat against the prediction; returns an empty string on a match
    function string check_write(written_beat_t beat);
      expected_beat_t item;
      if (beat.stream < 0 || beat.stream >= STREAMS)
        return $sformatf("write with awid %0d", beat.stream);
      if (expected[beat.stream].size() == 0)
        return $sformatf("stream %0d: unexpected write at %h", beat.stream, beat.address);
      item = expected[beat.stream].pop_front();
      if (triangles.exists(item.triangle) && triangles[item.triangle].first_write_cycle < 0) begin
        triangles[item.triangle].first_write_cycle = beat.cycle;
        stripe_written(item.triangle, beat.cycle);
      end
      if (beat.address != item.address)
        return $sformatf("stream %0d triangle %0d: address %h, expected %h", beat.stream,
                         item.triangle, beat.address, item.address);
      if (beat.data != item.data)
        return $sformatf("stream %0d triangle %0d address %h: data %h, expected %h", beat.stream,
                         item.triangle, beat.address, beat.data, item.data);
      return "";
    endfunction

    function logic [31:0] status(bit idle);
      return {6'b0, bist_fail_map, 11'b0, vertex_open(), bist_fail, bist_done, link_error, idle};
    endfunction

    // an AHB access predicted at its address phase: returns the expected
    // error flag, gives the expected read data and applies an accepted write
    function bit access(bit write, logic [11:0] address, logic [2:0] hsize, logic [31:0] wdata,
                        bit idle, output logic [31:0] rdata);
      int stream;
      int index;
      rdata = 0;
      if (hsize != HSIZE_WORD || address[1:0] != 0)
        return 1;
      case (address)
        ID_ADDRESS: begin
          rdata = ID_VALUE;
          if (fault == "reset_value")
            rdata[0] = !rdata[0];
          return write;
        end
        CTRL_ADDRESS: begin
          rdata = {24'b0, stream_enable, 3'b0, enable};
          if (write) begin
            if (wdata[7:4] != stream_enable && (enable || !idle))
              return 1;
            if (wdata[0] && wdata[7:4] == 0)
              return 1;
            if (wdata[0] && !enable)
              restart_pending = 1;
            enable = wdata[0];
            stream_enable = wdata[7:4];
          end
          return 0;
        end
        STATUS_ADDRESS: begin
          rdata = status(idle);
          if (write && wdata[1])
            link_error = 0;
          return 0;
        end
        AXI_ATTR_ADDRESS: begin
          rdata = {20'b0, awqos, 1'b0, awprot, awcache};
          if (write && (enable || !idle))
            return 1;
          if (write) begin
            awcache = wdata[3:0];
            awprot = wdata[6:4];
            awqos = wdata[11:8];
          end
          return 0;
        end
        LINK_ERROR_COUNT_ADDRESS: begin
          rdata = link_error_count;
          if (write)
            link_error_count = 0;
          return 0;
        end
        PATCH_SEQUENCE_ADDRESS: begin
          rdata = patch_sequence;
          return write;
        end
        default: ;
      endcase
      if (address < STREAM_BLOCK_ADDRESS || address >= STREAM_BLOCK_ADDRESS + 12'h080)
        return 1;
      stream = (address - STREAM_BLOCK_ADDRESS) / 32;
      index = ((address - STREAM_BLOCK_ADDRESS) % 32) / 4;
      case (index)
        BASE_LO: rdata = {base_low[stream][31:5], 5'b0};
        BASE_HI: rdata = {16'b0, base_high[stream]};
        SIZE: rdata = {size[stream][31:5], 5'b0};
        OFFSET: rdata = {offset[stream][31:5], 5'b0};
        OVERFLOW_COUNT: rdata = overflow_count[stream];
        TRIANGLE_COUNT: rdata = triangle_count[stream];
        RESPONSE_ERROR_COUNT: rdata = response_error_count[stream];
        default: return 1;
      endcase
      if (!write)
        return 0;
      case (index)
        OVERFLOW_COUNT: overflow_count[stream] = 0;
        TRIANGLE_COUNT: triangle_count[stream] = 0;
        RESPONSE_ERROR_COUNT: response_error_count[stream] = 0;
        default: begin
          if (enable || !idle)
            return 1;
          case (index)
            BASE_LO: base_low[stream] = {wdata[31:5], 5'b0};
            BASE_HI: base_high[stream] = wdata[15:0];
            SIZE: size[stream] = {wdata[31:5], 5'b0};
            default: offset[stream] = {wdata[31:5], 5'b0};
          endcase
        end
      endcase
      return 0;
    endfunction

  endclass

endpackage
