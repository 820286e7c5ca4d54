# Abstract with smp_valid moved from the west edge to the east edge
# The Makefile puts the level's die width in place of WIDTH and INNER, its width less 0.72 um.
/^  PIN smp_valid$/,/^  END smp_valid$/s/RECT  0 \([0-9.]*\) 0\.72 \([0-9.]*\) ;/RECT  INNER \1 WIDTH \2 ;/
