module limay_map_queue
  import limay_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [KEYS_PER_WORD-1:0]       push_valid,
  input  map_entry_t [KEYS_PER_WORD-1:0] push_entry,
  output logic [5:0]                     queue_free,
  output logic                           head_valid,
  output map_entry_t                     head_entry,
  input  logic                           head_pop
);

  localparam int DEPTH = MAP_QUEUE_DEPTH;
  localparam int LANES = KEYS_PER_WORD;
  localparam int BANKS = LANES;
  localparam int BANK_ROWS = DEPTH / BANKS;

  map_entry_t stored_entry [BANKS][BANK_ROWS];
  map_entry_t bank_head [BANKS];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] count;

  // lanes pushed this cycle
  logic [3:0] push_count;

  always_comb begin
    push_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_valid[lane]) begin
        push_count = 4'(lane + 1);
      end
    end
  end

  // lane k lands in slot write_pointer + k
  map_entry_t [LANES-1:0] rotated_entry;
  logic [DEPTH-1:0]       push_mask;
  logic [2*DEPTH-1:0]     push_span;
  logic [2:0]             source_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_lane = 3'(lane) - write_pointer[2:0];
      rotated_entry[lane] = push_entry[source_lane];
    end
    push_span = {{(2*DEPTH-LANES){1'b0}}, push_valid} << write_pointer;
    push_mask = push_span[DEPTH-1:0] | push_span[2*DEPTH-1:DEPTH];
  end

  // slot s is row s[4:3] of bank s[2:0], so a bank takes at most one lane a
  // cycle and rotated_entry[bank] is its only write port
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_store
    for (genvar row = 0; row < BANK_ROWS; row++) begin : row_store
      logic       row_clk;
      map_entry_t row_entry;

      limay_clock_gate u_gate (
        .clk     (clk),
        .enable  (push_mask[BANKS*row + bank]),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_entry <= rotated_entry[bank];
      end

      assign stored_entry[bank][row] = row_entry;
    end

    assign bank_head[bank] = stored_entry[bank][read_pointer[4:3]];
  end

  // pointers and occupancy
  logic       pop;
  logic [5:0] count_next;

  assign head_valid = (count != '0);
  assign head_entry = bank_head[read_pointer[2:0]];
  assign pop = head_pop & head_valid;
  assign count_next = count + 6'(push_count) - 6'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queue_free <= 6'(DEPTH);
    end else begin
      write_pointer <= write_pointer + 5'(push_count);
      read_pointer <= read_pointer + 5'(pop);
      count <= count_next;
      queue_free <= 6'(DEPTH) - count_next;
    end
  end

  // pushes are contiguous from lane 0 and never exceed the free count
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((push_valid & (push_valid + 8'd1)) == '0);
      assert (6'(push_count) <= queue_free);
    end
  end

endmodule
