# VIEWS
set block_views {}
set views_carry_budgets 1            ;# the views hold the top to the published port budgets

# FLOORPLAN
set utilisation 0.54               ;# cells, taps and macros over the core, at placement
set utilisation_tolerance 0.03
set placement_growth -0.016        ;# placement repair takes out more synthesis buffers than it adds (plan, Bank outline)
set aspect 1.8                     ;# core height over width
set core_margin 1.08
set macro_halo 2.16
set regfile_depth 10.8             ;# from the north core edge to the register file, room for the port registers
set tap_distance 25

# PINS
set pin_edge north
set pin_layer M5
set pin_pitch 0.144

# PLACEMENT OF PORT BUFFERS
set port_buffer_edges {}

# SCAN
set scan_chains {core_clk {0 1 2 3}}   ;# clock domain and its chains, by scan_in index

# PLACEMENT
set free_in_flow scan_en               ;# ports under case analysis in the constraints but free in the flow
set place_density 0.62
set setup_margin 0

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set power_pin_layer M6
