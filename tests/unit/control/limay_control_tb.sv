`timescale 1ns/1ps

module limay_control_tb;
  import limay_pkg::*;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [7:0] ADDR_FEAT_BASE = 8'h00;
  localparam logic [7:0] ADDR_WEIGHT_BASE = 8'h01;
  localparam logic [7:0] ADDR_LAYER = 8'h02;
  localparam logic [7:0] ADDR_BIAS0 = 8'h04;
  localparam logic [7:0] ADDR_COMMAND = 8'h10;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h11;
  localparam logic [7:0] ADDR_STATUS = 8'h12;
  localparam logic [7:0] ADDR_TILES_DONE = 8'h13;
  localparam logic [7:0] ADDR_MAP_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_MAP_ENTRIES = 8'h15;
  localparam logic [7:0] ADDR_ISSUE_CYCLES = 8'h16;
  localparam logic [7:0] ADDR_ID = 8'h1F;

  // clocks with no common period
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4545 clk = !clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = !ring_clk;
  end

  // design under test
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_reset;
  logic ring_reset;

  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  logic          cfg_req;
  logic          cfg_ack;
  config_image_t cfg_image;
  logic          stat_req;
  logic          stat_clear;
  logic          stat_ack;
  status_image_t stat_image;

  logic                  out_list_allow;
  logic                  out_list_parity;
  logic                  in_list_allow;
  logic [8:0]            out_list_keys = '0;
  logic [9:0]            in_list_keys = '0;
  logic                  map_start;
  logic                  map_parity;
  logic                  map_two_groups;
  logic [9:0]            map_in_keys;
  logic [8:0]            map_out_keys;
  logic                  map_pass_active = 1'b0;
  logic                  map_room_wait = 1'b0;
  logic                  wload_start;
  logic [19:0]           wload_base;
  logic [1:0][19:0]      cfg_feat_base;
  logic [1:0][3:0][31:0] cfg_bias;
  logic [1:0][8:0]       cfg_out_keys;

  // one-cycle events into the tile control
  typedef struct packed {
    logic out_list_start;
    logic out_list_done;
    logic in_list_done;
    logic tile_abandon;
    logic list_error;
    logic map_done;
    logic wload_done;
    logic read_error;
    logic entry_taken;
    logic issue_cycle;
    logic drain_done;
  } events_t;

  events_t events = '0;

  limay_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  limay_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  limay_tile_control u_tile_control (
    .clk             (clk),
    .reset           (core_reset),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
    .out_list_allow  (out_list_allow),
    .out_list_parity (out_list_parity),
    .out_list_start  (events.out_list_start),
    .out_list_done   (events.out_list_done),
    .out_list_keys   (out_list_keys),
    .in_list_allow   (in_list_allow),
    .in_list_done    (events.in_list_done),
    .in_list_keys    (in_list_keys),
    .tile_abandon    (events.tile_abandon),
    .list_error      (events.list_error),
    .map_start       (map_start),
    .map_parity      (map_parity),
    .map_two_groups  (map_two_groups),
    .map_in_keys     (map_in_keys),
    .map_out_keys    (map_out_keys),
    .map_done        (events.map_done),
    .map_pass_active (map_pass_active),
    .map_room_wait   (map_room_wait),
    .wload_start     (wload_start),
    .wload_base      (wload_base),
    .wload_done      (events.wload_done),
    .read_error      (events.read_error),
    .entry_taken     (events.entry_taken),
    .issue_cycle     (events.issue_cycle),
    .drain_done      (events.drain_done),
    .cfg_feat_base   (cfg_feat_base),
    .cfg_bias        (cfg_bias),
    .cfg_out_keys    (cfg_out_keys),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_image       (cfg_image),
    .stat_req        (stat_req),
    .stat_clear      (stat_clear),
    .stat_ack        (stat_ack),
    .stat_image      (stat_image)
  );

  limay_ring u_ring (
    .ring_clk       (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_image      (cfg_image),
    .stat_req       (stat_req),
    .stat_clear     (stat_clear),
    .stat_ack       (stat_ack),
    .stat_image     (stat_image)
  );

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  initial begin
    #200us;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // records of the pulses from the tile control
  int          map_starts = 0;
  int          wload_starts = 0;
  logic        started_parity;
  logic        started_two_groups;
  logic [9:0]  started_in_keys;
  logic [8:0]  started_out_keys;
  logic [19:0] started_wload_base;

  always @(posedge clk) begin
    if (map_start) begin
      map_starts++;
      started_parity = map_parity;
      started_two_groups = map_two_groups;
      started_in_keys = map_in_keys;
      started_out_keys = map_out_keys;
    end
    if (wload_start) begin
      wload_starts++;
      started_wload_base = wload_base;
    end
  end

  // settings of a parity change only while a tile of that parity fetches, and only to the image
  logic                  settings_check_on = 1'b0;
  logic                  fetch_open = 1'b0;
  logic                  fetch_parity = 1'b0;
  logic                  open_at_edge = 1'b0;
  logic                  parity_at_edge = 1'b0;
  logic                  fetch_seen_req = 1'b0;
  int                    fetch_quiet = 0;
  config_image_t         image_at_edge;
  logic [1:0][19:0]      last_feat_base;
  logic [1:0][3:0][31:0] last_bias;
  int                    settings_changes = 0;
  int                    settings_faults = 0;

  // a request still up from an abandoned tile's exchange does not count for the new tile, and
  // an image taken on the edge that starts a core reset is allowed
  logic request_before = 1'b0;

  always @(posedge clk) begin
    image_at_edge <= cfg_image;
    request_before <= cfg_req;
    open_at_edge <= fetch_open;
    parity_at_edge <= fetch_parity;
    if (core_reset) begin
      fetch_open <= 1'b0;
    end else if (events.out_list_start) begin
      fetch_open <= 1'b1;
      fetch_parity <= out_list_parity;
      fetch_seen_req <= 1'b0;
      fetch_quiet <= 0;
    end else if (fetch_open) begin
      if (cfg_req) begin
        fetch_seen_req <= fetch_seen_req || !request_before;
        fetch_quiet <= 0;
      end else if (fetch_seen_req) begin
        fetch_quiet <= fetch_quiet + 1;
        if (fetch_quiet == 3) begin
          fetch_open <= 1'b0;
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (settings_check_on && (cfg_feat_base[p] !== last_feat_base[p] || cfg_bias[p] !== last_bias[p])) begin
        settings_changes++;
        if (!open_at_edge || parity_at_edge !== 1'(p)) begin
          settings_faults++;
          $display("FAIL at %0.1f ns: settings of parity %0d changed outside its own fetch (%05h to %05h)", $realtime, p,
                   last_feat_base[p], cfg_feat_base[p]);
        end else if (cfg_feat_base[p] !== image_at_edge.feat_base || cfg_bias[p] !== image_at_edge.bias) begin
          settings_faults++;
          $display("FAIL at %0.1f ns: settings of parity %0d are not the fetched image", $realtime, p);
        end
      end
    end
    last_feat_base = cfg_feat_base;
    last_bias = cfg_bias;
  end

  // the ring output must be the ring input of the previous cycle, and low in reset
  // inputs are sampled just ahead of the edge and the output just after it
  logic sampled_valid;
  logic sampled_reset;
  logic monitor_on = 1'b0;
  int   valid_mismatches = 0;

  always begin
    @(negedge ring_clk);
    #2.45;
    sampled_valid = ring_in_valid;
    sampled_reset = ring_reset;
    #0.1;
    if (monitor_on && ring_out_valid !== (sampled_valid && !sampled_reset)) begin
      valid_mismatches++;
    end
  end

  // core side drivers, which change inputs on the falling edge only
  task automatic fire(input events_t pulse);
    @(negedge clk);
    events = pulse;
    @(negedge clk);
    events = '0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic start_tile();
    events_t pulse = '0;
    pulse.out_list_start = 1'b1;
    fire(pulse);
  endtask

  // start a tile on the very next edge, used in the first cycle after a reset
  task automatic start_tile_now();
    #0.1;
    events.out_list_start = 1'b1;
    @(posedge clk);
    @(negedge clk);
    events = '0;
  endtask

  task automatic finish_output_list(input logic [8:0] keys);
    events_t pulse = '0;
    pulse.out_list_done = 1'b1;
    out_list_keys = keys;
    fire(pulse);
  endtask

  task automatic finish_input_list(input logic [9:0] keys);
    events_t pulse = '0;
    pulse.in_list_done = 1'b1;
    in_list_keys = keys;
    fire(pulse);
  endtask

  localparam int ABANDON = 0;
  localparam int LIST_ERROR = 1;
  localparam int MAP_DONE = 2;
  localparam int WLOAD_DONE = 3;
  localparam int READ_ERROR = 4;
  localparam int DRAIN_DONE = 5;

  task automatic fire_one(input int which);
    events_t pulse = '0;
    case (which)
      ABANDON: pulse.tile_abandon = 1'b1;
      LIST_ERROR: pulse.list_error = 1'b1;
      MAP_DONE: pulse.map_done = 1'b1;
      WLOAD_DONE: pulse.wload_done = 1'b1;
      READ_ERROR: pulse.read_error = 1'b1;
      DRAIN_DONE: pulse.drain_done = 1'b1;
      default: pulse = '0;
    endcase
    fire(pulse);
  endtask

  task automatic count_entries(input int entries, input int issues);
    for (int i = 0; i < entries || i < issues; i++) begin
      @(negedge clk);
      events.entry_taken = i < entries;
      events.issue_cycle = i < issues;
    end
    @(negedge clk);
    events.entry_taken = 1'b0;
    events.issue_cycle = 1'b0;
  endtask

  task automatic run_pass(input int cycles, input int waits);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      map_pass_active = 1'b1;
      map_room_wait = i % 5 == 1 && i / 5 < waits;
    end
    @(negedge clk);
    map_pass_active = 1'b0;
    map_room_wait = 1'b0;
  endtask

  task automatic wait_fetch_idle(input string what);
    int cycles = 0;
    while ((cfg_req || cfg_ack) && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    check(!cfg_req && !cfg_ack, what);
  endtask

  task automatic wait_feat_base(input int parity, input logic [19:0] value, input string what);
    int cycles = 0;
    while (cfg_feat_base[parity] !== value && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    check(cfg_feat_base[parity] === value, what);
    if (cfg_feat_base[parity] !== value) begin
      $display("  FEAT_BASE of parity %0d is %05h, expected %05h", parity, cfg_feat_base[parity], value);
    end
  endtask

  task automatic wait_map_start(input int count, input string what);
    int cycles = 0;
    while (map_starts < count && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    check(map_starts == count, what);
  endtask

  // ring side drivers
  task automatic ring_packet(input logic [47:0] packet, input logic immediate, output logic [47:0] result);
    if (immediate) begin
      #0.1;
    end else begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    result = ring_out_data;
    check(ring_out_valid === 1'b1, "ring output valid one cycle after the input");
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] result;
    ring_packet({OP_WRITE, 4'd0, 2'd0, address, value}, 1'b0, result);
    check(result === {OP_RESPONSE, 4'd0, 2'd0, address, value}, "write answered with the written value");
  endtask

  task automatic ring_read(input logic [7:0] address, input logic immediate, output logic [31:0] value);
    logic [47:0] result;
    ring_packet({OP_READ, 4'd0, 2'd0, address, 32'hFFFF_FFFF}, immediate, result);
    check(result[47:32] === {OP_RESPONSE, 4'd0, 2'd0, address}, "read answered as a response");
    value = result[31:0];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what, input logic immediate = 1'b0);
    logic [31:0] value;
    ring_read(address, immediate, value);
    check(value === expected, what);
    if (value !== expected) begin
      $display("  register %02h read %08h, expected %08h", address, value, expected);
    end
  endtask

  task automatic wait_snapshot_idle();
    logic [31:0] value;
    int polls = 0;
    ring_read(ADDR_RING_STATUS, 1'b0, value);
    while (value[0] !== 1'b0 && polls < 50) begin
      ring_read(ADDR_RING_STATUS, 1'b0, value);
      polls++;
    end
    check(value[0] === 1'b0, "snapshot exchange idle");
  endtask

  task automatic snapshot(input logic clear);
    logic [31:0] value;
    int polls = 0;
    wait_snapshot_idle();
    ring_write(ADDR_COMMAND, {30'd0, clear, 1'b1});
    ring_read(ADDR_RING_STATUS, 1'b0, value);
    check(value[0] === 1'b1, "snapshot busy after the command");
    while (value[0] !== 1'b0 && polls < 50) begin
      ring_read(ADDR_RING_STATUS, 1'b0, value);
      polls++;
    end
    check(value[0] === 1'b0, "snapshot exchange back to idle");
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic program_tile(input logic [19:0] feat_base, input logic [19:0] weight_base, input logic [8:0] layer, input logic [31:0] bias);
    ring_write(ADDR_FEAT_BASE, {feat_base, 12'h000});
    ring_write(ADDR_WEIGHT_BASE, {weight_base, 12'h000});
    ring_write(ADDR_LAYER, {23'd0, layer});
    for (int c = 0; c < 4; c++) begin
      ring_write(ADDR_BIAS0 + 8'(c), bias + 32'(c));
    end
  endtask

  // resets
  task automatic release_resets();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (!core_reset && !ring_reset);
    @(posedge clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    #0.13;
    rst_n = 1'b0;
    core_cycles(cycles);
    #0.21;
    rst_n = 1'b1;
    wait (core_reset);
    wait (!core_reset);
  endtask

  task automatic ring_reset_pulse(input int cycles);
    #0.29;
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    #0.77;
    ring_rst_n = 1'b1;
    wait (ring_reset);
    wait (!ring_reset);
  endtask

  logic [31:0] value;
  logic [47:0] result;
  int          starts_before;

  task automatic run_sequence();
    // reset synchronizer
    core_cycles(4);
    check(core_reset === 1'b1, "core reset held while rst_n is low");
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(core_reset === 1'b1, "core reset still held one edge after release");
    @(posedge clk);
    #0.1;
    check(core_reset === 1'b0, "core reset released on the second edge");
    test_mode = 1'b1;
    #0.05;
    rst_n = 1'b0;
    #0.05;
    check(core_reset === 1'b1, "test mode takes rst_n straight through");
    rst_n = 1'b1;
    #0.05;
    check(core_reset === 1'b0, "test mode releases with rst_n");
    test_mode = 1'b0;
    rst_n = 1'b0;
    core_cycles(4);

    // ring in reset ignores its input and sends nothing
    ring_cycles(3);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = {OP_WRITE, 4'd0, 2'd0, ADDR_FEAT_BASE, 32'h7777_7000};
    ring_cycles(3);
    #0.1;
    check(ring_out_valid === 1'b0, "no ring output during ring reset");
    ring_in_valid = 1'b0;
    release_resets();
    monitor_on = 1'b1;
    settings_check_on = 1'b1;

    check(out_list_allow === 1'b1 && out_list_parity === 1'b0, "slot 0 free after reset");
    check(in_list_allow === 1'b0, "no input list allowed after reset");
    check(!cfg_req && !cfg_ack && !stat_req && !stat_ack, "exchanges idle after reset");

    // ring: register access
    ring_expect(ADDR_ID, 32'h4C50_0001, "ID reads its constant");
    ring_expect(ADDR_FEAT_BASE, 32'h0, "write during ring reset was ignored");
    ring_write(ADDR_FEAT_BASE, 32'h1234_5ABC);
    ring_expect(ADDR_FEAT_BASE, 32'h1234_5000, "FEAT_BASE keeps bits 31:12");
    ring_write(ADDR_LAYER, 32'h0000_0305);
    ring_expect(ADDR_LAYER, 32'h0000_0105, "LAYER keeps layer id and TWO_GROUPS");
    ring_write(ADDR_ID, 32'h0);
    ring_expect(ADDR_ID, 32'h4C50_0001, "ID ignores writes");
    ring_write(ADDR_COMMAND, 32'h0);
    ring_expect(ADDR_COMMAND, 32'h0, "COMMAND reads 0");
    ring_write(8'h08, 32'hFFFF_FFFF);
    ring_expect(8'h08, 32'h0, "unmapped address reads 0");
    ring_expect(ADDR_STATUS, 32'h0, "STATUS is 0 after reset");

    // ring: forwarding
    ring_packet({OP_READ, 4'd3, 2'd0, ADDR_ID, 32'hDEAD_BEEF}, 1'b0, result);
    check(result === {OP_READ, 4'd2, 2'd0, ADDR_ID, 32'hDEAD_BEEF}, "read with hop 3 leaves with hop 2");
    ring_packet({OP_WRITE, 4'd15, 2'd0, ADDR_FEAT_BASE, 32'hABCD_E000}, 1'b0, result);
    check(result === {OP_WRITE, 4'd14, 2'd0, ADDR_FEAT_BASE, 32'hABCD_E000}, "write with hop 15 leaves with hop 14");
    ring_expect(ADDR_FEAT_BASE, 32'h1234_5000, "a passing write leaves the registers alone");
    ring_packet({OP_RESPONSE, 4'd0, 2'd0, ADDR_ID, 32'h0000_1111}, 1'b0, result);
    check(result === {OP_RESPONSE, 4'd0, 2'd0, ADDR_ID, 32'h0000_1111}, "response passes unchanged");
    ring_packet({OP_RESERVED, 4'd0, 2'd0, ADDR_FEAT_BASE, 32'h0000_2222}, 1'b0, result);
    check(result === {OP_RESERVED, 4'd0, 2'd0, ADDR_FEAT_BASE, 32'h0000_2222}, "reserved op passes unchanged");
    ring_expect(ADDR_FEAT_BASE, 32'h1234_5000, "a reserved op leaves the registers alone");
    ring_packet({OP_RESERVED, 4'd2, 2'd0, ADDR_ID, 32'h0000_3333}, 1'b0, result);
    check(result === {OP_RESERVED, 4'd2, 2'd0, ADDR_ID, 32'h0000_3333}, "reserved op keeps its hop count");
    ring_packet({OP_RESPONSE, 4'd5, 2'd0, ADDR_ID, 32'h0000_4444}, 1'b0, result);
    check(result === {OP_RESPONSE, 4'd5, 2'd0, ADDR_ID, 32'h0000_4444}, "response keeps its hop count");

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {OP_READ, 4'd0, 2'd0, ADDR_LAYER, 32'h0};
    @(posedge ring_clk);
    #0.1;
    ring_in_data = {OP_READ, 4'd1, 2'd0, ADDR_LAYER, 32'h0};
    check(ring_out_valid && ring_out_data === {OP_RESPONSE, 4'd0, 2'd0, ADDR_LAYER, 32'h0000_0105}, "first of two back-to-back packets");
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    check(ring_out_valid && ring_out_data === {OP_READ, 4'd0, 2'd0, ADDR_LAYER, 32'h0}, "second of two back-to-back packets");
    @(posedge ring_clk);
    #0.1;
    check(!ring_out_valid, "ring output idle after the packets");

    // tile 0: fetch, weight load, map start
    program_tile(20'hAAAAA, 20'h55555, 9'h107, 32'h1000_0000);
    start_tile();
    check(out_list_allow === 1'b1 && out_list_parity === 1'b1, "next slot is parity 1");
    wait_feat_base(0, 20'hAAAAA, "tile 0 fetched FEAT_BASE");
    check(cfg_bias[0][0] === 32'h1000_0000 && cfg_bias[0][3] === 32'h1000_0003, "tile 0 fetched the biases");
    wait_fetch_idle("fetch exchange back to idle");
    check(in_list_allow === 1'b0, "input list waits for the output list");
    finish_output_list(9'd256);
    check(cfg_out_keys[0] === 9'd256, "output key count kept for parity 0");
    core_cycles(1);
    check(in_list_allow === 1'b1, "input list allowed once the output list is in");
    core_cycles(20);
    check(wload_starts == 1 && started_wload_base === 20'h55555, "first layer since reset loads weights");
    finish_input_list(10'd512);
    core_cycles(20);
    check(map_starts == 0, "no map start before the weight load is done");
    fire_one(WLOAD_DONE);
    wait_map_start(1, "tile 0 map start");
    check(started_parity === 1'b0 && started_two_groups === 1'b1, "map start of tile 0 carries parity and groups");
    check(started_in_keys === 10'd512 && started_out_keys === 9'd256, "map start of tile 0 carries key counts");
    check(in_list_allow === 1'b0, "input bank busy while tile 0 maps");

    fork
      begin
        run_pass(130, 20);
        run_pass(100, 10);
      end
      count_entries(37, 40);
    join

    // tile 1 waits behind tile 0 with its own settings
    program_tile(20'hBBBBB, 20'h55555, 9'h107, 32'h2000_0000);
    start_tile();
    wait_feat_base(1, 20'hBBBBB, "tile 1 fetched FEAT_BASE");
    check(cfg_feat_base[0] === 20'hAAAAA && cfg_bias[0][0] === 32'h1000_0000, "tile 0 settings kept");
    check(cfg_bias[1][2] === 32'h2000_0002, "tile 1 biases fetched");
    finish_output_list(9'd100);
    check(cfg_out_keys[1] === 9'd100 && cfg_out_keys[0] === 9'd256, "output key counts kept per parity");
    check(out_list_allow === 1'b0, "third tile waits for slot 0");
    core_cycles(10);
    check(in_list_allow === 1'b0, "tile 1 input list waits for tile 0 mapping");
    fire_one(MAP_DONE);
    core_cycles(1);
    check(in_list_allow === 1'b1, "tile 1 input list allowed after tile 0 mapping");
    finish_input_list(10'd50);
    wait_map_start(2, "tile 1 map start");
    check(wload_starts == 1, "same layer loads no weights");
    check(started_parity === 1'b1 && started_in_keys === 10'd50 && started_out_keys === 9'd100, "map start of tile 1");
    run_pass(500, 0);
    check(out_list_allow === 1'b0, "slot 0 still draining");
    fire_one(DRAIN_DONE);
    core_cycles(1);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b0, "slot 0 free after its drain");
    fire_one(MAP_DONE);
    fire_one(DRAIN_DONE);
    fire_one(LIST_ERROR);
    fire_one(READ_ERROR);
    core_cycles(2);

    // snapshot with clear, then without
    snapshot(1'b1);
    ring_expect(ADDR_STATUS, 32'h3, "STATUS has both sticky bits");
    ring_expect(ADDR_TILES_DONE, 32'd2, "TILES_DONE");
    ring_expect(ADDR_MAP_CYCLES, 32'd110, "MAP_CYCLES is the longest full pass less waits");
    ring_expect(ADDR_MAP_ENTRIES, 32'd37, "MAP_ENTRIES");
    ring_expect(ADDR_ISSUE_CYCLES, 32'd40, "ISSUE_CYCLES");
    snapshot(1'b0);
    ring_expect(ADDR_STATUS, 32'h0, "sticky bits cleared");
    ring_expect(ADDR_TILES_DONE, 32'd0, "TILES_DONE cleared");
    ring_expect(ADDR_MAP_CYCLES, 32'd0, "MAP_CYCLES cleared");
    ring_expect(ADDR_MAP_ENTRIES, 32'd0, "MAP_ENTRIES cleared");
    count_entries(5, 3);
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd5, "MAP_ENTRIES counts again");
    ring_write(ADDR_COMMAND, 32'h1);
    ring_write(ADDR_COMMAND, 32'h3);
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd5, "a command while busy is ignored");
    ring_write(ADDR_COMMAND, 32'h2);
    snapshot(1'b0);
    ring_expect(ADDR_ISSUE_CYCLES, 32'd3, "CLEAR without SNAPSHOT does nothing");

    // a command while the acknowledge is still dropping is ignored as well
    ring_write(ADDR_COMMAND, 32'h1);
    wait (!stat_req);
    ring_packet({OP_WRITE, 4'd0, 2'd0, ADDR_COMMAND, 32'h3}, 1'b1, result);
    snapshot(1'b0);
    ring_expect(ADDR_ISSUE_CYCLES, 32'd3, "a command during the acknowledge release is ignored");

    // ring reset during a fetch: the tile gets the defaults that the ring reads back
    ring_write(ADDR_FEAT_BASE, 32'hCCCC_C000);
    #0.29;
    ring_rst_n = 1'b0;
    wait (ring_reset);
    start_tile();
    ring_cycles(10);
    check(cfg_req === 1'b1 && cfg_ack === 1'b0, "fetch waits while the ring is in reset");
    ring_rst_n = 1'b1;
    wait (!ring_reset);
    ring_expect(ADDR_FEAT_BASE, 32'h0, "access in the first ring cycle after reset", 1'b1);
    wait_feat_base(0, 20'h00000, "tile fetched during ring reset gets the defaults");
    check(cfg_bias[0][1] === 32'h0, "tile fetched during ring reset gets default biases");
    check(cfg_feat_base[1] === 20'hBBBBB, "ring reset leaves the other parity alone");
    wait_fetch_idle("fetch idle after ring reset");
    finish_output_list(9'd256);
    finish_input_list(10'd512);
    core_cycles(10);
    check(wload_starts == 2 && started_wload_base === 20'h0, "layer change to the default loads weights");
    fire_one(WLOAD_DONE);
    wait_map_start(3, "tile after ring reset starts mapping");

    // ring reset alone while the tile maps
    ring_write(ADDR_FEAT_BASE, 32'h9999_9000);
    ring_reset_pulse(3);
    check(cfg_feat_base[0] === 20'h00000, "ring reset leaves the mapping tile settings");
    ring_expect(ADDR_FEAT_BASE, 32'h0, "ring reset restores defaults");
    fire_one(MAP_DONE);
    fire_one(DRAIN_DONE);
    core_cycles(1);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b1, "slot 1 next after the drain");

    // ring reset while the acknowledge is high
    ring_write(ADDR_FEAT_BASE, 32'hDDDD_D000);
    start_tile();
    wait (cfg_ack);
    ring_reset_pulse(2);
    wait_fetch_idle("fetch idle after ring reset with acknowledge high");
    check(cfg_feat_base[1] === 20'hDDDDD, "image taken before the ring reset");

    // abandoned tile during its fetch: the slot and the parity are reused
    ring_write(ADDR_FEAT_BASE, 32'hEEEE_E000);
    fire_one(ABANDON);
    core_cycles(1);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b1, "abandon frees the slot for the same parity");
    start_tile();
    fire_one(ABANDON);
    core_cycles(1);
    check(out_list_parity === 1'b1, "parity reused after an abandon during the fetch");
    ring_write(ADDR_FEAT_BASE, 32'hF0F0_F000);
    start_tile();
    wait_feat_base(1, 20'hF0F0F, "tile after an abandon fetches afresh");
    wait_fetch_idle("fetch idle after abandon");

    // the image of an abandoned tile's exchange never reaches the tile that reuses its slot
    fire_one(ABANDON);
    ring_write(ADDR_FEAT_BASE, 32'h5A5A_5000);
    start_tile();
    wait (cfg_req);
    fork
      begin
        fire_one(ABANDON);
        start_tile();
      end
      begin
        wait (cfg_ack);
        #0.1;
        ring_in_valid = 1'b1;
        ring_in_data = {OP_WRITE, 4'd0, 2'd0, ADDR_FEAT_BASE, 32'hA5A5_A000};
        @(posedge ring_clk);
        #0.1;
        ring_in_valid = 1'b0;
      end
    join
    wait_feat_base(1, 20'hA5A5A, "restarted tile fetches after the abandoned exchange");
    wait_fetch_idle("fetch idle after the abandoned exchange");
    finish_output_list(9'd7);
    check(in_list_allow === 1'b1, "input list allowed before the abandon");
    fire_one(ABANDON);
    core_cycles(1);
    check(in_list_allow === 1'b0 && out_list_parity === 1'b1, "abandon while waiting for the input list");

    // core reset while the acknowledge is high, then a start in the first cycle after it
    // the register changes on the ring edge after the image is taken, so only a
    // fresh request after the stale acknowledge can return the new value
    ring_write(ADDR_FEAT_BASE, 32'h1111_1000);
    start_tile();
    wait (cfg_ack);
    fork
      begin
        #0.1;
        ring_in_valid = 1'b1;
        ring_in_data = {OP_WRITE, 4'd0, 2'd0, ADDR_FEAT_BASE, 32'h2222_2000};
        @(posedge ring_clk);
        #0.1;
        ring_in_valid = 1'b0;
      end
      begin
        core_reset_pulse(1);
        start_tile_now();
        check(cfg_ack === 1'b1, "stale acknowledge still high at the first start after core reset");
      end
    join
    wait_feat_base(0, 20'h22222, "new tile ignores the stale acknowledge");
    wait_fetch_idle("fetch idle after core reset");
    check(out_list_parity === 1'b1, "first tile after core reset takes parity 0");

    // core reset with tiles in flight
    finish_output_list(9'd256);
    finish_input_list(10'd512);
    check(wload_starts == 3, "weights reload after a core reset");
    fire_one(WLOAD_DONE);
    wait_map_start(4, "tile after core reset maps");
    ring_write(ADDR_FEAT_BASE, 32'h3333_3000);
    start_tile();
    wait_feat_base(1, 20'h33333, "second tile in flight fetched");
    starts_before = map_starts;
    core_reset_pulse(2);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b0, "core reset frees every slot");
    check(in_list_allow === 1'b0 && !cfg_req, "core reset idles lists and fetch");
    core_cycles(50);
    check(map_starts == starts_before, "nothing maps after a core reset");
    check(wload_starts == 3, "no weight load with every slot free");

    // core reset during a snapshot: the ring waits, then reads the reset counters
    count_entries(9, 9);
    #0.13;
    rst_n = 1'b0;
    ring_write(ADDR_COMMAND, 32'h1);
    ring_cycles(6);
    ring_expect(ADDR_RING_STATUS, 32'h1, "snapshot waits while the core is in reset");
    rst_n = 1'b1;
    wait (!core_reset);
    ring_cycles(10);
    ring_expect(ADDR_RING_STATUS, 32'h0, "snapshot completes after the core reset");
    ring_expect(ADDR_MAP_ENTRIES, 32'd0, "core reset cleared the counters");

    // core reset while the status acknowledge is high
    count_entries(4, 4);
    ring_write(ADDR_COMMAND, 32'h1);
    wait (stat_ack);
    core_reset_pulse(2);
    ring_cycles(10);
    ring_expect(ADDR_RING_STATUS, 32'h0, "snapshot idle after core reset with acknowledge high");
    count_entries(6, 6);
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd6, "snapshot works after the core reset");

    // ring reset during a clearing snapshot
    ring_write(ADDR_COMMAND, 32'h3);
    wait (stat_ack);
    ring_reset_pulse(2);
    ring_expect(ADDR_MAP_ENTRIES, 32'd0, "ring reset restores the snapshot registers");
    ring_cycles(10);
    ring_expect(ADDR_RING_STATUS, 32'h0, "snapshot idle after ring reset");
    count_entries(2, 2);
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd2, "counters restarted at the copy");

    // ring reset right after a snapshot command
    ring_write(ADDR_COMMAND, 32'h1);
    ring_reset_pulse(1);
    ring_cycles(10);
    ring_expect(ADDR_RING_STATUS, 32'h0, "snapshot idle after an early ring reset");
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd2, "snapshot works after the ring reset");

    // a one-beat output list starts and ends in the same cycle
    ring_write(ADDR_FEAT_BASE, 32'h6666_6000);
    out_list_keys = 9'd3;
    fire(events_t'{out_list_start: 1'b1, out_list_done: 1'b1, default: 1'b0});
    core_cycles(1);
    check(in_list_allow === 1'b1 && cfg_out_keys[0] === 9'd3, "one-beat output list starts and completes its tile");
    wait_feat_base(0, 20'h66666, "one-beat tile fetched");
    wait_fetch_idle("fetch idle after the one-beat tile");
    check(wload_starts == 4, "one-beat tile loads weights after the core reset");
    fire_one(ABANDON);
    core_cycles(1);
    check(in_list_allow === 1'b0 && out_list_allow === 1'b1 && out_list_parity === 1'b0, "one-beat tile abandoned");

    // the load of an abandoned tile still runs to its end
    fire_one(WLOAD_DONE);

    // after all of that a tile still runs end to end
    ring_write(ADDR_FEAT_BASE, 32'h4444_4000);
    ring_write(ADDR_LAYER, 32'h0000_0003);
    start_tile();
    wait_feat_base(0, 20'h44444, "final tile fetched");
    finish_output_list(9'd12);
    finish_input_list(10'd30);
    core_cycles(5);
    check(wload_starts == 5, "final tile loads its own layer");
    fire_one(WLOAD_DONE);
    wait_map_start(starts_before + 1, "final tile maps");
    check(started_parity === 1'b0 && started_two_groups === 1'b0, "final tile map start");

    // parity 0 computes while parity 1 is abandoned in mid fetch and fetched again
    core_reset_pulse(2);
    program_tile(20'h0A0A0, 20'h11111, 9'h021, 32'hA000_0000);
    start_tile();
    wait_feat_base(0, 20'h0A0A0, "tile A fetched into parity 0");
    wait_fetch_idle("fetch of tile A idle");
    finish_output_list(9'd40);
    finish_input_list(10'd80);
    core_cycles(5);
    fire_one(WLOAD_DONE);
    starts_before = map_starts;
    wait_map_start(starts_before + 1, "tile A maps");
    check(started_parity === 1'b0 && started_two_groups === 1'b0, "tile A maps one group on parity 0");

    program_tile(20'h0B0B0, 20'h22222, 9'h021, 32'hB000_0000);
    start_tile();
    wait (cfg_req);
    fire_one(ABANDON);
    core_cycles(1);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b1, "abandon in mid fetch frees parity 1");
    ring_write(ADDR_FEAT_BASE, 32'h0C0C_0000);
    ring_write(ADDR_BIAS0, 32'hC000_0000);
    start_tile();
    wait_feat_base(1, 20'h0C0C0, "tile after the abandoned fetch takes its own FEAT_BASE");
    check(cfg_bias[1][0] === 32'hC000_0000 && cfg_bias[1][1] === 32'hB000_0001, "tile after the abandoned fetch takes the image of its own request");
    wait_fetch_idle("fetch idle after the abandoned fetch");
    check(cfg_feat_base[0] === 20'h0A0A0 && cfg_bias[0][0] === 32'hA000_0000 && cfg_bias[0][3] === 32'hA000_0003,
          "parity 0 keeps tile A across the abandoned fetch");

    // parity 1 abandoned once fetched, while it waits for its input list
    finish_output_list(9'd9);
    fire_one(ABANDON);
    program_tile(20'h0D0D0, 20'h22222, 9'h121, 32'hD000_0000);
    start_tile();
    wait_feat_base(1, 20'h0D0D0, "tile D fetched into parity 1");
    wait_fetch_idle("fetch of tile D idle");
    check(cfg_bias[1][2] === 32'hD000_0002, "tile D biases");
    check(cfg_feat_base[0] === 20'h0A0A0 && cfg_bias[0][2] === 32'hA000_0002, "parity 0 keeps tile A after tile D's fetch");
    finish_output_list(9'd20);
    run_pass(60, 0);
    fire_one(MAP_DONE);
    finish_input_list(10'd33);
    wait_map_start(starts_before + 2, "tile D maps");
    check(started_parity === 1'b1 && started_two_groups === 1'b1 && started_out_keys === 9'd20 && started_in_keys === 10'd33,
          "tile D maps with its own group count and keys");
    check(wload_starts == 6, "a change of TWO_GROUPS alone loads no weights");
    check(cfg_out_keys[0] === 9'd40 && cfg_out_keys[1] === 9'd20, "output counts of tiles A and D kept apart");

    // tile A drains, parity 0 fetches tile E while tile D maps
    fire_one(DRAIN_DONE);
    core_cycles(1);
    check(out_list_allow === 1'b1 && out_list_parity === 1'b0, "parity 0 free after tile A's drain");
    program_tile(20'h0E0E0, 20'h22222, 9'h021, 32'hE000_0000);
    start_tile();
    wait_feat_base(0, 20'h0E0E0, "tile E fetched into parity 0");
    wait_fetch_idle("fetch of tile E idle");
    check(cfg_feat_base[1] === 20'h0D0D0 && cfg_bias[1][3] === 32'hD000_0003, "parity 1 keeps tile D while tile E fetches");
    finish_output_list(9'd64);

    // core reset in mid tile: nothing is written, the next tiles fetch afresh
    fork
      run_pass(80, 0);
      begin
        core_cycles(30);
        core_reset_pulse(3);
      end
    join
    check(out_list_allow === 1'b1 && out_list_parity === 1'b0 && in_list_allow === 1'b0, "core reset in mid tile frees both slots");
    check(cfg_feat_base[0] === 20'h0E0E0 && cfg_feat_base[1] === 20'h0D0D0, "core reset writes no settings");
    starts_before = map_starts;
    core_cycles(40);
    check(map_starts == starts_before, "nothing maps after the core reset");
    program_tile(20'h0F0F0, 20'h33333, 9'h121, 32'hF000_0000);
    start_tile();
    wait_feat_base(0, 20'h0F0F0, "tile F fetched into parity 0 after the core reset");
    wait_fetch_idle("fetch of tile F idle");
    check(cfg_feat_base[1] === 20'h0D0D0, "parity 1 untouched by tile F");
    finish_output_list(9'd5);
    finish_input_list(10'd6);
    core_cycles(5);
    check(wload_starts == 7 && started_wload_base === 20'h33333, "tile F reloads weights after the core reset");
    fire_one(WLOAD_DONE);
    wait_map_start(starts_before + 1, "tile F maps");
    check(started_parity === 1'b0 && started_two_groups === 1'b1 && started_out_keys === 9'd5, "tile F map start");
    program_tile(20'h01010, 20'h33333, 9'h021, 32'h1000_0100);
    start_tile();
    wait_feat_base(1, 20'h01010, "tile G fetched into parity 1");
    wait_fetch_idle("fetch of tile G idle");
    check(cfg_feat_base[0] === 20'h0F0F0 && cfg_bias[0][1] === 32'hF000_0001, "parity 0 keeps tile F while tile G fetches");
    finish_output_list(9'd7);
    fire_one(MAP_DONE);
    finish_input_list(10'd8);
    wait_map_start(starts_before + 2, "tile G maps");
    check(started_parity === 1'b1 && started_two_groups === 1'b0, "tile G maps one group on parity 1");
    check(settings_changes >= 6 && settings_faults == 0, "settings change only with their own fetch, to the fetched image");

    // scan shift: both settings gates open, so parity 0 takes tile G's image as well
    if (!$test$plusargs("no_scan")) begin
      settings_check_on = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      limay_gate_probe_pkg::shifting = 1'b1;
      core_cycles(3);
      @(negedge clk);
      scan_en = 1'b0;
      limay_gate_probe_pkg::shifting = 1'b0;
      check(cfg_feat_base[0] === 20'h01010 && cfg_bias[0] === cfg_bias[1], "parity 0 settings follow their data in scan shift");
      check(limay_gate_probe_pkg::gates_shifted(".u_tile_control.") == 2, "both settings gates pass every edge in scan shift");
      core_cycles(5);
      check(cfg_feat_base[0] === 20'h01010 && cfg_feat_base[1] === 20'h01010, "settings hold once scan_en falls");
      core_reset_pulse(2);
    end
  endtask

  // a ring reset pulse that no ring edge meets still returns the registers to their reset values
  task automatic test_ring_reset_short();
    ring_write(ADDR_BIAS0, 32'h55AA_55AA);
    ring_expect(ADDR_BIAS0, 32'h55AA_55AA, "BIAS0 written before the short ring reset");
    @(posedge ring_clk);
    #1.25;
    ring_rst_n = 1'b0;
    #0.05;
    check(ring_reset === 1'b1, "ring reset asserted as soon as ring_rst_n falls");
    #1.2;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #0.1;
    check(ring_reset === 1'b1, "ring reset held on the first ring edge after the port rises");
    @(posedge ring_clk);
    #0.1;
    check(ring_reset === 1'b0, "ring reset ended on the second ring edge after the port rises");
    ring_expect(ADDR_BIAS0, 32'h0, "BIAS0 cleared by a ring reset pulse between two ring edges", 1'b1);
  endtask

  // a packet every ring cycle across a ring reset that spans two ring edges
  logic        packet_stream_on = 1'b0;
  logic [31:0] packet_number = '0;

  always @(negedge ring_clk) begin
    if (packet_stream_on) begin
      packet_number = packet_number + 32'd1;
      ring_in_valid = 1'b1;
      ring_in_data = {OP_WRITE, 4'd0, 2'd0, ADDR_BIAS0 + 8'd1, packet_number};
    end
  end

  task automatic test_ring_reset_packets();
    logic [31:0] number_at_edge;

    packet_stream_on = 1'b1;
    ring_cycles(3);
    #0.1;
    check(ring_out_valid === 1'b1, "packet stream flows before the ring reset");
    #1.15;
    ring_rst_n = 1'b0;

    // the edges inside the pulse, then the two edges of the release
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge ring_clk);
      #0.1;
      check(ring_out_valid === 1'b0, $sformatf("ring_out_valid low after ring edge %0d of the reset", edge_index));
      if (ring_out_valid !== 1'b0) begin
        $display("  packet %0d left the stage", ring_out_data[31:0]);
      end
      if (edge_index == 2) begin
        #1.15;
        ring_rst_n = 1'b1;
      end
    end

    // the first packet after the reset is taken normally
    @(posedge ring_clk);
    number_at_edge = packet_number;
    #0.1;
    check(ring_out_valid === 1'b1 && ring_out_data === {OP_RESPONSE, 4'd0, 2'd0, ADDR_BIAS0 + 8'd1, number_at_edge},
          "packet in the first ring cycle after the reset is handled");
    packet_stream_on = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_expect(ADDR_BIAS0 + 8'd1, number_at_edge, "BIAS1 holds the last packet written after the reset");
  endtask

  // stat_image must hold from the rise of stat_ack until stat_req falls
  logic          image_watch = 1'b0;
  logic          image_window = 1'b0;
  status_image_t image_at_ack;
  int            image_changes = 0;

  always @(posedge stat_ack) begin
    if (image_watch && stat_req && !image_window) begin
      image_window = 1'b1;
      image_at_ack = stat_image;
    end
  end

  always @(negedge stat_req) begin
    image_window = 1'b0;
  end


  always @(stat_image) begin
    if (image_window && stat_image !== image_at_ack) begin
      image_changes++;
      $display("FAIL at %0.1f ns: status image changed while stat_req is high (MAP_ENTRIES %0d to %0d)", $realtime,
               image_at_ack.map_entries, stat_image.map_entries);
    end
  end

  task automatic status_reset_case(input real delay, input real low_time, input string what);
    status_image_t copied;
    logic [31:0]   values [5];
    logic [31:0]   old_values [5];
    logic          old_set;
    logic          cleared_set;
    int            cycles = 0;
    int            changes_before;

    wait_snapshot_idle();
    count_entries(7, 9);
    changes_before = image_changes;
    image_watch = 1'b1;
    ring_write(ADDR_COMMAND, 32'h1);
    wait (stat_ack);
    copied = stat_image;

    // the ring has taken the acknowledge on this edge, so the request counts as answered
    @(posedge ring_clk);
    #(delay);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;

    while (stat_req && cycles < 40) begin
      @(posedge ring_clk);
      cycles++;
    end
    check(!stat_req, {"answered request completes after a core reset, ", what});
    cycles = 0;
    while ((stat_ack || core_reset) && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    check(!stat_ack, {"status acknowledge released after a core reset, ", what});
    wait_snapshot_idle();
    image_watch = 1'b0;
    check(image_changes == changes_before, {"status image held until stat_req falls, ", what});

    // one set of values, the copy or the cleared status
    old_values = '{{30'd0, copied.read_error, copied.list_error}, copied.tiles_done, copied.map_cycles,
                   copied.map_entries, copied.issue_cycles};
    old_set = 1'b1;
    cleared_set = 1'b1;
    for (int k = 0; k < 5; k++) begin
      ring_read(ADDR_STATUS + 8'(k), 1'b0, values[k]);
      old_set &= values[k] === old_values[k];
      cleared_set &= values[k] === 32'd0;
    end
    check(old_set || cleared_set, {"snapshot is the copy or the cleared status, ", what});
    if (!old_set && !cleared_set) begin
      $display("  MAP_ENTRIES %0d ISSUE_CYCLES %0d, copy %0d %0d", values[3], values[4], old_values[3], old_values[4]);
    end

    // the next request is answered with counts from after the reset
    count_entries(3, 3);
    snapshot(1'b0);
    ring_expect(ADDR_MAP_ENTRIES, 32'd3, {"snapshot after the reset counts from zero, ", what});
  endtask

  task automatic test_status_core_reset();
    status_reset_case(0.3, 0.4, "no clk edge in the reset");
    status_reset_case(0.3, 1.3, "one clk edge in the reset");
    status_reset_case(0.3, 3.0, "3 ns reset");
    status_reset_case(0.3, 5.0, "5 ns reset");
    status_reset_case(5.3, 2.0, "reset after the second ring edge");
    status_reset_case(0.3, 8.0, "8 ns reset");
  endtask

  // ring edges up to the last tile start
  int ring_edges = 0;
  int edges_at_start = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  always @(posedge clk) begin
    if (events.out_list_start) begin
      edges_at_start = ring_edges;
    end
  end

  // Tile A's fetch waits through a ring reset and is dropped by a short core reset near its end.
  // The reset times count from the ring edge two before the one that ends the ring reset.
  task automatic reset_overlap_case(input logic short_ring_reset, input real core_fall, input real core_low,
                                    input logic [31:0] bias, input string what);
    logic [47:0] result;

    wait_fetch_idle({"fetch idle before tile A, ", what});
    core_reset_pulse(2);

    // tile A waits for the ring
    if (!short_ring_reset) begin
      #0.29;
      ring_rst_n = 1'b0;
      ring_cycles(3);
    end
    @(posedge ring_clk);
    start_tile();
    ring_cycles(2);

    // both resets
    fork
      begin
        if (short_ring_reset) begin
          #3.5;
          ring_rst_n = 1'b0;
          #1.2;
        end else begin
          #0.77;
        end
        ring_rst_n = 1'b1;
      end
      begin
        #(core_fall);
        check(cfg_req === 1'b1 && cfg_ack === 1'b0, {"tile A's fetch unanswered when rst_n falls, ", what});
        rst_n = 1'b0;
        #(core_low);
        rst_n = 1'b1;
      end
    join
    wait (!core_reset && !ring_reset);

    // tile B, with a BIAS0 write on the first ring edge after its first beat
    check(out_list_allow === 1'b1 && out_list_parity === 1'b0, {"tile B takes parity 0, ", what});
    start_tile();
    ring_packet({OP_WRITE, 4'd0, 2'd0, ADDR_BIAS0, bias}, 1'b1, result);
    check(result === {OP_RESPONSE, 4'd0, 2'd0, ADDR_BIAS0, bias}, "write answered with the written value");
    check(ring_edges == edges_at_start + 1, {"BIAS0 written on the first ring edge after tile B's first beat, ", what});
    wait_fetch_idle({"fetch of tile B idle, ", what});
    check(cfg_bias[0][0] === bias, {"BIAS0 of tile B holds the write after its first beat, ", what});
    if (cfg_bias[0][0] !== bias) begin
      $display("  BIAS0 of tile B is %08h, expected %08h", cfg_bias[0][0], bias);
    end
  endtask

  task automatic test_reset_overlap_fetch();
    settings_check_on = 1'b1;
    reset_overlap_case(1'b0, 10.8, 0.24, 32'hEB9D_30A5, "rst_n falls 0.8 ns after the ring reset ends");
    reset_overlap_case(1'b0, 8.0, 0.5, 32'h3C61_F0D2, "rst_n falls between the two ring edges of the release");
    reset_overlap_case(1'b1, 3.6, 2.0, 32'h95A7_E14B, "both resets low together for 1.1 ns");
  endtask

  // tests
  string test_name = "all";

  function automatic bit selected(input string name);
    return test_name == "all" || test_name == name;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (selected("sequence")) begin
      run_sequence();
    end else begin
      core_cycles(4);
      ring_cycles(3);
      release_resets();
      monitor_on = 1'b1;
    end
    if (selected("ring_reset_short")) begin
      test_ring_reset_short();
    end
    if (selected("ring_reset_packets")) begin
      test_ring_reset_packets();
    end
    if (selected("status_core_reset")) begin
      test_status_core_reset();
    end
    if (selected("reset_overlap_fetch")) begin
      test_reset_overlap_fetch();
    end
    check(test_name == "all" || test_name == "sequence" || test_name == "ring_reset_short" ||
          test_name == "ring_reset_packets" || test_name == "status_core_reset" || test_name == "reset_overlap_fetch",
          {"known test ", test_name});

    check(valid_mismatches == 0, "ring output valid always follows the input by one cycle");
    check(settings_faults == 0, "no settings fault over the whole run");
    $display("control: %0d passed, %0d failed, %0d settings changes", passed, failed, settings_changes);
    if (failed != 0) begin
      $fatal(1, "control bench failed");
    end
    $display("PASS control");
    $finish;
  end

endmodule
