# ==============================================================================
# pnr_hooks.tcl : layout tool options beyond OpenROAD's
# ==============================================================================

# ---- Clock tree ---------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. -latency_as_skew builds the pin latencies
# that cts.tcl sets (ME port registers and SRAM clock pins early) into the tree and then drops them. -load_ratio
# 0.75 relaxes the builder's leaf slew aim from 93.6 to about 117 ps: the tree comes out shallower, with smaller
# cells, and its power at the tree stage falls from 5.12 to 4.59 mW while every clock target still holds.
# -sink_clustering_max_diameter 175 brings the clk tree's mean insertion near release 1.4's: with the gates of
# release 2.0 and release 1.4's pins a diameter of 150 um put it 0.39 ns late at the tree stage, and of the
# diameters tried (100, 130, 150 and 175 um) 175 um came out nearest, at 2.01 ns, which the routed layout takes to
# 1.92 ns, 0.09 ns above release 1.4's 1.83. The tree builder sets no mean of its own, so this must be checked again
# whenever the netlist or the pins change.
set ::tree_options {-max_skew 0.15 -latency_as_skew -load_ratio 0.75 -sink_clustering_max_diameter 175}
