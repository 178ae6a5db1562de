# VIEWS
set block_views [list atg_bank [file dirname $::env(OUT)]/flow_bank]   ;# beside the top's own folder
set views_carry_budgets 0

# FLOORPLAN
# Bank b stands in column b mod 4 from the west, in the south row (R0) for b < 4 and the north row (MX)
# above, so every bank's pin edge faces the spine.
set bank_sites {
  u_bank_0 0 south  u_bank_1 1 south  u_bank_2 2 south  u_bank_3 3 south
  u_bank_4 0 north  u_bank_5 1 north  u_bank_6 2 north  u_bank_7 3 north
}
set channel 12.0
set spine_height 76.0                ;# at 60 um the crossing in front of bank columns 1 and 2 overflowed global route by a fifth of its tracks
set edge_margin 6.0
set core_margin 1.08
set block_halo 1.08
set pin_pocket_width 40.0            ;# rows beside the north and south pins for their buffers
set tap_distance 25
set aspect_limits {1.0 1.3}

# PINS
set pin_pitch 0.144

# PLACEMENT OF PORT BUFFERS
set port_buffer_edges {north south}
set channel_buffer_cell BUFx12f_ASAP7_75t_L   ;# both ends of every wire through the central channel
set channel_pin_buffer_cell BUFx2_ASAP7_75t_L  ;# output port buffers, which drive only their pin

# SCAN
set scan_chains {core_clk {32 33 34 35 36 37 38} cfg_clk {39}}

# PLACEMENT
set free_in_flow {scan_en test_mode}               ;# ports under case analysis in the constraints but free in the flow
set place_density 0.45               ;# at 0.60 the cells sat in clusters of 60 to 97% in the spine, and detailed routing stalled there (run D1)
set detail_padding 1                 ;# sites kept free beside each cell in legalisation
set setup_margin 0
set resize_after_legalisation 1

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set power_layers {M8 M9}

# PORT REGISTERS AT GLOBAL ROUTE
set port_register_window 31.0        ;# ps; the extraction moved registers by up to 16 ps from global route, and the limit is 47.05
