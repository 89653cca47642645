# Bank partition master
DESIGN_NAME = xcm_bank
DESIGN_JSON = designs/xcm_bank.json
SDC_FILE = constraints/xcm_bank.sdc
SYNTH_BLACKBOXES =

# synthesis
ABC_CLOCK_PS = 1000

# floorplan
CORE_UTILIZATION = 0.53
# The outline of the RTL freeze, around which the top is built: the list
# manager's change took about 110 cells out of the bank (run 026).
CORE_WIDTH = 154.656
LOGIC_ABOVE_CLUSTER = 12
MACRO_CHANNEL = 5
# gap between SRAMs stacked in a column, in um: abutted, three wires to pins
# at a lower SRAM's north corner broke M4 spacing to the SRAM above (run 013)
MACRO_STACK_GAP = 0.5
MACRO_HALO = 2
CORE_MARGIN = 0.5
# Pins stay on M4, because the partition's M6 straps would block pins on M6
# and the top's M6 straps in the strip would end against them.
PIN_LAYERS = M4

# scan chains, clock:index
SCAN_CHAINS = clk:0 clk:1
SCAN_NOT_LAST =

# power grid
STRAP_PITCH = 5.4

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6

# placement
PLACE_DENSITY = 0.60

# pictures
IMAGE_RESOLUTION = 0.12

# clock tree
MIN_CLOCK_LAYER = M4
CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_CLUSTER_SIZE = 20
CLOCK_CLUSTER_DIAMETER = 30
CLOCK_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# tree nets tried per level when a gate or SRAM buffer joins the tree
CLOCK_FEED_CANDIDATES = 2
HOLD_MARGIN = 10

# timing ECO
# Sign-off's extraction read a lane input path 17 ps slower than the flow's
# (run 031: lane_a_op[1] +10.2 ps in the flow, -7.0 ps in sign-off), so the
# ECO stage repairs every endpoint under 20 ps of setup slack, to 25 ps, and
# fixes hold only below 5 ps, which keeps the nets it routes again few.
ECO_SETUP_SLACK = 20
ECO_SETUP_MARGIN = 25
ECO_HOLD_MARGIN = 5

# routing
ROUTE_ADJUSTMENT = M2-M6 0.25
ROUTE_ITERATIONS = 64
FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
