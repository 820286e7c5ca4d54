# Abstract with smp_valid moved from the west edge to the east edge
/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT  0 \([0-9.]*\) 0\.72 \([0-9.]*\) ;/RECT  2310 \1 2310.72 \2 ;/
