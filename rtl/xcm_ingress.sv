// Event ingress of one port: two event slots in acceptance order, hashed on the way in.
// An accepted event is written with both hashes straight into the first slot that is free
// after the edge, so it can issue in the next cycle, and slot 1 moves to slot 0 as the head
// issues. Ready is registered and raised only while a slot will be free. Every event also
// carries the number of older events still waiting on the other port.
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
  output logic [1:0]       count,
  output logic [31:0]      head_key,
  output logic [3:0]       head_opcode,
  output logic [57:0]      head_arg,
  output logic [31:0]      head_hash_west,
  output logic [31:0]      head_hash_east,
  output logic [1:0]       head_older,
  output logic [1:0]       waiting_valid,
  output logic [1:0][9:0]  waiting_west_bucket,
  output logic [1:0][9:0]  waiting_east_bucket
);

  localparam int SLOTS = 2;
  localparam int EVENT_BITS = 32 + 4 + 58 + 32 + 32;

  logic                              ready_q;
  logic [31:0]                       port_hash_west;
  logic [31:0]                       port_hash_east;
  logic [EVENT_BITS-1:0]             port_event;
  logic [1:0]                        count_after_pop;
  logic [1:0]                        count_next;
  logic [SLOTS-1:0][EVENT_BITS-1:0]  slot_event;
  logic [SLOTS-1:0][1:0]             slot_older;

  assign ev_ready = ready_q & rst_n;
  assign accept = ev_valid & ev_ready;

  xcm_hash u_hash (
    .key(ev_data[95:64]),
    .hash_west(port_hash_west),
    .hash_east(port_hash_east)
  );

  assign port_event = {ev_data[95:60], ev_data[57:0], port_hash_west, port_hash_east};

  // occupancy
  assign count_after_pop = count - {1'b0, pop};
  assign count_next = count_after_pop + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= open & (count_next < 2'd2);
    end
  end

  // Slot k loads the port while it is the first free slot, and slot 0 loads slot 1 on a
  // pop. The data select depends only on the registered count, so the issue decision
  // reaches the slots through the clock gate enables alone.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  slot_clk;
    logic [EVENT_BITS-1:0] event_q;
    logic [1:0]            older_source;
    logic [1:0]            older_next;

    xcm_clock_gate u_gate (
      .clk(clk),
      .enable(pop | ((count == 2'(k)) & ev_valid) | ~rst_n),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    if (k < SLOTS - 1) begin : g_shift
      logic shift_in;

      assign shift_in = count > 2'(k + 1);

      always_ff @(posedge slot_clk) begin
        event_q <= shift_in ? slot_event[k + 1] : port_event;
      end

      assign older_source = pop ? slot_older[k + 1] : slot_older[k];
    end else begin : g_last
      always_ff @(posedge slot_clk) begin
        event_q <= port_event;
      end

      assign older_source = slot_older[k];
    end

    assign slot_event[k] = event_q;

    // the older count falls with every issue of the other port
    always_comb begin
      if (accept && count_after_pop == 2'(k)) begin
        older_next = older_init;
      end else if (other_pop && older_source != 2'd0) begin
        older_next = older_source - 2'd1;
      end else begin
        older_next = older_source;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_older[k] <= 2'd0;
      end else begin
        slot_older[k] <= older_next;
      end
    end

    assign waiting_valid[k] = count > 2'(k);
    assign waiting_west_bucket[k] = event_q[63:54];
    assign waiting_east_bucket[k] = event_q[31:22];
  end

  assign {head_key, head_opcode, head_arg, head_hash_west, head_hash_east} = slot_event[0];
  assign head_older = slot_older[0];

  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & rst_n) begin
      assert (!(accept && count == 2'd2))
        else $error("ingress slots overwritten");
      assert (!(pop && count == 2'd0))
        else $error("issue from an empty ingress");
    end
  end

endmodule
