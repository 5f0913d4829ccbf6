set "::so::activity(clk)" {2.5e+09 0.5}
set "::so::activity(first\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(first\$_DFF_P_.QN)" {2.5e+08}
set "::so::activity(second\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(second\$_DFF_P_.QN)" {1.5e+09 0.5}
set "::so::activity(third\[0\]\$_DFFE_PP_.CLK)" {2.5e+09 0.5}
set "::so::activity(third\[0\]\$_DFFE_PP_.QN)" {0 1}
