Assert failed in trs_merger: u_props.a_trailer_truncated
