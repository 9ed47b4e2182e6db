# moves the merger's output register of bit 61 by one site
s/^\(    - u_seed.u_merger.out_seed_data\\\[61\\\]\$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( \)1151520 419580 )/\11152000 419580 )/
