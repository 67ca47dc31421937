module limay_pce
  import limay_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // coordinate stream
  input  logic         crd_tvalid,
  output logic         crd_tready,
  input  logic [255:0] crd_tdata,
  input  logic [31:0]  crd_tkeep,
  input  logic         crd_tlast,
  input  logic [0:0]   crd_tuser,

  // read manager
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [127:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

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

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // coordinate banks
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

  // coordinate loader
  logic       crd_tready_q;
  logic       out_list_allow;
  logic       out_list_parity;
  logic       out_list_start;
  logic       out_list_done;
  logic [8:0] out_list_keys;
  logic       in_list_allow;
  logic       in_list_done;
  logic [9:0] in_list_keys;
  logic       tile_abandon;
  logic       list_error;
  logic       map_in_rd;
  logic [5:0] map_in_addr;
  logic       map_out_rd;
  logic [5:0] map_out_addr;

  limay_crd_loader u_loader (
    .clk             (clk),
    .reset           (core_reset),
    .crd_tvalid      (crd_tvalid),
    .crd_tready      (crd_tready_q),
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

  // mapper
  logic                           map_start;
  logic                           map_parity;
  logic                           map_two_groups;
  logic [9:0]                     map_in_keys;
  logic [8:0]                     map_out_keys;
  logic                           map_done;
  logic                           map_pass_active;
  logic                           map_room_wait;
  logic                           wt_rd_valid;
  logic [5:0]                     wt_rd_addr;
  logic                           wt_rd_ready;
  logic [KEYS_PER_WORD-1:0]       push_valid;
  map_entry_t [KEYS_PER_WORD-1:0] push_entry;
  logic [5:0]                     queue_free;

  limay_mapper u_mapper (
    .clk             (clk),
    .reset           (core_reset),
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

  // map queue
  logic       head_valid;
  map_entry_t head_entry;
  logic       head_pop;

  limay_map_queue u_map_queue (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_entry (push_entry),
    .queue_free (queue_free),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop)
  );

  // read manager
  logic         mem_arvalid_q;
  logic         mem_rready_q;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [31:0]  fill_req_addr;
  logic         wt_req_valid;
  logic         wt_req_ready;
  logic [31:0]  wt_req_addr;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_weight;
  logic         read_error;

  limay_read_manager u_read_manager (
    .clk            (clk),
    .reset          (core_reset),
    .mem_arvalid    (mem_arvalid_q),
    .mem_arready    (mem_arready),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready_q),
    .mem_rdata      (mem_rdata),
    .mem_rresp      (mem_rresp),
    .mem_rlast      (mem_rlast),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .wt_req_valid   (wt_req_valid),
    .wt_req_ready   (wt_req_ready),
    .wt_req_addr    (wt_req_addr),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_weight    (beat_weight),
    .read_error     (read_error)
  );

  // feature cache
  logic [1:0][19:0] cfg_feat_base;
  logic             drain_done;
  logic             feat_valid;
  logic [63:0]      feat_data;
  map_entry_t       feat_entry;
  logic             entry_taken;
  logic             issue_cycle;

  limay_feature_cache u_cache (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_pop       (head_pop),
    .cfg_feat_base  (cfg_feat_base),
    .drain_done     (drain_done),
    .fill_req_valid (fill_req_valid),
    .fill_req_ready (fill_req_ready),
    .fill_req_addr  (fill_req_addr),
    .beat_valid     (beat_valid & ~beat_weight),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .feat_valid     (feat_valid),
    .feat_data      (feat_data),
    .feat_entry     (feat_entry),
    .entry_taken    (entry_taken),
    .issue_cycle    (issue_cycle)
  );

  // weight bank and pending weight words
  logic                        wload_start;
  logic [19:0]                 wload_base;
  logic                        wload_done;
  logic                        pending_valid;
  logic [WEIGHT_WORD_BITS-1:0] pending_word;
  logic                        pending_pop;

  limay_weight_store u_weights (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .wload_start   (wload_start),
    .wload_base    (wload_base),
    .wload_done    (wload_done),
    .wt_req_valid  (wt_req_valid),
    .wt_req_ready  (wt_req_ready),
    .wt_req_addr   (wt_req_addr),
    .beat_valid    (beat_valid & beat_weight),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .wt_rd_valid   (wt_rd_valid),
    .wt_rd_addr    (wt_rd_addr),
    .wt_rd_ready   (wt_rd_ready),
    .pending_valid (pending_valid),
    .pending_word  (pending_word),
    .pending_pop   (pending_pop)
  );

  // systolic array
  logic                    sum_valid;
  map_entry_t              sum_entry;
  logic [ROW_SUM_BITS-1:0] sum_data;

  limay_array u_array (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .feat_valid    (feat_valid),
    .feat_data     (feat_data),
    .feat_entry    (feat_entry),
    .pending_valid (pending_valid),
    .pending_word  (pending_word),
    .pending_pop   (pending_pop),
    .sum_valid     (sum_valid),
    .sum_entry     (sum_entry),
    .sum_data      (sum_data)
  );

  // scatter-accumulate
  logic [1:0][3:0][31:0]   cfg_bias;
  logic                    sums_done;
  logic                    sums_done_parity;
  logic                    drain_rd_valid;
  logic [7:0]              drain_rd_row;
  logic                    drain_rd_parity;
  logic [ROW_SUM_BITS-1:0] drain_rd_data;

  limay_scatter u_scatter (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sum_valid        (sum_valid),
    .sum_entry        (sum_entry),
    .sum_data         (sum_data),
    .cfg_bias         (cfg_bias),
    .sums_done        (sums_done),
    .sums_done_parity (sums_done_parity),
    .drain_rd_valid   (drain_rd_valid),
    .drain_rd_row     (drain_rd_row),
    .drain_rd_parity  (drain_rd_parity),
    .drain_rd_data    (drain_rd_data),
    .drain_done       (drain_done)
  );

  // result drain
  logic            res_tvalid_q;
  logic [1:0][8:0] cfg_out_keys;

  limay_drain u_drain (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sums_done        (sums_done),
    .sums_done_parity (sums_done_parity),
    .cfg_out_keys     (cfg_out_keys),
    .drain_rd_valid   (drain_rd_valid),
    .drain_rd_row     (drain_rd_row),
    .drain_rd_parity  (drain_rd_parity),
    .drain_rd_data    (drain_rd_data),
    .drain_done       (drain_done),
    .res_tvalid       (res_tvalid_q),
    .res_tready       (res_tready),
    .res_tdata        (res_tdata),
    .res_tlast        (res_tlast)
  );

  // configuration and status exchange between the two clocks
  logic          cfg_req;
  logic          cfg_ack;
  config_image_t cfg_image;
  logic          stat_req;
  logic          stat_clear;
  logic          stat_ack;
  status_image_t stat_image;

  limay_tile_control u_tile_control (
    .clk             (clk),
    .reset           (core_reset),
    .ring_reset      (ring_reset),
    .scan_en         (scan_en),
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
    .map_start       (map_start),
    .map_parity      (map_parity),
    .map_two_groups  (map_two_groups),
    .map_in_keys     (map_in_keys),
    .map_out_keys    (map_out_keys),
    .map_done        (map_done),
    .map_pass_active (map_pass_active),
    .map_room_wait   (map_room_wait),
    .wload_start     (wload_start),
    .wload_base      (wload_base),
    .wload_done      (wload_done),
    .read_error      (read_error),
    .entry_taken     (entry_taken),
    .issue_cycle     (issue_cycle),
    .drain_done      (drain_done),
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

  // register ring
  logic ring_out_valid_q;

  limay_ring u_ring (
    .ring_clk       (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_q),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_image      (cfg_image),
    .stat_req       (stat_req),
    .stat_clear     (stat_clear),
    .stat_ack       (stat_ack),
    .stat_image     (stat_image)
  );

  // The domain reset asserts with the port, so the handshake outputs drop at once and stay low
  // until the reset has ended, while the registers behind them take it on the next edge.
  assign crd_tready = crd_tready_q & ~core_reset;
  assign mem_arvalid = mem_arvalid_q & ~core_reset;
  assign mem_rready = mem_rready_q & ~core_reset;
  assign res_tvalid = res_tvalid_q & ~core_reset;
  assign ring_out_valid = ring_out_valid_q & ~ring_reset;

endmodule
