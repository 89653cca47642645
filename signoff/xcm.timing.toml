# Top level: timing modes, crossings and scan

[[mode]]
name = "func"
sdc = ["constraints/xcm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcm.sdc"]

# The scan ports keep their shift budget in the functional mode, where their
# setup is not timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "request of the four-phase register handshake, from the register port's clock into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*ack*"]
reason = "the core's acknowledge flop, returned to reg_clk for reg_ack"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held stable by the master from the request until it sees the acknowledge, settled within 4 ns of the request at the pins and 1 ns inside, and used by the core at the sixth clk edge after the first that saw the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion into the first two flops of each domain's synchronizer, which the domain sees through two more flops, so that both edges reach it at a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins around their synchronizers, and the tester holds them steady while it shifts"

# The functional mode cuts the setup of the scan inputs, so the timer takes
# them as asynchronous where they enter the banks' chains.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "shift data, which the banks capture only while scan_en is high, and the functional mode holds it low"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"

# unused bits of the interface
[[allow]]
what = "unread_input"
names = ["tcp_ev_data[58]", "tcp_ev_data[59]", "rdma_ev_data[58]", "rdma_ev_data[59]"]
reason = "argument bits 58 and 59 are used by no opcode"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 15"

[[allow]]
what = "constant_output"
names = ["tmo_data[14]", "tmo_data[15]"]
reason = "the timeout format holds two zero bits between the key and the deadline"
