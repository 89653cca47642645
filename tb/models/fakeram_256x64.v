// Behavioural model of the fakeram_256x64 macro for project simulations
module fakeram_256x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0] rd_out;
   input [ADDR_WIDTH-1:0] addr_in;
   input we_in;
   input [BITS-1:0] wd_in;
   input clk;
   input ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];

   // A write stores wd_in as given and returns the old word, like the macro.
   // Read data is unknown after a cycle without ce_in.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else begin
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
