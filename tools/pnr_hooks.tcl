# ==============================================================================
# pnr_hooks.tcl : layout tool options beyond OpenROAD's
# ==============================================================================

# ---- Clock tree ---------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. -latency_as_skew builds the pin latencies
# that cts.tcl sets (ME port registers and SRAM clock pins early) into the tree and then drops them.
set ::tree_options {-max_skew 0.15 -latency_as_skew}
