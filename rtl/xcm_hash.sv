// Forward hashes of a key for both subtables
module xcm_hash (
  input  logic [31:0] key,
  output logic [31:0] hash_west,
  output logic [31:0] hash_east
);

  logic [31:0] west_a;
  logic [31:0] west_b;
  logic [31:0] west_c;
  logic [31:0] west_d;
  logic [31:0] east_a;
  logic [31:0] east_b;
  logic [31:0] east_c;
  logic [31:0] east_d;

  // side 0
  assign west_a = key ^ (key << 5);
  assign west_b = {west_a[19:0], west_a[31:20]};
  assign west_c = west_b ^ (west_b << 8);
  assign west_d = {west_c[7:0], west_c[31:8]};
  assign hash_west = west_d ^ (west_d << 15);

  // side 1
  assign east_a = key ^ (key << 5);
  assign east_b = {east_a[17:0], east_a[31:18]};
  assign east_c = east_b ^ (east_b >> 13);
  assign east_d = {east_c[8:0], east_c[31:9]};
  assign hash_east = east_d ^ (east_d << 10);

endmodule
