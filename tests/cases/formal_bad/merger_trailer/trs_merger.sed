# ============================================================================
# trs_merger.sed : window end keeps the marks it has taken
# ============================================================================
/if (window_end) begin/,/end else begin/s/mark_seen   <= '0;/mark_seen   <= marks_now;/
