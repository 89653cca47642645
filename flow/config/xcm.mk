# Top level with eight hardened banks
DESIGN_NAME = xcm
DESIGN_JSON = design.json
SDC_FILE = constraints/xcm.sdc
SYNTH_BLACKBOXES = xcm_bank

# synthesis
ABC_CLOCK_PS = 1000

# floorplan
# The band holds the spine's 41,700 cells after the clock tree and repair
# (6,000 um2) at about 42% of its rows; at 30 um it overflowed (run 017).
BAND_HEIGHT = 45
# A 12 um channel between the band and row 0, free of the spine's logic: the
# row-0 banks' lowest pins stand next to the strip's foot, where run 017's
# global route overflowed horizontally over the banks, which have no
# horizontal capacity there (run 018)
BAND_CHANNEL = 12
CHANNEL = 12
CORE_MARGIN = 1.5
MACRO_HALO = 1
PIN_LAYERS = M5 M7
WEST_PIN_LAYERS = M4

# scan chains, clock:index
SCAN_CHAINS = clk:16 clk:17 reg_clk:18
SCAN_NOT_LAST = _sync/(meta_reg|settled_reg.?.0)

# power grid
STRAP_PITCH = 5.4
TOP_STRAP_PITCH = 10.8
# M8 and M9 mesh: a VDD and a VSS strap every 8 um at the deck's widest
# (2.0 um), so that each 16 um bump pad lands on two straps of its net. With
# one 1.6 um strap a bump every 20 um, the straps next to each bump dropped
# about 2% on their own (run 018: 3.96% on VDD against 2%).
MESH_WIDTH = 2.0
MESH_SPACING = 2.0
MESH_PITCH = 8
MESH_OFFSET = 4

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
# Capacity held back for detailed routing, by layer. M2 keeps the usual
# quarter for pin access in the band and M4 and M6 their share for the turns
# in the channels. The vertical layers carry the crossbar's straight runs down
# the strip and over the banks, which need few spare tracks; at the strip's
# foot the wires of the row-0 banks alone fill its tracks (run 017).
ROUTE_ADJUSTMENT = M2 0.25 M3 0.05 M4 0.15 M5 0.05 M6 0.1 M7 0.0
# The band's reserve is raised to the bank's quarter of the tracks by an
# obstruction on every 16th track of M3, M5 and M6 and every 32nd of M4,
# each of which takes the router about four tracks (2.7 on M6); M2 has its
# quarter already (run 023).
BAND_ROUTE_RESERVE = M3 16 M4 32 M5 16 M6 16
# rip-up rounds of the global route, which then accepts what overflow is
# left, and the rounds of each reroute during repair
GROUTE_ITERATIONS = 20
# The lanes' last nets ran up the strip on M3 (36 ohm/um) and M2, 58 mm of
# M3 against 10 mm of M7 on the nets into the banks' lane pins, and one
# 110 um net took 152 ps of wire delay (run 027). The router's
# resistance-aware mode lifts the critical nets to the upper layers: the
# stage ended at -39.2 ps instead of -124.7 ps (run 029, trials K3 and R1).
GROUTE_RESISTANCE_AWARE = 1
GROUTE_REPAIR_ITERATIONS = 2
# repair in the global-route stage works on placement parasitics (run 017),
# except setup repair, which sees the route's detours on the lanes (run 025,
# trial Y: -112.1 ps at SS against -209.7 ps)
GROUTE_REPAIR_PARASITICS = placement
GROUTE_TIMING_PARASITICS = global_routing
# and a last electrical repair on the route's wires, for the nets that it
# detours (run 030)
GROUTE_SLEW_PARASITICS = global_routing

# placement
# Sign-off wants a buffer between each port and the logic behind it, and 39
# of the top's ports met logic directly (run 018).
BUFFER_PORTS = 1
# The spine's cells fill the band and the channels. With the default 512 bins
# a side (0.6 um) the placer diverged there (run 003).
PLACE_BINS = 256
# At a target density of 0.60 the placer packed the spine around the south
# ports at 53 to 56% of the area (75% after repair and the tree), where the
# detailed route failed, and left the band's outer 60 um on each side empty
# (run 020). At 0.33 it spreads the spine over the band's whole width at 23
# to 37% and at most 6,200 signal pins a 24 um tile, which after run 020's
# growth to the routed design (1.27 times the pins) stays under the routed
# bank's densest tile (8,917 pins at 61%). Each reorder buffer keeps to its
# port's side of the band (run 023).
PLACE_DENSITY = 0.33
# Bit-sliced reorder buffers (flow/datapath.tcl) are left off. Their entry
# registers in bit columns took the band's worst M4 demand from 0.63 to 0.53
# and the first global route's overflow from 517 to 450, but the first
# detailed-route pass was no better where it was stopped (trial Z, run 026).
# DATAPATH_UNITS = u_tcp_rob 124 10 u_rdma_rob 202 316
# DATAPATH_ENTRIES = 16
# DATAPATH_FIELDS = entry_slice 44 entry_west 10 entry_east 10 entry_key 32
# DATAPATH_SINGLES = g_entry.has_west g_entry.has_east g_entry.illegal_q g_entry.insert_q west_pending east_pending head
# the strip is closed to the netlist's cells for their first legalization
PLACE_CLEAR_STRIP = 1
# Legalization also keeps cells 15 um clear of the strip in the row channels,
# and the timeout unit's cells start in the band (run 019).
STRIP_SHOULDER = 15
# Response station R0 starts there too. Global placement left 105 of its 480
# registers in the row channels up to row 3, whose clock leaves then
# detoured around channel 0/1 (run 020: 257 ps of clock slew at R0's
# registers, 647.7 ps insertion). S0 and the commit unit follow: global
# placement leaves the last inverters of their lane and commit outputs
# beside row 3, 30 and 150 cells (run 025). Global placement's repeaters on
# the moved units' nets are removed (stations.tcl).
# Repair buffers every net longer than this, um. A lane from S0 to row 3
# drove about 450 um of routed wire from one inverter in the band, because
# its estimated slew and load stayed under their limits at placement (run
# 026, trial Y: 681.7 ps of wire delay on lane_arg[20]). With the bound the
# first global route overflowed by 357 instead of 517 and ended its stage at
# -96.2 ps instead of -112.1 ps (trial M).
MAX_WIRE_LENGTH = 150
PLACE_BAND_MODULES = u_timeout u_r0 u_s0 u_commit
# the core's reset synchronizer at the strip's foot, x and y in um
PLACE_MODULE_AT = u_core_reset_sync 160 40
CHANNEL_PADDING = 20
# Registers started in boxes of the core (place.tcl, PLACE_BOXES: pattern
# and x0 y0 x1 y1 in um). S0's 274 lane registers go to the strip's foot,
# since global placement left the east lanes' registers about 110 um west of
# it with 630 ps of slack on their inputs (run 035). The first register of
# each bank's live deadline and block goes outside the strip's shoulders,
# about halfway to the band: channel 0/1 for rows 1 and 2, channel 1/2 for
# row 3, and the band's top beside the lane box for row 0, whose pins are
# reached through a buffer in channel 0/1 (FIRST_ROW_SPLIT). Left to global
# placement, those of u_bank_e3 sat at the band's south edge, so that the
# bank's output still crossed the whole die in one cycle, and those of
# u_bank_e0 and u_bank_e1 ended the global route at -456.8 and -453.5 ps
# (run 036, trial T2). With every row boxed so, the top ends its clock tree
# at -22.4 ps, against -37.2 ps with rows 2 and 3 one channel higher and
# row 1 at the band's top, and -80.1 ps with only row 1 moved there (run
# 037, trials T4a, T4c and T4b, whose worst path after the tree is in each
# the tick into a bank, not a near register). The patterns pick each bank's
# 14 bits by index (bank n holds bits 14n to 14n + 13, w0 to w3 then e0 to
# e3); '?' stands for the backslashes and the closing bracket of the escaped
# names.
PLACE_BOXES = u_s0/lane_* 140 30 186 46 u_timebase/near_deadline?[[]4[2-9]??_reg 118 266 142 276 u_timebase/near_deadline?[[]5[0-5]??_reg 118 266 142 276 u_timebase/near_block?[[]3??_reg 118 266 142 276 u_timebase/near_deadline?[[]9[89]??_reg 185 266 209 276 u_timebase/near_deadline?[[]10???_reg 185 266 209 276 u_timebase/near_deadline?[[]11[01]??_reg 185 266 209 276 u_timebase/near_block?[[]7??_reg 185 266 209 276 u_timebase/near_deadline?[[]2[89]??_reg 118 157 142 167 u_timebase/near_deadline?[[]3???_reg 118 157 142 167 u_timebase/near_deadline?[[]4[01]??_reg 118 157 142 167 u_timebase/near_block?[[]2??_reg 118 157 142 167 u_timebase/near_deadline?[[]8[4-9]??_reg 185 157 209 167 u_timebase/near_deadline?[[]9[0-7]??_reg 185 157 209 167 u_timebase/near_block?[[]6??_reg 185 157 209 167 u_timebase/near_deadline?[[][0-9]??_reg 118 47 142 57 u_timebase/near_deadline?[[]1[0-3]??_reg 118 47 142 57 u_timebase/near_block?[[]0??_reg 118 47 142 57 u_timebase/near_deadline?[[]5[6-9]??_reg 185 47 209 57 u_timebase/near_deadline?[[]6[0-9]??_reg 185 47 209 57 u_timebase/near_block?[[]4??_reg 185 47 209 57 u_timebase/near_deadline?[[]1[4-9]??_reg 118 157 142 167 u_timebase/near_deadline?[[]2[0-7]??_reg 118 157 142 167 u_timebase/near_block?[[]1??_reg 118 157 142 167 u_timebase/near_deadline?[[]7[0-9]??_reg 185 157 209 167 u_timebase/near_deadline?[[]8[0-3]??_reg 185 157 209 167 u_timebase/near_block?[[]5??_reg 185 157 209 167
FIRST_ROW_SPLIT = 24
FIRST_ROW_BUFFER = BUFx6f_ASAP7_75t_R
# how far legalization may move a cell, x and y in um: out of the strip, and
# from over a bank to the nearest row
DPL_MAX_DISPLACEMENT = 200 200

# clock tree
# Non-leaf clock nets route on M6 and M7, which keeps the trunk and the H on
# the plan's layers. Leaf nets follow the signal layers.
MIN_CLOCK_LAYER = M6
CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CLOCK_TRUNK_SPACING = 110
# The trunk's wires: width and spacing as create_ndr takes them, on the
# trunk's layers only. Until run 027 the global route dropped the rule, so
# the trunk was balanced at twice the width and routed at the minimum. The
# tree stage estimates clock wire at one layer with each net's rule for that
# layer: at M5's wire, where the tree is built, a rule of 0.16 um on M6 and
# M7 alone was not seen (390.5 ps to the bank pins, as with no rule), and the
# wide trunk read 332.0 ps against 276.3 ps at global route (run 028, trial
# K2). The spine is therefore balanced at M7's wire. Twice the width on every
# layer (runs 028 and 029) is off the width tables of M4 to M7 (0.024 and
# 0.12 um on M4 and M5, 0.032 and 0.16 um on M6 and M7), and where the trunk
# came down to its buffers it left 102 rectangle-only violations on M4 and
# M5 after the detailed route (run 029). The rule now holds the table's
# 0.16 um on M6 and M7, with twice the spacing there, and the minimum below.
# At M7's wire the tree stage reads 330.7 ps to the bank pins with it,
# against 296.7 ps with twice the width, whose routed trunk reached them at
# 349.0 ps in run 029 (run 030, trial N1).
CLOCK_TRUNK_WIDTH = M6:M7 0.16
CLOCK_TRUNK_WIRE_SPACING = M6:M7 *2
CLOCK_BALANCE_LAYER = M7
CLOCK_TAP_SPREAD = 10
CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_CLUSTER_SIZE = 20
# feed tree of the spine's clock gates
CLOCK_GATE_BUFFER = BUFx12_ASAP7_75t_L
CLOCK_GATE_GROUP = 12
CLOCK_GATE_FANOUT = 4
CLOCK_CLUSTER_DIAMETER = 30
# The tree builder's last nets are split where their registers spread
# further than this, um (flow/clock_xcm.tcl, split_long_leaves): it left
# nets of 81 to 143 um along the ports (run 027: 130 ps of clock slew at the
# typical corner, 66 clock pins over 60 ps)
CLOCK_LEAF_SPAN = 40
HOLD_MARGIN = 10
# Mean clock arrival at the bank's registers and SRAM clock pins from its
# clock pin, slow corner, nominal, in ps. Run 013 measured 202 ps (236 ps at
# the bank's clock tree without derates, less the 34 ps that the bank's own
# SDC puts on its clock port). The bank has been rebuilt since (changes C6
# and C8), and flat timing of the routed top with the banks' parasitics
# joined gives 184.9 to 185.0 ps from each bank's pin to the mean of its
# 3,780 clock pins (run 030, trial N4), where the spine's registers came
# 34 ps later on average than the banks' and the latest 595.9 ps after the
# clock port.
BANK_CLOCK_INSERTION = 185

# pictures
IMAGE_RESOLUTION = 0.3
IMAGE_DETAIL = 0 0 316 75

# Detailed route and fill. The router runs to its 24th iteration (25
# passes). On trial Y's placement it left 282 violations after seven passes
# and 37 after 25, all M6 shorts against the banks' supply shapes at the
# strip's foot and the channel 0/1 crossing, where the global route
# overflowed on M6 (run 026, trial Y2). The flow then goes on to its GDS with
# those left in reports/droute_drc.rpt.
ROUTE_ITERATIONS = 24
FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# timing ECO
# The top's ECO stage extracts and reports only. A repair needs a detailed
# route of the level, whose first three passes visit the whole die (about 35
# CPU minutes each on the bank alone), on a route that does not converge yet.
ECO = 0
