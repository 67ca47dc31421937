`timescale 1ns/1ps

// Handshakes are taken only on a known 1, so an unknown valid or ready from the block stalls the
// partner rather than faking progress.

module limay_xprop_source #(
  parameter int BEATS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           end_beat,
  output logic         crd_tvalid = 1'b0,
  input  logic         crd_tready,
  output logic [255:0] crd_tdata = '0,
  output logic [31:0]  crd_tkeep = '0,
  output logic         crd_tlast = 1'b0,
  output logic [0:0]   crd_tuser = '0
);

  logic [295:0] beats [BEATS];
  int accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      crd_tvalid <= 1'b0;
    end else begin
      if (crd_tvalid && crd_tready === 1'b1) begin
        accepted = accepted + 1;
      end

      if (accepted < end_beat && accepted < BEATS) begin
        crd_tvalid <= 1'b1;
        crd_tdata <= beats[accepted][255:0];
        crd_tkeep <= beats[accepted][287:256];
        crd_tlast <= beats[accepted][288];
        crd_tuser <= beats[accepted][292];
      end else begin
        crd_tvalid <= 1'b0;
        crd_tdata <= '0;
        crd_tkeep <= '0;
        crd_tlast <= 1'b0;
        crd_tuser <= '0;
      end
    end
  end

endmodule

module limay_xprop_memory #(
  parameter int LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_arvalid,
  output logic         mem_arready = 1'b0,
  input  logic [31:0]  mem_araddr,
  input  logic [7:0]   mem_arlen,
  output logic         mem_rvalid = 1'b0,
  input  logic         mem_rready,
  output logic [127:0] mem_rdata = '0,
  output logic [1:0]   mem_rresp = '0,
  output logic         mem_rlast = 1'b0
);

  bit          outstanding = 1'b0;
  logic [31:0] address = '0;
  int          beats_left = 0;
  int          wait_cycles = 0;
  int          bursts = 0;

  // known, varied bytes for every address
  function automatic logic [127:0] beat_data(input logic [31:0] beat_address);
    logic [31:0] x;
    logic [127:0] data;
    for (int word = 0; word < 4; word++) begin
      x = (beat_address + 32'(4 * word)) * 32'h9E37_79B9;
      x = ((x >> 15) ^ x) * 32'h045D_9F3B;
      data[32*word +: 32] = (x >> 16) ^ x;
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding = 1'b0;
      mem_arready <= 1'b0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
    end else begin
      if (mem_rvalid && mem_rready === 1'b1) begin
        address = address + 32'd16;
        beats_left = beats_left - 1;
        if (beats_left == 0) begin
          outstanding = 1'b0;
        end
      end

      if (mem_arvalid === 1'b1 && mem_arready) begin
        outstanding = 1'b1;
        bursts = bursts + 1;
        address = $isunknown(mem_araddr) ? 32'd0 : mem_araddr;
        beats_left = $isunknown(mem_arlen) ? 1 : int'(mem_arlen) + 1;
        wait_cycles = LATENCY;
      end
      mem_arready <= !outstanding && !(mem_arvalid === 1'b1 && mem_arready);

      if (!mem_rvalid || mem_rready === 1'b1) begin
        if (outstanding && wait_cycles == 0) begin
          mem_rvalid <= 1'b1;
          mem_rdata <= beat_data(address);
          mem_rlast <= beats_left == 1;
        end else begin
          mem_rvalid <= 1'b0;
          mem_rlast <= 1'b0;
        end
      end
      if (wait_cycles > 0) begin
        wait_cycles = wait_cycles - 1;
      end
    end
  end

endmodule

module limay_xprop_sink #(
  parameter int PACKETS = 64,
  parameter int STALL_EVERY = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_tvalid,
  output logic         res_tready = 1'b0,
  input  logic         res_tlast
);

  int packets = 0;
  int rows = 0;
  int packet_rows [PACKETS];
  int beat_in_packet = 0;
  int cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_tready <= 1'b0;
    end else begin
      cycle = cycle + 1;
      if (res_tvalid === 1'b1 && res_tready) begin
        rows = rows + 1;
        beat_in_packet = beat_in_packet + 1;
        if (res_tlast === 1'b1) begin
          if (packets < PACKETS) begin
            packet_rows[packets] = beat_in_packet;
          end
          packets = packets + 1;
          beat_in_packet = 0;
        end
      end

      // one stall every few cycles keeps the drain's buffer busy
      res_tready <= cycle % STALL_EVERY != 0;
    end
  end

endmodule
