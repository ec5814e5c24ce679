# ==============================================================================
# pnr_hooks.tcl : layout tool options beyond OpenROAD's
# ==============================================================================

# ---- Clock tree ---------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. -latency_as_skew builds the pin latencies
# that cts.tcl sets (ME port registers and SRAM clock pins early) into the tree and then drops them. -load_ratio
# 0.75 relaxes the builder's leaf slew aim from 93.6 to about 117 ps: the tree comes out shallower, with smaller
# cells, and its power at the tree stage falls from 5.12 to 4.59 mW while every clock target still holds.
# -sink_clustering_max_diameter 150 keeps the clk tree's mean insertion at release 1.4's: with the gates of release
# 2.0 the stock clustering put it at 2.29 ns at the tree stage, 0.46 ns late, and of the diameters tried (120, 150
# and 200 um, with load ratios 0.75 and 1) only 150 um came out at 1.94 ns, which the routed layout takes to 1.81.
# The tree builder sets no mean of its own, so this must be checked again whenever the netlist changes.
set ::tree_options {-max_skew 0.15 -latency_as_skew -load_ratio 0.75 -sink_clustering_max_diameter 150}
