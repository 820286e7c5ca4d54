# Abstract with smp_valid moved 0.005 um off the west edge, one step of the kit's grid
/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT  0 \([0-9.]*\) 0\.72 \([0-9.]*\) ;/RECT  0.005 \1 0.725 \2 ;/
