# Flow settings

# Run
THREADS ?= 4

# Synthesis
SYNTH_DELAY_PS ?= 12500
SYNTH_ABC_SCRIPT ?= strash;&get,-n;&fraig,-x;&put;scorr;dretime;strash;&get,-n;&dch,-f;&nf,-D,$(SYNTH_DELAY_PS);&put

# Floorplan
PLACE_SITE ?= unithd
CORE_UTILIZATION ?= 45
CORE_MARGIN_X ?= 10.12
CORE_MARGIN_Y ?= 10.88
# Outline fixed at RTL freeze, where 45% utilization of the frozen netlist gave this height
DIE_HEIGHT ?= 1882.24

# Macros
MACRO_CHANNEL ?= 27.2
MACRO_GAP ?= 60
MACRO_HALO ?= 2.0
SHADOW_PATTERN ?= *u_timeout_scanner*

# Routing
MIN_ROUTING_LAYER ?= met1
MAX_ROUTING_LAYER ?= met4
SUPPLY_LAYER ?= met5

# Pins
HEADER_PIN_ORDER ?= flow/header_pins.txt
PIN_CORNER_KEEPOUT ?= 20
PIN_FIELD_MIN ?= 80

# Taps
TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_PITCH ?= 14

# Power grid
MET4_STRAP_WIDTH ?= 1.6
MET4_STRAP_PITCH ?= 27.14
MET4_STRAP_OFFSET ?= 13.57
MET5_STRAP_WIDTH ?= 1.6
MET5_STRAP_PITCH ?= 27.2
MET5_STRAP_OFFSET ?= 13.6

# Scan
SCAN_CORE_CHAINS ?= 7
SCAN_BAND ?= 40

# Placement
FIFO_READ_CELLS ?= u_summary_fifo.read_pointer* u_summary_fifo.read_pending* u_summary_fifo.spare_valid* \
	u_summary_fifo.fifo_empty* u_summary_fifo.popped*
FIFO_READ_COLUMN ?= 24
FIFO_READ_Y ?= 60
PLACE_DENSITY ?= 0.55
CELL_PAD ?= 1
SLEW_MARGIN ?= 10
CAP_MARGIN ?= 10
SETUP_MARGIN ?= 0.05
REPAIR_TNS ?= 50
REPAIR_PASSES ?= 200
FANOUT_THRESHOLD ?= 200
FANOUT_LEAF ?= 32

# Clock tree
CTS_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
CTS_PORT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_TRUNK_SPACING ?= 0
CTS_MACRO_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
CTS_MACRO_REACH ?= 300
CTS_LEAF_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
CTS_LEAF_SINKS ?= 20
CTS_LEAF_DIAMETER ?= 60
CTS_GATED_BUFFERS ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
CTS_GATED_SLEW ?= 0.16
CTS_GATE_CLUSTER_SIZE ?= 2
CTS_GATE_CLUSTER_DIAMETER ?= 80
CTS_SINK_SLEW ?= 0.2
CTS_SPLIT_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
HOLD_MARGIN ?= 0.1
CTS_SETUP_MARGIN ?= 0.05
SKEW_TARGET ?= 1.5
PORT_SKEW_BOUND ?= 0.25
SKEW_DELAY_CELL ?= sky130_fd_sc_hd__clkdlybuf4s50_1
SKEW_EDGE_CELL ?= sky130_fd_sc_hd__clkbuf_4

# Global routing
ROUTING_ADJUSTMENT ?= 0.45 0.35 0.1 0.1
ROUTE_SLEW_MARGIN ?= 30
ROUTE_CAP_MARGIN ?= 30
ANTENNA_DIODE ?= sky130_fd_sc_hd__diode_2
ANTENNA_ITERATIONS ?= 3
ANTENNA_MARGIN ?= 0

# Detailed routing
ROUTE_THREADS ?= 8
ROUTE_END_ITERATION ?= 64
ANTENNA_ROUNDS ?= 6
ANTENNA_ROUTED_MARGIN ?= 10

# Finish
FILL_CELLS ?= sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
