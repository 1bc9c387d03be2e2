# Flow settings of bucheon_ha, by stage

# Design
export DESIGN_TOP = bucheon_ha
export TRACKER_ENTRIES ?= 21
export MACRO_NAMES = fakeram_256x128 fakeregfile_64x64

# Libraries: slow corner; LVT is unrestricted and SLVT stays under 25% of the cells
export CORNER = SS
export VT_FLAVOURS = LVT RVT SLVT
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Synthesis: flops and most cells in LVT; SLVT is left to timing repair
export SYNTH_VT = LVT RVT

# Floorplan
export CORE_UTILIZATION = 62
export CORE_WIDTH_OVER_HEIGHT = 1.25
export CORE_MARGIN = 1.08
# Outline frozen with the RTL: 345.276 x 276.210 um core in a 347.436 x 278.370 um die
export FROZEN_ROWS = 1023
export FROZEN_SITES = 6394
export TAP_DISTANCE = 25

# Macros
export MACRO_CHANNEL_MAX = 8.0
export MACRO_CHANNEL_MIN = 6.0
export MACRO_HALO = 1.0
export LINE_BUFFER_FIRST_CHANNEL = 0
export LINE_BUFFER_STRIP_GAP = 4.0

# Pins
export LINK_PIN_MARGIN = 4.0
export WEST_PIN_MARGIN = 2.0

# Power grid
export RAIL_WIDTH = 0.018
export M9_STRAP_WIDTH = 3.0
export M9_STRAP_SPACING = 1.0
export MACRO_M8_WIDTH = 1.6
export MACRO_M8_PITCH = 5.4
export MACRO_GRID_HALO = 0.3
export MACRO_M5_WIDTH = 0.12
export MACRO_M5_PITCH = 2.16

# M8 ties: strips over the rails, and bridges between the straps of abutting SRAMs
export M8_STRIP_WIDTH = 0.224
export M8_STRIP_REACH = 3.0
export MACRO_SEAM_BRIDGE = 6.0

# Scan
export SCAN_CHAINS = 24
export SCAN_CHAIN_MAX = 700

# Placement
export PASSTHRU_STRIP_ROWS = 8
export PLACE_DENSITY = 0.68
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# Clock trees: timing from here on at the slow and the fast corner; ports that meet logic get a buffer
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export POST_CTS_CORNERS = SS FF
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CLOCK_MAX_SKEW = 20
export CLOCK_MAX_SLEW = 60
export SETUP_MARGIN = 5
export HOLD_MARGIN = 5
# Input ports: +6 ps of hold at FF after sign-off's extraction, plus what the routed wires take back
export INPUT_HOLD_MARGIN = 12
# Hold buffers stop where a path would keep less setup slack than this: the link's west end is clocked
# early and takes its hold buffers out of a setup budget of 384 ps
export HOLD_SETUP_FLOOR = 20

# Routing
export ROUTE_ADJUST_LOW = 0.25
export ROUTE_ADJUST_HIGH = 0.15
export ROUTE_SETUP_LIMIT = -45
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 3

# Final: Vt recovery, then fillers of every flavour and the layout netlist
# Recovery stops at 22% SLVT, which leaves three points under the limit for ECO repair. It starts at
# 60 ps of setup slack and keeps 40 ps on every path through a swapped cell, well clear of the
# few picoseconds by which the flow's extraction and sign-off's differ.
export VT_RECOVERY_SHARE = 22
export VT_RECOVERY_START = 60
export VT_RECOVERY_FLOOR = 40
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
