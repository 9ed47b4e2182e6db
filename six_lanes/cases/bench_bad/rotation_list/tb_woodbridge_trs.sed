# ============================================================================
# tb_woodbridge_trs.sed : dense_lanes as the rotation case
# ============================================================================
s/return name == "dense_lanes_six";/return name == "dense_lanes";/
