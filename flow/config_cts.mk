# Clock tree settings

# Clock entry and trees
export CORE_CLOCK_PORT = clk_core
export OTHER_CLOCK_PORTS = clk_ain
export FORWARDED_CLOCK_PORTS = clk_cfg_out
export CLOCK_ENTRY_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_PORT_CELL = sky130_fd_sc_hd__clkbuf_8
# The buffer of the ungated registers and gates. Its net reaches the
# timer's port-skew delay chain too, and as a clkbuf_8 on 0.079 pF it gave
# 142.4 ps edges at tt, over the 140 ps closure aim (release build of
# 8eb6699). A clkbuf_16 gives 96 ps there, and idle standard-cell power
# rose from 0.704 to 0.720 mW (layout lay3).
export CLOCK_FREE_CELL = sky130_fd_sc_hd__clkbuf_16
# The entry buffer stands far enough below the met4 pin that the port net
# runs down on met4 and not on the router's short way over met2.
export CLOCK_ENTRY_DEPTH = 40
# Gates whose registers get a tree from the flow, in place of the tree
# builder's: a leaf buffer for each group of at most OWN_TREE_GROUP
# registers, cut from columns OWN_TREE_COLUMN um wide, and one trunk buffer;
# with OWN_TREE_FANOUT above 0, a middle buffer for each OWN_TREE_FANOUT
# leaf buffers between them.
export OWN_TREE_GATES = ^u_output/u_held_gate/u_cell$$
export OWN_TREE_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
export OWN_TREE_MID_CELL = sky130_fd_sc_hd__clkbuf_16
export OWN_TREE_LEAF_CELL = sky130_fd_sc_hd__clkbuf_8
export OWN_TREE_GROUP = 12
export OWN_TREE_COLUMN = 40
# One trunk buffer drove all 34 leaf buffers with 0.51 ns edges at the
# slow corner (route-31).
export OWN_TREE_FANOUT = 8
export OWN_TREE_MID_COLUMN = 120
# The always-on registers stand in rows below the root gates, in um from
# the gates' centre.
export GATHER_OFFSET_X = -60
export GATHER_OFFSET_Y = 40
export GATHER_PITCH_X = 16
# Registers left where placement put them: the frame timer's, but for the
# gate of core time's top bits. That gate's clock pin is on the ungated
# net and its gated side switches once in 2^32 cycles. Left in the timer's
# box it stretched the ungated net from 72 x 55 um to 119 x 93 um, and its
# clkbuf_8 gave the registers 0.160 ns edges at the typical corner, over
# the 0.150 ns limit (layout lay1 of release 2.2).
export GATHER_EXCLUDE = ^u_control/u_timer/(?!u_time_top_gate/)
# Ungated registers on a small clock net farther than this from its gate,
# in um, are moved to the gate
export GATHER_RADIUS = 100
# Registers whose outputs switch on every idle cycle and keep no repair
# buffer
export IDLE_SWITCHING_REGISTERS = ^u_control/u_timer/time_low|^u_clocks/cfg_phase
# Reset ports, each driven to its synchronizers by one buffer of this cell
export RESET_PORTS = rst_core_n rst_ain_n rst_cfg_n
export RESET_INPUT_CELL = sky130_fd_sc_hd__buf_16
export RESET_REPEATER_SPACING = 600
export PRE_CTS_TCL = $(PROJECT)/flow/clock_entry.tcl
export CTS_BUF_DISTANCE = 300
# Leaf clusters of up to 12 registers within 120 um. Within 60 um the MAC
# array's clusters held five registers on average, and its 534 leaves made
# a tree of 15 levels; 303 leaves make 14, and the clk_core mean falls by
# 0.18 ns at ss. Clusters of 20 took another level off but left clock-pin
# edges of 158 to 170 ps at tt on global-route parasitics.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 120
# Strong inverters drive the sink clusters. The tree builder's own choice,
# down to inv_1, left leaf edges of 0.38 ns at the slow corner in the MAC
# array's tree, where clkinv_8 and clkinv_16 give 0.17 ns.
export CTS_LEAF_CELLS = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# Inner cells of the trees. Picked from all buffers and inverters, the
# tree builder put buf_2, inv_1 and inv_2 on 200 to 430 um nets of the MAC
# array's tree, with edges up to 0.66 ns at the slow corner (route-31).
export CTS_TREE_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 \
  sky130_fd_sc_hd__clkinv_16
# Share of each tree cell's capacitance limit that it may drive. A fifth
# keeps the edges of the cells above under about 0.33 ns at the slow corner;
# with the whole limit a clkbuf_4 left 0.41 ns on a 390 um net (route-33).
export CTS_CAP_SHARE = 0.2
# Longest way from a clock gate to its tree's first buffer, in um
export CTS_ROOT_DISTANCE = 60

# Repair behind the tree
# The flow's own repair would time the ports against the SDC read before
# the tree; post_cts.tcl reads it again first.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export FUNC_SDC = $(PROJECT)/constraints/asrc_func.sdc
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
