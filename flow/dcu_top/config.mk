# -----------------------------------------------------------------------------
# config.mk : dcu_top flow settings by stage
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

export TOP_PLATFORM    := $(FLOW_HOME)/platforms/asap7
export TOP_SITE        := asap7sc7p5t
export TOP_TAP_CELL    := TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The routed partition's views replace its placed abstract, and the abstract
# replaces the estimate, as soon as each is written
TOP_HANDOFF_DIR        := $(BUILD)/dcu_part/views
TOP_ABSTRACT_DIR       := $(BUILD)/dcu_part/abstract
TOP_ESTIMATE_DIR       := $(TOP_RESULTS)/estimate
TOP_PART_VIEWS         := $(firstword $(patsubst %/dcu_part.lef,%,$(wildcard $(TOP_HANDOFF_DIR)/dcu_part.lef \
                          $(TOP_ABSTRACT_DIR)/dcu_part.lef)) $(TOP_ESTIMATE_DIR))
export TOP_PART_VIEWS
export TOP_PART_LEF    := $(TOP_PART_VIEWS)/dcu_part.lef
export TOP_PART_SLOW   := $(TOP_PART_VIEWS)/dcu_part_SS.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Partition modules stay out, so dcu_part enters as its Liberty black box
export TOP_DESIGN_JSON := designs/dcu_top.json
TOP_PART_MODULES       := dcu_part dcu_part_% dcu_ot_% dcu_map_% dcu_mbist% dcu_window_%

# ------------------------------------------------------------------------------
# Floorplan (um)
# ------------------------------------------------------------------------------

export TOP_CHANNEL     := 12.0
export TOP_SPINE       := 64.0
export TOP_EDGE_STRIP  := 5.0
export TOP_KEEPOUT     := 40.0
export TOP_KEEPOUT_X   := 0.3333
export TOP_MACRO_HALO  := 1.0
export TOP_PIN_LAYER_H := M4
export TOP_PIN_LAYER_V := M5

# ------------------------------------------------------------------------------
# Power grid (um)
# ------------------------------------------------------------------------------

export TOP_M7_WIDTH    := 0.544
export TOP_M7_PITCH    := 10.8
export TOP_MESH_WIDTH  := 2.0
export TOP_MESH_PITCH  := 10.0
export TOP_BUMP_PITCH  := 50.0
export TOP_BUMP_PAD    := 20.0
export TOP_PDN_HALO    := 0.3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export TOP_PLACE_DENSITY := 0.55
export TOP_SETUP_MARGIN  := 10.0

# Routed wires come out longer than placement estimates, so electrical repair
# keeps a margin on slew and capacitance at every stage (%)
export TOP_SLEW_MARGIN   := 20

# Longest signal wire without a repeater after the tree (um). Unrepeated
# wires of 200 um from the crossbar and the scan ports into the partitions
# reached 0.39 ns of slew routed, and 0.56 ns at the partition pin.
export TOP_MAX_WIRE      := 100

# Most loads on one net in repair. Run dcu_top_21 had 30 nets of 65 to 117
# loads from the placement repair, and one of 99 reached 0.33 ns of slew
# routed. A bar of 32 split 425 nets and cost 34 ps of setup at placement,
# 64 splits those 30 and costs none.
export TOP_MAX_FANOUT    := 64

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export TOP_ROUTE_LAYERS  := M2-M7
export TOP_CLOCK_LAYERS  := M4-M7
export TOP_ROUTE_ADJUST  := 0.25

# Setup margin of the repair at global route (ps). Its placement estimates
# read a clock gate enable path of run dcu_top_18 25 ps better than routed.
export TOP_ROUTE_SETUP_MARGIN := 30

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export TOP_CTS_BUFFER       := BUFx12_ASAP7_75t_L
export TOP_PART_BUFFER      := BUFx12_ASAP7_75t_L
export TOP_CLOCK_WIRE_LAYER := M5

# Offset of the partition branches' split points from the partition edge
# into the routing band (um), and the delay cell with its delay in a chain
# at SS (ps)
export TOP_BRANCH_BAND      := 6
export TOP_DELAY_BUFFER     := BUFx4_ASAP7_75t_L
export TOP_DELAY_BUFFER_PS  := 28

# The builder balances its trees at the registers behind the RTL clock gates
export TOP_CTS_GATE_INSERTION := 1
export TOP_CTS_BALANCE_LEVELS := 0

# Longest clock wire between buffers after the builder, and the farthest
# register from its leaf buffer before it gets one of its own (um)
export TOP_CLOCK_MAX_WIRE     := 60
export TOP_CLOCK_LEAF_REACH   := 40

# Leaves whose arrivals at SS lie within this band are ordered by location
# when the chains are stitched along the tree (ps)
export TOP_SCAN_BAND        := 5

export TOP_HOLD_MARGIN      := 15

# Cell delay at SS over FF, which the fast corner's hold pass applies to late
# data paths to keep the slow corner's setup in view (clock buffer chains in
# the tree measure 1.74)
export TOP_HOLD_SLOW_SCALE  := 1.75

# Setup margin of the fast corner's hold pass (ps), the clock latency by
# which an RTL clock gate leads the port budgets' reference register at SS
# more than at FF (151 against 80 ps)
export TOP_HOLD_SETUP_MARGIN := 80
export TOP_HOLD_BUFFER_PCT  := 40

# ------------------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

# Slack goals of the ECO in its own timing (ps), the clock pin slew that
# splits a leaf net at TT (ps), and the data slew bar at SS (ps)
export TOP_ECO_SETUP_TARGET := 15
export TOP_ECO_HOLD_MARGIN  := 8
export TOP_ECO_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
export TOP_ECO_CLOCK_SLEW   := 55
export TOP_ECO_MAX_SLEW     := 300

# The clock trims on the routed tree at SS: the flat core_clk skew limit and
# the port register bar of sign-off (ps), and the margin that each trim keeps
# inside both
export TOP_ECO_SKEW_LIMIT   := 100
export TOP_ECO_PORT_BAR     := 50
export TOP_ECO_CLOCK_MARGIN := 12

# Threshold swaps on the routed layout (ps): the hold margin at FF and the
# setup target at SS that the swaps restore, the fast corner's hold slack that
# a setup swap must leave, and the range of hold slack within which the guard
# lists a pin. Hold swaps of two steps on two cells of one path took 56.6 ps
# of setup at SS in shift on the routed layout of run dcu_top_27 (from 53.6
# to -3.0 ps at a clock gate enable, which sign-off read as -2.976 ps), so
# the guard reaches 60 ps. Sign-off extracts the layout itself, and the
# margins cover the difference between its parasitics and the stage's.
export TOP_VT_HOLD_MARGIN   := 5
export TOP_VT_SETUP_TARGET  := 5
export TOP_VT_GUARD_MARGIN  := 5
export TOP_VT_GUARD_RANGE   := 60

# Clock flavour trims after the swaps (eco_path.tcl): the setup target at SS
# (ps) for the ends whose launch clock comes earlier, the hold slack at FF
# (ps) under which the stage stops, and the flat core_clk spread at SS (ps)
# that the trims keep, against the own check's limit of 100 ps. On run
# dcu_top_28 the stage's reading of the spread's two ends (628.5 and
# 728.8 ps) equalled the own check's on sign-off's extraction, and the swap
# stage's own reports equalled sign-off's slack to 0.1 ps; the floor of 3 ps
# is the least hold that the swap stage left (3.4 ps at FF in shift).
# A hold miss at FF may bring its capture register's clock earlier through
# clock cells that clock at most TOP_PATH_HOLD_SINKS registers, so that the
# swap moves a leaf or a small branch whose captured setup the edit session
# checks register by register (run dcu_top_29's queue entry leaf: 14).
export TOP_PATH_SETUP_TARGET := 5
export TOP_PATH_HOLD_FLOOR   := 3
export TOP_PATH_HOLD_SINKS   := 64
export TOP_PATH_SKEW_TARGET  := 96
