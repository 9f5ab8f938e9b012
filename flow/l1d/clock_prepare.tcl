# Top clock tree preparation

# Take the planned partition latency off
# The tree builder balances each partition's clk pin against the insertion delay of its
# timing view (max_clock_tree_path), and the fill buffer's clock pins against the registers.
unset_clock_latency [get_pins u_bank*/clk]
