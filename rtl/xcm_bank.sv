// Bank partition of the exchange context manager.
// It holds 256 buckets of four ways and runs a two-level timer wheel over the
// same records. Ops from the two lanes go through an in-order queue into a
// pipeline that answers three cycles after the pin register, and timer changes
// are handed to a list manager that shares the context SRAMs with the pipeline.
module xcm_bank
  import xcm_pkg::*;
  import xcm_bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  // request lanes
  input  logic                   lane_a_valid,
  input  logic [2:0]             lane_a_op,
  input  logic [7:0]             lane_a_bucket,
  input  logic [QUOT_BITS-1:0]   lane_a_quot,
  input  logic [ARG_BITS-1:0]    lane_a_arg,
  input  logic [3:0]             lane_a_tag,
  input  logic                   lane_b_valid,
  input  logic [2:0]             lane_b_op,
  input  logic [7:0]             lane_b_bucket,
  input  logic [QUOT_BITS-1:0]   lane_b_quot,
  input  logic [ARG_BITS-1:0]    lane_b_arg,
  input  logic [3:0]             lane_b_tag,
  input  logic                   lane_b_first,

  // commit bus
  input  logic                   cmt_a_valid,
  input  logic                   cmt_a_commit,
  input  logic [2:0]             cmt_a_slot,
  input  logic                   cmt_b_valid,
  input  logic                   cmt_b_commit,
  input  logic [2:0]             cmt_b_slot,

  input  logic                   tick,
  output logic                   credit,

  // answer
  output logic                   ans_valid,
  output logic                   ans_port,
  output logic [3:0]             ans_tag,
  output logic [1:0]             ans_status,
  output logic [2:0]             ans_load,
  output logic [2:0]             ans_slot,
  output logic [SLICE_BITS-1:0]  ans_slice,

  // expiries
  output logic                   exp_valid,
  output logic [7:0]             exp_bucket,
  output logic [QUOT_BITS-1:0]   exp_quot,
  output logic [TIME_BITS-1:0]   exp_deadline,
  input  logic                   exp_take,
  input  logic                   exp_left,

  // time shared with the other banks
  output logic                   tick_hold,
  output logic [TIME_BITS-1:0]   live_deadline,
  output logic                   live_block,
  input  logic [TIME_BITS-1:0]   other_deadline,
  input  logic                   other_block,

  output logic                   ready
);

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // pin registers

  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  logic lane_a_valid_q;
  logic lane_b_valid_q;
  logic lane_b_first_q;
  bank_op_t lane_a_q;
  bank_op_t lane_b_q;
  logic cmt_a_valid_q;
  logic cmt_a_commit_q;
  logic [SLOT_BITS-1:0] cmt_a_slot_q;
  logic cmt_b_valid_q;
  logic cmt_b_commit_q;
  logic [SLOT_BITS-1:0] cmt_b_slot_q;
  logic tick_q;
  logic exp_take_q;
  logic exp_left_q;
  logic [TIME_BITS-1:0] other_deadline_q;
  logic other_block_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_a_valid_q <= 1'b0;
      lane_b_valid_q <= 1'b0;
      lane_b_first_q <= 1'b0;
      cmt_a_valid_q <= 1'b0;
      cmt_b_valid_q <= 1'b0;
      tick_q <= 1'b0;
      exp_take_q <= 1'b0;
      exp_left_q <= 1'b0;
      other_block_q <= 1'b0;
    end
    else begin
      lane_a_valid_q <= lane_a_valid;
      lane_b_valid_q <= lane_b_valid;
      lane_b_first_q <= lane_b_first;
      cmt_a_valid_q <= cmt_a_valid;
      cmt_b_valid_q <= cmt_b_valid;
      tick_q <= tick;
      exp_take_q <= exp_take;
      exp_left_q <= exp_left;
      other_block_q <= other_block;
    end
  end

  always_ff @(posedge clk) begin
    lane_a_q <= {1'b0, lane_a_tag, lane_a_op, lane_a_bucket, lane_a_quot, lane_a_arg};
    lane_b_q <= {1'b1, lane_b_tag, lane_b_op, lane_b_bucket, lane_b_quot, lane_b_arg};
    cmt_a_commit_q <= cmt_a_commit;
    cmt_a_slot_q <= cmt_a_slot;
    cmt_b_commit_q <= cmt_b_commit;
    cmt_b_slot_q <= cmt_b_slot;
    other_deadline_q <= other_deadline;
  end

  // table clearing after reset

  logic clearing;
  logic clear_write;
  logic [BUCKET_BITS-1:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
      ready <= 1'b0;
    end
    else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (&clear_address) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign clear_write = clearing & ~reset;

  // units

  bank_op_t head;
  logic [2:0] head_source;
  logic [2:0][2:0] head_op;
  logic [2:0][BUCKET_BITS-1:0] head_bucket;
  logic pop;

  xcm_bank_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_a_valid(lane_a_valid_q),
    .lane_a(lane_a_q),
    .lane_b_valid(lane_b_valid_q),
    .lane_b(lane_b_q),
    .lane_b_first(lane_b_first_q),
    .head(head),
    .head_source(head_source),
    .head_op(head_op),
    .head_bucket(head_bucket),
    .pop(pop)
  );

  logic [PENDING_SLOTS-1:0] slot_valid;
  logic [PENDING_SLOTS-1:0][BUCKET_BITS-1:0] slot_bucket;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_index;
  logic claim;
  logic fill;
  logic drop;
  logic [SLOT_BITS-1:0] outcome_index;
  logic [WAY_BITS-1:0] fill_way;
  tag_way_t [WAYS-1:0] fill_tag;
  logic [CTX_BITS-1:0] fill_context;
  logic commit_request;
  logic [BUCKET_BITS-1:0] commit_bucket;
  logic [WAY_BITS-1:0] commit_way;
  tag_way_t [WAYS-1:0] commit_tag;
  logic [CTX_BITS-1:0] commit_context;
  logic commit_grant;

  xcm_bank_pending u_pending (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .slot_valid(slot_valid),
    .slot_bucket(slot_bucket),
    .free_valid(free_valid),
    .free_index(free_index),
    .claim(claim),
    .claim_bucket(head.bucket),
    .fill(fill),
    .drop(drop),
    .outcome_index(outcome_index),
    .fill_way(fill_way),
    .fill_tag(fill_tag),
    .fill_context(fill_context),
    .message_a_valid(cmt_a_valid_q),
    .message_a_commit(cmt_a_commit_q),
    .message_a_slot(cmt_a_slot_q),
    .message_b_valid(cmt_b_valid_q),
    .message_b_commit(cmt_b_commit_q),
    .message_b_slot(cmt_b_slot_q),
    .commit_request(commit_request),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way),
    .commit_tag(commit_tag),
    .commit_context(commit_context),
    .commit_grant(commit_grant)
  );

  logic lists_request;
  logic lists_busy;
  logic lists_grant;
  logic lists_tag_read;
  logic [BUCKET_BITS-1:0] lists_tag_bucket;
  logic [WAYS-1:0] lists_ctx_enable;
  logic [WAYS-1:0] lists_ctx_write;
  logic [WAYS-1:0][BUCKET_BITS-1:0] lists_ctx_bucket;
  record_t [WAYS-1:0] lists_ctx_data;
  logic [LOCKS-1:0] lock_valid;
  logic [LOCKS-1:0][BUCKET_BITS-1:0] lock_bucket;
  logic [2:0] job_free;
  logic [1:0] inflight_valid;
  logic [1:0][BUCKET_BITS-1:0] inflight_bucket;
  logic job_push;
  job_t job;
  logic [TIME_BITS-1:0] bank_time;
  logic [TIME_BITS-1:0] arm_limit;
  logic waiting;
  logic [TIME_BITS-1:0] waiting_deadline;
  logic [TIME_BITS-1:0] wait_limit;
  logic wait_block;

  logic tag_enable;
  logic tag_write;
  logic [BUCKET_BITS-1:0] tag_address;
  logic [127:0] tag_write_data;
  logic [127:0] tag_read_data;
  logic [WAYS-1:0] ctx_enable;
  logic [WAYS-1:0] ctx_write;
  logic [WAYS-1:0][BUCKET_BITS-1:0] ctx_address;
  record_t [WAYS-1:0] ctx_write_data;
  record_t [WAYS-1:0] ctx_read_data;

  xcm_bank_pipe u_pipe (
    .clk(clk),
    .reset(reset),
    .ready(ready),
    .head(head),
    .head_source(head_source),
    .head_op(head_op),
    .head_bucket(head_bucket),
    .pop(pop),
    .credit(credit),
    .slot_valid(slot_valid),
    .slot_bucket(slot_bucket),
    .free_valid(free_valid),
    .free_index(free_index),
    .claim(claim),
    .fill(fill),
    .drop(drop),
    .outcome_index(outcome_index),
    .fill_way(fill_way),
    .fill_tag(fill_tag),
    .fill_context(fill_context),
    .commit_request(commit_request),
    .commit_bucket(commit_bucket),
    .commit_way(commit_way),
    .commit_tag(commit_tag),
    .commit_context(commit_context),
    .commit_grant(commit_grant),
    .lists_request(lists_request),
    .lists_busy(lists_busy),
    .lists_tag_read(lists_tag_read),
    .lists_tag_bucket(lists_tag_bucket),
    .lists_ctx_enable(lists_ctx_enable),
    .lists_ctx_write(lists_ctx_write),
    .lists_ctx_bucket(lists_ctx_bucket),
    .lists_ctx_data(lists_ctx_data),
    .lists_grant(lists_grant),
    .lock_valid(lock_valid),
    .lock_bucket(lock_bucket),
    .job_free(job_free),
    .inflight_valid(inflight_valid),
    .inflight_bucket(inflight_bucket),
    .job_push(job_push),
    .job(job),
    .bank_time(bank_time),
    .arm_limit(arm_limit),
    .wait_limit(wait_limit),
    .wait_block(wait_block),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .tag_read_data(tag_read_data),
    .ctx_enable(ctx_enable),
    .ctx_write(ctx_write),
    .ctx_address(ctx_address),
    .ctx_write_data(ctx_write_data),
    .ctx_read_data(ctx_read_data),
    .ans_valid(ans_valid),
    .ans_port(ans_port),
    .ans_tag(ans_tag),
    .ans_status(ans_status),
    .ans_load(ans_load),
    .ans_slot(ans_slot),
    .ans_slice(ans_slice)
  );

  logic fine_enable;
  logic fine_write;
  logic [7:0] fine_address;
  logic [31:0] fine_write_data;
  logic [31:0] fine_read_data;
  logic coarse_enable;
  logic coarse_write;
  logic [5:0] coarse_address;
  logic [27:0] coarse_write_data;
  logic [27:0] coarse_read_data;
  logic expiry_push;
  expiry_t expiry_entry;
  logic expiry_room;

  xcm_bank_lists u_lists (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .tick(tick_q),
    .bank_time(bank_time),
    .arm_limit(arm_limit),
    .waiting(waiting),
    .waiting_deadline(waiting_deadline),
    .wait_limit(wait_limit),
    .wait_block(wait_block),
    .tick_hold(tick_hold),
    .live_deadline(live_deadline),
    .live_block(live_block),
    .other_deadline(other_deadline_q),
    .other_block(other_block_q),
    .job_push(job_push),
    .job_in(job),
    .job_free(job_free),
    .inflight_valid(inflight_valid),
    .inflight_bucket(inflight_bucket),
    .lock_valid(lock_valid),
    .lock_bucket(lock_bucket),
    .request(lists_request),
    .busy(lists_busy),
    .grant(lists_grant),
    .tag_read(lists_tag_read),
    .tag_bucket(lists_tag_bucket),
    .tag_read_data(tag_read_data),
    .ctx_enable(lists_ctx_enable),
    .ctx_write(lists_ctx_write),
    .ctx_bucket(lists_ctx_bucket),
    .ctx_data(lists_ctx_data),
    .ctx_read_data(ctx_read_data),
    .fine_enable(fine_enable),
    .fine_write(fine_write),
    .fine_address(fine_address),
    .fine_write_data(fine_write_data),
    .fine_read_data(fine_read_data),
    .coarse_enable(coarse_enable),
    .coarse_write(coarse_write),
    .coarse_address(coarse_address),
    .coarse_write_data(coarse_write_data),
    .coarse_read_data(coarse_read_data),
    .expiry_push(expiry_push),
    .expiry_entry(expiry_entry),
    .expiry_room(expiry_room)
  );

  expiry_t expiry_head;

  xcm_bank_expiry u_expiry (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(expiry_push),
    .push_entry(expiry_entry),
    .room(expiry_room),
    .take(exp_take_q),
    .head_valid(exp_valid),
    .head(expiry_head),
    .left(exp_left_q),
    .waiting(waiting),
    .waiting_deadline(waiting_deadline)
  );

  assign exp_bucket = expiry_head.bucket;
  assign exp_quot = expiry_head.quot;
  assign exp_deadline = expiry_head.deadline;

  // SRAMs; the clearing sweep owns the tag and wheel SRAMs until ready

  xcm_sram_tag u_tag (
    .clk(clk),
    .enable(clear_write | tag_enable),
    .write(clear_write | tag_write),
    .address(clearing ? clear_address : tag_address),
    .write_data(clearing ? '0 : tag_write_data),
    .read_data(tag_read_data)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_ctx
    xcm_sram_ctx u_ctx (
      .clk(clk),
      .enable(ctx_enable[w]),
      .write(ctx_write[w]),
      .address(ctx_address[w]),
      .write_data(ctx_write_data[w]),
      .read_data(ctx_read_data[w])
    );
  end

  xcm_sram_fine u_fine (
    .clk(clk),
    .enable(clear_write | fine_enable),
    .write(clear_write | fine_write),
    .address(clearing ? clear_address : fine_address),
    .write_data(clearing ? '0 : fine_write_data),
    .read_data(fine_read_data)
  );

  xcm_sram_coarse u_coarse (
    .clk(clk),
    .enable((clear_write & (clear_address < 8'd64)) | coarse_enable),
    .write(clear_write | coarse_write),
    .address(clearing ? clear_address[5:0] : coarse_address),
    .write_data(clearing ? '0 : coarse_write_data),
    .read_data(coarse_read_data)
  );

endmodule
