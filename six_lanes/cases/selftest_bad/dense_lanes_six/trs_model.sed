# ============================================================================
# trs_model.sed : dense_lanes_six with 10 inner hits a window
# ============================================================================
s/^DENSE_LANES_SIX_INNER = 12$/DENSE_LANES_SIX_INNER = 10/
