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

  // Scan needs the reset controllable from its pin. The pin also gates the output, so
  // the reset holds from the start of the assertion whatever the stages held before.
  assign rst_n = rst_pin_n & (scan_mode | stage[1]);

endmodule
