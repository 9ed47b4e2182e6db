# ============================================================================
# trs_win_seq.sed : an empty deal reaches every lane, lane 0 included
# ============================================================================
s/deal_valid <= {LANES{1'b1}} << d_lane\[1\];/deal_valid <= {LANES{1'b1}};/
