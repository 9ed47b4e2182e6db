set "::so::activity(ahb_hmastlock)" {0 0}
set "::so::activity(ahb_hready)" {0 1}
set "::so::activity(ahb_hreadyout)" {0 1}
set "::so::activity(ahb_hresp)" {0 0}
set "::so::activity(ahb_hsel)" {0 0}
set "::so::activity(ahb_hwrite)" {0 0}
set "::so::activity(clk_core)" {2.5e+08 0.5}
set "::so::activity(hclk)" {1.00019e+08 0.499906}
