// Combiner units, one per bank answer in R0. A unit looks for the partner answer of its
// event among the four answers of the opposite side in the same cycle, which is the normal
// case, and then decides the insert at once and sends its own bank's commit or release.
// The reorder buffers take the answers themselves and pair them again for the response.
module xcm_combiner import xcm_pkg::*; (
  input  logic [7:0]       ans_valid,
  input  logic [7:0]       ans_port,
  input  logic [7:0][3:0]  ans_tag,
  input  logic [7:0][1:0]  ans_status,
  input  logic [7:0][2:0]  ans_load,
  output logic [1:0][7:0]  write_valid,
  output logic [7:0]       direct_message,
  output logic [7:0]       direct_commit
);

  logic [7:0][7:0] same_cycle;
  logic [7:0]      paired_now;

  // same-cycle partners on the opposite side
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        same_cycle[u][v] = (u / 4 != v / 4)
                         & ans_valid[u] & ans_valid[v]
                         & (ans_port[u] == ans_port[v])
                         & (ans_tag[u] == ans_tag[v]);
      end
      paired_now[u] = |same_cycle[u];
    end
  end

  for (genvar u = 0; u < 8; u++) begin : g_unit
    localparam bit EAST = u >= 4;

    logic [1:0] other_status;
    logic [2:0] other_load;
    logic [1:0] west_status;
    logic [1:0] east_status;
    logic [2:0] west_load;
    logic [2:0] east_load;
    logic       hit;
    logic       west_reserved;
    logic       east_reserved;
    logic       west_wins;

    always_comb begin
      other_status = '0;
      other_load = '0;
      for (int v = 0; v < 8; v++) begin
        other_status = other_status | ({2{same_cycle[u][v]}} & ans_status[v]);
        other_load = other_load | ({3{same_cycle[u][v]}} & ans_load[v]);
      end
    end

    assign west_status = EAST ? other_status : ans_status[u];
    assign east_status = EAST ? ans_status[u] : other_status;
    assign west_load = EAST ? other_load : ans_load[u];
    assign east_load = EAST ? ans_load[u] : other_load;

    // the less loaded reserving side wins, west on a tie
    assign hit = (west_status == ANS_HIT) | (east_status == ANS_HIT);
    assign west_reserved = west_status == ANS_RESERVED;
    assign east_reserved = east_status == ANS_RESERVED;
    assign west_wins = west_reserved & (~east_reserved | (west_load <= east_load));

    assign write_valid[0][u] = ans_valid[u] & ~ans_port[u];
    assign write_valid[1][u] = ans_valid[u] & ans_port[u];

    // commit or release of this bank's own reservation
    assign direct_message[u] = paired_now[u] & (ans_status[u] == ANS_RESERVED);
    assign direct_commit[u] = ~hit & (EAST ? ~west_wins : west_wins);
  end

endmodule
