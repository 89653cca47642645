// Behavioural model of the ASAP7 integrated clock gate for project simulations
module ICGx1_ASAP7_75t_R (
   GCLK,
   ENA,
   SE,
   CLK
);
   output GCLK;
   input ENA;
   input SE;
   input CLK;

   reg enable_latched;

   always @(CLK or ENA or SE) begin
      if (!CLK)
         enable_latched = ENA | SE;
   end

   assign GCLK = CLK & enable_latched;

endmodule
