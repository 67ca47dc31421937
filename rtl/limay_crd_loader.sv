module limay_crd_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         crd_tvalid,
  output logic         crd_tready,
  input  logic [255:0] crd_tdata,
  input  logic [31:0]  crd_tkeep,
  input  logic         crd_tlast,
  input  logic [0:0]   crd_tuser,
  input  logic         out_list_allow,
  input  logic         out_list_parity,
  output logic         out_list_start,
  output logic         out_list_done,
  output logic [8:0]   out_list_keys,
  input  logic         in_list_allow,
  output logic         in_list_done,
  output logic [9:0]   in_list_keys,
  output logic         tile_abandon,
  output logic         list_error,
  input  logic         map_in_rd,
  input  logic [5:0]   map_in_addr,
  input  logic         map_out_rd,
  input  logic [5:0]   map_out_addr,
  output logic         in_bank_ce,
  output logic         in_bank_we,
  output logic [5:0]   in_bank_addr,
  output logic [255:0] in_bank_wdata,
  output logic         out_bank_ce,
  output logic         out_bank_we,
  output logic [5:0]   out_bank_addr,
  output logic [255:0] out_bank_wdata
);

  // port registers: the head beat and a skid beat, so that crd_tready comes from a flop
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic         head_output;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         skid_output;
  logic         accept;
  logic         consume;
  logic         head_load;
  logic         skid_valid_next;
  logic         list_open;
  logic         list_may_start;

  assign accept = crd_tvalid & crd_tready;
  assign head_load = consume | ~head_valid;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= crd_tdata;
      skid_keep <= crd_tkeep;
      skid_last <= crd_tlast;
      skid_output <= crd_tuser[0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_keep <= skid_keep;
        head_last <= skid_last;
        head_output <= skid_output;
      end else begin
        head_data <= crd_tdata;
        head_keep <= crd_tkeep;
        head_last <= crd_tlast;
        head_output <= crd_tuser[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      list_open <= 1'b0;
      crd_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      if (accept) begin
        list_open <= ~crd_tlast;
      end
      if (accept ? ~crd_tlast : list_open) begin
        crd_tready <= ~skid_valid_next;
      end else begin
        crd_tready <= list_may_start;
      end
    end
  end

  // list state
  logic        in_list;
  logic        list_output;
  logic        discarding;
  logic [6:0]  beat_index;
  logic [31:0] previous_key;
  logic        out_waiting;
  logic        parity;
  logic        started;

  logic       first;
  logic       kind_output;
  logic [6:0] beats_before;

  assign first = ~in_list;
  assign kind_output = first ? head_output : list_output;
  assign beats_before = first ? 7'd0 : beat_index;

  // beat checks
  logic [7:0]       key_kept;
  logic [7:0]       key_whole;
  logic [7:0]       key_in_range;
  logic [7:0]       key_ascending;
  logic [7:0][31:0] head_keys;
  logic             keep_packed;
  logic             keep_good;
  logic             keys_good;
  logic             length_good;
  logic             user_good;
  logic             beat_good;
  logic [3:0]       kept_count;

  for (genvar key = 0; key < 8; key++) begin : g_key
    logic [31:0] value;
    logic [3:0]  keep;

    assign value = head_data[32*key +: 32];
    assign keep = head_keep[4*key +: 4];
    assign head_keys[key] = value;
    assign key_kept[key] = &keep;
    assign key_whole[key] = (keep == 4'hF) | (keep == 4'h0);
    assign key_in_range[key] = ~key_kept[key] | (value[31:30] == 2'b00);
    if (key == 0) begin : g_first
      assign key_ascending[key] = first | (value > previous_key);
    end else begin : g_next
      assign key_ascending[key] = ~key_kept[key] | (value > head_keys[key-1]);
    end
  end

  always_comb begin
    keep_packed = 1'b1;
    kept_count = '0;
    for (int key = 0; key < 8; key++) begin
      kept_count = kept_count + 4'(key_kept[key]);
    end
    for (int key = 1; key < 8; key++) begin
      if (key_kept[key] && !key_kept[key-1]) begin
        keep_packed = 1'b0;
      end
    end
  end

  assign keys_good = (&key_in_range) & (&key_ascending);
  assign keep_good = head_last ? (key_kept[0] & (&key_whole) & keep_packed) : (&head_keep);
  assign length_good = kind_output ? (beats_before < 7'd32) : (beats_before < 7'd64);
  assign user_good = first | (head_output == list_output);
  assign beat_good = keep_good & keys_good & length_good & user_good;

  // an output list comes first, then its input list. crd_tready for a first beat follows
  // the list expected, so a list out of order waits for that allow and is then dropped.
  logic order_error;
  logic dropping;
  logic bank_busy;
  logic write;
  logic bad_beat;
  logic tile_open;
  logic tile_start;

  assign order_error = first & (head_output ? out_waiting : ~out_waiting);
  assign dropping = (~first & discarding) | order_error;
  assign bank_busy = kind_output ? map_out_rd : map_in_rd;
  assign consume = head_valid & (dropping | ~beat_good | ~bank_busy);
  assign write = consume & ~dropping & beat_good;
  assign bad_beat = consume & ~dropping & ~beat_good;
  assign tile_open = ~kind_output | ~first;

  // the tile starts on its first beat even while that beat waits for the bank port
  assign tile_start = head_valid & first & head_output & ~order_error & beat_good & ~started;

  // a first beat is taken only into an empty pipe and once tile control has taken the pulses
  // of the list before, so the allow that it was taken under still holds in the head
  assign list_may_start = ~accept & ~head_valid & ~skid_valid
                        & ~(out_list_start | out_list_done | in_list_done | tile_abandon)
                        & (out_waiting ? in_list_allow : out_list_allow);

  always_ff @(posedge clk) begin
    if (reset) begin
      parity <= 1'b0;
      started <= 1'b0;
    end else begin
      if (tile_start) begin
        parity <= out_list_parity;
      end
      started <= (started | tile_start) & ~consume;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_list <= 1'b0;
      list_output <= 1'b0;
      discarding <= 1'b0;
      beat_index <= '0;
      out_waiting <= 1'b0;
    end else if (consume) begin
      in_list <= ~head_last;
      list_output <= kind_output;
      discarding <= ~head_last & (dropping | bad_beat);
      if (write) begin
        beat_index <= beats_before + 7'd1;
      end
      if (write && head_last) begin
        out_waiting <= kind_output;
      end else if (bad_beat && tile_open) begin
        out_waiting <= 1'b0;
      end else if (order_error && head_output) begin
        out_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      previous_key <= head_keys[7];
    end
  end

  // pulses to tile control, one cycle after the beat
  logic [9:0] list_keys;

  assign list_keys = {beats_before[6:0], 3'b000} + 10'(kept_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_list_start <= 1'b0;
      out_list_done <= 1'b0;
      in_list_done <= 1'b0;
      tile_abandon <= 1'b0;
      list_error <= 1'b0;
    end else begin
      out_list_start <= tile_start;
      out_list_done <= write & head_last & kind_output;
      in_list_done <= write & head_last & ~kind_output;
      tile_abandon <= (bad_beat & tile_open) | (consume & order_error & head_output);
      list_error <= bad_beat | (consume & order_error);
    end
  end

  always_ff @(posedge clk) begin
    if (write && head_last) begin
      out_list_keys <= list_keys[8:0];
      in_list_keys <= list_keys;
    end
  end

  // bank ports, where a mapper read wins the cycle
  logic [5:0]   write_address;
  logic [255:0] write_data;

  always_comb begin
    for (int key = 0; key < 8; key++) begin
      write_data[32*key +: 32] = key_kept[key] ? head_keys[key] : 32'hFFFF_FFFF;
    end
    if (kind_output) begin
      write_address = {(first & ~started) ? out_list_parity : parity, beats_before[4:0]};
    end else begin
      write_address = beats_before[5:0];
    end
  end

  assign in_bank_ce = map_in_rd | (write & ~kind_output);
  assign in_bank_we = write & ~kind_output;
  assign in_bank_addr = map_in_rd ? map_in_addr : write_address;
  assign in_bank_wdata = write_data;
  assign out_bank_ce = map_out_rd | (write & kind_output);
  assign out_bank_we = write & kind_output;
  assign out_bank_addr = map_out_rd ? map_out_addr : write_address;
  assign out_bank_wdata = write_data;

endmodule
