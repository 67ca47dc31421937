module limay_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic released;

  // The port clears both stages at once, so the reset asserts without a clock edge and a pulse
  // between two edges is still seen. Release takes the second rising edge after the port rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      released <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released <= first_stage;
    end
  end

  // scan tests drive the domain reset straight from the port
  assign reset = test_mode ? !rst_n : !released;

endmodule
