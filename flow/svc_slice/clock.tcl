# one tree from clk_core at the middle of the south edge
set detached [detach_macro_clocks $macros]

# gates split beside their registers
# Every copy drives its registers unbuffered, so the tree builder is told to leave the gated nets alone.
set gated [split_clock_gates 16 40 ICGx4_ASAP7_75t_L]
set_cts_config -skip_nets [lmap net $gated {sta::find_net [$net getName]}]

# Insertion delay is turned off, so the gates become ordinary sinks of the register tree. With it, the tree builder
# put them on a macro tree of their own, 230 ps ahead of the registers that drive their enables.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -no_insertion_delay
attach_macro_clocks $detached
set_propagated_clock [all_clocks]
