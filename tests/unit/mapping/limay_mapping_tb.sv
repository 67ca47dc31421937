`timescale 1ns/1ps

module limay_mapping_tb;
  import limay_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // knobs, in percent
  int stream_rate = 100;
  int pop_rate = 100;
  int weight_rate = 100;

  // coordinate stream
  logic         crd_tvalid = 1'b0;
  logic         crd_tready;
  logic [255:0] crd_tdata = '0;
  logic [31:0]  crd_tkeep = '0;
  logic         crd_tlast = 1'b0;
  logic [0:0]   crd_tuser = '0;

  // loader and banks
  logic         out_list_allow;
  logic         out_list_parity;
  logic         out_list_start;
  logic         out_list_done;
  logic [8:0]   out_list_keys;
  logic         in_list_allow;
  logic         in_list_done;
  logic [9:0]   in_list_keys;
  logic         tile_abandon;
  logic         list_error;
  logic         map_in_rd;
  logic [5:0]   map_in_addr;
  logic         map_out_rd;
  logic [5:0]   map_out_addr;
  logic         in_bank_ce;
  logic         in_bank_we;
  logic [5:0]   in_bank_addr;
  logic [255:0] in_bank_wdata;
  logic [255:0] in_bank_rdata;
  logic         out_bank_ce;
  logic         out_bank_we;
  logic [5:0]   out_bank_addr;
  logic [255:0] out_bank_wdata;
  logic [255:0] out_bank_rdata;

  limay_crd_loader u_loader (
    .clk             (clk),
    .reset           (reset),
    .crd_tvalid      (crd_tvalid),
    .crd_tready      (crd_tready),
    .crd_tdata       (crd_tdata),
    .crd_tkeep       (crd_tkeep),
    .crd_tlast       (crd_tlast),
    .crd_tuser       (crd_tuser),
    .out_list_allow  (out_list_allow),
    .out_list_parity (out_list_parity),
    .out_list_start  (out_list_start),
    .out_list_done   (out_list_done),
    .out_list_keys   (out_list_keys),
    .in_list_allow   (in_list_allow),
    .in_list_done    (in_list_done),
    .in_list_keys    (in_list_keys),
    .tile_abandon    (tile_abandon),
    .list_error      (list_error),
    .map_in_rd       (map_in_rd),
    .map_in_addr     (map_in_addr),
    .map_out_rd      (map_out_rd),
    .map_out_addr    (map_out_addr),
    .in_bank_ce      (in_bank_ce),
    .in_bank_we      (in_bank_we),
    .in_bank_addr    (in_bank_addr),
    .in_bank_wdata   (in_bank_wdata),
    .out_bank_ce     (out_bank_ce),
    .out_bank_we     (out_bank_we),
    .out_bank_addr   (out_bank_addr),
    .out_bank_wdata  (out_bank_wdata)
  );

  limay_sram_64x256 u_in_bank (
    .clk   (clk),
    .ce    (in_bank_ce),
    .we    (in_bank_we),
    .addr  (in_bank_addr),
    .wdata (in_bank_wdata),
    .rdata (in_bank_rdata)
  );

  limay_sram_64x256 u_out_bank (
    .clk   (clk),
    .ce    (out_bank_ce),
    .we    (out_bank_we),
    .addr  (out_bank_addr),
    .wdata (out_bank_wdata),
    .rdata (out_bank_rdata)
  );

  // mapper and map queue
  logic                           map_start = 1'b0;
  logic                           map_parity = 1'b0;
  logic                           map_two_groups = 1'b0;
  logic [9:0]                     map_in_keys = '0;
  logic [8:0]                     map_out_keys = '0;
  logic                           map_done;
  logic                           map_pass_active;
  logic                           map_room_wait;
  logic                           wt_rd_valid;
  logic [5:0]                     wt_rd_addr;
  logic                           wt_rd_ready = 1'b1;
  logic [KEYS_PER_WORD-1:0]       push_valid;
  map_entry_t [KEYS_PER_WORD-1:0] push_entry;
  logic [5:0]                     queue_free;
  logic                           head_valid;
  map_entry_t                     head_entry;
  logic                           head_pop;

  limay_mapper u_mapper (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .map_start       (map_start),
    .map_parity      (map_parity),
    .map_two_groups  (map_two_groups),
    .map_in_keys     (map_in_keys),
    .map_out_keys    (map_out_keys),
    .map_done        (map_done),
    .map_pass_active (map_pass_active),
    .map_room_wait   (map_room_wait),
    .map_in_rd       (map_in_rd),
    .map_in_addr     (map_in_addr),
    .in_bank_rdata   (in_bank_rdata),
    .map_out_rd      (map_out_rd),
    .map_out_addr    (map_out_addr),
    .out_bank_rdata  (out_bank_rdata),
    .wt_rd_valid     (wt_rd_valid),
    .wt_rd_addr      (wt_rd_addr),
    .wt_rd_ready     (wt_rd_ready),
    .push_valid      (push_valid),
    .push_entry      (push_entry),
    .queue_free      (queue_free)
  );

  limay_map_queue u_map_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .queue_free (queue_free),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  // a second queue driven straight from the bench
  logic [KEYS_PER_WORD-1:0]       direct_push_valid = '0;
  map_entry_t [KEYS_PER_WORD-1:0] direct_push_entry = '0;
  logic [5:0]                     direct_queue_free;
  logic                           direct_head_valid;
  map_entry_t                     direct_head_entry;
  logic                           direct_head_pop = 1'b0;

  limay_map_queue u_direct_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (direct_push_valid),
    .push_entry (direct_push_entry),
    .queue_free (direct_queue_free),
    .head_valid (direct_head_valid),
    .head_entry (direct_head_entry),
    .head_pop   (direct_head_pop)
  );

  // tiles and lists
  class tile_c;
    int unsigned in_keys[$];
    int unsigned out_keys[$];
    bit          two_groups;
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic         user;
  } beat_t;

  beat_t      beats[$];
  tile_c      expected_tiles[$];
  map_entry_t expected[$];
  int         errors = 0;
  int         expected_list_errors = 0;
  int         expected_abandons = 0;
  int         seen_list_errors = 0;
  int         seen_abandons = 0;
  int         tiles_mapped = 0;
  int         entries_checked = 0;

  function automatic int unsigned make_key(int x, int y, int z);
    return (int'(x) << 20) | (int'(y) << 10) | int'(z);
  endfunction

  // n of the points of a box, ascending
  function automatic void pick_keys(ref int unsigned keys[$], input int n, input int x0, input int y0,
                                    input int z0, input int sx, input int sy, input int sz);
    int total;
    int needed;
    total = sx * sy * sz;
    needed = n;
    keys.delete();
    for (int i = 0; i < total && needed > 0; i++) begin
      if ($urandom_range(total - i - 1) < needed) begin
        keys.push_back(make_key(x0 + i / (sy * sz), y0 + (i / sz) % sy, z0 + i % sz));
        needed--;
      end
    end
  endfunction

  // error kinds for a list
  localparam int CLEAN = 0;
  localparam int UNSORTED = 1;
  localparam int KEEP_MID = 2;
  localparam int HIGH_BITS = 3;
  localparam int TOO_LONG = 4;
  localparam int USER_CHANGE = 5;
  localparam int KEEP_HOLE = 6;
  localparam int REPEAT_KEY = 7;

  task automatic send_list(int unsigned list_keys[$], bit output_list, int fault);
    int unsigned keys[$];
    int words;
    keys = list_keys;
    if (fault == TOO_LONG) begin
      keys.delete();
      for (int i = 0; i < (output_list ? 33 : 65) * 8; i++) keys.push_back(i);
    end
    words = (keys.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      beat_t beat;
      int kept;
      kept = 0;
      beat.data = '1;
      for (int k = 0; k < 8 && 8 * w + k < keys.size(); k++) begin
        beat.data[32*k +: 32] = keys[8 * w + k];
        kept++;
      end
      beat.keep = (kept == 8) ? 32'hFFFF_FFFF : 32'((64'd1 << (4 * kept)) - 1);
      beat.last = (w == words - 1);
      beat.user = output_list;
      if (w == words / 2) begin
        case (fault)
          UNSORTED: begin
            logic [31:0] swap;
            swap = beat.data[31:0];
            beat.data[31:0] = beat.data[63:32];
            beat.data[63:32] = swap;
          end
          KEEP_MID: beat.keep[5] = 1'b0;
          HIGH_BITS: beat.data[31] = 1'b1;
          USER_CHANGE: beat.user = !output_list;
          REPEAT_KEY: beat.data[31:0] = keys[8 * w - 1];
          default: ;
        endcase
      end
      if (fault == KEEP_HOLE && beat.last) begin
        beat.keep = 32'hFFFF_F0FF;
      end
      beats.push_back(beat);
    end
  endtask

  task automatic send_tile(tile_c tile);
    send_list(tile.out_keys, 1'b1, CLEAN);
    send_list(tile.in_keys, 1'b0, CLEAN);
    expected_tiles.push_back(tile);
  endtask

  // random tile in a box that may touch the coordinate limits
  task automatic random_tile(int n_in, int n_out, bit two_groups);
    tile_c tile;
    int size;
    int x0;
    int y0;
    int z0;
    tile = new();
    size = 4;
    while (size * size * size < 2 * n_in) size++;
    x0 = ($urandom_range(3) == 0) ? 0 : ($urandom_range(3) == 0) ? 1024 - size : $urandom_range(1000);
    y0 = ($urandom_range(3) == 0) ? 0 : ($urandom_range(3) == 0) ? 1024 - size : $urandom_range(1000);
    z0 = ($urandom_range(3) == 0) ? 0 : ($urandom_range(3) == 0) ? 1024 - size : $urandom_range(1000);
    pick_keys(tile.in_keys, n_in, x0, y0, z0, size, size, size);
    pick_keys(tile.out_keys, n_out, x0, y0, z0, size, size, size);
    tile.two_groups = two_groups;
    send_tile(tile);
  endtask

  // reference: entries of every offset in ascending output key order
  function automatic int field(int unsigned key, int which);
    return int'((key >> (10 * which)) & 32'h3FF);
  endfunction

  task automatic expect_tile(tile_c tile, logic parity);
    int index_of[int unsigned];
    for (int i = 0; i < tile.in_keys.size(); i++) begin
      index_of[tile.in_keys[i]] = i;
    end
    for (int g = 0; g <= int'(tile.two_groups); g++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        int dx;
        int dy;
        int dz;
        bit first;
        dx = o / 9 - 1;
        dy = (o / 3) % 3 - 1;
        dz = o % 3 - 1;
        first = 1'b1;
        for (int q = 0; q < tile.out_keys.size(); q++) begin
          int x;
          int y;
          int z;
          int unsigned p;
          x = field(tile.out_keys[q], 2) + dx;
          y = field(tile.out_keys[q], 1) + dy;
          z = field(tile.out_keys[q], 0) + dz;
          if (x < 0 || x > 1023 || y < 0 || y > 1023 || z < 0 || z > 1023) continue;
          p = make_key(x, y, z);
          if (index_of.exists(p)) begin
            map_entry_t entry;
            entry.marker = 1'b0;
            entry.new_weight = first;
            entry.parity = parity;
            entry.group = g[0];
            entry.offset = 5'(o);
            entry.in_index = 9'(index_of[p]);
            entry.out_index = 8'(q);
            expected.push_back(entry);
            first = 1'b0;
          end
        end
      end
    end
    begin
      map_entry_t marker;
      marker = '0;
      marker.marker = 1'b1;
      marker.parity = parity;
      expected.push_back(marker);
    end
  endtask

  // merge-path decisions of one pass, for the cycle budget
  function automatic longint compare_form(int unsigned key, int o, bit input_list);
    int add [3];
    if (key[31:30] == 2'b11) return input_list ? 64'h1_FFFF_FFFF : 64'h1_FFFF_FFFE;
    add[2] = input_list ? 1 - (o / 9 - 1) : 1;
    add[1] = input_list ? 1 - ((o / 3) % 3 - 1) : 1;
    add[0] = input_list ? 1 - (o % 3 - 1) : 1;
    return (longint'(field(key, 2) + add[2]) << 22) | (longint'(field(key, 1) + add[1]) << 11)
         | longint'(field(key, 0) + add[0]);
  endfunction

  function automatic int pass_decisions(tile_c tile);
    int total;
    int last_in;
    int last_out;
    total = 0;
    last_in = (tile.in_keys.size() + 7) / 8 - 1;
    last_out = (tile.out_keys.size() + 7) / 8 - 1;
    for (int o = 0; o < OFFSETS; o++) begin
      int i;
      int j;
      i = 0;
      j = 0;
      forever begin
        longint a7;
        longint b7;
        bit advance_in;
        bit advance_out;
        a7 = compare_form((8 * i + 7 < tile.in_keys.size()) ? tile.in_keys[8 * i + 7] : 32'hFFFF_FFFF, o, 1'b1);
        b7 = compare_form((8 * j + 7 < tile.out_keys.size()) ? tile.out_keys[8 * j + 7] : 32'hFFFF_FFFF, o, 1'b0);
        advance_in = (a7 <= b7);
        advance_out = (b7 <= a7);
        total++;
        if ((advance_in && i == last_in) || (advance_out && j == last_out)) break;
        i += int'(advance_in);
        j += int'(advance_out);
      end
    end
    return total;
  endfunction

  // stream source
  always @(posedge clk) begin
    if (reset) begin
      crd_tvalid <= 1'b0;
    end else begin
      if (crd_tvalid && crd_tready) begin
        void'(beats.pop_front());
      end
      if (!crd_tvalid || crd_tready) begin
        if (beats.size() > 0 && $urandom_range(99) < stream_rate) begin
          crd_tvalid <= 1'b1;
          crd_tdata <= beats[0].data;
          crd_tkeep <= beats[0].keep;
          crd_tlast <= beats[0].last;
          crd_tuser <= beats[0].user;
        end else begin
          crd_tvalid <= 1'b0;
        end
      end
    end
  end

  // tile control stand-in
  logic [1:0] slot_busy;
  logic       next_parity;
  logic       tile_parity;
  logic       waiting_input;
  logic       mapping;
  logic [8:0] waiting_out_keys;
  tile_c      mapped_tile;

  assign out_list_allow = !slot_busy[next_parity];
  assign out_list_parity = next_parity;
  assign in_list_allow = waiting_input && !mapping;

  always @(posedge clk) begin
    map_start <= 1'b0;
    if (reset) begin
      slot_busy <= '0;
      next_parity <= 1'b0;
      tile_parity <= 1'b0;
      waiting_input <= 1'b0;
      mapping <= 1'b0;
    end else begin
      if (out_list_start) begin
        tile_parity <= next_parity;
        next_parity <= !next_parity;
        slot_busy[next_parity] <= 1'b1;
      end
      if (out_list_done) begin
        waiting_input <= 1'b1;
        waiting_out_keys <= out_list_keys;
      end
      if (tile_abandon) begin
        seen_abandons++;
        slot_busy[tile_parity] <= 1'b0;
        next_parity <= tile_parity;
        waiting_input <= 1'b0;
      end
      if (list_error) begin
        seen_list_errors++;
      end
      if (in_list_done) begin
        waiting_input <= 1'b0;
        mapping <= 1'b1;
        if (expected_tiles.size() == 0) begin
          $display("ERROR: a tile was loaded that should have been dropped");
          errors++;
        end else begin
          mapped_tile = expected_tiles.pop_front();
          if (int'(in_list_keys) != mapped_tile.in_keys.size() || int'(waiting_out_keys) != mapped_tile.out_keys.size()) begin
            $display("ERROR: list sizes %0d/%0d, expected %0d/%0d", in_list_keys, waiting_out_keys,
                     mapped_tile.in_keys.size(), mapped_tile.out_keys.size());
            errors++;
          end
          expect_tile(mapped_tile, tile_parity);
          map_start <= 1'b1;
          map_parity <= tile_parity;
          map_two_groups <= mapped_tile.two_groups;
          map_in_keys <= in_list_keys;
          map_out_keys <= waiting_out_keys;
        end
      end
      if (map_done) begin
        mapping <= 1'b0;
        slot_busy[map_parity] <= 1'b0;
        tiles_mapped++;
      end
    end
  end

  // consumers of entries and weight words
  assign head_pop = head_valid && ($urandom_range(99) < pop_rate);

  always @(posedge clk) begin
    if (!reset) begin
      wt_rd_ready <= ($urandom_range(99) < weight_rate);
      if (head_pop) begin
        if (expected.size() == 0) begin
          $display("ERROR: unexpected entry %h", head_entry);
          errors++;
        end else begin
          map_entry_t want;
          want = expected.pop_front();
          if (head_entry !== want) begin
            if (errors < 10) begin
              $display("ERROR: entry %0d got m%0d w%0d p%0d g%0d o%0d in%0d out%0d, expected m%0d w%0d p%0d g%0d o%0d in%0d out%0d",
                       entries_checked, head_entry.marker, head_entry.new_weight, head_entry.parity, head_entry.group,
                       head_entry.offset, head_entry.in_index, head_entry.out_index, want.marker, want.new_weight,
                       want.parity, want.group, want.offset, want.in_index, want.out_index);
            end
            errors++;
          end
          entries_checked++;
        end
      end
      for (int lane = 0; lane < KEYS_PER_WORD; lane++) begin
        if (push_valid[lane] && push_entry[lane].new_weight) begin
          if (lane != 0 || !wt_rd_valid || !wt_rd_ready
              || int'(wt_rd_addr) != int'(push_entry[lane].offset) + 27 * int'(push_entry[lane].group)) begin
            $display("ERROR: weight request does not match the new_weight entry");
            errors++;
          end
        end
      end
      if (wt_rd_valid && !(push_valid[0] && push_entry[0].new_weight)) begin
        $display("ERROR: weight request without its entry");
        errors++;
      end
    end
  end

  // measurements
  longint cycle = 0;
  longint start_cycle;
  int     first_push_latency = -1;
  int     pass_cycles;
  int     pass_max = 0;
  int     passes_measured = 0;
  int     decisions_this_pass = 0;
  int     change_cycles = 0;
  bit     in_change = 1'b0;
  int     change_max = 0;
  int     changes = 0;
  int     room_wait_cycles = 0;
  int     writes_held = 0;
  bit     measure_full = 1'b0;
  bit     pushed_this_tile;
  bit     was_active = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (map_start) begin
      start_cycle = cycle;
      pushed_this_tile = 1'b0;
    end
    if (!pushed_this_tile && push_valid[0] && !push_entry[0].marker) begin
      pushed_this_tile = 1'b1;
      if (first_push_latency < 0 || int'(cycle - start_cycle) < first_push_latency) begin
        first_push_latency = int'(cycle - start_cycle);
      end
    end
    if (map_room_wait) room_wait_cycles++;
    if (u_loader.head_valid && !u_loader.dropping && u_loader.beat_good && !u_loader.consume) begin
      writes_held++;
    end
    if (map_pass_active && !map_room_wait) pass_cycles++;
    if (u_mapper.decide) decisions_this_pass++;
    if (was_active && !map_pass_active) begin
      int want;
      want = pass_decisions(mapped_tile);
      if (decisions_this_pass != want) begin
        $display("ERROR: pass made %0d decisions, the merge path needs %0d", decisions_this_pass, want);
        errors++;
      end
      // two cycles to fill the windows and at most two for each offset change
      if (pass_cycles > decisions_this_pass + 2 + 2 * (OFFSETS - 1)) begin
        $display("ERROR: pass of %0d decisions took %0d cycles", decisions_this_pass, pass_cycles);
        errors++;
      end
      if (mapped_tile.in_keys.size() == INPUT_KEYS && mapped_tile.out_keys.size() == OUTPUT_KEYS) begin
        $display("full tile pass: %0d cycles, %0d decisions", pass_cycles, decisions_this_pass);
        if (pass_cycles > pass_max) pass_max = pass_cycles;
        passes_measured++;
      end
      pass_cycles = 0;
      decisions_this_pass = 0;
    end
    was_active = map_pass_active;
    // cycles without a decision between the end of one offset and the first decision of the next
    if (u_mapper.decide && in_change) begin
      in_change = 1'b0;
      changes++;
      if (change_cycles > change_max) change_max = change_cycles;
    end else if (in_change && !map_room_wait) begin
      change_cycles++;
    end
    if (u_mapper.offset_end && !u_mapper.pass_end) begin
      in_change = 1'b1;
      change_cycles = 0;
    end
  end

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((beats.size() > 0 || expected_tiles.size() > 0 || expected.size() > 0 || mapping || crd_tvalid)
           && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000) begin
      $display("ERROR: time-out with %0d beats, %0d tiles and %0d entries left", beats.size(),
               expected_tiles.size(), expected.size());
      errors++;
    end
    repeat (20) @(posedge clk);
  endtask

  // plain FIFO model of the direct queue
  map_entry_t fifo_model [$];
  int         fifo_serial = 0;
  int         fifo_write_slot = 0;
  int         fifo_full_cycles = 0;
  int         fifo_wide_wraps = 0;

  function automatic map_entry_t serial_entry(int serial);
    return map_entry_t'(26'(32'(serial) * 32'h9E37_79B1));
  endfunction

  // one cycle: check what the queue shows against the model, then push count lanes and maybe pop
  task automatic fifo_cycle(input int count, input bit pop);
    @(negedge clk);
    if (int'(direct_queue_free) != 32 - fifo_model.size() || direct_head_valid !== (fifo_model.size() != 0)
        || (fifo_model.size() != 0 && direct_head_entry !== fifo_model[0])) begin
      if (errors < 10) begin
        $display("ERROR: queue shows free %0d valid %b head %h, the FIFO holds %0d entries, head %h", direct_queue_free,
                 direct_head_valid, direct_head_entry, fifo_model.size(), fifo_model.size() != 0 ? fifo_model[0] : '0);
      end
      errors++;
    end
    if (fifo_model.size() == 32) fifo_full_cycles++;
    if (count > 32 - fifo_model.size()) count = 32 - fifo_model.size();
    for (int lane = 0; lane < KEYS_PER_WORD; lane++) begin
      direct_push_valid[lane] = lane < count;
      direct_push_entry[lane] = lane < count ? serial_entry(fifo_serial + lane) : map_entry_t'($urandom);
    end
    direct_head_pop = pop;
    @(posedge clk);
    if (pop && fifo_model.size() != 0) begin
      void'(fifo_model.pop_front());
      entries_checked++;
    end
    for (int lane = 0; lane < count; lane++) fifo_model.push_back(direct_push_entry[lane]);
    if (count == KEYS_PER_WORD && fifo_write_slot > 32 - KEYS_PER_WORD) fifo_wide_wraps++;
    fifo_write_slot = (fifo_write_slot + count) % 32;
    fifo_serial += count;
  endtask

  task automatic run_queue();
    // fill with eight lanes a cycle, then hold the queue full: the head pops now and then
    // and every freed slot is taken at once
    repeat (10) fifo_cycle(8, 1'b0);
    for (int i = 0; i < 300; i++) fifo_cycle(8, $urandom_range(99) < 30);

    // eight lanes from every start slot, seven of them across slot 31
    for (int k = 0; k < 32; k++) begin
      int target;
      target = (13 * k + 25) % 32;
      while (fifo_write_slot != target) begin
        int step;
        step = (target - fifo_write_slot + 32) % 32;
        fifo_cycle(step > 8 ? 8 : step, fifo_model.size() > 24);
      end
      while (fifo_model.size() > 24) fifo_cycle(0, 1'b1);
      fifo_cycle(8, k % 2 == 1);
    end

    // random lanes and backpressure, from a full queue to an empty one
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 1000; i++) fifo_cycle($urandom_range(8), $urandom_range(99) < 20 + 35 * phase);
    end
    while (fifo_model.size() != 0) fifo_cycle(0, 1'b1);
    fifo_cycle(0, 1'b0);
    $display("queue: %0d entries through, %0d cycles full, %0d eight-lane pushes across slot 31", fifo_serial,
             fifo_full_cycles, fifo_wide_wraps);
    if (fifo_full_cycles < 100 || fifo_wide_wraps < 7) begin
      $display("ERROR: the queue test did not reach its cases");
      errors++;
    end
  endtask

  // scan shift clocks every row, so all four rows of a bank take the lane on its write port
  task automatic run_scan();
    map_entry_t lanes [KEYS_PER_WORD];
    map_entry_t stored [$];
    map_entry_t popped [$];
    int gates;
    repeat (4) fifo_cycle(8, 1'b0);
    stored = fifo_model;
    @(negedge clk);
    for (int lane = 0; lane < KEYS_PER_WORD; lane++) begin
      lanes[lane] = serial_entry(1000000 + lane);
      direct_push_entry[lane] = lanes[lane];
    end
    direct_push_valid = '0;
    direct_head_pop = 1'b0;
    scan_en = 1'b1;
    limay_gate_probe_pkg::shifting = 1'b1;
    repeat (2) @(negedge clk);
    scan_en = 1'b0;
    limay_gate_probe_pkg::shifting = 1'b0;
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      popped.push_back(direct_head_entry);
      direct_head_pop = 1'b1;
      @(posedge clk);
    end
    @(negedge clk);
    direct_head_pop = 1'b0;
    fifo_model.delete();
    for (int k = 0; k < 32; k++) begin
      bit known;
      known = 1'b0;
      foreach (lanes[lane]) known |= popped[k] === lanes[lane];
      if (!known || popped[k] === stored[k] || popped[k] !== popped[k % 8]) begin
        if (errors < 10) $display("ERROR: after scan shift slot %0d holds %h, stored %h", k, popped[k], stored[k]);
        errors++;
      end
      entries_checked++;
    end
    for (int k = 1; k < 8; k++) begin
      for (int j = 0; j < k; j++) begin
        if (popped[k] === popped[j]) begin
          $display("ERROR: banks %0d and %0d took the same lane in scan shift", j, k);
          errors++;
        end
      end
    end
    if (int'(direct_queue_free) != 32 || direct_head_valid !== 1'b0) begin
      $display("ERROR: queue not empty after 32 pops");
      errors++;
    end
    gates = limay_gate_probe_pkg::gates_shifted(".u_mapper.");
    if (limay_gate_probe_pkg::gates_shifted(".u_direct_queue.") != 32 || limay_gate_probe_pkg::gates_shifted(".u_map_queue.") != 32
        || gates < 0) begin
      $display("ERROR: a map queue has other than 32 row gates, or a gate missed an edge in scan shift");
      errors++;
    end
    $display("scan: 32 rows of each queue and %0d gates of the mapper clocked on every edge", gates);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    if (test == "all" || test == "random") begin
      stream_rate = 70;
      pop_rate = 40;
      weight_rate = 60;
      random_tile(300, 200, 1'b0);
      random_tile(512, 256, 1'b1);
      random_tile(37, 11, 1'b0);
      for (int t = 0; t < 6; t++) begin
        random_tile($urandom_range(1, 512), $urandom_range(1, 256), $urandom_range(1) == 1);
      end
      wait_idle();
      $display("random: %0d tiles mapped, %0d entries checked", tiles_mapped, entries_checked);
    end

    if (test == "all" || test == "small") begin
      tile_c tile;
      stream_rate = 100;
      pop_rate = 100;
      weight_rate = 100;
      // one point each, matching at offset 0 only
      tile = new();
      tile.out_keys.push_back(make_key(5, 5, 5));
      tile.in_keys.push_back(make_key(4, 4, 4));
      send_tile(tile);
      wait_idle();
      $display("map_start to first push: %0d cycles", first_push_latency);
      // no match at all
      tile = new();
      tile.out_keys.push_back(make_key(100, 5, 5));
      tile.in_keys.push_back(make_key(4, 4, 4));
      tile.two_groups = 1'b1;
      send_tile(tile);
      // isolated points match only at offset 13, as does the next tile, whose first entry
      // must still carry new_weight
      tile = new();
      for (int i = 0; i < 9; i++) begin
        tile.out_keys.push_back(make_key(10 * i, 3, 1023));
        tile.in_keys.push_back(make_key(10 * i, 3, 1023));
      end
      send_tile(tile);
      tile = new();
      tile.out_keys.push_back(make_key(0, 0, 0));
      tile.in_keys.push_back(make_key(0, 0, 0));
      send_tile(tile);
      wait_idle();
      $display("small: %0d tiles mapped, %0d entries checked", tiles_mapped, entries_checked);
    end

    if (test == "all" || test == "errors") begin
      tile_c good;
      tile_c other;
      int unsigned keys[$];
      int output_faults[] = '{KEEP_MID, HIGH_BITS, TOO_LONG, USER_CHANGE, KEEP_HOLE, UNSORTED, REPEAT_KEY};
      int input_faults[] = '{TOO_LONG, HIGH_BITS, KEEP_HOLE, USER_CHANGE, REPEAT_KEY};
      good = new();
      pick_keys(good.in_keys, 40, 10, 10, 10, 5, 5, 5);
      pick_keys(good.out_keys, 20, 10, 10, 10, 5, 5, 5);
      stream_rate = 80;
      pop_rate = 70;
      // bad input list abandons its tile
      send_list(good.out_keys, 1'b1, CLEAN);
      send_list(good.in_keys, 1'b0, UNSORTED);
      expected_list_errors++;
      expected_abandons++;
      send_tile(good);
      // output, output: the first tile is abandoned and the second list dropped
      send_list(good.out_keys, 1'b1, CLEAN);
      send_list(good.out_keys, 1'b1, CLEAN);
      expected_list_errors++;
      expected_abandons++;
      // input with no output list waiting
      send_list(good.in_keys, 1'b0, CLEAN);
      expected_list_errors++;
      send_tile(good);
      // faults in an output list after its first beat
      pick_keys(keys, 100, 20, 20, 20, 6, 6, 6);
      foreach (output_faults[i]) begin
        send_list(keys, 1'b1, output_faults[i]);
        expected_list_errors++;
        expected_abandons++;
      end
      send_tile(good);
      // faults in an input list
      other = new();
      pick_keys(other.in_keys, 300, 30, 30, 30, 8, 8, 8);
      pick_keys(other.out_keys, 150, 30, 30, 30, 8, 8, 8);
      foreach (input_faults[i]) begin
        send_list(other.out_keys, 1'b1, CLEAN);
        send_list(other.in_keys, 1'b0, input_faults[i]);
        expected_list_errors++;
        expected_abandons++;
      end
      send_tile(other);
      wait_idle();
      if (seen_list_errors != expected_list_errors || seen_abandons != expected_abandons) begin
        $display("ERROR: %0d list errors and %0d abandons, expected %0d and %0d", seen_list_errors,
                 seen_abandons, expected_list_errors, expected_abandons);
        errors++;
      end
      $display("errors: %0d list errors, %0d abandons, %0d tiles mapped", seen_list_errors, seen_abandons,
               tiles_mapped);
    end

    if (test == "all" || test == "dense") begin
      tile_c tile;
      stream_rate = 100;
      pop_rate = 100;
      weight_rate = 100;
      for (int t = 0; t < 4; t++) begin
        tile = new();
        pick_keys(tile.in_keys, 512, 100, 200, 300, 8, 8, 8);
        if (t == 0) begin
          for (int i = 0; i < 512; i += 2) tile.out_keys.push_back(tile.in_keys[i]);
        end else if (t == 1) begin
          pick_keys(tile.out_keys, 256, 101, 201, 301, 6, 8, 8);
        end else begin
          pick_keys(tile.out_keys, 256, 99 + t, 199 + t, 299 + t, 8, 8, 8);
        end
        tile.two_groups = (t % 2 == 1);
        send_tile(tile);
      end
      // sparse full tile
      tile = new();
      pick_keys(tile.in_keys, 512, 0, 0, 0, 40, 40, 40);
      pick_keys(tile.out_keys, 256, 0, 0, 0, 40, 40, 40);
      send_tile(tile);
      wait_idle();
      $display("dense: %0d passes of full tiles measured, largest %0d cycles", passes_measured, pass_max);
      $display("offset changes: %0d, largest cost %0d cycles", changes, change_max);
      if (pass_max > 2700 || change_max > 3) begin
        $display("ERROR: mapping over its cycle budget");
        errors++;
      end
    end

    if (test == "all" || test == "queue") begin
      run_queue();
    end

    if (test == "all" || test == "scan") begin
      run_scan();
    end

    $display("cycles with map_room_wait: %0d, list writes held by mapper reads: %0d", room_wait_cycles, writes_held);
    if (entries_checked == 0) begin
      $display("ERROR: no entry was checked (test %s)", test);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %0d entries checked", entries_checked);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
