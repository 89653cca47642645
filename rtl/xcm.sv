// Exchange context manager top level: the spine and eight bank partitions.
// Events are hashed, issued in acceptance order over the request lanes to one bank of
// each side, and the two answers are paired in the combiner and returned in order on the
// response port of the event's engine. Expiries of the banks' timer wheels leave on the
// timeout port, and the register port reaches the register block through synchronizers.
module xcm import xcm_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tcp_ev_valid,
  output logic        tcp_ev_ready,
  input  logic [95:0] tcp_ev_data,
  input  logic        rdma_ev_valid,
  output logic        rdma_ev_ready,
  input  logic [95:0] rdma_ev_data,
  output logic        tcp_rsp_valid,
  input  logic        tcp_rsp_ready,
  output logic [79:0] tcp_rsp_data,
  output logic        rdma_rsp_valid,
  input  logic        rdma_rsp_ready,
  output logic [79:0] rdma_rsp_data,
  output logic        tmo_valid,
  input  logic        tmo_ready,
  output logic [47:0] tmo_data,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic reg_side_rst_n;
  logic [7:0] bank_rst_n;

  xcm_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  xcm_reset_sync u_port_reset_sync (
    .clk(clk),
    .rst_pin_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n(port_rst_n)
  );

  xcm_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n(reg_side_rst_n)
  );

  // one register per bank keeps the reset tree of each partition short
  always_ff @(posedge clk) begin
    bank_rst_n <= {8{core_rst_n}};
  end

  // bank pins
  logic [7:0]       lane_a_valid;
  logic [7:0]       lane_b_valid;
  logic [7:0]       lane_b_first;
  logic [1:0][2:0]  lane_op;
  logic [1:0][57:0] lane_arg;
  logic [1:0][3:0]  lane_tag;
  logic [1:0][7:0]  lane_west_bucket;
  logic [1:0][21:0] lane_west_quot;
  logic [1:0][7:0]  lane_east_bucket;
  logic [1:0][21:0] lane_east_quot;
  logic [7:0]       cmt_a_valid;
  logic [7:0]       cmt_a_commit;
  logic [7:0][2:0]  cmt_a_slot;
  logic [7:0]       cmt_b_valid;
  logic [7:0]       cmt_b_commit;
  logic [7:0][2:0]  cmt_b_slot;
  logic             tick;
  logic [7:0]       bank_credit;
  logic [7:0]       bank_ans_valid;
  logic [7:0]       bank_ans_port;
  logic [7:0][3:0]  bank_ans_tag;
  logic [7:0][1:0]  bank_ans_status;
  logic [7:0][2:0]  bank_ans_load;
  logic [7:0][2:0]  bank_ans_slot;
  logic [7:0][43:0] bank_ans_slice;
  logic [7:0]       exp_valid;
  logic [7:0][7:0]  exp_bucket;
  logic [7:0][21:0] exp_quot;
  logic [7:0][13:0] exp_deadline;
  logic [7:0]       exp_take;
  logic [7:0]       exp_left;
  logic [7:0]       bank_tick_hold;
  logic [7:0][13:0] bank_live_deadline;
  logic [7:0]       bank_live_block;
  logic             bank_tick;
  logic [1:0][13:0] other_deadline;
  logic [1:0]       other_block;
  logic [7:0]       bank_ready;
  logic             banks_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &bank_ready;
    end
  end

  // ingress
  logic [1:0]            accept;
  logic [1:0][1:0]       waiting_count;
  logic [1:0][1:0]       older_init;
  logic [1:0]            issue;
  logic [1:0][31:0]      head_key;
  logic [1:0][3:0]       head_opcode;
  logic [1:0][57:0]      head_arg;
  logic [1:0][31:0]      head_hash_west;
  logic [1:0][31:0]      head_hash_east;
  logic [1:0][1:0]       head_older;
  logic [1:0][1:0]       waiting_valid;
  logic [1:0][1:0][9:0]  waiting_west_bucket;
  logic [1:0][1:0][9:0]  waiting_east_bucket;

  // A TCP event is older than the RDMA event accepted with it, so it counts only the
  // RDMA events still waiting after the edge, while an RDMA event also counts the TCP
  // event beside it.
  assign older_init[0] = waiting_count[1] - {1'b0, issue[1]};
  assign older_init[1] = waiting_count[0] - {1'b0, issue[0]} + {1'b0, accept[0]};

  xcm_ingress u_tcp_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open(banks_ready),
    .ev_valid(tcp_ev_valid),
    .ev_ready(tcp_ev_ready),
    .ev_data(tcp_ev_data),
    .older_init(older_init[0]),
    .other_pop(issue[1]),
    .pop(issue[0]),
    .accept(accept[0]),
    .count(waiting_count[0]),
    .head_key(head_key[0]),
    .head_opcode(head_opcode[0]),
    .head_arg(head_arg[0]),
    .head_hash_west(head_hash_west[0]),
    .head_hash_east(head_hash_east[0]),
    .head_older(head_older[0]),
    .waiting_valid(waiting_valid[0]),
    .waiting_west_bucket(waiting_west_bucket[0]),
    .waiting_east_bucket(waiting_east_bucket[0])
  );

  xcm_ingress u_rdma_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .open(banks_ready),
    .ev_valid(rdma_ev_valid),
    .ev_ready(rdma_ev_ready),
    .ev_data(rdma_ev_data),
    .older_init(older_init[1]),
    .other_pop(issue[0]),
    .pop(issue[1]),
    .accept(accept[1]),
    .count(waiting_count[1]),
    .head_key(head_key[1]),
    .head_opcode(head_opcode[1]),
    .head_arg(head_arg[1]),
    .head_hash_west(head_hash_west[1]),
    .head_hash_east(head_hash_east[1]),
    .head_older(head_older[1]),
    .waiting_valid(waiting_valid[1]),
    .waiting_west_bucket(waiting_west_bucket[1]),
    .waiting_east_bucket(waiting_east_bucket[1])
  );

  // issue and S0
  logic [1:0]      rob_full;
  logic [1:0][3:0] rob_tail;
  logic [7:0]      credit_return;
  logic [7:0]      lane_a_select;
  logic [7:0]      lane_b_select;
  logic            rdma_first;

  xcm_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .waiting_valid(waiting_valid),
    .waiting_west_bucket(waiting_west_bucket),
    .waiting_east_bucket(waiting_east_bucket),
    .head_older(head_older),
    .rob_full(rob_full),
    .credit_return(credit_return),
    .issue(issue),
    .lane_a_select(lane_a_select),
    .lane_b_select(lane_b_select),
    .rdma_first(rdma_first)
  );

  xcm_s0 u_s0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_a_select(lane_a_select),
    .lane_b_select(lane_b_select),
    .rdma_first(rdma_first),
    .head_opcode(head_opcode),
    .head_arg(head_arg),
    .head_hash_west(head_hash_west),
    .head_hash_east(head_hash_east),
    .head_tag(rob_tail),
    .lane_a_valid(lane_a_valid),
    .lane_b_valid(lane_b_valid),
    .lane_b_first(lane_b_first),
    .lane_op(lane_op),
    .lane_arg(lane_arg),
    .lane_tag(lane_tag),
    .lane_west_bucket(lane_west_bucket),
    .lane_west_quot(lane_west_quot),
    .lane_east_bucket(lane_east_bucket),
    .lane_east_quot(lane_east_quot)
  );

  // R0 and combiner
  logic [7:0]        ans_valid;
  logic [7:0]        ans_port;
  logic [7:0][3:0]   ans_tag;
  logic [7:0][1:0]   ans_status;
  logic [7:0][2:0]   ans_load;
  logic [7:0][2:0]   ans_slot;
  logic [7:0][43:0]  ans_slice;
  logic [7:0]        tick_lost;
  logic [1:0][7:0]   write_valid;
  logic [7:0]        direct_message;
  logic [7:0]        direct_commit;

  xcm_r0 u_r0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bank_ans_valid(bank_ans_valid),
    .bank_ans_port(bank_ans_port),
    .bank_ans_tag(bank_ans_tag),
    .bank_ans_status(bank_ans_status),
    .bank_ans_load(bank_ans_load),
    .bank_ans_slot(bank_ans_slot),
    .bank_ans_slice(bank_ans_slice),
    .bank_credit(bank_credit),
    .ans_valid(ans_valid),
    .ans_port(ans_port),
    .ans_tag(ans_tag),
    .ans_status(ans_status),
    .ans_load(ans_load),
    .ans_slot(ans_slot),
    .ans_slice(ans_slice),
    .credit_return(credit_return)
  );

  xcm_combiner u_combiner (
    .ans_valid(ans_valid),
    .ans_port(ans_port),
    .ans_tag(ans_tag),
    .ans_status(ans_status),
    .ans_load(ans_load),
    .write_valid(write_valid),
    .direct_message(direct_message),
    .direct_commit(direct_commit)
  );

  // reorder buffers and response ports
  logic [1:0]      full_insert;
  logic [1:0]      west_message;
  logic [1:0]      west_commit;
  logic [1:0][1:0] west_row;
  logic [1:0][2:0] west_slot;
  logic [1:0]      east_message;
  logic [1:0]      east_commit;
  logic [1:0][1:0] east_row;
  logic [1:0][2:0] east_slot;
  logic [1:0]      west_sent;
  logic [1:0]      east_sent;

  xcm_rob u_tcp_rob (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc(issue[0]),
    .alloc_key(head_key[0]),
    .alloc_opcode(head_opcode[0]),
    .alloc_context(head_arg[0][28:0]),
    .tail(rob_tail[0]),
    .full(rob_full[0]),
    .write_valid(write_valid[0]),
    .ans_tag(ans_tag),
    .ans_status(ans_status),
    .ans_load(ans_load),
    .ans_slot(ans_slot),
    .ans_slice(ans_slice),
    .west_message(west_message[0]),
    .west_commit(west_commit[0]),
    .west_row(west_row[0]),
    .west_slot(west_slot[0]),
    .east_message(east_message[0]),
    .east_commit(east_commit[0]),
    .east_row(east_row[0]),
    .east_slot(east_slot[0]),
    .west_sent(west_sent[0]),
    .east_sent(east_sent[0]),
    .rsp_valid(tcp_rsp_valid),
    .rsp_ready(tcp_rsp_ready),
    .rsp_data(tcp_rsp_data),
    .full_insert(full_insert[0])
  );

  xcm_rob u_rdma_rob (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .alloc(issue[1]),
    .alloc_key(head_key[1]),
    .alloc_opcode(head_opcode[1]),
    .alloc_context(head_arg[1][28:0]),
    .tail(rob_tail[1]),
    .full(rob_full[1]),
    .write_valid(write_valid[1]),
    .ans_tag(ans_tag),
    .ans_status(ans_status),
    .ans_load(ans_load),
    .ans_slot(ans_slot),
    .ans_slice(ans_slice),
    .west_message(west_message[1]),
    .west_commit(west_commit[1]),
    .west_row(west_row[1]),
    .west_slot(west_slot[1]),
    .east_message(east_message[1]),
    .east_commit(east_commit[1]),
    .east_row(east_row[1]),
    .east_slot(east_slot[1]),
    .west_sent(west_sent[1]),
    .east_sent(east_sent[1]),
    .rsp_valid(rdma_rsp_valid),
    .rsp_ready(rdma_rsp_ready),
    .rsp_data(rdma_rsp_data),
    .full_insert(full_insert[1])
  );

  // commit bus
  xcm_commit u_commit (
    .clk(clk),
    .rst_n(core_rst_n),
    .ans_valid(ans_valid),
    .ans_port(ans_port),
    .ans_status(ans_status),
    .ans_slot(ans_slot),
    .direct_message(direct_message),
    .direct_commit(direct_commit),
    .west_message(west_message),
    .west_commit(west_commit),
    .west_row(west_row),
    .west_slot(west_slot),
    .east_message(east_message),
    .east_commit(east_commit),
    .east_row(east_row),
    .east_slot(east_slot),
    .west_sent(west_sent),
    .east_sent(east_sent),
    .cmt_a_valid(cmt_a_valid),
    .cmt_a_commit(cmt_a_commit),
    .cmt_a_slot(cmt_a_slot),
    .cmt_b_valid(cmt_b_valid),
    .cmt_b_commit(cmt_b_commit),
    .cmt_b_slot(cmt_b_slot)
  );

  // timeouts
  logic timeout_done;

  xcm_timeout u_timeout (
    .clk(clk),
    .rst_n(core_rst_n),
    .exp_valid(exp_valid),
    .exp_bucket(exp_bucket),
    .exp_quot(exp_quot),
    .exp_deadline(exp_deadline),
    .exp_take(exp_take),
    .exp_left(exp_left),
    .tmo_valid(tmo_valid),
    .tmo_ready(tmo_ready),
    .tmo_data(tmo_data),
    .tmo_done(timeout_done)
  );

  // tick and registers
  logic        tick_enable;
  logic [15:0] tick_period;
  logic [13:0] tick_count;
  logic        core_ack;
  logic        reg_side_ack;

  xcm_prescaler u_prescaler (
    .clk(clk),
    .rst_n(core_rst_n),
    .tick_enable(tick_enable),
    .tick_period(tick_period),
    .tick(tick)
  );

  xcm_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .tick(tick),
    .bank_tick_hold(bank_tick_hold),
    .bank_live_deadline(bank_live_deadline),
    .bank_live_block(bank_live_block),
    .bank_tick(bank_tick),
    .other_deadline(other_deadline),
    .other_block(other_block),
    .tick_lost(tick_lost),
    .tick_count(tick_count)
  );

  xcm_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .ack(core_ack),
    .rdata(reg_rdata),
    .banks_ready(banks_ready),
    .tick_count(tick_count),
    .tick_lost(tick_lost),
    .tcp_event(accept[0]),
    .rdma_event(accept[1]),
    .timeout(timeout_done),
    .full_insert(full_insert),
    .tick_enable(tick_enable),
    .tick_period(tick_period)
  );

  xcm_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .d(core_ack),
    .q(reg_side_ack)
  );

  assign reg_ack = reg_side_ack & reg_side_rst_n;

  // spine chains are stitched by the flow
  assign scan_out[18:16] = 3'b000;

  // bank partitions
  xcm_bank u_bank_w0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .lane_a_valid(lane_a_valid[0]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_west_bucket[0]),
    .lane_a_quot(lane_west_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[0]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_west_bucket[1]),
    .lane_b_quot(lane_west_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[0]),
    .cmt_a_valid(cmt_a_valid[0]),
    .cmt_a_commit(cmt_a_commit[0]),
    .cmt_a_slot(cmt_a_slot[0]),
    .cmt_b_valid(cmt_b_valid[0]),
    .cmt_b_commit(cmt_b_commit[0]),
    .cmt_b_slot(cmt_b_slot[0]),
    .tick(bank_tick),
    .credit(bank_credit[0]),
    .ans_valid(bank_ans_valid[0]),
    .ans_port(bank_ans_port[0]),
    .ans_tag(bank_ans_tag[0]),
    .ans_status(bank_ans_status[0]),
    .ans_load(bank_ans_load[0]),
    .ans_slot(bank_ans_slot[0]),
    .ans_slice(bank_ans_slice[0]),
    .exp_valid(exp_valid[0]),
    .exp_bucket(exp_bucket[0]),
    .exp_quot(exp_quot[0]),
    .exp_deadline(exp_deadline[0]),
    .exp_take(exp_take[0]),
    .exp_left(exp_left[0]),
    .tick_hold(bank_tick_hold[0]),
    .live_deadline(bank_live_deadline[0]),
    .live_block(bank_live_block[0]),
    .other_deadline(other_deadline[1]),
    .other_block(other_block[1]),
    .ready(bank_ready[0])
  );

  xcm_bank u_bank_w1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .lane_a_valid(lane_a_valid[1]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_west_bucket[0]),
    .lane_a_quot(lane_west_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[1]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_west_bucket[1]),
    .lane_b_quot(lane_west_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[1]),
    .cmt_a_valid(cmt_a_valid[1]),
    .cmt_a_commit(cmt_a_commit[1]),
    .cmt_a_slot(cmt_a_slot[1]),
    .cmt_b_valid(cmt_b_valid[1]),
    .cmt_b_commit(cmt_b_commit[1]),
    .cmt_b_slot(cmt_b_slot[1]),
    .tick(bank_tick),
    .credit(bank_credit[1]),
    .ans_valid(bank_ans_valid[1]),
    .ans_port(bank_ans_port[1]),
    .ans_tag(bank_ans_tag[1]),
    .ans_status(bank_ans_status[1]),
    .ans_load(bank_ans_load[1]),
    .ans_slot(bank_ans_slot[1]),
    .ans_slice(bank_ans_slice[1]),
    .exp_valid(exp_valid[1]),
    .exp_bucket(exp_bucket[1]),
    .exp_quot(exp_quot[1]),
    .exp_deadline(exp_deadline[1]),
    .exp_take(exp_take[1]),
    .exp_left(exp_left[1]),
    .tick_hold(bank_tick_hold[1]),
    .live_deadline(bank_live_deadline[1]),
    .live_block(bank_live_block[1]),
    .other_deadline(other_deadline[1]),
    .other_block(other_block[1]),
    .ready(bank_ready[1])
  );

  xcm_bank u_bank_w2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .lane_a_valid(lane_a_valid[2]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_west_bucket[0]),
    .lane_a_quot(lane_west_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[2]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_west_bucket[1]),
    .lane_b_quot(lane_west_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[2]),
    .cmt_a_valid(cmt_a_valid[2]),
    .cmt_a_commit(cmt_a_commit[2]),
    .cmt_a_slot(cmt_a_slot[2]),
    .cmt_b_valid(cmt_b_valid[2]),
    .cmt_b_commit(cmt_b_commit[2]),
    .cmt_b_slot(cmt_b_slot[2]),
    .tick(bank_tick),
    .credit(bank_credit[2]),
    .ans_valid(bank_ans_valid[2]),
    .ans_port(bank_ans_port[2]),
    .ans_tag(bank_ans_tag[2]),
    .ans_status(bank_ans_status[2]),
    .ans_load(bank_ans_load[2]),
    .ans_slot(bank_ans_slot[2]),
    .ans_slice(bank_ans_slice[2]),
    .exp_valid(exp_valid[2]),
    .exp_bucket(exp_bucket[2]),
    .exp_quot(exp_quot[2]),
    .exp_deadline(exp_deadline[2]),
    .exp_take(exp_take[2]),
    .exp_left(exp_left[2]),
    .tick_hold(bank_tick_hold[2]),
    .live_deadline(bank_live_deadline[2]),
    .live_block(bank_live_block[2]),
    .other_deadline(other_deadline[1]),
    .other_block(other_block[1]),
    .ready(bank_ready[2])
  );

  xcm_bank u_bank_w3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .lane_a_valid(lane_a_valid[3]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_west_bucket[0]),
    .lane_a_quot(lane_west_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[3]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_west_bucket[1]),
    .lane_b_quot(lane_west_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[3]),
    .cmt_a_valid(cmt_a_valid[3]),
    .cmt_a_commit(cmt_a_commit[3]),
    .cmt_a_slot(cmt_a_slot[3]),
    .cmt_b_valid(cmt_b_valid[3]),
    .cmt_b_commit(cmt_b_commit[3]),
    .cmt_b_slot(cmt_b_slot[3]),
    .tick(bank_tick),
    .credit(bank_credit[3]),
    .ans_valid(bank_ans_valid[3]),
    .ans_port(bank_ans_port[3]),
    .ans_tag(bank_ans_tag[3]),
    .ans_status(bank_ans_status[3]),
    .ans_load(bank_ans_load[3]),
    .ans_slot(bank_ans_slot[3]),
    .ans_slice(bank_ans_slice[3]),
    .exp_valid(exp_valid[3]),
    .exp_bucket(exp_bucket[3]),
    .exp_quot(exp_quot[3]),
    .exp_deadline(exp_deadline[3]),
    .exp_take(exp_take[3]),
    .exp_left(exp_left[3]),
    .tick_hold(bank_tick_hold[3]),
    .live_deadline(bank_live_deadline[3]),
    .live_block(bank_live_block[3]),
    .other_deadline(other_deadline[1]),
    .other_block(other_block[1]),
    .ready(bank_ready[3])
  );

  xcm_bank u_bank_e0 (
    .clk(clk),
    .rst_n(bank_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .lane_a_valid(lane_a_valid[4]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_east_bucket[0]),
    .lane_a_quot(lane_east_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[4]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_east_bucket[1]),
    .lane_b_quot(lane_east_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[4]),
    .cmt_a_valid(cmt_a_valid[4]),
    .cmt_a_commit(cmt_a_commit[4]),
    .cmt_a_slot(cmt_a_slot[4]),
    .cmt_b_valid(cmt_b_valid[4]),
    .cmt_b_commit(cmt_b_commit[4]),
    .cmt_b_slot(cmt_b_slot[4]),
    .tick(bank_tick),
    .credit(bank_credit[4]),
    .ans_valid(bank_ans_valid[4]),
    .ans_port(bank_ans_port[4]),
    .ans_tag(bank_ans_tag[4]),
    .ans_status(bank_ans_status[4]),
    .ans_load(bank_ans_load[4]),
    .ans_slot(bank_ans_slot[4]),
    .ans_slice(bank_ans_slice[4]),
    .exp_valid(exp_valid[4]),
    .exp_bucket(exp_bucket[4]),
    .exp_quot(exp_quot[4]),
    .exp_deadline(exp_deadline[4]),
    .exp_take(exp_take[4]),
    .exp_left(exp_left[4]),
    .tick_hold(bank_tick_hold[4]),
    .live_deadline(bank_live_deadline[4]),
    .live_block(bank_live_block[4]),
    .other_deadline(other_deadline[0]),
    .other_block(other_block[0]),
    .ready(bank_ready[4])
  );

  xcm_bank u_bank_e1 (
    .clk(clk),
    .rst_n(bank_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .lane_a_valid(lane_a_valid[5]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_east_bucket[0]),
    .lane_a_quot(lane_east_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[5]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_east_bucket[1]),
    .lane_b_quot(lane_east_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[5]),
    .cmt_a_valid(cmt_a_valid[5]),
    .cmt_a_commit(cmt_a_commit[5]),
    .cmt_a_slot(cmt_a_slot[5]),
    .cmt_b_valid(cmt_b_valid[5]),
    .cmt_b_commit(cmt_b_commit[5]),
    .cmt_b_slot(cmt_b_slot[5]),
    .tick(bank_tick),
    .credit(bank_credit[5]),
    .ans_valid(bank_ans_valid[5]),
    .ans_port(bank_ans_port[5]),
    .ans_tag(bank_ans_tag[5]),
    .ans_status(bank_ans_status[5]),
    .ans_load(bank_ans_load[5]),
    .ans_slot(bank_ans_slot[5]),
    .ans_slice(bank_ans_slice[5]),
    .exp_valid(exp_valid[5]),
    .exp_bucket(exp_bucket[5]),
    .exp_quot(exp_quot[5]),
    .exp_deadline(exp_deadline[5]),
    .exp_take(exp_take[5]),
    .exp_left(exp_left[5]),
    .tick_hold(bank_tick_hold[5]),
    .live_deadline(bank_live_deadline[5]),
    .live_block(bank_live_block[5]),
    .other_deadline(other_deadline[0]),
    .other_block(other_block[0]),
    .ready(bank_ready[5])
  );

  xcm_bank u_bank_e2 (
    .clk(clk),
    .rst_n(bank_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .lane_a_valid(lane_a_valid[6]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_east_bucket[0]),
    .lane_a_quot(lane_east_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[6]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_east_bucket[1]),
    .lane_b_quot(lane_east_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[6]),
    .cmt_a_valid(cmt_a_valid[6]),
    .cmt_a_commit(cmt_a_commit[6]),
    .cmt_a_slot(cmt_a_slot[6]),
    .cmt_b_valid(cmt_b_valid[6]),
    .cmt_b_commit(cmt_b_commit[6]),
    .cmt_b_slot(cmt_b_slot[6]),
    .tick(bank_tick),
    .credit(bank_credit[6]),
    .ans_valid(bank_ans_valid[6]),
    .ans_port(bank_ans_port[6]),
    .ans_tag(bank_ans_tag[6]),
    .ans_status(bank_ans_status[6]),
    .ans_load(bank_ans_load[6]),
    .ans_slot(bank_ans_slot[6]),
    .ans_slice(bank_ans_slice[6]),
    .exp_valid(exp_valid[6]),
    .exp_bucket(exp_bucket[6]),
    .exp_quot(exp_quot[6]),
    .exp_deadline(exp_deadline[6]),
    .exp_take(exp_take[6]),
    .exp_left(exp_left[6]),
    .tick_hold(bank_tick_hold[6]),
    .live_deadline(bank_live_deadline[6]),
    .live_block(bank_live_block[6]),
    .other_deadline(other_deadline[0]),
    .other_block(other_block[0]),
    .ready(bank_ready[6])
  );

  xcm_bank u_bank_e3 (
    .clk(clk),
    .rst_n(bank_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .lane_a_valid(lane_a_valid[7]),
    .lane_a_op(lane_op[0]),
    .lane_a_bucket(lane_east_bucket[0]),
    .lane_a_quot(lane_east_quot[0]),
    .lane_a_arg(lane_arg[0]),
    .lane_a_tag(lane_tag[0]),
    .lane_b_valid(lane_b_valid[7]),
    .lane_b_op(lane_op[1]),
    .lane_b_bucket(lane_east_bucket[1]),
    .lane_b_quot(lane_east_quot[1]),
    .lane_b_arg(lane_arg[1]),
    .lane_b_tag(lane_tag[1]),
    .lane_b_first(lane_b_first[7]),
    .cmt_a_valid(cmt_a_valid[7]),
    .cmt_a_commit(cmt_a_commit[7]),
    .cmt_a_slot(cmt_a_slot[7]),
    .cmt_b_valid(cmt_b_valid[7]),
    .cmt_b_commit(cmt_b_commit[7]),
    .cmt_b_slot(cmt_b_slot[7]),
    .tick(bank_tick),
    .credit(bank_credit[7]),
    .ans_valid(bank_ans_valid[7]),
    .ans_port(bank_ans_port[7]),
    .ans_tag(bank_ans_tag[7]),
    .ans_status(bank_ans_status[7]),
    .ans_load(bank_ans_load[7]),
    .ans_slot(bank_ans_slot[7]),
    .ans_slice(bank_ans_slice[7]),
    .exp_valid(exp_valid[7]),
    .exp_bucket(exp_bucket[7]),
    .exp_quot(exp_quot[7]),
    .exp_deadline(exp_deadline[7]),
    .exp_take(exp_take[7]),
    .exp_left(exp_left[7]),
    .tick_hold(bank_tick_hold[7]),
    .live_deadline(bank_live_deadline[7]),
    .live_block(bank_live_block[7]),
    .other_deadline(other_deadline[0]),
    .other_block(other_block[0]),
    .ready(bank_ready[7])
  );

endmodule
