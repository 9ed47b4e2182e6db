cc422a2c4fe06d8c6e4b3346490b57149f3f54908fa7600eba6c1c21a96f2ed6  build/eco/woodbridge_trs.def
