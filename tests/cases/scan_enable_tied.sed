# Netlist with one scan flop's scan enable tied low
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
