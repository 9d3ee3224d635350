# FLOORPLAN
set floorplan(style)       block
set floorplan(aspect)      1.6
set floorplan(utilisation) 0.53
set floorplan(core_margin) 2.16
set floorplan(max_utilisation) 0.70
# The core fixed at RTL freeze (plan, RTL freeze), from the frozen synthesis.
set floorplan(core)        {182.52 114.21}

# MACROS
# West to east along the south core edge, with the gap after each macro. A
# macro's pins lie on its west edge at R0 and on its east edge at MY.
set macros(master)       fakeram_256x128
set macros(tag_pattern)  *tag*
set macros(row)          {data MY data R0 tag MY data R0 data MY}
set macros(gaps)         {20 2.16 20 2.16}
set macros(orientations) {R0 MY}
set macros(halo)         2
set macros(min_channel)  15

# PINS
# Port groups in the order of the interface table, west to east.
set pins(north) {
  req_valid req_op req_tag req_key req_line req_index req_ready
  rsp_valid rsp_seq rsp_data core_clk core_rst
  mem_cmd_valid mem_cmd_write mem_cmd_line mem_cmd_entry mem_cmd_data mem_cmd_ack
  mem_fill_valid mem_fill_entry mem_fill_data
  spare_ce spare_we spare_addr spare_wdata spare_rdata spare_mode spare_macro
  init_done scan_en scan_in scan_out
}
set pins(north_anchor) {}
set pins(west)          {ring_clk ring_rst ring_in scan_ring_in}
set pins(east)          {ring_out scan_ring_out}
set pins(side_span)     {0.82 0.96}
set pins(layer_north)   M5
set pins(layer_side)    M4

# POWER
set power(grid)         pdn_slice.tcl
set power(rail_layers)  {M1 M2}
set power(strap_layers) {M5 M6}
set power(pin_layer)    M6
set power(top_layer)    M6

# SCAN
set scan(chains)      8
set scan(ring_chains) 1
set scan(core_clock)  core_clk
set scan(ring_clock)  ring_clk
set scan(sync_first)  {*.meta$*}
set scan(blocks)      {}

# PLACEMENT
set place(density)  0.80
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place(tap_distance) 25

# ROUTING
set route(signal_layers) {M2 M6}
set route(clock_layers)  {M4 M6}
# Global route's repair aims 10 ps past zero, for the 13 ps that detailed
# routing lost against it in run slice-replace.
set route(setup_margin)  10

# CLOCK TREE
set cts(macro_clock_pin)  clk
set cts(root_buffer)      BUFx12_ASAP7_75t_L
set cts(buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaves of up to 16 sinks within 30 um: in run slice-rebuild-signoff the
# pins over the 60 ps clock slew limit at TT sat on a leaf of 21 sinks
# spread over 38 um (clknet_leaf_175).
set cts(cluster_size)     16
set cts(cluster_diameter) 30
# Margins are in the library's unit, ps. Setup is repaired 30 ps past zero,
# since placement's wire estimate read the slice 32 ps better than global
# route did after its own repair (run slice-replace).
set cts(hold_margin)      10
set cts(setup_margin)     30
set cts(clock_slew_target) 50

# ECO ON THE ROUTED DATABASE
# Hold keeps a margin for the few ps that flat timing finds worse than the
# block alone.
set eco(setup_margin) 5
set eco(hold_margin)  10
# Slew is repaired with a margin, since the flow's repair at the slow corner
# left nets over the limit at the fast one (0.335 ns against 0.32).
set eco(slew_margin)  10

# THRESHOLD VOLTAGE
set vt(max_share)      0.27
set vt(min_slack)      0.0
set vt(min_cell_slack) 40.0
set vt(batch)          256
