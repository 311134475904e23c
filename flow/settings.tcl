# ------------------------------------------------------------------
# settings.tcl   Physical flow settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Session
# ------------------------------------------------------------------

# Results repeat exactly only at a fixed count, so trials that run
# beside other work name theirs in FLOW_THREADS.
set threads          8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set bank_master      RM_IHPSG13_2P_512x32_c2_bm_bist

# Core of 6401 sites by 508 rows, kept as figures so that a small RTL
# change does not move the die by a row. The netlist of the frozen RTL
# fills it to 52.05% with the banks counted.
set core_width       3072.48
set core_height      1920.24
set utilization      0.52
set aspect           1.6

# Margins keep the die at the same aspect as the core
set margin_x         12.00
set margin_y         7.56

set row_height       3.78
set site_width       0.48

set bank_halo        20.0
set corridor         150.0

# The placer is kept out of a band beyond the halo on each pin edge,
# where the 376 signal pins of each bank fan out.
set pin_edge_band    20.0

# Room for two halos, two pin bands and the read registers
set lane_min         160.0

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers    Metal1-Metal5
set route_layers     Metal2-Metal5

# Clock nets stay off Metal2, so their wires are estimated on Metal3
# and Metal4 and the trunk, which runs north-south, lands on Metal4.
set clock_layers     Metal3-Metal5
set clock_rc_layers  {Metal3 Metal4}
set supply_layers    {Metal5 TopMetal1}
set pin_layers       {Metal2 Metal3}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Metal5 pitch of 12 rows, offset to a row middle (offsets are centres)
set rail_width       0.44
set m5_width         2.20
set m5_pitch         45.36
set m5_offset        13.23
set tm1_width        2.20
set tm1_pitch        75.60
set tm1_offset       13.60
set bank_m5_width    2.20
set bank_m5_pitch    20.00
set bank_m5_offset   5.00

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains      16
set scan_max_length  600

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density    0.60

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# One repeater at the clk_bf pin drives the whole trunk to the hub
set trunk_buffer          sg13g2_buf_16
set trunk_layer           Metal4
set trunk_width           0.40
set trunk_spacing         0.42

# The ungated clk_bf leaves hang on a buffer of their own at the hub
set hub_buffer            sg13g2_buf_8

# Each bank clock pin gets a buffer of its own
set bank_clock_buffer     sg13g2_buf_8

# The kit's fanout limit of 8 also binds the tree
set tree_library          sg13g2_stdcell_slow_1p08V_125C
set tree_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer      sg13g2_buf_16
set tree_sink_buffer      sg13g2_buf_4
set cluster_size          8
set cluster_diameter      60
set clock_fanout_limit    8

# Clock gates and banks are clustered apart by the tree builder, whose
# default diameter for them is most of the die.
set gate_cluster_size     8
set gate_cluster_diameter 100

# A buf_16 drives 600 um of Metal4 well inside the slew limit, and each
# repeater saved takes about 0.15 ns off the insertion delay.
set buffer_distance       600

# Clock sinks over this slew at slow get a stronger tree buffer. Sign-off
# allows 150 ps at typical, and a leaf net's slow slew runs about 10%
# above the typical one.
set sink_slew_goal        0.13
set sink_near             150.0
set tree_sizes            {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Registers that one local clock gate may clock before it is copied
set gate_fanout           64

# Balancing against the latest leaf targets (ns)
set insertion_limit       {clk_bf 2.7 clk_h 3.0 clk_s 3.0}
set balance_quantile      0.75
set balance_headroom      0.35
set balance_margin        0.12
set balance_tolerance     0.08
set balance_passes        6
set delay_cells           {{sg13g2_dlygate4sd3_1 0.70} {sg13g2_dlygate4sd2_1 0.42}
                           {sg13g2_dlygate4sd1_1 0.33} {sg13g2_buf_2 0.16}}
set south_margin          0.05
set south_cells           16

set setup_margin          0.0
set setup_iterations      200
set hold_margin           0.05

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set layer_adjustment      {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_hold_margin     0.03
set route_iterations      100
set antenna_cell          sg13g2_antennanp
set fill_cells            {sg13g2_fill_1 sg13g2_fill_2}
set route_end_iteration   64

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

set eco_setup_iterations  50
