# Constraints with the east neighbour ten times as far away
s/^set_load 0\.073 \[get_ports rec_ready\]$/set_load 0.73 [get_ports rec_ready]/
s/^set_load 0\.077 \[get_ports {rec_valid rec_data\[\*\]}\]$/set_load 0.77 [get_ports {rec_valid rec_data[*]}]/
