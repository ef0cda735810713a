# clock tree
# the leaves may drive no more than clock_fanout pins, so their count is set by the fanout limit, and the
# power of the tree falls only with the size of its cells. the libraries' own aim of 84 ps at the registers
# took inv_8 leaves under inv_16 and buf_16. an aim of 0.18 ns at the slow corner is met with inv_4 leaves
# under inv_8, and the routed clock pins then see at most 0.084 ns at the typical corner, where the limit
# is 0.15 ns.
set clock_sink_slew 0.18
set clock_tree_cells {sg13g2_inv_4 sg13g2_inv_8}

# each clock gate hangs on the branch of the zone where it stands, beside its own registers, in place of
# one branch to every gate of the die
set clock_gates_in_zones 1

# mean clock arrival
# the neighbours are clocked at release 1.1's mean arrival over the registers, 2.093 ns at the slow corner
# (dseq integration notes, section Clocks). the trunk is padded to it, and the axi_clk pads are trimmed to
# the clk mean. the routed reading of release 1.2's first layout stood 0.100 ns above the estimate of this
# stage (2.321 against 2.221 ns).
set clock_mean_target 2.093
set clock_mean_offset 0.100
set pad_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# zone balance
# each zone is padded toward the latest zone of the first reading, which keeps its place and so sets the
# mean, one pad at a time and with the pad beside each driver sized last. the gates of the spine halves and
# of the west window channel hang on the hub, since they hold most gated registers, which come a gate and a
# second tree behind their gate, and would otherwise set a target 0.3 ns later. the trees to the gates take
# larger cells for the same reason.
set balance_fixed_target 1
set balance_pad_limit 12
set hub_gate_zones {spine_north spine_south channel_west}
set clock_gate_tree_cells {sg13g2_inv_8 sg13g2_inv_16}
