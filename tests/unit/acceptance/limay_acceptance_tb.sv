module limay_acceptance_tb;
  import limay_tb_pkg::*;

  // rows that a tile may still owe at the port once its drain has read the last row, four in the
  // drain's FIFO and one in its output register
  localparam int DRAIN_ROWS = 5;
  // cycles from the last beat of a rejected list to the COMMAND write of the snapshot that must show it
  localparam int ERROR_CYCLES = 16;
  // cycles that res_tready stays low after the last list that can load while it is held
  localparam int HOLD_CYCLES = 3000;
  localparam int STALL_CYCLES = 1500;
  // cycles after the guard tile's last row within which a guarded beat must be accepted, the
  // bench's own margin for the slot to free and crd_tready to rise
  localparam int FREE_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 20000;
  localparam real WATCHDOG_US = 60.0;

  // clocks and resets
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic         crd_tvalid;
  logic         crd_tready;
  logic [255:0] crd_tdata;
  logic [31:0]  crd_tkeep;
  logic         crd_tlast;
  logic [0:0]   crd_tuser;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [8:0]   scan_out;

  limay_pce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .crd_tvalid     (crd_tvalid),
    .crd_tready     (crd_tready),
    .crd_tdata      (crd_tdata),
    .crd_tkeep      (crd_tkeep),
    .crd_tlast      (crd_tlast),
    .crd_tuser      (crd_tuser),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  limay_tb_stream_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .crd_tvalid (crd_tvalid),
    .crd_tready (crd_tready),
    .crd_tdata  (crd_tdata),
    .crd_tkeep  (crd_tkeep),
    .crd_tlast  (crd_tlast),
    .crd_tuser  (crd_tuser)
  );

  limay_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_arsize  (mem_arsize),
    .mem_arburst (mem_arburst),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast)
  );

  limay_tb_result_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast)
  );

  limay_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // case data
  string test_name = "";
  string phase = "start";
  logic [RECORD_BITS-1:0] tiles [MAX_TILES];
  int tile_count = 0;

  function automatic int field(input int tile, input int index);
    return int'(tiles[tile][32*index +: 32]);
  endfunction

  function automatic bit has_flag(input int tile, input int flag);
    return (field(tile, FIELD_FLAGS) & flag) != 0;
  endfunction

  // stream index of the first beat of list `list` (0, 1, ...) of a tile record
  function automatic int list_first(input int tile, input int list);
    int beat;
    beat = field(tile, FIELD_BEAT_FIRST);
    for (int l = 0; l < list; l++) begin
      while (!u_source.beats[beat][288]) begin
        beat++;
      end
      beat++;
    end
    return beat;
  endfunction

  function automatic int list_last(input int tile, input int list);
    int beat;
    beat = list_first(tile, list);
    while (!u_source.beats[beat][288]) begin
      beat++;
    end
    return beat;
  endfunction

  task automatic load_case();
    string directory;
    directory = {"tests/cases/acceptance/", test_name, "/"};
    for (int t = 0; t < MAX_TILES; t++) begin
      tiles[t] = '0;
    end
    $readmemh({directory, "tiles.hex"}, tiles);
    $readmemh({directory, "stream.hex"}, u_source.beats);
    $readmemh({directory, "rows.hex"}, u_sink.rows);
    $readmemh({directory, "fills.hex"}, u_memory.fills);
    while (tile_count < MAX_TILES && field(tile_count, FIELD_BEAT_COUNT) != 0) begin
      tile_count++;
    end
    if (tile_count == 0) begin
      fail({"no tiles in ", directory, "tiles.hex"});
    end
  endtask

  // every tile of a case runs with the settings of its first record
  task automatic write_settings();
    logic [31:0] layer;
    u_ring.write(REG_FEAT_BASE, field(0, FIELD_FEAT_BASE));
    u_ring.write(REG_WEIGHT_BASE, field(0, FIELD_WEIGHT_BASE));
    layer = field(0, FIELD_LAYER);
    u_ring.write(REG_LAYER, layer);
    for (int c = 0; c < 4; c++) begin
      u_ring.write(REG_BIAS0 + 8'(c), field(0, FIELD_BIAS + c));
    end
    for (int g = 0; g < (layer[8] ? 2 : 1); g++) begin
      u_memory.page_salt[20'(field(0, FIELD_FEAT_BASE) >> 12) + 20'(g)] = field(0, FIELD_FEAT_SALT);
    end
  endtask

  int expected_tiles_done = 0;
  int sent_beats [$];
  int result_tiles [$];
  bit expect_list_error = 1'b0;
  bit weights_loaded = 1'b0;

  task automatic send_tile(input int tile);
    if (has_flag(tile, FLAG_RESULT)) begin
      u_sink.expect_packet(tile, field(tile, FIELD_ROW_FIRST), field(tile, FIELD_ROW_COUNT));
      result_tiles.push_back(tile);
      expected_tiles_done++;
    end
    if (has_flag(tile, FLAG_LIST_ERROR)) begin
      expect_list_error = 1'b1;
    end
    u_memory.expect_fills(field(tile, FIELD_FILL_FIRST), field(tile, FIELD_FILL_COUNT));
    // the first tile that maps after the reset loads the weights, also when earlier cases are left out
    if (has_flag(tile, FLAG_RESULT) && !weights_loaded) begin
      u_memory.expected_loads.push_back(field(tile, FIELD_WEIGHT_BASE));
      weights_loaded = 1'b1;
    end
    u_source.enqueue(tile, field(tile, FIELD_BEAT_FIRST), field(tile, FIELD_BEAT_COUNT));
    for (int b = 0; b < field(tile, FIELD_BEAT_COUNT); b++) begin
      sent_beats.push_back(field(tile, FIELD_BEAT_FIRST) + b);
    end
  endtask

  function automatic bit tile_taken(input int tile);
    return u_source.accepted[tile] == field(tile, FIELD_BEAT_COUNT);
  endfunction

  task automatic wait_taken(input int tile);
    while (!tile_taken(tile)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    phase = "waiting for the last results";
    while (!u_source.idle() || crd_tvalid || !u_sink.idle()) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
  endtask

  // res_tready low until released, whatever the sink would do
  task automatic hold_results();
    u_sink.arm_stall(1000000000);
  endtask

  task automatic release_results();
    u_sink.stall_armed = 1'b0;
    u_sink.stall_running = 1'b0;
    u_sink.stall_cycles = 0;
  endtask

  task automatic snapshot(input bit clear, output logic [31:0] values [5]);
    u_ring.snapshot(clear, values);
    $display("snapshot at %0.3f ns: status %0h tiles %0d map_cycles %0d entries %0d issue %0d", $realtime,
             values[0], values[1], values[2], values[3], values[4]);
  endtask

  task automatic check_status();
    logic [31:0] values [5];
    phase = "final snapshot";
    snapshot(1'b0, values);
    if (values[0] != {31'd0, expect_list_error}) begin
      fail($sformatf("STATUS 0x%08h, expected 0x%08h", values[0], {31'd0, expect_list_error}));
    end
    if (values[1] != 32'(expected_tiles_done)) begin
      fail($sformatf("TILES_DONE %0d, expected %0d", values[1], expected_tiles_done));
    end
  endtask

  // port monitor
  longint cycle = 0;
  longint accept_cycle [MAX_BEATS];
  int rows_received [MAX_TILES];
  longint last_row_cycle [MAX_TILES];
  int fills_done = 0;
  bit fill_outstanding = 1'b0;
  int idle_cycles = 0;

  // a guarded beat may be accepted only once the guard tile has drained
  int guard_beat [$];
  int guard_tile [$];
  string guard_what [$];
  bit guard_seen [$];

  initial begin
    for (int t = 0; t < MAX_TILES; t++) begin
      rows_received[t] = 0;
    end
  end

  always @(posedge clk) begin
    int tile;
    int needed;
    int beat;

    cycle++;
    if (rst_n) begin
      if (crd_tvalid && crd_tready && sent_beats.size() != 0) begin
        beat = sent_beats.pop_front();
        accept_cycle[beat] = cycle;
        foreach (guard_beat[k]) begin
          if (guard_beat[k] == beat) begin
            guard_seen[k] = 1'b1;
            $display("%s: beat %0d accepted with %0d rows of tile %0d received", guard_what[k], beat,
                     rows_received[guard_tile[k]], guard_tile[k]);
            if (rows_received[guard_tile[k]] < field(guard_tile[k], FIELD_ROW_COUNT) - DRAIN_ROWS) begin
              fail($sformatf("%s: beat %0d accepted with %0d of the %0d rows of tile %0d received", guard_what[k],
                             beat, rows_received[guard_tile[k]], field(guard_tile[k], FIELD_ROW_COUNT),
                             guard_tile[k]));
            end
          end
        end
      end

      if (mem_arvalid && mem_arready) begin
        fill_outstanding = mem_arlen == 8'd7;
      end
      if (mem_rvalid && mem_rready && mem_rlast && fill_outstanding) begin
        fill_outstanding = 1'b0;
        fills_done++;
      end

      if (res_tvalid && res_tready && result_tiles.size() != 0) begin
        tile = result_tiles[0];
        needed = field(tile, FIELD_FILL_COUNT);
        if (rows_received[tile] == 0 && fills_done < needed) begin
          fail($sformatf("first row of tile %0d left after %0d of its %0d line fills", tile, fills_done, needed));
        end
        rows_received[tile]++;
        if (rows_received[tile] == field(tile, FIELD_ROW_COUNT)) begin
          last_row_cycle[tile] = cycle;
          void'(result_tiles.pop_front());
          fills_done -= needed;
        end
      end
    end

    foreach (guard_beat[k]) begin
      if (!guard_seen[k] && rows_received[guard_tile[k]] == field(guard_tile[k], FIELD_ROW_COUNT) &&
          cycle == last_row_cycle[guard_tile[k]] + FREE_CYCLES) begin
        fail($sformatf("%s: beat %0d still waits %0d cycles after the last row of tile %0d", guard_what[k],
                       guard_beat[k], FREE_CYCLES, guard_tile[k]));
      end
    end

    if ((crd_tvalid && crd_tready) || (mem_rvalid && mem_rready) || (res_tvalid && res_tready) || ring_in_valid) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles == PROGRESS_CYCLES) begin
      fail($sformatf("no transfer on any port for %0d cycles while %s", PROGRESS_CYCLES, phase));
      $finish;
    end
  end

  task automatic guard(input int beat, input int tile, input string what);
    guard_beat.push_back(beat);
    guard_tile.push_back(tile);
    guard_what.push_back(what);
    guard_seen.push_back(1'b0);
  endtask

  // the beat at `beat` waits for the mapping of the tile whose input list ends at `last`, which
  // takes at least MAP_CYCLES cycles after that list's last beat
  task automatic check_mapping_wait(input int tile, input int last, input int beat, input string what);
    logic [31:0] values [5];
    longint gap;
    snapshot(1'b1, values);
    gap = accept_cycle[beat] - accept_cycle[last];
    $display("%s: beat %0d accepted %0d cycles after the last input beat, MAP_CYCLES %0d, model decisions %0d",
             what, beat, gap, values[2], field(tile, FIELD_DECISIONS));
    if (values[2] < 32'(field(tile, FIELD_DECISIONS))) begin
      fail($sformatf("MAP_CYCLES %0d below the model's %0d decisions", values[2], field(tile, FIELD_DECISIONS)));
    end
    if (gap < longint'(values[2])) begin
      fail($sformatf("%s: beat %0d accepted %0d cycles after the last input beat of tile %0d, whose mapping took %0d",
                     what, beat, gap, tile, values[2]));
    end
  endtask

  // tests
  task automatic test_acceptance_wait();
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    hold_results();
    guard(list_first(2, 0), 0, "output list of tile C");
    phase = "tiles A, B and C with res_tready low";
    for (int t = 0; t < 3; t++) begin
      send_tile(t);
    end
    wait_taken(1);
    repeat (HOLD_CYCLES) @(posedge clk);
    if (u_source.accepted[2] != 0) begin
      fail($sformatf("%0d beats of tile C accepted while tiles A and B are in flight", u_source.accepted[2]));
    end
    release_results();
    wait_idle();
    check_status();
  endtask

  task automatic test_input_wait();
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    phase = "tiles P and X";
    send_tile(0);
    send_tile(1);
    wait_idle();
    check_mapping_wait(0, list_last(0, 1), list_first(1, 1), "input list of tile X");
    expect_list_error = 1'b0;
    expected_tiles_done = 0;
    check_status();
  endtask

  task automatic test_settings_fetch();
    int tile_c;
    logic [31:0] bias;

    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    tile_c = 3;
    phase = "tiles S, A, B and C back to back";
    for (int t = 0; t <= tile_c; t++) begin
      send_tile(t);
    end

    // A drains late, so that C's fetch, if taken when a slot frees, comes after the writes
    fork
      begin
        while (!u_sink.done[0]) begin
          @(posedge clk);
        end
        u_sink.arm_stall(STALL_CYCLES);
      end
    join_none

    // the next tile's settings, written once C's lists are in
    wait_taken(tile_c);
    #400.0;
    phase = "settings written after tile C's lists";
    bias = field(tile_c, FIELD_BIAS) + 32'd100000;
    u_ring.write(REG_FEAT_BASE, 32'h1000_C000);
    u_ring.write(REG_BIAS0, bias);
    wait_idle();
    check_status();
  endtask

  task automatic test_list_error_timing();
    logic [31:0] values [5];

    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    hold_results();
    guard(list_first(2, 0), 0, "rejected output list");
    phase = "rejected output list with two tiles in flight";
    for (int t = 0; t < tile_count; t++) begin
      send_tile(t);
    end
    fork
      begin
        wait_taken(1);
        repeat (HOLD_CYCLES) @(posedge clk);
        release_results();
      end
    join_none

    wait_taken(2);
    repeat (ERROR_CYCLES) @(posedge clk);
    snapshot(1'b0, values);
    if (values[0][0] !== 1'b1) begin
      fail($sformatf("LIST_ERROR clear in a snapshot requested %0d cycles after the last beat of the rejected list",
                     ERROR_CYCLES));
    end
    wait_idle();
    check_status();
  endtask

  task automatic test_reject_last_beat();
    int only;
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;
    if (!$value$plusargs("case=%d", only)) begin
      only = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      if (only != 0 && only != t + 1) begin
        continue;
      end
      phase = $sformatf("rejected list and good tile, case %0d", t + 1);
      send_tile(t);
      wait_idle();
    end
    check_status();
  endtask

  task automatic test_order_break();
    u_memory.latency_min = 1;
    u_memory.latency_max = 1;

    phase = "output list in place of an input list that waits for a mapping";
    send_tile(0);
    send_tile(1);
    wait_idle();
    check_mapping_wait(0, list_last(0, 1), list_first(1, 1), "output list in place of the input list");

    phase = "input list with no output list waiting and both slots full";
    expect_list_error = 1'b0;
    expected_tiles_done = 0;
    hold_results();
    guard(list_first(4, 0), 2, "input list with no output list waiting");
    for (int t = 2; t < tile_count; t++) begin
      send_tile(t);
    end
    wait_taken(3);
    repeat (HOLD_CYCLES) @(posedge clk);
    if (u_source.accepted[4] != 0) begin
      fail($sformatf("%0d beats of the stray input list accepted while two tiles are in flight",
                     u_source.accepted[4]));
    end
    release_results();
    wait_idle();
    check_status();
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
    end
    load_case();

    repeat (20) @(posedge clk);
    @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    u_ring.reset_shadow();
    write_settings();

    case (test_name)
      "acceptance_wait": test_acceptance_wait();
      "input_wait": test_input_wait();
      "settings_fetch": test_settings_fetch();
      "list_error_timing": test_list_error_timing();
      "reject_last_beat": test_reject_last_beat();
      "order_break": test_order_break();
      default: fail({"unknown test ", test_name});
    endcase

    if (u_memory.expected_fills.size() != 0) begin
      fail($sformatf("%0d expected line fills never came, the next at 0x%08h", u_memory.expected_fills.size(),
                     u_memory.expected_fills[0]));
    end
    if (u_memory.expected_loads.size() != 0) begin
      fail($sformatf("%0d expected weight loads never came", u_memory.expected_loads.size()));
    end
    $display("%s: %0d list beats, %0d result packets, %0d fills, %0.1f us", test_name, u_source.total_accepted,
             u_sink.packets_done, u_memory.fills_seen, $realtime / 1000.0);
    if (errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog at %0.0f us while %s", WATCHDOG_US, phase));
    $display("FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
