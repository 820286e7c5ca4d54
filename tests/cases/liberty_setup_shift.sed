# Timing model whose smp_i[0] setup against clk starts at 0 ns instead of about -1 ns
/pin("smp_i\[0\]")/,/timing_type : setup_rising;/{
/timing_type : setup_rising;/{
n
n
s/values("-\?[0-9.]*/values("0.00000/
}
}
