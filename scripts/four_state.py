"""Four-state reset check of a placed level's netlist in Icarus.

Every flop, latch and SRAM word starts unknown. We apply the resets at their
minimum length, require every control output to be known from the release on,
wait for the event ports to open after the table clearing, and then insert one
key into every bucket of every bank and read each one back. A gated flop that
missed its reset, or an SRAM that was not cleared, shows up as an unknown
output or a wrong answer.
"""
import argparse
import random
import re
import sys
import time

from netlist_sim import BUILD, ROOT, CheckFailed, cell_library, export, main_guard, simulate, sram_models, verdict

sys.path.insert(0, str(ROOT / "model"))
import xcm_model as model  # noqa: E402

CORE_RESET_CYCLES = 8
REG_RESET_CYCLES = 4
OPEN_LIMIT_CYCLES = 600
ANSWER_LIMIT_CYCLES = 60

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["xcm_bank", "xcm"])
parser.add_argument("--db", help="database of the level instead of build/LEVEL/place.odb")
parser.add_argument("--bank-db", help="database of the bank instead of build/xcm_bank/place.odb")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
arguments = parser.parse_args()
NAME = f"xstate-check {arguments.level}"


def write_words(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def top_stimulus(folder):
    """Events for the top: inserts that fill every west bucket once, then every east bucket once, then lookups.

    An insert goes to the less-loaded bucket, the west one on a tie. The first
    pass meets empty buckets on both sides and lands west. Keys of the second
    pass are chosen by their east bucket and meet a west bucket that already
    holds one key, so they land east.
    """
    draw = random.Random(2048)
    table = model.XcmModel()
    passes = []
    for side in (0, 1):
        keys = []
        used = set(table.records)
        for bucket in range(model.BUCKETS):
            for row in range(model.BANKS_PER_SIDE):
                key = model.key_at(side, row, bucket, draw.getrandbits(22))
                while key in used:
                    key = model.key_at(side, row, bucket, draw.getrandbits(22))
                used.add(key)
                keys.append((key, model.OP_INSERT, draw.getrandbits(29)))
        passes.append(keys)
    passes.append([(key, model.OP_LOOKUP, 0) for key, _, _ in passes[0] + passes[1]])

    # TCP takes the even events of every pass and RDMA the odd ones.
    events = {"tcp": [], "rdma": []}
    expected = {"tcp": [], "rdma": []}
    boundaries = []
    for events_of_pass in passes:
        for port, share in (("tcp", events_of_pass[0::2]), ("rdma", events_of_pass[1::2])):
            for key, opcode, argument in share:
                response = table.apply(key, opcode, argument)
                if response.status != model.ST_OK:
                    raise CheckFailed(f"the model answers {response.status} for key {key:08x}")
                events[port].append(model.make_event(key, opcode, argument))
                expected[port].append(response.data)
        boundaries.append(len(events["tcp"]))

    filled = {(record.side, record.row, record.bucket) for record in table.records.values()}
    if len(filled) != 2 * model.BANKS_PER_SIDE * model.BUCKETS or len(table.records) != len(filled):
        raise CheckFailed("the key plan does not put one key in every bucket")
    for port in ("tcp", "rdma"):
        write_words(folder / f"xstate_{port}_events.hex", events[port], 96)
        write_words(folder / f"xstate_{port}_expected.hex", expected[port], 80)
    return len(events["tcp"]), boundaries[:-1]


def bank_stimulus(folder):
    """One insert into every bucket of the bank, alternating lanes, then a lookup of each."""
    draw = random.Random(256)
    words = []
    for bucket in range(model.BUCKETS):
        words.append((draw.getrandbits(22) << 29) | draw.getrandbits(29))
    write_words(folder / "xstate_bank_records.hex", words, 51)


TOP_HARNESS = """`timescale 1ns/1ps
module xstate_tb;
  localparam EVENTS = @EVENTS@;
  localparam FIRST_BARRIER = @FIRST@;
  localparam SECOND_BARRIER = @SECOND@;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg tcp_ev_valid = 1'b0;
  reg [95:0] tcp_ev_data = 96'b0;
  reg rdma_ev_valid = 1'b0;
  reg [95:0] rdma_ev_data = 96'b0;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [15:0] reg_addr = 16'b0;
  wire tcp_ev_ready;
  wire rdma_ev_ready;
  wire tcp_rsp_valid;
  wire rdma_rsp_valid;
  wire tmo_valid;
  wire reg_ack;
  wire [79:0] tcp_rsp_data;
  wire [79:0] rdma_rsp_data;
  wire [47:0] tmo_data;
  wire [31:0] reg_rdata;
  wire [18:0] scan_out;

  xcm dut (
    .clk(clk), .rst_n(rst_n),
    .tcp_ev_valid(tcp_ev_valid), .tcp_ev_ready(tcp_ev_ready), .tcp_ev_data(tcp_ev_data),
    .rdma_ev_valid(rdma_ev_valid), .rdma_ev_ready(rdma_ev_ready), .rdma_ev_data(rdma_ev_data),
    .tcp_rsp_valid(tcp_rsp_valid), .tcp_rsp_ready(1'b1), .tcp_rsp_data(tcp_rsp_data),
    .rdma_rsp_valid(rdma_rsp_valid), .rdma_rsp_ready(1'b1), .rdma_rsp_data(rdma_rsp_data),
    .tmo_valid(tmo_valid), .tmo_ready(1'b1), .tmo_data(tmo_data),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(32'b0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(19'b0), .scan_out(scan_out)
  );

  // 1 GHz core clock, 100 MHz register clock with an unrelated phase
  always #0.5 clk = ~clk;

  // power-on: the pins fall before the first edge, so the synchronizers see their clear
  initial begin
    #0.25;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end
  initial begin
    #0.37;
    forever #5 reg_clk = ~reg_clk;
  end

  reg [95:0] tcp_events [0:EVENTS-1];
  reg [95:0] rdma_events [0:EVENTS-1];
  reg [79:0] tcp_expected [0:EVENTS-1];
  reg [79:0] rdma_expected [0:EVENTS-1];
  integer cycle = 0;
  integer errors = 0;
  integer released = 0;
  integer open_cycle = -1;
  integer known = -1;
  integer tcp_sent = 0;
  integer rdma_sent = 0;
  integer tcp_got = 0;
  integer rdma_got = 0;
  integer registers_done = 0;

  // The run stops at 50 errors, since one unknown flop spreads through the rest.
  task automatic error(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XERR cycle %0d: %0s", cycle, text);
      if (errors == 50) begin
        $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, tcp_got + rdma_got, errors, cycle);
        $finish;
      end
    end
  endtask

  // resets at their minimum length from power-on
  initial begin
    $readmemh("@FOLDER@/xstate_tcp_events.hex", tcp_events);
    $readmemh("@FOLDER@/xstate_rdma_events.hex", rdma_events);
    $readmemh("@FOLDER@/xstate_tcp_expected.hex", tcp_expected);
    $readmemh("@FOLDER@/xstate_rdma_expected.hex", rdma_expected);
    repeat (@CORE_RESET@) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  initial begin
    repeat (@REG_RESET@) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end

  // control outputs known from each reset's release on
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && released == 0)
      released = cycle;
    if (known < 0 && ^{tcp_ev_ready, rdma_ev_ready, tcp_rsp_valid, rdma_rsp_valid, tmo_valid} !== 1'bx)
      known = cycle;
    if (rst_n) begin
      if (^{tcp_ev_ready, rdma_ev_ready, tcp_rsp_valid, rdma_rsp_valid, tmo_valid} === 1'bx)
        error($sformatf("unknown control output: tcp_ev_ready %b rdma_ev_ready %b tcp_rsp_valid %b rdma_rsp_valid %b tmo_valid %b",
                        tcp_ev_ready, rdma_ev_ready, tcp_rsp_valid, rdma_rsp_valid, tmo_valid));
      if (tmo_valid === 1'b1)
        error("timeout with no timer armed");
      if (open_cycle < 0 && tcp_ev_ready === 1'b1 && rdma_ev_ready === 1'b1)
        open_cycle = cycle - released;
      if (open_cycle < 0 && cycle - released > @OPEN_LIMIT@) begin
        error("event ports still closed");
        open_cycle = 0;
      end
    end
    if (reg_rst_n && reg_ack === 1'bx)
      error("unknown reg_ack");
  end

  // responses in order, each known and as the model predicts
  always @(posedge clk) begin
    if (rst_n && tcp_rsp_valid === 1'b1) begin
      if (tcp_got >= tcp_sent)
        error("TCP response without an event");
      else if (^tcp_rsp_data === 1'bx)
        error($sformatf("TCP response %0d unknown: %h", tcp_got, tcp_rsp_data));
      else if (tcp_rsp_data !== tcp_expected[tcp_got])
        error($sformatf("TCP response %0d is %h, expected %h", tcp_got, tcp_rsp_data, tcp_expected[tcp_got]));
      tcp_got = tcp_got + 1;
    end
    if (rst_n && rdma_rsp_valid === 1'b1) begin
      if (rdma_got >= rdma_sent)
        error("RDMA response without an event");
      else if (^rdma_rsp_data === 1'bx)
        error($sformatf("RDMA response %0d unknown: %h", rdma_got, rdma_rsp_data));
      else if (rdma_rsp_data !== rdma_expected[rdma_got])
        error($sformatf("RDMA response %0d is %h, expected %h", rdma_got, rdma_rsp_data, rdma_expected[rdma_got]));
      rdma_got = rdma_got + 1;
    end
  end

  // Each port waits at a pass boundary until the other has sent its share, so
  // every insert of a pass is accepted before any event of the next.
  initial begin : tcp_driver
    integer index;
    wait (open_cycle > 0);
    for (index = 0; index < EVENTS; index = index + 1) begin
      if (index == FIRST_BARRIER || index == SECOND_BARRIER) begin
        @(negedge clk) tcp_ev_valid = 1'b0;
        wait (rdma_sent >= index);
      end
      @(negedge clk);
      tcp_ev_valid = 1'b1;
      tcp_ev_data = tcp_events[index];
      @(posedge clk);
      while (tcp_ev_ready !== 1'b1)
        @(posedge clk);
      tcp_sent = index + 1;
    end
    @(negedge clk) tcp_ev_valid = 1'b0;
  end

  initial begin : rdma_driver
    integer index;
    wait (open_cycle > 0);
    for (index = 0; index < EVENTS; index = index + 1) begin
      if (index == FIRST_BARRIER || index == SECOND_BARRIER) begin
        @(negedge clk) rdma_ev_valid = 1'b0;
        wait (tcp_sent >= index);
      end
      @(negedge clk);
      rdma_ev_valid = 1'b1;
      rdma_ev_data = rdma_events[index];
      @(posedge clk);
      while (rdma_ev_ready !== 1'b1)
        @(posedge clk);
      rdma_sent = index + 1;
    end
    @(negedge clk) rdma_ev_valid = 1'b0;
  end

  // register reads during the traffic: STATUS.READY, then ID
  task automatic register_read(input [15:0] address, input [31:0] expected);
    begin
      @(negedge reg_clk);
      reg_addr = address;
      reg_we = 1'b0;
      reg_req = 1'b1;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1)
        @(posedge reg_clk);
      if (reg_rdata !== expected)
        error($sformatf("register %h reads %h, expected %h", address, reg_rdata, expected));
      @(negedge reg_clk) reg_req = 1'b0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b0)
        @(posedge reg_clk);
    end
  endtask

  initial begin
    wait (open_cycle > 0 && reg_rst_n);
    register_read(16'h000C, 32'h00000001);
    register_read(16'h0000, 32'h58434D01);
    registers_done = 1;
  end

  // end of run and watchdog
  initial begin
    wait (tcp_got == EVENTS && rdma_got == EVENTS && registers_done);
    repeat (20) @(posedge clk);
    $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, tcp_got + rdma_got, errors, cycle);
    $finish;
  end

  initial begin
    #(@WATCHDOG@);
    error($sformatf("watchdog: %0d of %0d TCP and %0d of %0d RDMA responses, registers %0d",
                    tcp_got, EVENTS, rdma_got, EVENTS, registers_done));
    $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, tcp_got + rdma_got, errors, cycle);
    $finish;
  end
endmodule
"""

BANK_HARNESS = """`timescale 1ns/1ps
module xstate_tb;
  localparam BUCKETS = 256;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg tick = 1'b0;
  reg [1:0] lane_valid = 2'b0;
  reg [2:0] lane_op = 3'b0;
  reg [7:0] lane_bucket = 8'b0;
  reg [21:0] lane_quot = 22'b0;
  reg [57:0] lane_arg = 58'b0;
  reg [3:0] lane_tag = 4'b0;
  reg [1:0] cmt_valid = 2'b0;
  reg [2:0] cmt_slot = 3'b0;
  wire credit;
  wire ans_valid;
  wire ans_port;
  wire [3:0] ans_tag;
  wire [1:0] ans_status;
  wire [2:0] ans_load;
  wire [2:0] ans_slot;
  wire [43:0] ans_slice;
  wire exp_valid;
  wire [7:0] exp_bucket;
  wire [21:0] exp_quot;
  wire [13:0] exp_deadline;
  wire tick_hold;
  wire [13:0] live_deadline;
  wire live_block;
  wire ready;
  wire [1:0] scan_out;

  xcm_bank dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(2'b0), .scan_out(scan_out),
    .lane_a_valid(lane_valid[0]), .lane_a_op(lane_op), .lane_a_bucket(lane_bucket), .lane_a_quot(lane_quot),
    .lane_a_arg(lane_arg), .lane_a_tag(lane_tag),
    .lane_b_valid(lane_valid[1]), .lane_b_op(lane_op), .lane_b_bucket(lane_bucket), .lane_b_quot(lane_quot),
    .lane_b_arg(lane_arg), .lane_b_tag(lane_tag), .lane_b_first(1'b0),
    .cmt_a_valid(cmt_valid[0]), .cmt_a_commit(1'b1), .cmt_a_slot(cmt_slot),
    .cmt_b_valid(cmt_valid[1]), .cmt_b_commit(1'b1), .cmt_b_slot(cmt_slot),
    .tick(tick), .credit(credit),
    .ans_valid(ans_valid), .ans_port(ans_port), .ans_tag(ans_tag), .ans_status(ans_status), .ans_load(ans_load),
    .ans_slot(ans_slot), .ans_slice(ans_slice),
    .exp_valid(exp_valid), .exp_bucket(exp_bucket), .exp_quot(exp_quot), .exp_deadline(exp_deadline),
    .exp_take(1'b0), .exp_left(1'b0), .tick_hold(tick_hold), .live_deadline(live_deadline),
    .live_block(live_block), .other_deadline(14'd0), .other_block(1'b0), .ready(ready)
  );

  always #0.5 clk = ~clk;

  reg [50:0] records [0:BUCKETS-1];
  integer cycle = 0;
  integer errors = 0;
  integer released = 0;
  integer open_cycle = -1;
  integer known = -1;
  integer credits = 0;
  integer answers = 0;
  integer expected_answers = 0;
  integer done = 0;

  // The run stops at 50 errors, since one unknown flop spreads through the rest.
  task automatic error(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XERR cycle %0d: %0s", cycle, text);
      if (errors == 50) begin
        $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, answers, errors, cycle);
        $finish;
      end
    end
  endtask

  initial begin
    $readmemh("@FOLDER@/xstate_bank_records.hex", records);
    repeat (@CORE_RESET@) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  // control outputs known from the release on, and nothing unasked for
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && released == 0)
      released = cycle;
    if (known < 0 && ^{credit, ans_valid, exp_valid, tick_hold, live_block, ready} !== 1'bx)
      known = cycle;
    if (rst_n) begin
      if (^{credit, ans_valid, exp_valid, tick_hold, live_block, ready} === 1'bx)
        error($sformatf("unknown control output: credit %b ans_valid %b exp_valid %b tick_hold %b live_block %b ready %b",
                        credit, ans_valid, exp_valid, tick_hold, live_block, ready));
      if (exp_valid === 1'b1)
        error("expiry with no timer armed");
      if (tick_hold === 1'b1)
        error("ticks held");
      if (credit === 1'b1)
        credits = credits + 1;
      if (ans_valid === 1'b1)
        answers = answers + 1;
      if (answers > expected_answers)
        error("answer without an op");
      if (open_cycle < 0 && ready === 1'b1)
        open_cycle = cycle - released;
      if (open_cycle < 0 && cycle - released > @OPEN_LIMIT@) begin
        error("bank not ready");
        open_cycle = 0;
      end
    end
  end

  // a tick every 64 cycles once the bank is ready, so the wheels step over cleared words
  always @(negedge clk)
    tick = open_cycle > 0 && cycle % 64 == 0;

  // one op on a lane, then its answer
  task automatic op(input integer lane, input [2:0] code, input integer bucket,
                    input [1:0] status, input [2:0] load, input [43:0] slice);
    integer waited;
    begin
      @(negedge clk);
      lane_valid[lane] = 1'b1;
      lane_op = code;
      lane_bucket = bucket;
      lane_quot = records[bucket][50:29];
      lane_arg = {29'b0, records[bucket][28:0]};
      lane_tag = bucket % 16;
      expected_answers = expected_answers + 1;
      @(negedge clk);
      lane_valid = 2'b0;
      waited = 0;
      while (ans_valid !== 1'b1 && waited < @ANSWER_LIMIT@) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (ans_valid !== 1'b1)
        error($sformatf("no answer for op %0d on bucket %0d", code, bucket));
      else if (^{ans_port, ans_tag, ans_status, ans_load, ans_slot} === 1'bx || (status == 2'd1 && ^ans_slice === 1'bx))
        error($sformatf("unknown answer for op %0d on bucket %0d: port %b tag %b status %b load %b slot %b slice %h",
                        code, bucket, ans_port, ans_tag, ans_status, ans_load, ans_slot, ans_slice));
      else if (ans_port !== lane || ans_tag !== bucket % 16 || ans_status !== status || ans_load !== load ||
               (status == 2'd1 && ans_slice !== slice))
        error($sformatf("op %0d on bucket %0d answered port %b tag %0d status %0d load %0d slice %h",
                        code, bucket, ans_port, ans_tag, ans_status, ans_load, ans_slice));
    end
  endtask

  initial begin : driver
    integer bucket;
    wait (open_cycle > 0);
    for (bucket = 0; bucket < BUCKETS; bucket = bucket + 1) begin
      op(bucket % 2, 3'd1, bucket, 2'd2, 3'd0, 44'b0);
      cmt_slot = ans_slot;
      cmt_valid[bucket % 2] = 1'b1;
      @(negedge clk);
      cmt_valid = 2'b0;
    end
    for (bucket = 0; bucket < BUCKETS; bucket = bucket + 1)
      op(1 - bucket % 2, 3'd0, bucket, 2'd1, 3'd1, {15'b0, records[bucket][28:0]});
    repeat (20) @(negedge clk);
    if (credits != 2 * BUCKETS)
      error($sformatf("%0d credits returned for %0d ops", credits, 2 * BUCKETS));
    $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, answers, errors, cycle);
    $finish;
  end

  initial begin
    #(@WATCHDOG@);
    error("watchdog");
    $display("XSTATE known %0d open %0d responses %0d errors %0d cycles %0d", known, open_cycle, answers, errors, cycle);
    $finish;
  end
endmodule
"""


def fill(template, values):
    text = template
    for key, value in values.items():
        text = text.replace(f"@{key}@", str(value))
    leftover = re.findall(r"@[A-Z_]+@", text)
    if leftover:
        raise CheckFailed(f"harness placeholders left: {leftover}")
    return text


def check():
    started = time.time()
    level = arguments.level
    folder = BUILD / "xstate" / level
    netlist, _ = export(level, folder, arguments.db)
    sources = [folder / "xstate_tb.v", netlist]
    values = {"FOLDER": folder, "CORE_RESET": CORE_RESET_CYCLES, "OPEN_LIMIT": OPEN_LIMIT_CYCLES}
    if level == "xcm":
        bank_netlist, _ = export("xcm_bank", folder / "xcm_bank", arguments.bank_db)
        sources.append(bank_netlist)
        events, barriers = top_stimulus(folder)
        values.update(EVENTS=events, FIRST=barriers[0], SECOND=barriers[1], REG_RESET=REG_RESET_CYCLES,
                      WATCHDOG=20 * events + 2000)
        total = 2 * events
        harness = fill(TOP_HARNESS, values)
    else:
        bank_stimulus(folder)
        values.update(ANSWER_LIMIT=ANSWER_LIMIT_CYCLES, WATCHDOG=60 * 2 * model.BUCKETS + 2000)
        total = 2 * model.BUCKETS
        harness = fill(BANK_HARNESS, values)
    (folder / "xstate_tb.v").write_text(harness)
    sources += [sram_models(), cell_library()]

    lines, compile_seconds, run_seconds = simulate(folder, sources, "xstate_tb", folder / "xstate_sim.log",
                                                   900, arguments.timeout)
    errors = [line.strip() for line in lines if line.startswith("XERR")]
    summary = [line for line in lines if line.startswith("XSTATE ")]
    if len(summary) != 1:
        raise CheckFailed(f"no summary line in {folder}/xstate_sim.log")
    fields = summary[0].split()[1:]
    figures = {name: int(value) for name, value in zip(fields[0::2], fields[1::2])}
    for line in errors:
        print(line)
    problems = figures["errors"]
    if figures["responses"] != total:
        problems += 1
    detail = (f"outputs known from cycle {figures['known']}, ports open {figures['open']} cycles after reset, {figures['responses']} of {total} answers, "
              f"{figures['errors']} errors, {figures['cycles']} cycles, "
              f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - started:.0f} s")
    if errors:
        detail = f"first: {errors[0]}; {detail}"
    return verdict(NAME, problems == 0, detail)


main_guard(NAME, check)
