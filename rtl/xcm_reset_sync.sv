// Reset synchronizer: asynchronous assertion, release after two clock edges
module xcm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The domain sees only the second stage, whose clear follows the pin at once. In scan
  // mode the pin bypasses the stages, so the tester controls the reset directly.
  assign rst_n = scan_mode ? rst_pin_n : stage[1];

endmodule
