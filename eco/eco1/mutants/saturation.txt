# ==============================================================================
# saturation.txt : mutants of the error counters' saturation compare
# ==============================================================================

# Name, then a sed edit of the patched apb_regs.sv that must change exactly
# one line. The limit bits flipped differ between the counters, so that one
# high, one middle and one low bit are each tried once.

# ---- Compare removed ----------------------------------------------------------
count_removed       s/count_err_q != 8'hFF/1'b1/
phase_removed       s/phase_err_q != 8'hFF/1'b1/
flag_removed        s/flag_err_q != 8'hFF/1'b1/

# ---- Compare inverted ---------------------------------------------------------
count_inverted      s/count_err_q != 8'hFF/count_err_q == 8'hFF/
phase_inverted      s/phase_err_q != 8'hFF/phase_err_q == 8'hFF/
flag_inverted       s/flag_err_q != 8'hFF/flag_err_q == 8'hFF/

# ---- Limit one below ----------------------------------------------------------
count_limit_254     s/count_err_q != 8'hFF/count_err_q != 8'hFE/
phase_limit_254     s/phase_err_q != 8'hFF/phase_err_q != 8'hFE/
flag_limit_254      s/flag_err_q != 8'hFF/flag_err_q != 8'hFE/

# ---- Limit bit flipped --------------------------------------------------------
count_limit_bit_7   s/count_err_q != 8'hFF/count_err_q != 8'h7F/
phase_limit_bit_4   s/phase_err_q != 8'hFF/phase_err_q != 8'hEF/
flag_limit_bit_1    s/flag_err_q != 8'hFF/flag_err_q != 8'hFD/
