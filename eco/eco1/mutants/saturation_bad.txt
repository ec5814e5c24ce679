# ==============================================================================
# saturation_bad.txt : mutants that eco1-mutants must reject
# ==============================================================================

# The first edit matches no line. The second writes the limit in decimal,
# which changes no behaviour, so the bench must let it survive.

count_unmatched     s/count_err_q != 8'hF0/count_err_q == 8'hF0/
count_decimal       s/count_err_q != 8'hFF/count_err_q != 8'd255/
