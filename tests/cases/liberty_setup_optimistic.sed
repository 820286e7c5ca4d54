# Timing model whose smp_i[0] setup against clk starts at -2 ns, far under the block's
/pin("smp_i\[0\]")/,/timing_type : setup_rising;/{
/timing_type : setup_rising;/{
n
n
s/values("-\?[0-9.]*/values("-2.00000/
}
}
