# Bank partition master
DESIGN_NAME = xcm_bank
DESIGN_JSON = designs/xcm_bank.json
SDC_FILE = constraints/xcm_bank.sdc
SYNTH_BLACKBOXES =

# synthesis
ABC_CLOCK_PS = 1000

# floorplan
CORE_UTILIZATION = 0.53
LOGIC_ABOVE_CLUSTER = 12
MACRO_CHANNEL = 5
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
