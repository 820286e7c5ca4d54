# Hold into the macros with 0.4 ns more uncertainty at their clock pins
$a\
set_clock_uncertainty -hold 0.4 [get_pins */A_CLK]
