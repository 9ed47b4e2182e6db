# ============================================================================
# trs_win_seq.sed : layer-2 walker that never jumps to mask position 12
# ============================================================================
s/assign w2_next           = first_set(w2_mask & (64'hFFFF_FFFF_FFFF_FFFE << w2_index));/assign w2_next           = first_set(w2_mask \& (64'hFFFF_FFFF_FFFF_FFFE << w2_index) \& ~64'h1000);/
