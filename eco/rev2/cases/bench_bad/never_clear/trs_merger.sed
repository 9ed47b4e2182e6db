# ============================================================================
# trs_merger.sed : the truncated bit is not cleared when the trailer is taken
# ============================================================================
/if (trailer_accept) begin/,/end else if/s/truncated <= 1'b0;/truncated <= truncated;/
