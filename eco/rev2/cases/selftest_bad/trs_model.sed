# ============================================================================
# trs_model.sed : the trailer word without the truncated bit
# ============================================================================
s/ | int(seeds > 0xFFFF) << 61//
