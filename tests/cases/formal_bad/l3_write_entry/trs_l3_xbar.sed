# ============================================================================
# trs_l3_xbar.sed : a read request holds off the drain of a full buffer
# ============================================================================
s/assign write_go      = (wb_count != '0) \& ~read_go\[k\];/assign write_go      = (wb_count != '0) \& ~(|request);/
