# ems_port floorplan and scan targets, read by the flow and by the floorplan check

set design ems_port
set thread_count 4

# Outline
set utilization 0.58
set utilization_tolerance 0.02
set placed_utilization_limit 0.70
set core_margin 0.54

# Routing and pins
set top_routing_layer M6
set horizontal_pin_layer M4
set vertical_pin_layer M3
set pin_sides {
    south {rx_clk rx_rst_n rx_data* rx_valid rel_*}
    north {core_clk core_rst_n req_* rsp_* hv_* cfg_* evt_*}
    west {scan_*}
}
set centred_pins {core_clk north}
set lane_clock rx_clk
set lane_data {rx_data* rx_valid}
set lane_cluster_width 10.0
set lane_cluster_density 0.5

# Power grid
set supply_pin_layer M6

# Placement
set place_density 0.68
set slvt_limit 0.35

# The partition has no macros and so no keep-outs
set keep_outs {}
set macro_orientations {}

# Scan chains, chain 0 in rx_clk and chains 1 to 3 in core_clk
set chain_clocks {rx_clk core_clk core_clk core_clk}
set chain_balance 0.10
