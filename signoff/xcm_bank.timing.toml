# Bank partition: timing modes, port budgets and scan

[[mode]]
name = "func"
sdc = ["constraints/xcm_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcm_bank.sdc"]

# Every input is registered at the pin and every output comes from a register,
# so the spine side may use 650 ps of each cycle. The figures hold in both
# orientations because the mirrored copies keep every pin at its height.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis"
