# The place-and-route tool's own steps of a layout ECO by a patched netlist
#
# eco/layout_eco_netlist.tcl sources this file (ECO_TOOL_STEPS) and calls the three procs. Each
# takes what it needs as arguments; every start cell is FIRM while they run, so none moves.

# Take the patched netlist into the routed design: the tool pairs cells by name and function,
# keeps the cells and wires that still serve, removes the cells that the netlist no longer has,
# places the new cells in free sites, repairs the paths they touch on placed wires and routes
# them globally. The detailed route is the caller's.
proc eco_take_netlist {netlist setup_margin extract_rules} {
    update_layout -setup_margin $setup_margin -extract_args [list -ext_model_file $extract_rules] $netlist
}

# Repair on extracted wires after the detailed route: sizes and buffers the new cells, adds hold
# cells where they are short, and routes what changes again on the given layers.
proc eco_routed_repair {setup_margin hold_margin extract_rules bottom top seed} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $extract_rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $seed]
}

# Threshold-voltage swaps on late paths, within each cell's footprint and with no cell moved: the
# swapped cells keep their pins, so the wires stay as they are. The caller frees the start cells
# for the swap and counts each one swapped as resized.
proc eco_vt_swap {setup_margin} {
    repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_last_gasp \
        -setup_margin $setup_margin
}
