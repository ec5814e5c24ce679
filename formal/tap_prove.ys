# ==============================================================================
# tap_prove.ys : TAP controller and its mutant proved equal
# ==============================================================================

# The case items become a mux tree, as in a synthesized netlist. In the mutant
# two items match EXIT1_IR, and Yosys leaves such a parallel case undefined.
pmuxtree
flatten gold mutant
opt_clean
async2sync

# Equal names are paired. The clock gate cells have no model, so they are
# merged once their inputs are proved equal.
equiv_make gold mutant equiv
hierarchy -top equiv
equiv_simple
equiv_struct
equiv_simple
equiv_status -assert
