// Reorder buffer of one port with its response register. Entries are allocated in order at
// issue and written a cycle later from an allocation register. Each entry takes the west
// and the east answer of its event by tag straight from R0, as a short record of each and
// one slice. A done head entry moves to a staging register, where the pair is decided for
// the response register, and a pair whose answers came apart hands its commit or release
// to a holding register of the commit bus, where it is decided as well.
module xcm_rob import xcm_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             alloc,
  input  logic [31:0]      alloc_key,
  input  logic [3:0]       alloc_opcode,
  input  logic [28:0]      alloc_context,
  output logic [3:0]       tail,
  output logic             full,
  input  logic [7:0]       write_valid,
  input  logic [7:0][3:0]  ans_tag,
  input  logic [7:0][1:0]  ans_status,
  input  logic [7:0][2:0]  ans_load,
  input  logic [7:0][2:0]  ans_slot,
  input  logic [7:0][43:0] ans_slice,
  output logic             west_message,
  output logic             west_commit,
  output logic [1:0]       west_row,
  output logic [2:0]       west_slot,
  output logic             east_message,
  output logic             east_commit,
  output logic [1:0]       east_row,
  output logic [2:0]       east_slot,
  input  logic             west_sent,
  input  logic             east_sent,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [79:0]      rsp_data,
  output logic             full_insert
);

  logic [15:0]       head;
  logic [4:0]        count;
  logic [4:0]        written;
  logic              release_head;
  logic              alloc_q;
  logic              alloc_clk;
  logic [3:0]        alloc_entry;
  logic [31:0]       alloc_key_q;
  logic              alloc_insert;
  logic              alloc_illegal;
  logic [28:0]       alloc_context_q;
  logic [15:0][31:0] entry_key;
  logic [15:0]       entry_insert;
  logic [15:0]       entry_illegal;
  logic [15:0][43:0] entry_slice;
  logic [15:0]       entry_done;
  logic [15:0][9:0]  entry_west;
  logic [15:0][9:0]  entry_east;
  logic [15:0]       west_pending;
  logic [15:0]       east_pending;
  logic [15:0]       pending;
  logic [15:0]       pick;
  logic              hold_load;

  // pointers and occupancy, with a one-hot head
  assign full = count[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 16'd1;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      if (release_head) begin
        head <= {head[14:0], head[15]};
      end
      if (alloc) begin
        tail <= tail + 4'd1;
      end
      case ({alloc, release_head})
        2'b10: count <= count + 5'd1;
        2'b01: count <= count - 5'd1;
        default: count <= count;
      endcase
    end
  end

  // The issued event is registered here and written into its entry a cycle later, so the
  // issue decision drives one clock gate instead of the write enables of every entry.
  xcm_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(alloc | ~rst_n),
    .test_enable(scan_en),
    .gclk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_entry <= tail;
    alloc_key_q <= alloc_key;
    alloc_insert <= alloc_opcode == OP_INSERT;
    alloc_illegal <= alloc_opcode > OP_DISARM;
    alloc_context_q <= alloc_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= alloc;
    end
  end

  // Entries clear their answer flags when written, not when released, so the response
  // port's ready reaches no entry. A released entry keeps stale flags until it is written
  // again, and the head may only leave while some written entry is outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 5'd0;
    end else begin
      case ({alloc_q, release_head})
        2'b10: written <= written + 5'd1;
        2'b01: written <= written - 5'd1;
        default: written <= written;
      endcase
    end
  end

  // Checks start with the first reset, since the flops hold random values
  // before it.
  logic checking;

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar i = 0; i < ROB_ENTRIES; i++) begin : g_entry
    logic [7:0]  hit;
    logic [7:0]  hit_slice;
    logic        allocated;
    logic        released;
    logic        west_arrive;
    logic        east_arrive;
    logic        sliced;
    logic [9:0]  west_in;
    logic [9:0]  east_in;
    logic [43:0] slice_in;
    logic        key_clk;
    logic        west_clk;
    logic        east_clk;
    logic        upper_clk;
    logic        lower_clk;
    logic [31:0] key_q;
    logic        insert_q;
    logic        illegal_q;
    logic [9:0]  west_q;
    logic [9:0]  east_q;
    logic [14:0] upper_q;
    logic [28:0] lower_q;
    logic        has_west;
    logic        has_east;
    logic        late;
    logic [1:0]  west_status;
    logic [1:0]  east_status;
    logic        busy;

    assign allocated = alloc_q & (alloc_entry == 4'(i));
    assign released = release_head & head[i];

    // answers by tag, as records {row, status, load, slot}
    always_comb begin
      west_in = '0;
      east_in = '0;
      slice_in = '0;
      for (int u = 0; u < 8; u++) begin
        hit[u] = write_valid[u] & (ans_tag[u] == 4'(i));
        if (u < 4) begin
          west_in = west_in | ({10{hit[u]}} & {2'(u % 4), ans_status[u], ans_load[u], ans_slot[u]});
        end else begin
          east_in = east_in | ({10{hit[u]}} & {2'(u % 4), ans_status[u], ans_load[u], ans_slot[u]});
        end
        hit_slice[u] = hit[u] & ((ans_status[u] == ANS_HIT) | (ans_status[u] == ANS_REFUSED));
        slice_in = slice_in | ({44{hit_slice[u]}} & ans_slice[u]);
      end
    end

    assign west_arrive = |hit[3:0];
    assign east_arrive = |hit[7:4];
    assign sliced = |hit_slice;

    // field groups, each clocked only when written
    xcm_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocated | ~rst_n),
      .test_enable(scan_en),
      .gclk(key_clk)
    );

    xcm_clock_gate u_west_gate (
      .clk(clk),
      .enable(west_arrive | ~rst_n),
      .test_enable(scan_en),
      .gclk(west_clk)
    );

    xcm_clock_gate u_east_gate (
      .clk(clk),
      .enable(east_arrive | ~rst_n),
      .test_enable(scan_en),
      .gclk(east_clk)
    );

    xcm_clock_gate u_upper_gate (
      .clk(clk),
      .enable(sliced | ~rst_n),
      .test_enable(scan_en),
      .gclk(upper_clk)
    );

    xcm_clock_gate u_lower_gate (
      .clk(clk),
      .enable(allocated | sliced | ~rst_n),
      .test_enable(scan_en),
      .gclk(lower_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_key_q;
      insert_q <= alloc_insert;
      illegal_q <= alloc_illegal;
    end

    always_ff @(posedge west_clk) begin
      west_q <= west_in;
    end

    always_ff @(posedge east_clk) begin
      east_q <= east_in;
    end

    // the lower slice holds the insert context until a hit overwrites it
    always_ff @(posedge upper_clk) begin
      upper_q <= slice_in[43:29];
    end

    always_ff @(posedge lower_clk) begin
      lower_q <= allocated ? alloc_context_q : slice_in[28:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_west <= 1'b0;
        has_east <= 1'b0;
      end else if (allocated) begin
        has_west <= 1'b0;
        has_east <= 1'b0;
      end else begin
        has_west <= has_west | west_arrive;
        has_east <= has_east | east_arrive;
      end
    end

    // The combiner sends the messages of answers that come in together. An entry whose
    // second answer comes later owes them itself.
    assign late = (west_arrive & has_east) | (east_arrive & has_west);
    assign west_status = has_west ? west_q[7:6] : west_in[7:6];
    assign east_status = has_east ? east_q[7:6] : east_in[7:6];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_pending[i] <= 1'b0;
        east_pending[i] <= 1'b0;
      end else if (late) begin
        west_pending[i] <= west_status == ANS_RESERVED;
        east_pending[i] <= east_status == ANS_RESERVED;
      end else if (pick[i] && hold_load) begin
        west_pending[i] <= 1'b0;
        east_pending[i] <= 1'b0;
      end
    end

    assign entry_key[i] = key_q;
    assign entry_insert[i] = insert_q;
    assign entry_illegal[i] = illegal_q;
    assign entry_slice[i] = {upper_q, lower_q};
    assign entry_done[i] = has_west & has_east;
    assign entry_west[i] = west_q;
    assign entry_east[i] = east_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else if (allocated) begin
        busy <= 1'b1;
      end else if (released) begin
        busy <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (checking & rst_n) begin
        assert (!allocated || !busy)
          else $error("reorder buffer overflow");
        assert (!(west_arrive || east_arrive) || busy)
          else $error("answer for a free reorder-buffer entry");
        assert (!(west_arrive && has_west) && !(east_arrive && has_east))
          else $error("two answers from one side for a reorder-buffer entry");
      end
    end
  end

  // Holding register of the commit bus lane. It takes the records of the lowest entry that
  // still owes messages, and only while it is empty, so the bus grant never reaches the
  // entries in the same cycle. The insert is decided after it: the less loaded reserving
  // side wins, west on a tie.
  assign pending = west_pending | east_pending;
  assign pick = pending & -pending;
  assign hold_load = ~west_message & ~east_message & (|pending);

  logic       picked_west;
  logic       picked_east;
  logic [9:0] picked_west_record;
  logic [9:0] picked_east_record;
  logic [9:0] hold_west;
  logic [9:0] hold_east;
  logic       hold_hit;
  logic       hold_west_wins;

  always_comb begin
    picked_west = 1'b0;
    picked_east = 1'b0;
    picked_west_record = '0;
    picked_east_record = '0;
    for (int i = 0; i < 16; i++) begin
      picked_west = picked_west | (pick[i] & west_pending[i]);
      picked_east = picked_east | (pick[i] & east_pending[i]);
      picked_west_record = picked_west_record | ({10{pick[i]}} & entry_west[i]);
      picked_east_record = picked_east_record | ({10{pick[i]}} & entry_east[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_message <= 1'b0;
      east_message <= 1'b0;
    end else if (hold_load) begin
      west_message <= picked_west;
      east_message <= picked_east;
    end else begin
      west_message <= west_message & ~west_sent;
      east_message <= east_message & ~east_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_west <= picked_west_record;
      hold_east <= picked_east_record;
    end
  end

  assign hold_hit = (hold_west[7:6] == ANS_HIT) | (hold_east[7:6] == ANS_HIT);
  assign hold_west_wins = (hold_west[7:6] == ANS_RESERVED)
                        & ((hold_east[7:6] != ANS_RESERVED) | (hold_west[5:3] <= hold_east[5:3]));
  assign west_commit = ~hold_hit & hold_west_wins;
  assign west_row = hold_west[9:8];
  assign west_slot = hold_west[2:0];
  assign east_commit = ~hold_hit & ~hold_west_wins;
  assign east_row = hold_east[9:8];
  assign east_slot = hold_east[2:0];

  // head read
  logic        head_done;
  logic        head_pending;
  logic        head_insert;
  logic        head_illegal;
  logic [31:0] head_key;
  logic [43:0] head_slice;
  logic [1:0]  head_west_status;
  logic [1:0]  head_east_status;

  always_comb begin
    head_done = 1'b0;
    head_pending = 1'b0;
    head_insert = 1'b0;
    head_illegal = 1'b0;
    head_key = '0;
    head_slice = '0;
    head_west_status = '0;
    head_east_status = '0;
    for (int i = 0; i < 16; i++) begin
      head_done = head_done | (head[i] & entry_done[i]);
      head_pending = head_pending | (head[i] & pending[i]);
      head_insert = head_insert | (head[i] & entry_insert[i]);
      head_illegal = head_illegal | (head[i] & entry_illegal[i]);
      head_key = head_key | ({32{head[i]}} & entry_key[i]);
      head_slice = head_slice | ({44{head[i]}} & entry_slice[i]);
      head_west_status = head_west_status | ({2{head[i]}} & entry_west[i][7:6]);
      head_east_status = head_east_status | ({2{head[i]}} & entry_east[i][7:6]);
    end
  end

  // staging register
  logic        stage_valid;
  logic        stage_move;
  logic        stage_clk;
  logic        stage_insert;
  logic        stage_illegal;
  logic [31:0] stage_key;
  logic [43:0] stage_slice;
  logic [1:0]  stage_west_status;
  logic [1:0]  stage_east_status;
  logic        rsp_valid_q;

  assign stage_move = stage_valid & (~rsp_valid_q | rsp_ready);
  assign release_head = head_done & (written != 5'd0) & ~head_pending & (~stage_valid | stage_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (release_head) begin
      stage_valid <= 1'b1;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  xcm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(release_head | ~rst_n),
    .test_enable(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_insert <= head_insert;
    stage_illegal <= head_illegal;
    stage_key <= head_key;
    stage_slice <= head_slice;
    stage_west_status <= head_west_status;
    stage_east_status <= head_east_status;
  end

  // response register, from the pair's result and the opcode flags
  logic        stage_hit;
  logic        stage_refused;
  logic        stage_reserved;
  logic        rsp_clk;
  logic [3:0]  status_out;
  logic [43:0] slice_out;

  assign stage_hit = (stage_west_status == ANS_HIT) | (stage_east_status == ANS_HIT);
  assign stage_refused = (stage_west_status == ANS_REFUSED) | (stage_east_status == ANS_REFUSED);
  assign stage_reserved = (stage_west_status == ANS_RESERVED) | (stage_east_status == ANS_RESERVED);

  always_comb begin
    if (stage_illegal) begin
      status_out = ST_ILLEGAL;
      slice_out = '0;
    end else if (stage_hit) begin
      status_out = stage_insert ? ST_EXISTS : ST_OK;
      slice_out = stage_slice;
    end else if (stage_insert) begin
      status_out = stage_reserved ? ST_OK : ST_FULL;
      slice_out = stage_reserved ? {15'd0, stage_slice[28:0]} : '0;
    end else begin
      status_out = stage_refused ? ST_RANGE : ST_NOT_FOUND;
      slice_out = stage_refused ? stage_slice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (stage_move) begin
      rsp_valid_q <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  xcm_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(stage_move | ~rst_n),
    .test_enable(scan_en),
    .gclk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= {status_out, stage_key, slice_out};
  end

  assign rsp_valid = rsp_valid_q & rst_n;
  assign full_insert = stage_move & (status_out == ST_FULL);

  always_ff @(posedge clk) begin
    if (checking & rst_n) begin
      assert (!(alloc && full))
        else $error("reorder buffer overflow");
    end
  end

endmodule
