# ============================================================================
# trs_model.sed : sparse_bins with its first bin at z bin 1
# ============================================================================
s/for phi_bin, z_number in ((first, 0), (last, z)):/for phi_bin, z_number in ((first, 1), (last, z)):/
