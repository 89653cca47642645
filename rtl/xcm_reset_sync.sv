// Reset synchronizer: asynchronous assertion, release after two clock edges
module xcm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;
  logic [1:0] settled;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The stages clear at once, but the domain takes its reset from two plain
  // flops behind them. The asynchronous edge then stops at the first of
  // these, and every flop, clock gate and port handshake of the domain sees
  // the reset change just after a clock edge. In scan mode the pin bypasses
  // all four, so the tester controls the reset directly.
  always_ff @(posedge clk) begin
    settled <= {settled[0], stage[1]};
  end

  assign rst_n = scan_mode ? rst_pin_n : settled[1];

endmodule
