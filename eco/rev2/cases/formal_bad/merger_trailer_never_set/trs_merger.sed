# ============================================================================
# trs_merger.sed : the truncated bit is never set
# ============================================================================
s/truncated <= 1'b1;/truncated <= truncated;/
