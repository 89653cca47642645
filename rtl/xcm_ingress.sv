// Event ingress of one port: ingress register, hashes and a two-entry issue queue.
// An accepted event moves from the ingress register into the queue with both hashes as
// soon as the queue has room, and ready is only raised while the three places together
// can take one more event. Every event also carries the number of older events still
// waiting on the other port, which the issue logic needs for its passing rule.
module xcm_ingress import xcm_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,
  input  logic             ev_valid,
  output logic             ev_ready,
  input  logic [95:0]      ev_data,
  input  logic [1:0]       older_init,
  input  logic             other_pop,
  input  logic             pop,
  output logic             accept,
  output logic [1:0]       held_next,
  output logic [31:0]      head_key,
  output logic [3:0]       head_opcode,
  output logic [57:0]      head_arg,
  output logic [31:0]      head_hash_west,
  output logic [31:0]      head_hash_east,
  output logic [1:0]       head_older,
  output logic [2:0]       waiting_valid,
  output logic [2:0][9:0]  waiting_west_bucket,
  output logic [2:0][9:0]  waiting_east_bucket
);

  logic             ready_q;
  logic             in_valid;
  logic             in_clk;
  logic [31:0]      in_key;
  logic [3:0]       in_opcode;
  logic [57:0]      in_arg;
  logic [1:0]       in_older;
  logic [1:0]       in_older_next;
  logic [31:0]      in_hash_west;
  logic [31:0]      in_hash_east;
  logic [1:0]       count;
  logic [1:0]       count_after_pop;
  logic             move;
  logic [1:0]       count_next;
  logic [1:0]       load_in;
  logic             load_next;
  logic [1:0][31:0] entry_key;
  logic [1:0][3:0]  entry_opcode;
  logic [1:0][57:0] entry_arg;
  logic [1:0][31:0] entry_hash_west;
  logic [1:0][31:0] entry_hash_east;
  logic [1:0][1:0]  entry_older;

  assign ev_ready = ready_q & rst_n;
  assign accept = ev_valid & ev_ready;

  // ingress register, loaded only by a transfer because it may wait for the queue
  xcm_clock_gate u_in_gate (
    .clk(clk),
    .enable(accept | ~rst_n),
    .test_enable(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_key <= ev_data[95:64];
    in_opcode <= ev_data[63:60];
    in_arg <= ev_data[57:0];
  end

  xcm_hash u_hash (
    .key(in_key),
    .hash_west(in_hash_west),
    .hash_east(in_hash_east)
  );

  // occupancy of the queue and the ingress register
  assign count_after_pop = count - {1'b0, pop};
  assign move = in_valid & (count_after_pop != 2'd2);
  assign count_next = count_after_pop + {1'b0, move};
  assign held_next = count_next + {1'b0, in_valid & ~move} + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      in_valid <= accept | (in_valid & ~move);
      ready_q <= open & (held_next <= 2'd2);
    end
  end

  // the older count of a waiting event falls with every issue of the other port
  always_comb begin
    in_older_next = accept ? older_init : in_older;
    if (other_pop && !accept && in_older != 2'd0) begin
      in_older_next = in_older - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_older <= 2'd0;
    end else begin
      in_older <= in_older_next;
    end
  end

  // queue, shifting towards entry 0 on pop
  assign load_in[0] = move & (count_after_pop == 2'd0);
  assign load_in[1] = move & (count_after_pop == 2'd1);
  assign load_next = pop & (count == 2'd2);

  for (genvar j = 0; j < 2; j++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  older_source;
    logic [31:0] key_q;
    logic [3:0]  opcode_q;
    logic [57:0] arg_q;
    logic [31:0] hash_west_q;
    logic [31:0] hash_east_q;

    xcm_clock_gate u_gate (
      .clk(clk),
      .enable(load_in[j] | (j == 0 && load_next) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    if (j == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        if (load_in[0]) begin
          key_q <= in_key;
          opcode_q <= in_opcode;
          arg_q <= in_arg;
          hash_west_q <= in_hash_west;
          hash_east_q <= in_hash_east;
        end else begin
          key_q <= entry_key[1];
          opcode_q <= entry_opcode[1];
          arg_q <= entry_arg[1];
          hash_west_q <= entry_hash_west[1];
          hash_east_q <= entry_hash_east[1];
        end
      end

      assign older_source = load_in[0] ? in_older : load_next ? entry_older[1] : entry_older[0];
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        key_q <= in_key;
        opcode_q <= in_opcode;
        arg_q <= in_arg;
        hash_west_q <= in_hash_west;
        hash_east_q <= in_hash_east;
      end

      assign older_source = load_in[1] ? in_older : entry_older[1];
    end

    assign entry_key[j] = key_q;
    assign entry_opcode[j] = opcode_q;
    assign entry_arg[j] = arg_q;
    assign entry_hash_west[j] = hash_west_q;
    assign entry_hash_east[j] = hash_east_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_older[j] <= 2'd0;
      end else if (other_pop && older_source != 2'd0) begin
        entry_older[j] <= older_source - 2'd1;
      end else begin
        entry_older[j] <= older_source;
      end
    end
  end

  assign head_key = entry_key[0];
  assign head_opcode = entry_opcode[0];
  assign head_arg = entry_arg[0];
  assign head_hash_west = entry_hash_west[0];
  assign head_hash_east = entry_hash_east[0];
  assign head_older = entry_older[0];

  // Waiting events in age order for the other port's compares. An event in the ingress
  // register is older than the other port's head only while it waits behind a full queue.
  assign waiting_valid[0] = count != 2'd0;
  assign waiting_valid[1] = count == 2'd2;
  assign waiting_valid[2] = (count == 2'd2) & in_valid;
  assign waiting_west_bucket[0] = entry_hash_west[0][31:22];
  assign waiting_east_bucket[0] = entry_hash_east[0][31:22];
  assign waiting_west_bucket[1] = entry_hash_west[1][31:22];
  assign waiting_east_bucket[1] = entry_hash_east[1][31:22];
  assign waiting_west_bucket[2] = in_hash_west[31:22];
  assign waiting_east_bucket[2] = in_hash_east[31:22];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && in_valid && !move))
        else $error("ingress register overwritten");
    end
  end

endmodule
