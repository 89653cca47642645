// Inverse hash: recovers a key from its bank row, bucket and quotient on one side
module xcm_unhash (
  input  logic        side,
  input  logic [31:0] hash,
  output logic [31:0] key
);

  // Each x ^ (x << s) step is undone by repeated doubling of the shift,
  // y ^= y << s, y ^= y << 2s, ... until the shift passes 31.
  logic [31:0] west_d1;
  logic [31:0] west_d;
  logic [31:0] west_c;
  logic [31:0] west_b1;
  logic [31:0] west_b;
  logic [31:0] west_a;
  logic [31:0] east_d1;
  logic [31:0] east_d;
  logic [31:0] east_c;
  logic [31:0] east_b1;
  logic [31:0] east_b;
  logic [31:0] east_a;
  logic [31:0] a;
  logic [31:0] k1;
  logic [31:0] k2;

  // side 0
  assign west_d1 = hash ^ (hash << 15);
  assign west_d = west_d1 ^ (west_d1 << 30);
  assign west_c = {west_d[23:0], west_d[31:24]};
  assign west_b1 = west_c ^ (west_c << 8);
  assign west_b = west_b1 ^ (west_b1 << 16);
  assign west_a = {west_b[11:0], west_b[31:12]};

  // side 1
  assign east_d1 = hash ^ (hash << 10);
  assign east_d = east_d1 ^ (east_d1 << 20);
  assign east_c = {east_d[22:0], east_d[31:23]};
  assign east_b1 = east_c ^ (east_c >> 13);
  assign east_b = east_b1 ^ (east_b1 >> 26);
  assign east_a = {east_b[13:0], east_b[31:14]};

  // undo the first forward step, shared by both sides
  assign a = side ? east_a : west_a;
  assign k1 = a ^ (a << 5);
  assign k2 = k1 ^ (k1 << 10);
  assign key = k2 ^ (k2 << 20);

endmodule
