`timescale 1ns/1ps

module limay_reset_tb;
  import limay_tb_pkg::*;

  localparam int TILE_A = 0;
  localparam int TILE_B = 1;
  localparam int WAIT_CYCLES = 20000;
  localparam int ABANDON_CYCLES = 200;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // resets
  // the partners sample their reset on clk edges, so they get rst_n held until the next edge
  // to see every pulse that the block sees
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic partner_rst_n = 1'b0;
  logic test_mode = 1'b0;

  always @(negedge rst_n) begin
    partner_rst_n = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      partner_rst_n <= 1'b1;
    end
  end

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
  logic         res_tready = 1'b0;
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
    .test_mode      (test_mode),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  limay_tb_stream_source u_source (
    .clk        (clk),
    .rst_n      (partner_rst_n),
    .crd_tvalid (crd_tvalid),
    .crd_tready (crd_tready),
    .crd_tdata  (crd_tdata),
    .crd_tkeep  (crd_tkeep),
    .crd_tlast  (crd_tlast),
    .crd_tuser  (crd_tuser)
  );

  limay_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (partner_rst_n),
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

  limay_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // case data
  logic [RECORD_BITS-1:0] tiles [MAX_TILES];
  logic [127:0]           rows [MAX_ROWS];

  function automatic logic [31:0] field(input int tile, input int index);
    return tiles[tile][32*index +: 32];
  endfunction

  // result beats as the sink side sees them
  int beats_taken = 0;
  int row_errors = 0;
  int expected_row = -1;

  always @(posedge clk) begin
    if (res_tvalid && res_tready) begin
      beats_taken++;
      if (expected_row >= 0) begin
        if (res_tdata !== rows[expected_row]) begin
          row_errors++;
        end
        expected_row++;
      end
    end
  end

  // a result beat of tile A waits with res_tready low while tile B reads
  localparam int BEAT_WAITING = 0;
  localparam int READ_IN_FLIGHT = 1;

  logic [1:0] waited;

  assign waited[BEAT_WAITING] = res_tvalid && !res_tready;
  assign waited[READ_IN_FLIGHT] = res_tvalid && !res_tready && mem_rready && u_memory.outstanding;

  // tiles
  task automatic program_tile(input int tile);
    logic [31:0] settings [8];
    settings[REG_FEAT_BASE] = field(tile, FIELD_FEAT_BASE);
    settings[REG_WEIGHT_BASE] = field(tile, FIELD_WEIGHT_BASE);
    settings[REG_LAYER] = field(tile, FIELD_LAYER);
    for (int c = 0; c < 4; c++) begin
      settings[4 + c] = field(tile, FIELD_BIAS + c);
    end
    foreach (settings[a]) begin
      if (a != 3) begin
        u_ring.write(8'(a), settings[a]);
      end
    end
    for (int g = 0; g < (settings[REG_LAYER][8] ? 2 : 1); g++) begin
      u_memory.page_salt[settings[REG_FEAT_BASE][31:12] + 20'(g)] = field(tile, FIELD_FEAT_SALT);
    end
  endtask

  task automatic send_tile(input int tile);
    program_tile(tile);
    u_source.accepted[tile] = 0;
    u_source.enqueue(tile, field(tile, FIELD_BEAT_FIRST), field(tile, FIELD_BEAT_COUNT));
  endtask

  // the last tile's lists are in, and its fetch has surely ended
  task automatic wait_lists(input int tile, input string what);
    int cycles = 0;
    while (u_source.accepted[tile] < int'(field(tile, FIELD_BEAT_COUNT)) && cycles < WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    check(u_source.accepted[tile] == int'(field(tile, FIELD_BEAT_COUNT)), {"lists taken, ", what});
    #200;
  endtask

  task automatic wait_cycles_for(input int which, input string what);
    int cycles = 0;
    while (!waited[which] && cycles < WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    check(waited[which], what);
  endtask

  // a long reset of the block and its partners, so every case starts clean
  task automatic clean_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    res_tready = 1'b0;
    expected_row = -1;
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  task automatic load_two_tiles(input string what);
    send_tile(TILE_A);
    wait_lists(TILE_A, {"tile A, ", what});
    send_tile(TILE_B);
    wait_cycles_for(BEAT_WAITING, {"a result beat of tile A waits, ", what});
    wait_cycles_for(READ_IN_FLIGHT, {"tile B reads while the beat waits, ", what});
    @(posedge clk);
  endtask

  // handshake outputs while a short reset is in effect
  logic window_open = 1'b0;
  logic window_reported = 1'b0;
  int   window_faults = 0;

  always begin
    #0.05;
    if (window_open && (crd_tready !== 1'b0 || mem_arvalid !== 1'b0 || mem_rready !== 1'b0 || res_tvalid !== 1'b0)) begin
      if (!window_reported) begin
        window_reported = 1'b1;
        $display("FAIL at %0.3f ns: output high in reset, crd_tready %b mem_arvalid %b mem_rready %b res_tvalid %b",
                 $realtime, crd_tready, mem_arvalid, mem_rready, res_tvalid);
      end
      window_faults++;
    end
  end

  // rst_n falls a quarter period after an edge and rises a quarter period after the last of
  // `edges` further edges, and res_tready rises with it
  task automatic short_reset(input int edges, input string what);
    int taken_before;
    int reads_before;
    int faults_before;
    int cycles;
    logic res_seen;
    logic ar_seen;

    taken_before = beats_taken;
    faults_before = window_faults;
    @(posedge clk);
    #0.23;
    rst_n = 1'b0;
    #0.01;
    window_reported = 1'b0;
    window_open = 1'b1;
    repeat (edges) @(posedge clk);
    #0.22;
    rst_n = 1'b1;
    res_tready = 1'b1;

    // the window closes just ahead of the second edge, because outputs may rise on that edge
    @(posedge clk);
    #0.88;
    window_open = 1'b0;
    @(posedge clk);
    #0.1;
    check(window_faults == faults_before, {"crd_tready, mem_arvalid, mem_rready and res_tvalid low until the reset ends, ", what});
    check(beats_taken == taken_before, {"waiting result beat not taken, ", what});

    // tiles abandoned
    taken_before = beats_taken;
    reads_before = u_memory.fills_seen + u_memory.weight_bursts_seen;
    res_seen = 1'b0;
    ar_seen = 1'b0;
    for (cycles = 0; cycles < ABANDON_CYCLES; cycles++) begin
      @(posedge clk);
      res_seen |= res_tvalid;
      ar_seen |= mem_arvalid;
    end
    check(!res_seen && beats_taken == taken_before, {"no result beat after the reset, ", what});
    check(!ar_seen && u_memory.fills_seen + u_memory.weight_bursts_seen == reads_before, {"no read after the reset, ", what});
    check(crd_tready === 1'b1, {"crd_tready high once the reset has ended, ", what});
  endtask

  // tile A runs again from the reset and its rows are exact
  task automatic rerun_tile(input string what);
    int cycles = 0;
    int first_row;
    int row_count;

    first_row = int'(field(TILE_A, FIELD_ROW_FIRST));
    row_count = int'(field(TILE_A, FIELD_ROW_COUNT));
    row_errors = 0;
    expected_row = first_row;
    send_tile(TILE_A);
    while (expected_row < first_row + row_count && cycles < WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);
    check(expected_row == first_row + row_count && row_errors == 0 && !res_tvalid,
          {"tile A exact after the reset, ", what});
    if (expected_row != first_row + row_count || row_errors != 0) begin
      $display("  %0d of %0d rows, %0d wrong", expected_row - first_row, row_count, row_errors);
    end
    expected_row = -1;
  endtask

  task automatic core_case(input int edges, input string what);
    int failed_before;
    clean_reset();
    load_two_tiles(what);
    failed_before = failed;
    short_reset(edges, what);
    if (failed == failed_before) begin
      rerun_tile(what);
    end
  endtask

  // ring packets back to back across a ring reset that spans two ring edges, checked by the
  // ring master's own monitor
  task automatic ring_case();
    logic [47:0] train [$];
    int errors_before;

    for (int k = 0; k < 8; k++) begin
      train.push_back(ring_packet(OP_READ, 4'd0, REG_ID, 32'(k)));
    end
    errors_before = errors;
    fork
      u_ring.send_train(train);
      begin
        repeat (2) @(posedge ring_clk);
        #1.25;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #1.25;
        ring_rst_n = 1'b1;
      end
    join
    u_ring.reset_shadow();
    check(errors == errors_before, "ring_out_valid low from the fall of ring_rst_n until the ring reset ends");
    u_ring.read_expect(REG_ID, ID_VALUE);
  endtask

  // tests
  string test_name = "all";

  function automatic bit selected(input string name);
    return test_name == "all" || test_name == name;
  endfunction

  initial begin
    #300us;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    error_limit = 1000;
    $readmemh("tests/cases/reset_ring/tiles.hex", tiles);
    $readmemh("tests/cases/reset_ring/stream.hex", u_source.beats);
    $readmemh("tests/cases/reset_ring/rows.hex", rows);
    u_memory.check_fills = 1'b0;
    u_memory.check_weights = 1'b0;
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;

    repeat (20) @(posedge clk);
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    if (selected("core_between_edges")) begin
      core_case(0, "rst_n low between two clk edges");
    end
    if (selected("core_one_edge")) begin
      core_case(1, "rst_n low across one clk edge");
    end
    if (selected("core_two_edges")) begin
      core_case(2, "rst_n low across two clk edges");
    end
    if (selected("ring_two_edges")) begin
      ring_case();
    end
    check(test_name == "all" || test_name == "core_between_edges" || test_name == "core_one_edge" ||
          test_name == "core_two_edges" || test_name == "ring_two_edges", {"known test ", test_name});

    $display("reset: %0d passed, %0d failed, %0d partner errors, %0.1f us", passed, failed, errors, $realtime / 1000.0);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "reset bench failed");
    end
    $display("PASS reset");
    $finish;
  end

endmodule
