module limay_ring
  import limay_pkg::*;
(
  input  logic          ring_clk,
  input  logic          reset,

  // ring stage
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // configuration fetch from the core
  input  logic          cfg_req,
  output logic          cfg_ack,
  output config_image_t cfg_image,

  // status snapshot from the core
  output logic          stat_req,
  output logic          stat_clear,
  input  logic          stat_ack,
  input  status_image_t stat_image
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [7:0] ADDR_FEAT_BASE = 8'h00;
  localparam logic [7:0] ADDR_WEIGHT_BASE = 8'h01;
  localparam logic [7:0] ADDR_LAYER = 8'h02;
  localparam logic [7:0] ADDR_BIAS0 = 8'h04;
  localparam logic [7:0] ADDR_BIAS1 = 8'h05;
  localparam logic [7:0] ADDR_BIAS2 = 8'h06;
  localparam logic [7:0] ADDR_BIAS3 = 8'h07;
  localparam logic [7:0] ADDR_COMMAND = 8'h10;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h11;
  localparam logic [7:0] ADDR_STATUS = 8'h12;
  localparam logic [7:0] ADDR_TILES_DONE = 8'h13;
  localparam logic [7:0] ADDR_MAP_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_MAP_ENTRIES = 8'h15;
  localparam logic [7:0] ADDR_ISSUE_CYCLES = 8'h16;
  localparam logic [7:0] ADDR_ID = 8'h1F;

  localparam logic [31:0] TILE_ID = 32'h4C50_0001;

  // packet fields
  logic [1:0]  in_op;
  logic [3:0]  in_hop;
  logic [7:0]  in_address;
  logic [31:0] in_value;
  logic        request;
  logic        here;
  logic        write;

  assign in_op = ring_in_data[47:46];
  assign in_hop = ring_in_data[45:42];
  assign in_address = ring_in_data[39:32];
  assign in_value = ring_in_data[31:0];

  assign request = in_op == OP_WRITE || in_op == OP_READ;
  assign here = request && in_hop == 4'd0;
  assign write = ring_in_valid && here && in_op == OP_WRITE;

  // register file
  logic [19:0]      feat_base;
  logic [19:0]      weight_base;
  logic [7:0]       layer;
  logic             two_groups;
  logic [3:0][31:0] bias;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      feat_base <= '0;
      weight_base <= '0;
      layer <= '0;
      two_groups <= 1'b0;
      bias <= '0;
    end else if (write) begin
      case (in_address)
        ADDR_FEAT_BASE: begin
          feat_base <= in_value[31:12];
        end
        ADDR_WEIGHT_BASE: begin
          weight_base <= in_value[31:12];
        end
        ADDR_LAYER: begin
          layer <= in_value[7:0];
          two_groups <= in_value[8];
        end
        ADDR_BIAS0: begin
          bias[0] <= in_value;
        end
        ADDR_BIAS1: begin
          bias[1] <= in_value;
        end
        ADDR_BIAS2: begin
          bias[2] <= in_value;
        end
        ADDR_BIAS3: begin
          bias[3] <= in_value;
        end
        default: begin
        end
      endcase
    end
  end

  // configuration image
  // cfg_ack is not reset, so a fetch answered before a ring reset keeps its image. It rises only
  // on a request that the synchronizer sampled after the reset had ended, the third edge after
  // it at the earliest: a request sampled during the reset may since have been dropped by both
  // resets, and an answer to it would be taken for the next request. The load ignores the reset,
  // which asserts between edges, so the last load is always made on the edge that raises cfg_ack.
  logic cfg_req_seen;
  logic cfg_load;
  logic [1:0] reset_tail;

  limay_sync u_cfg_req_sync (
    .clk (ring_clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  assign cfg_load = cfg_req_seen && !cfg_ack;

  always_ff @(posedge ring_clk) begin
    reset_tail <= {reset_tail[0], reset};
  end

  always_ff @(posedge ring_clk) begin
    if (!cfg_req_seen) begin
      cfg_ack <= 1'b0;
    end else if (!reset && reset_tail == 2'b00) begin
      cfg_ack <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_load) begin
      cfg_image.feat_base <= feat_base;
      cfg_image.weight_base <= weight_base;
      cfg_image.layer <= layer;
      cfg_image.two_groups <= two_groups;
      cfg_image.bias <= bias;
    end
  end

  // status snapshot
  logic          stat_ack_seen;
  logic          snapshot_busy;
  logic          snapshot_command;
  status_image_t snapshot;

  limay_sync u_stat_ack_sync (
    .clk (ring_clk),
    .d   (stat_ack),
    .q   (stat_ack_seen)
  );

  assign snapshot_busy = stat_req || stat_ack_seen;
  assign snapshot_command = write && in_address == ADDR_COMMAND && in_value[0];

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      stat_req <= 1'b0;
      snapshot <= '0;
    end else if (stat_req) begin
      if (stat_ack_seen) begin
        stat_req <= 1'b0;
        snapshot <= stat_image;
      end
    end else if (snapshot_command && !snapshot_busy) begin
      stat_req <= 1'b1;
    end
  end

  // stat_clear has no reset and changes only while the exchange is idle, so it never moves while
  // the core may be taking it
  always_ff @(posedge ring_clk) begin
    if (snapshot_command && !snapshot_busy) begin
      stat_clear <= in_value[1];
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (in_address)
      ADDR_FEAT_BASE: begin
        read_value = {feat_base, 12'h000};
      end
      ADDR_WEIGHT_BASE: begin
        read_value = {weight_base, 12'h000};
      end
      ADDR_LAYER: begin
        read_value = {23'd0, two_groups, layer};
      end
      ADDR_BIAS0: begin
        read_value = bias[0];
      end
      ADDR_BIAS1: begin
        read_value = bias[1];
      end
      ADDR_BIAS2: begin
        read_value = bias[2];
      end
      ADDR_BIAS3: begin
        read_value = bias[3];
      end
      ADDR_RING_STATUS: begin
        read_value = {31'd0, snapshot_busy};
      end
      ADDR_STATUS: begin
        read_value = {30'd0, snapshot.read_error, snapshot.list_error};
      end
      ADDR_TILES_DONE: begin
        read_value = snapshot.tiles_done;
      end
      ADDR_MAP_CYCLES: begin
        read_value = snapshot.map_cycles;
      end
      ADDR_MAP_ENTRIES: begin
        read_value = snapshot.map_entries;
      end
      ADDR_ISSUE_CYCLES: begin
        read_value = snapshot.issue_cycles;
      end
      ADDR_ID: begin
        read_value = TILE_ID;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // ring stage
  logic [47:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (here) begin
      forward_data[47:46] = OP_RESPONSE;
      forward_data[31:0] = in_op == OP_WRITE ? in_value : read_value;
    end else if (request) begin
      forward_data[45:42] = in_hop - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !reset) begin
      ring_out_data <= forward_data;
    end
  end

endmodule
