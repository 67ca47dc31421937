module limay_tile_control
  import limay_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  ring_reset,
  input  logic                  scan_en,

  // coordinate loader
  output logic                  out_list_allow,
  output logic                  out_list_parity,
  input  logic                  out_list_start,
  input  logic                  out_list_done,
  input  logic [8:0]            out_list_keys,
  output logic                  in_list_allow,
  input  logic                  in_list_done,
  input  logic [9:0]            in_list_keys,
  input  logic                  tile_abandon,
  input  logic                  list_error,

  // mapper
  output logic                  map_start,
  output logic                  map_parity,
  output logic                  map_two_groups,
  output logic [9:0]            map_in_keys,
  output logic [8:0]            map_out_keys,
  input  logic                  map_done,
  input  logic                  map_pass_active,
  input  logic                  map_room_wait,

  // weight load
  output logic                  wload_start,
  output logic [19:0]           wload_base,
  input  logic                  wload_done,

  // events
  input  logic                  read_error,
  input  logic                  entry_taken,
  input  logic                  issue_cycle,
  input  logic                  drain_done,

  // settings per tile parity
  output logic [1:0][19:0]      cfg_feat_base,
  output logic [1:0][3:0][31:0] cfg_bias,
  output logic [1:0][8:0]       cfg_out_keys,

  // exchanges with the ring
  output logic                  cfg_req,
  input  logic                  cfg_ack,
  input  config_image_t         cfg_image,
  input  logic                  stat_req,
  input  logic                  stat_clear,
  output logic                  stat_ack,
  output status_image_t         stat_image
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_OUTPUT_LIST,
    SLOT_INPUT_LIST,
    SLOT_QUEUED,
    SLOT_MAPPING,
    SLOT_DRAINING
  } slot_state_t;

  function automatic logic [31:0] saturating_increment(input logic [31:0] value, input logic enable);
    if (enable && value != 32'hFFFF_FFFF) begin
      return value + 32'd1;
    end
    return value;
  endfunction

  // tile order
  // map_turn is the parity of the oldest tile not yet mapped and drain_turn that of the
  // oldest tile not yet drained. An abandoned tile is always the newest one.
  slot_state_t slot_state [2];
  logic        next_parity;
  logic        map_turn;
  logic        drain_turn;
  logic [1:0]  slot_loading;
  logic [1:0]  slot_pending;
  logic [1:0]  slot_start;
  logic [1:0]  slot_output_done;
  logic [1:0]  slot_abandon;
  logic [1:0]  cfg_valid;
  logic        map_go;
  logic        map_finish;
  logic        drain_finish;

  assign out_list_allow = slot_state[next_parity] == SLOT_FREE;
  assign out_list_parity = next_parity;
  assign in_list_allow = slot_state[map_turn] == SLOT_INPUT_LIST;

  assign map_finish = map_done && slot_state[map_turn] == SLOT_MAPPING;
  assign drain_finish = drain_done && slot_state[drain_turn] == SLOT_DRAINING;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_parity <= 1'b0;
      map_turn <= 1'b0;
      drain_turn <= 1'b0;
    end else begin
      if (|slot_abandon) begin
        next_parity <= slot_abandon[1];
      end else if (|slot_start) begin
        next_parity <= !next_parity;
      end

      if (map_finish) begin
        map_turn <= !map_turn;
      end

      if (drain_finish) begin
        drain_turn <= !drain_turn;
      end
    end
  end

  // tile slots
  for (genvar p = 0; p < 2; p++) begin : g_slot
    assign slot_loading[p] = slot_state[p] == SLOT_OUTPUT_LIST || slot_state[p] == SLOT_INPUT_LIST;
    assign slot_pending[p] = slot_loading[p] || slot_state[p] == SLOT_QUEUED;
    assign slot_start[p] = out_list_start && !tile_abandon && next_parity == 1'(p) && slot_state[p] == SLOT_FREE;
    assign slot_abandon[p] = tile_abandon && slot_loading[p];

    // a one-beat output list can start and end in the same cycle
    assign slot_output_done[p] = out_list_done && !tile_abandon && (slot_start[p] || slot_state[p] == SLOT_OUTPUT_LIST);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[p] <= SLOT_FREE;
      end else begin
        case (slot_state[p])
          SLOT_FREE: begin
            if (slot_output_done[p]) begin
              slot_state[p] <= SLOT_INPUT_LIST;
            end else if (slot_start[p]) begin
              slot_state[p] <= SLOT_OUTPUT_LIST;
            end
          end
          SLOT_OUTPUT_LIST: begin
            if (slot_abandon[p]) begin
              slot_state[p] <= SLOT_FREE;
            end else if (slot_output_done[p]) begin
              slot_state[p] <= SLOT_INPUT_LIST;
            end
          end
          SLOT_INPUT_LIST: begin
            if (slot_abandon[p]) begin
              slot_state[p] <= SLOT_FREE;
            end else if (in_list_done) begin
              slot_state[p] <= SLOT_QUEUED;
            end
          end
          SLOT_QUEUED: begin
            if (map_go && map_turn == 1'(p)) begin
              slot_state[p] <= SLOT_MAPPING;
            end
          end
          SLOT_MAPPING: begin
            if (map_finish && map_turn == 1'(p)) begin
              slot_state[p] <= SLOT_DRAINING;
            end
          end
          SLOT_DRAINING: begin
            if (drain_finish && drain_turn == 1'(p)) begin
              slot_state[p] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[p] <= SLOT_FREE;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (slot_output_done[p]) begin
        cfg_out_keys[p] <= out_list_keys;
      end
    end
  end

  // configuration fetch
  // a tile abandoned during its exchange, or a core reset, lets the exchange finish and drops
  // the image
  logic             fetch_owner;
  logic             fetch_live;
  logic             fetch_choice;
  logic             fetch_start;
  logic             cfg_ack_seen;
  logic             cfg_capture;
  logic [1:0]       cfg_needed;
  logic [1:0][7:0]  tile_layer;
  logic [1:0]       tile_two_groups;
  logic [1:0][19:0] tile_weight_base;

  limay_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  assign cfg_needed = slot_pending & ~cfg_valid;
  assign fetch_choice = cfg_needed[map_turn] ? map_turn : !map_turn;
  assign fetch_start = |cfg_needed && !cfg_ack_seen;
  assign cfg_capture = cfg_req && cfg_ack_seen && fetch_live && !slot_abandon[fetch_owner];

  // A core reset alone keeps a raised request up, because the ring may answer a dropped request
  // late and that answer would be taken for the next tile's request. Both resets together, as at
  // power-up, drop it. The ring reset is seen here through a two-flop synchronizer, so the clear
  // can come up to three clk cycles after the ring reset has ended; that is before the next
  // ring_clk edge, and the ring answers only a request that it sampled after its reset had ended,
  // so a dropped request is never answered. This is the one flop of the exchange that a reset
  // sets; the acknowledge and both synchronizers follow it.
  logic ring_reset_seen;

  limay_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (reset && ring_reset_seen) begin
      cfg_req <= 1'b0;
      fetch_live <= 1'b0;
    end else if (cfg_req) begin
      if (reset || slot_abandon[fetch_owner]) begin
        fetch_live <= 1'b0;
      end
      if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end else begin
      cfg_req <= fetch_start;
      fetch_owner <= fetch_choice;
      fetch_live <= !reset && !slot_abandon[fetch_choice];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_settings
    always_ff @(posedge clk) begin
      if (reset) begin
        cfg_valid[p] <= 1'b0;
      end else if (slot_start[p]) begin
        cfg_valid[p] <= 1'b0;
      end else if (cfg_capture && fetch_owner == 1'(p)) begin
        cfg_valid[p] <= 1'b1;
      end
    end

    logic             settings_clk;
    logic [19:0]      feat_base;
    logic [3:0][31:0] bias;
    logic [7:0]       layer;
    logic             two_groups;
    logic [19:0]      weight_base;

    limay_clock_gate u_gate (
      .clk     (clk),
      .enable  (cfg_capture && fetch_owner == 1'(p)),
      .scan_en (scan_en),
      .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      feat_base <= cfg_image.feat_base;
      bias <= cfg_image.bias;
      layer <= cfg_image.layer;
      two_groups <= cfg_image.two_groups;
      weight_base <= cfg_image.weight_base;
    end

    assign cfg_feat_base[p] = feat_base;
    assign cfg_bias[p] = bias;
    assign tile_layer[p] = layer;
    assign tile_two_groups[p] = two_groups;
    assign tile_weight_base[p] = weight_base;
  end

  // weight load
  // only the oldest unmapped tile may load, which keeps the load clear of a running mapper
  logic       wload_busy;
  logic [7:0] wload_layer;
  logic       loaded_valid;
  logic [7:0] loaded_layer;
  logic       weights_match;
  logic       wload_go;

  assign weights_match = loaded_valid && loaded_layer == tile_layer[map_turn];
  assign wload_go = slot_pending[map_turn] && cfg_valid[map_turn] && !wload_busy && !weights_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      wload_start <= 1'b0;
      wload_busy <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      wload_start <= wload_go;
      if (wload_go) begin
        wload_busy <= 1'b1;
        loaded_valid <= 1'b0;
      end else if (wload_done && wload_busy) begin
        wload_busy <= 1'b0;
        loaded_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wload_go) begin
      wload_base <= tile_weight_base[map_turn];
      wload_layer <= tile_layer[map_turn];
    end
    if (wload_done && wload_busy) begin
      loaded_layer <= wload_layer;
    end
  end

  // map start
  logic [9:0] in_keys;
  logic       map_full;

  assign map_go = slot_state[map_turn] == SLOT_QUEUED && cfg_valid[map_turn] && !wload_busy && weights_match;

  always_ff @(posedge clk) begin
    if (in_list_done) begin
      in_keys <= in_list_keys;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      map_start <= 1'b0;
    end else begin
      map_start <= map_go;
    end
  end

  always_ff @(posedge clk) begin
    if (map_go) begin
      map_parity <= map_turn;
      map_two_groups <= tile_two_groups[map_turn];
      map_in_keys <= in_keys;
      map_out_keys <= cfg_out_keys[map_turn];
      map_full <= in_keys == 10'(INPUT_KEYS) && cfg_out_keys[map_turn] == 9'(OUTPUT_KEYS);
    end
  end

  // status exchange
  // the exchange is not reset and follows the request's level, so an answered request is never
  // answered again. A reset only holds back stat_ack, and the copy repeats until stat_ack rises,
  // so the image kept is never one taken from counters that the reset has half cleared.
  logic        stat_req_seen;
  logic        stat_copy;
  logic        copy_now;
  logic        clear_requested;
  logic        clear_now;

  limay_sync u_stat_req_sync (
    .clk (clk),
    .d   (stat_req),
    .q   (stat_req_seen)
  );

  assign copy_now = stat_copy && !stat_ack;
  assign clear_now = copy_now && clear_requested;

  always_ff @(posedge clk) begin
    if (!stat_req_seen) begin
      stat_copy <= 1'b0;
      stat_ack <= 1'b0;
    end else if (!stat_copy) begin
      stat_copy <= 1'b1;
    end else if (!reset) begin
      stat_ack <= 1'b1;
    end
  end

  // stat_clear is held by the ring until the exchange is idle, so it is taken once the
  // request is seen, and the counters restart on the same edge as the copy to lose no event
  always_ff @(posedge clk) begin
    if (stat_req_seen && !stat_copy) begin
      clear_requested <= stat_clear;
    end
  end

  // counters and sticky bits
  logic        list_error_flag;
  logic        read_error_flag;
  logic [31:0] tiles_done;
  logic [31:0] map_entries;
  logic [31:0] issue_cycles;
  logic [31:0] map_cycles;
  logic [31:0] map_cycles_base;
  logic [31:0] pass_cycles;
  logic        pass_active;
  logic        pass_end;

  assign map_cycles_base = clear_now ? 32'd0 : map_cycles;
  assign pass_end = pass_active && !map_pass_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_error_flag <= 1'b0;
      read_error_flag <= 1'b0;
      tiles_done <= '0;
      map_entries <= '0;
      issue_cycles <= '0;
      map_cycles <= '0;
      pass_cycles <= '0;
      pass_active <= 1'b0;
    end else begin
      list_error_flag <= (list_error_flag && !clear_now) || list_error;
      read_error_flag <= (read_error_flag && !clear_now) || read_error;
      tiles_done <= saturating_increment(clear_now ? 32'd0 : tiles_done, drain_finish);
      map_entries <= saturating_increment(clear_now ? 32'd0 : map_entries, entry_taken);
      issue_cycles <= saturating_increment(clear_now ? 32'd0 : issue_cycles, issue_cycle);

      pass_active <= map_pass_active;
      if (map_pass_active) begin
        pass_cycles <= saturating_increment(pass_cycles, !map_room_wait);
      end else begin
        pass_cycles <= '0;
      end

      if (pass_end && map_full && pass_cycles > map_cycles_base) begin
        map_cycles <= pass_cycles;
      end else begin
        map_cycles <= map_cycles_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_now) begin
      stat_image.list_error <= list_error_flag;
      stat_image.read_error <= read_error_flag;
      stat_image.tiles_done <= tiles_done;
      stat_image.map_cycles <= map_cycles;
      stat_image.map_entries <= map_entries;
      stat_image.issue_cycles <= issue_cycles;
    end
  end

endmodule
