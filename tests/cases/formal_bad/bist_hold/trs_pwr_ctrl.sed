# ============================================================================
# trs_pwr_ctrl.sed : ports reopen once BIST has started
# ============================================================================
/assign close_req/s/(bist_state != BIST_IDLE)/(bist_state == BIST_DRAIN)/
