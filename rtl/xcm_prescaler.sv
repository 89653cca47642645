// Tick prescaler
module xcm_prescaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick_enable,
  input  logic [15:0] tick_period,
  output logic        tick
);

  logic [15:0] remaining;

  // Count down and reload at each tick, so a new period applies from the next tick.
  always_ff @(posedge clk) begin
    if (!rst_n || !tick_enable) begin
      remaining <= tick_period;
      tick <= 1'b0;
    end else if (remaining == 16'd0) begin
      remaining <= tick_period;
      tick <= 1'b1;
    end else begin
      remaining <= remaining - 16'd1;
      tick <= 1'b0;
    end
  end

endmodule
