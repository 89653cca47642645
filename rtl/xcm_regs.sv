// Register block in the core clock domain. The request arrives through a synchronizer,
// the access is done in one cycle once the fields have settled and the core is out of
// reset, and an acknowledge flop and a read-data hold register answer it. That end of the
// handshake is reset by the register-port reset alone, so a core reset cannot break a
// transfer already acknowledged.
module xcm_regs import xcm_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        ack,
  output logic [31:0] rdata,
  input  logic        banks_ready,
  input  logic [13:0] tick_count,
  input  logic [7:0]  tick_lost,
  input  logic        tcp_event,
  input  logic        rdma_event,
  input  logic        timeout,
  input  logic [1:0]  full_insert,
  output logic        tick_enable,
  output logic [15:0] tick_period
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_TICK_PERIOD = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_TICK_LOST = 16'h0010;
  localparam logic [15:0] ADDR_TICK_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_TCP_EVENTS = 16'h0020;
  localparam logic [15:0] ADDR_RDMA_EVENTS = 16'h0024;
  localparam logic [15:0] ADDR_TIMEOUTS = 16'h0028;
  localparam logic [15:0] ADDR_FULL_INSERTS = 16'h002C;
  localparam logic [31:0] BLOCK_ID = 32'h58434D01;

  logic        request;
  logic [3:0]  settle;
  logic        access;
  logic        write;
  logic        config_write;
  logic        config_clk;
  logic [31:0] read_value;
  logic [7:0]  lost;
  logic [31:0] tcp_events;
  logic [31:0] rdma_events;
  logic [31:0] timeouts;
  logic [31:0] full_inserts;
  logic        tcp_counted;
  logic        rdma_counted;
  logic        timeout_counted;
  logic [1:0]  full_counted;

  // core end of the handshake
  xcm_sync u_request_sync (
    .clk(clk),
    .rst_n(port_rst_n),
    .d(reg_req),
    .q(request)
  );

  // The master launches the fields with reg_req, but each may reach its pin up
  // to 4 ns later. The access waits four cycles after the synchronized
  // request, so it is made at the sixth edge after the first that saw
  // reg_req, at least 6 ns after that pin rose.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], request} & {4{request}};
    end
  end

  assign access = settle[3] & request & ~ack & rst_n;
  assign write = access & reg_we;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!request) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rdata <= '0;
    end else if (access && !reg_we) begin
      rdata <= read_value;
    end
  end

  // configuration registers
  assign config_write = write & ((reg_addr == ADDR_CONTROL) | (reg_addr == ADDR_TICK_PERIOD));

  xcm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | ~rst_n),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      tick_enable <= 1'b1;
      tick_period <= 16'd999;
    end else if (reg_addr == ADDR_CONTROL) begin
      tick_enable <= reg_wdata[0];
    end else begin
      tick_period <= reg_wdata[15:0];
    end
  end

  // The counters take their pulses a cycle late, which keeps the port handshakes and
  // the reorder-buffer head out of the 32-bit carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tcp_counted <= 1'b0;
      rdma_counted <= 1'b0;
      timeout_counted <= 1'b0;
      full_counted <= '0;
    end else begin
      tcp_counted <= tcp_event;
      rdma_counted <= rdma_event;
      timeout_counted <= timeout;
      full_counted <= full_insert;
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= '0;
      tcp_events <= '0;
      rdma_events <= '0;
      timeouts <= '0;
      full_inserts <= '0;
    end else begin
      if (write && reg_addr == ADDR_TICK_LOST) begin
        lost <= (lost & ~reg_wdata[7:0]) | tick_lost;
      end else begin
        lost <= lost | tick_lost;
      end
      tcp_events <= tcp_events + {31'd0, tcp_counted};
      rdma_events <= rdma_events + {31'd0, rdma_counted};
      timeouts <= timeouts + {31'd0, timeout_counted};
      full_inserts <= full_inserts + {31'd0, full_counted[0]} + {31'd0, full_counted[1]};
    end
  end

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CONTROL: read_value = {31'd0, tick_enable};
      ADDR_TICK_PERIOD: read_value = {16'd0, tick_period};
      ADDR_STATUS: read_value = {31'd0, banks_ready};
      ADDR_TICK_LOST: read_value = {24'd0, lost};
      ADDR_TICK_COUNT: read_value = {18'd0, tick_count};
      ADDR_TCP_EVENTS: read_value = tcp_events;
      ADDR_RDMA_EVENTS: read_value = rdma_events;
      ADDR_TIMEOUTS: read_value = timeouts;
      ADDR_FULL_INSERTS: read_value = full_inserts;
      default: read_value = '0;
    endcase
  end

endmodule
