// Shared time of the banks.
// Every bank sees the same ticks: a tick is dropped by all banks while any of
// them holds the ticks with a nearly full backlog. For each subtable we pick
// the oldest live deadline of its four banks and send it to the banks of the
// other subtable, which keep their ARMs off it.
module xcm_timebase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tick,
  input  logic [7:0]       bank_tick_hold,
  input  logic [7:0][13:0] bank_live_deadline,
  input  logic [7:0]       bank_live_block,
  output logic             bank_tick,
  output logic [1:0][13:0] other_deadline,
  output logic [1:0]       other_block,
  output logic [7:0]       tick_lost,
  output logic [13:0]      tick_count
);

  // Bank outputs, registered at the spine. The live deadlines and blocks pass
  // two registers: the first (near_*) is placed on the way from the bank, up
  // to about 430 um from the band, and the second feeds the age compare, which
  // takes the whole cycle. The hold flags pass one.
  logic [7:0]       hold;
  logic [7:0][13:0] near_deadline;
  logic [7:0]       near_block;
  logic [7:0][13:0] live_deadline;
  logic [7:0]       live_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
      near_deadline <= '0;
      near_block <= '0;
      live_deadline <= '0;
      live_block <= '0;
    end else begin
      hold <= bank_tick_hold;
      near_deadline <= bank_live_deadline;
      near_block <= bank_live_block;
      live_deadline <= near_deadline;
      live_block <= near_block;
    end
  end

  // tick gate
  assign bank_tick = tick & ~(|hold);
  assign tick_lost = tick ? hold : 8'd0;

  // The banks' time, counted here one edge ahead of the banks, so no live
  // deadline lies after it and every age below is below 16,384.
  logic [13:0] time_now;

  assign tick_count = time_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_now <= '0;
    end else if (bank_tick) begin
      time_now <= time_now + 14'd1;
    end
  end

  // oldest live deadline of each subtable
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0][13:0] age;
    logic [13:0] older_low;
    logic [13:0] older_high;
    logic [13:0] age_low;
    logic [13:0] age_high;

    for (genvar row = 0; row < 4; row++) begin : g_row
      assign age[row] = time_now - live_deadline[4 * side + row];
    end

    assign older_low = (age[1] > age[0]) ? live_deadline[4 * side + 1] : live_deadline[4 * side];
    assign age_low = (age[1] > age[0]) ? age[1] : age[0];
    assign older_high = (age[3] > age[2]) ? live_deadline[4 * side + 3] : live_deadline[4 * side + 2];
    assign age_high = (age[3] > age[2]) ? age[3] : age[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        other_deadline[side] <= '0;
        other_block[side] <= 1'b0;
      end else begin
        other_deadline[side] <= (age_high > age_low) ? older_high : older_low;
        other_block[side] <= |live_block[4 * side +: 4];
      end
    end
  end

endmodule
