// Reorder buffer of one port with its response register. Entries are allocated at issue
// and released in order, and besides the key and opcode flags an entry has one answer
// field, which holds the first answer to arrive and then the response. An answer for an
// entry that already holds one is paired by the entry itself, which keeps the bank
// locations of any commit or release still to send for the picker.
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
  input  logic [7:0][3:0]  write_tag,
  input  logic [7:0]       answer_write,
  input  logic [7:0]       result_write,
  input  logic [7:0][2:0]  write_status,
  input  logic [7:0][14:0] write_upper,
  input  logic [7:0]       slice_write,
  input  logic [7:0][43:0] slice,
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

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_HALF = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  logic [3:0]        head;
  logic [4:0]        count;
  logic [15:0][1:0]  entry_state;
  logic [15:0][31:0] entry_key;
  logic [15:0]       entry_insert;
  logic [15:0]       entry_illegal;
  logic [15:0][2:0]  entry_status;
  logic [15:0][43:0] entry_slice;
  logic [15:0][12:0] entry_pair;
  logic [15:0]       first_pending;
  logic [15:0]       second_pending;
  logic              release_head;
  logic [15:0]       pending;
  logic [15:0]       pick;
  logic              rsp_valid_q;
  logic [15:0] at_head;
  logic        head_done;
  logic        head_pending;
  logic        head_insert;
  logic        head_illegal;
  logic [31:0] head_key;
  logic [43:0] head_slice;
  logic [2:0]  head_result;
  logic [12:0] picked_pair;
  logic        picked_first;
  logic        picked_second;

  // An entry is released only once its messages have left, because a reallocated entry
  // overwrites the bank locations that the picker still needs.
  assign full = count[4];
  assign release_head = head_done & ~head_pending & (~rsp_valid_q | rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      count <= 5'd0;
    end else begin
      head <= head + {3'd0, release_head};
      tail <= tail + {3'd0, alloc};
      count <= count + {4'd0, alloc} - {4'd0, release_head};
    end
  end

  // lowest entry with a message to send
  assign pending = first_pending | second_pending;
  assign pick = pending & -pending;

  for (genvar i = 0; i < ROB_ENTRIES; i++) begin : g_entry
    logic [7:0]  hit;
    logic        allocated;
    logic        answered;
    logic        resulted;
    logic        stored;
    logic        paired;
    logic        sliced;
    logic [2:0]  status_in;
    logic [14:0] upper_in;
    logic [28:0] lower_in;
    logic        first_east;
    logic [1:0]  first_status;
    logic [1:0]  second_status;
    logic [1:0]  west_status;
    logic [1:0]  east_status;
    logic [2:0]  west_load;
    logic [2:0]  east_load;
    logic        any_hit;
    logic        west_reserved;
    logic        east_reserved;
    logic        west_wins;
    logic [2:0]  result;
    logic        status_clk;
    logic        upper_clk;
    logic        lower_clk;
    logic        key_clk;
    logic        pair_clk;
    logic [31:0] key_q;
    logic        insert_q;
    logic        illegal_q;
    logic [2:0]  status_q;
    logic [14:0] upper_q;
    logic [28:0] lower_q;
    logic [12:0] pair_q;

    assign allocated = alloc & (tail == 4'(i));

    always_comb begin
      status_in = '0;
      upper_in = '0;
      lower_in = allocated ? alloc_context : '0;
      for (int u = 0; u < 8; u++) begin
        hit[u] = write_valid[u] & (write_tag[u] == 4'(i));
        status_in = status_in | ({3{hit[u] & (answer_write[u] | result_write[u])}} & write_status[u]);
        upper_in = upper_in | ({15{hit[u] & (answer_write[u] | slice_write[u])}} & write_upper[u]);
        lower_in = lower_in | ({29{hit[u] & slice_write[u]}} & slice[u][28:0]);
      end
    end

    assign answered = |(hit & answer_write);
    assign resulted = |(hit & result_write);
    assign stored = answered & (entry_state[i] == STATE_WAIT);
    assign paired = answered & (entry_state[i] == STATE_HALF);
    assign sliced = |(hit & slice_write);

    // pairing with the stored first answer: the less loaded reserving side wins, west on a tie
    assign first_east = status_q[2];
    assign first_status = status_q[1:0];
    assign second_status = status_in[1:0];
    assign west_status = first_east ? second_status : first_status;
    assign east_status = first_east ? first_status : second_status;
    assign west_load = first_east ? upper_in[12:10] : upper_q[12:10];
    assign east_load = first_east ? upper_q[12:10] : upper_in[12:10];
    assign any_hit = (west_status == ANS_HIT) | (east_status == ANS_HIT);
    assign west_reserved = west_status == ANS_RESERVED;
    assign east_reserved = east_status == ANS_RESERVED;
    assign west_wins = west_reserved & (~east_reserved | (west_load <= east_load));
    assign result = {any_hit, (west_status == ANS_REFUSED) | (east_status == ANS_REFUSED), west_reserved | east_reserved};

    // field groups, each clocked only when written
    xcm_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocated | ~rst_n),
      .test_enable(scan_en),
      .gclk(key_clk)
    );

    xcm_clock_gate u_status_gate (
      .clk(clk),
      .enable(answered | resulted | ~rst_n),
      .test_enable(scan_en),
      .gclk(status_clk)
    );

    xcm_clock_gate u_upper_gate (
      .clk(clk),
      .enable(stored | sliced | ~rst_n),
      .test_enable(scan_en),
      .gclk(upper_clk)
    );

    xcm_clock_gate u_lower_gate (
      .clk(clk),
      .enable(allocated | sliced | ~rst_n),
      .test_enable(scan_en),
      .gclk(lower_clk)
    );

    xcm_clock_gate u_pair_gate (
      .clk(clk),
      .enable(paired | ~rst_n),
      .test_enable(scan_en),
      .gclk(pair_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_key;
      insert_q <= alloc_opcode == OP_INSERT;
      illegal_q <= alloc_opcode > OP_DISARM;
    end

    always_ff @(posedge status_clk) begin
      status_q <= paired ? result : status_in;
    end

    always_ff @(posedge upper_clk) begin
      upper_q <= upper_in;
    end

    always_ff @(posedge lower_clk) begin
      lower_q <= lower_in;
    end

    // commit flags and bank locations of both answers, kept for the picker
    always_ff @(posedge pair_clk) begin
      pair_q <= {~any_hit & (first_east ? ~west_wins : west_wins),
                 ~any_hit & (first_east ? west_wins : ~west_wins),
                 first_east,
                 upper_q[14:13], upper_q[9:7],
                 upper_in[14:13], upper_in[9:7]};
    end

    assign entry_key[i] = key_q;
    assign entry_insert[i] = insert_q;
    assign entry_illegal[i] = illegal_q;
    assign entry_status[i] = status_q;
    assign entry_slice[i] = {upper_q, lower_q};
    assign entry_pair[i] = pair_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= STATE_FREE;
      end else if (allocated) begin
        entry_state[i] <= STATE_WAIT;
      end else if (stored) begin
        entry_state[i] <= STATE_HALF;
      end else if (paired || resulted) begin
        entry_state[i] <= STATE_DONE;
      end else if (release_head && head == 4'(i)) begin
        entry_state[i] <= STATE_FREE;
      end
    end

    // messages still to send for a pair made here
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_pending[i] <= 1'b0;
        second_pending[i] <= 1'b0;
      end else if (paired) begin
        first_pending[i] <= first_status == ANS_RESERVED;
        second_pending[i] <= second_status == ANS_RESERVED;
      end else if (pick[i]) begin
        if (pair_q[10] ? east_sent : west_sent) begin
          first_pending[i] <= 1'b0;
        end
        if (pair_q[10] ? west_sent : east_sent) begin
          second_pending[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!allocated || entry_state[i] == STATE_FREE)
          else $error("reorder buffer overflow");
        assert (!answered || entry_state[i] == STATE_WAIT || entry_state[i] == STATE_HALF)
          else $error("answer for a reorder-buffer entry that waits for none");
        assert (!resulted || entry_state[i] == STATE_WAIT)
          else $error("answer pair for a reorder-buffer entry that is not waiting");
        assert (!(answered && resulted))
          else $error("three answers for one reorder-buffer entry");
      end
    end
  end

  // reads of the head and the picked entry as AND-OR selects

  always_comb begin
    head_done = 1'b0;
    head_pending = 1'b0;
    head_insert = 1'b0;
    head_illegal = 1'b0;
    head_key = '0;
    head_slice = '0;
    head_result = '0;
    picked_pair = '0;
    picked_first = 1'b0;
    picked_second = 1'b0;
    for (int i = 0; i < 16; i++) begin
      at_head[i] = head == 4'(i);
      head_done = head_done | (at_head[i] & (entry_state[i] == STATE_DONE));
      head_pending = head_pending | (at_head[i] & pending[i]);
      head_insert = head_insert | (at_head[i] & entry_insert[i]);
      head_illegal = head_illegal | (at_head[i] & entry_illegal[i]);
      head_key = head_key | ({32{at_head[i]}} & entry_key[i]);
      head_slice = head_slice | ({44{at_head[i]}} & entry_slice[i]);
      head_result = head_result | ({3{at_head[i]}} & entry_status[i]);
      picked_pair = picked_pair | ({13{pick[i]}} & entry_pair[i]);
      picked_first = picked_first | (pick[i] & first_pending[i]);
      picked_second = picked_second | (pick[i] & second_pending[i]);
    end
  end

  // messages of the picked entry, by side
  always_comb begin
    if (picked_pair[10]) begin
      west_message = picked_second;
      west_commit = picked_pair[11];
      west_row = picked_pair[4:3];
      west_slot = picked_pair[2:0];
      east_message = picked_first;
      east_commit = picked_pair[12];
      east_row = picked_pair[9:8];
      east_slot = picked_pair[7:5];
    end else begin
      west_message = picked_first;
      west_commit = picked_pair[12];
      west_row = picked_pair[9:8];
      west_slot = picked_pair[7:5];
      east_message = picked_second;
      east_commit = picked_pair[11];
      east_row = picked_pair[4:3];
      east_slot = picked_pair[2:0];
    end
  end

  // response register
  logic [3:0]  status_out;
  logic [43:0] slice_out;

  always_comb begin
    if (head_illegal) begin
      status_out = ST_ILLEGAL;
      slice_out = '0;
    end else if (head_result[2]) begin
      status_out = head_insert ? ST_EXISTS : ST_OK;
      slice_out = head_slice;
    end else if (head_insert) begin
      status_out = head_result[0] ? ST_OK : ST_FULL;
      slice_out = head_result[0] ? {15'd0, head_slice[28:0]} : '0;
    end else begin
      status_out = head_result[1] ? ST_RANGE : ST_NOT_FOUND;
      slice_out = head_result[1] ? head_slice : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (release_head) begin
      rsp_valid_q <= 1'b1;
    end else if (rsp_ready) begin
      rsp_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      rsp_data <= {status_out, head_key, slice_out};
    end
  end

  assign rsp_valid = rsp_valid_q & rst_n;
  assign full_insert = release_head & (status_out == ST_FULL);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc && full))
        else $error("reorder buffer overflow");
    end
  end

endmodule
