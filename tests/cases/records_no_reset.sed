# Record queue whose occupancy register has lost its reset
s/^\( *\)occupied <= '0;/\1occupied <= occupied;/
