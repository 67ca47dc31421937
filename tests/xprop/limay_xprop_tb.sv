`timescale 1ns/1ps

module limay_xprop_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_RING_CYCLES = 50;
  localparam int CONTROLS = 8;
  localparam int DATAS = 6;
  localparam int PHASES = 2;
  localparam int TILES = 8;
  localparam int BEATS = 256;
  localparam real TRAFFIC_LIMIT_NS = 40000.0;
  localparam int TRAFFIC_TAIL_CYCLES = 200;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4545 clk = !clk;
  always #2.5 ring_clk = !ring_clk;

  // resets asserted from time 0, every input at 0 until the traffic starts
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         crd_tvalid;
  logic [255:0] crd_tdata;
  logic [31:0]  crd_tkeep;
  logic         crd_tlast;
  logic [0:0]   crd_tuser;
  logic         mem_arready;
  logic         mem_rvalid;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         res_tready;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;

  logic         crd_tready;
  logic         mem_arvalid;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rready;
  logic         res_tvalid;
  logic [127:0] res_tdata;
  logic         res_tlast;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // partners
  int end_beat = 0;

  limay_xprop_source #(.BEATS(BEATS)) u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .end_beat   (end_beat),
    .crd_tvalid (crd_tvalid),
    .crd_tready (crd_tready),
    .crd_tdata  (crd_tdata),
    .crd_tkeep  (crd_tkeep),
    .crd_tlast  (crd_tlast),
    .crd_tuser  (crd_tuser)
  );

  limay_xprop_memory u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast)
  );

  limay_xprop_sink u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast)
  );

  // tallies, one set for the idle phase after reset and one for the traffic that follows
  string control_name [CONTROLS] = '{"crd_tready", "mem_arvalid", "mem_rready", "res_tvalid", "res_tlast",
                                     "scan_out[7:0]", "ring_out_valid", "scan_out[8]"};
  int    control_width [CONTROLS] = '{1, 1, 1, 1, 1, 8, 1, 1};
  int    control_edges [PHASES][CONTROLS];
  int    control_unknown [PHASES][CONTROLS];
  int    control_first [PHASES][CONTROLS];
  real   control_time [PHASES][CONTROLS];
  string control_value [PHASES][CONTROLS];
  string data_name [DATAS] = '{"mem_araddr", "mem_arlen", "mem_arsize", "mem_arburst", "res_tdata",
                               "ring_out_data"};
  int    data_width [DATAS] = '{32, 8, 3, 2, 128, 48};
  int    data_edges [PHASES][DATAS];
  int    data_unknown_valid [PHASES][DATAS];
  int    data_unknown_idle [PHASES][DATAS];
  logic  data_unknown_last [PHASES][DATAS];
  int    data_first [PHASES][DATAS];
  real   data_time [PHASES][DATAS];
  string data_value [PHASES][DATAS];
  int    phase = 0;
  bit    traffic_unknown = 1'b0;

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < CONTROLS; i++) begin
        control_edges[p][i] = 0;
        control_unknown[p][i] = 0;
        control_first[p][i] = 0;
        control_time[p][i] = 0.0;
        control_value[p][i] = "-";
      end
      for (int i = 0; i < DATAS; i++) begin
        data_edges[p][i] = 0;
        data_unknown_valid[p][i] = 0;
        data_unknown_idle[p][i] = 0;
        data_unknown_last[p][i] = 1'b0;
        data_first[p][i] = 0;
        data_time[p][i] = 0.0;
        data_value[p][i] = "-";
      end
    end
  end

  // the value as wide as its port, in binary for controls and hex for data
  function automatic string trimmed(input string text, input int digits);
    return text.substr(text.len() - digits, text.len() - 1);
  endfunction

  task automatic check_control(input int index, input logic [7:0] value, input int edge_number);
    control_edges[phase][index]++;
    if ($isunknown(value)) begin
      if (control_unknown[phase][index] == 0) begin
        control_first[phase][index] = edge_number;
        control_time[phase][index] = $realtime;
        control_value[phase][index] = trimmed($sformatf("%b", value), control_width[index]);
      end
      control_unknown[phase][index]++;
      traffic_unknown |= phase == 1;
    end
  endtask

  task automatic check_data(input int index, input logic [127:0] value, input logic valid, input int edge_number);
    data_edges[phase][index]++;
    data_unknown_last[phase][index] = $isunknown(value);
    if ($isunknown(value) && valid !== 1'b0) begin
      if (data_unknown_valid[phase][index] == 0) begin
        data_first[phase][index] = edge_number;
        data_time[phase][index] = $realtime;
        data_value[phase][index] = trimmed($sformatf("%h", value), (data_width[index] + 3) / 4);
      end
      data_unknown_valid[phase][index]++;
    end else if ($isunknown(value)) begin
      data_unknown_idle[phase][index]++;
    end
  endtask

  // outputs are judged from the fourth edge, by which a two-stage reset synchronizer has cleared the
  // registers even where its assertion waits for the clock
  int clk_edge = 0;
  int ring_edge = 0;

  always @(posedge clk) begin
    clk_edge++;
    if (clk_edge >= 4) begin
      check_control(0, crd_tready, clk_edge);
      check_control(1, mem_arvalid, clk_edge);
      check_control(2, mem_rready, clk_edge);
      check_control(3, res_tvalid, clk_edge);
      check_control(4, res_tlast, clk_edge);
      check_control(5, scan_out[7:0], clk_edge);
      check_data(0, mem_araddr, mem_arvalid, clk_edge);
      check_data(1, mem_arlen, mem_arvalid, clk_edge);
      check_data(2, mem_arsize, mem_arvalid, clk_edge);
      check_data(3, mem_arburst, mem_arvalid, clk_edge);
      check_data(4, res_tdata, res_tvalid, clk_edge);
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge >= 4) begin
      check_control(6, ring_out_valid, ring_edge);
      check_control(7, scan_out[8], ring_edge);
      check_data(5, ring_out_data, ring_out_valid, ring_edge);
    end
  end

  task automatic report(input string prefix);
    for (int i = 0; i < CONTROLS; i++) begin
      $display("XPROP %sCONTROL %s edges %0d unknown %0d first %0d at %0.3f value %s", prefix, control_name[i],
               control_edges[phase][i], control_unknown[phase][i], control_first[phase][i],
               control_time[phase][i], control_value[phase][i]);
    end
    for (int i = 0; i < DATAS; i++) begin
      $display("XPROP %sDATA %s edges %0d unknown_valid %0d unknown_idle %0d unknown_at_end %0d first %0d at %0.3f value %s",
               prefix, data_name[i], data_edges[phase][i], data_unknown_valid[phase][i],
               data_unknown_idle[phase][i], data_unknown_last[phase][i], data_first[phase][i], data_time[phase][i],
               data_value[phase][i]);
    end
  endtask

  // traffic: dense tiles from the case file, with their settings written over the ring
  logic [191:0] tiles [TILES];
  logic [31:0]  settings [3] = '{32'd0, 32'd0, 32'd0};
  logic [7:0]   setting_address [3] = '{8'h02, 8'h00, 8'h01};
  int           ring_writes = 0;
  int           ring_replies = 0;
  int           rows_expected = 0;
  int           wrong_rows = 0;
  int           tiles_sent = 0;
  int           stopped = 0;

  function automatic logic [31:0] tile_field(input int tile, input int index);
    return tiles[tile][32*(5 - index) +: 32];
  endfunction

  // a write leaves on a falling edge and comes back as a response one ring_clk later
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd0, 4'd0, 2'b00, address, data};
    ring_writes++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[47:46] === 2'd2 && ring_out_data[39:32] === address) begin
        ring_replies++;
        break;
      end
      @(negedge ring_clk);
    end
  endtask

  // the traffic stops at the time limit or once a control output is unknown, to keep a broken run short
  task automatic wait_packets(input int count);
    while (u_sink.packets < count && $realtime < TRAFFIC_LIMIT_NS && !traffic_unknown) begin
      @(posedge clk);
    end
    if (u_sink.packets < count) begin
      stopped = traffic_unknown ? 2 : 1;
    end
  endtask

  task automatic run_traffic();
    bit changed;

    $readmemh("tests/cases/xprop/tiles.hex", tiles);
    $readmemh("tests/cases/xprop/stream.hex", u_source.beats, 0, tile_field(TILES - 1, 3) + tile_field(TILES - 1, 4) - 1);

    for (int t = 0; t < TILES && stopped == 0; t++) begin
      // settings change only once every tile sent has drained
      changed = 1'b0;
      for (int k = 0; k < 3; k++) begin
        changed |= tile_field(t, k) !== settings[k];
      end
      if (changed) begin
        wait_packets(tiles_sent);
        for (int k = 0; k < 3 && stopped == 0; k++) begin
          if (tile_field(t, k) !== settings[k]) begin
            settings[k] = tile_field(t, k);
            ring_write(setting_address[k], settings[k]);
          end
        end
      end
      if (stopped != 0) begin
        break;
      end

      end_beat = tile_field(t, 3) + tile_field(t, 4);
      rows_expected += tile_field(t, 5);
      tiles_sent++;
    end
    wait_packets(TILES);
    repeat (TRAFFIC_TAIL_CYCLES) @(posedge clk);

    for (int t = 0; t < TILES && t < u_sink.packets; t++) begin
      if (u_sink.packet_rows[t] != tile_field(t, 5)) begin
        wrong_rows++;
      end
    end
  endtask

  // reset, release, idle, then traffic
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);
    #1;

    $display("XPROP EDGES clk %0d ring_clk %0d", clk_edge, ring_edge);
    report("");

    phase = 1;
    run_traffic();
    report("TRAFFIC ");
    $display("XPROP TRAFFIC tiles %0d of %0d packets %0d wrong_rows %0d rows %0d of %0d ring_replies %0d of %0d stopped %0d at %0.3f",
             tiles_sent, TILES, u_sink.packets, wrong_rows, u_sink.rows, rows_expected, ring_replies, ring_writes,
             stopped, $realtime);
    $display("XPROP DONE");
    $finish;
  end

endmodule
