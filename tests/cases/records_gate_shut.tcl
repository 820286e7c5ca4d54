# Head of the record queue behind a clock gate that never opens

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# Find the clock of the head slot's bit 0
set flop {\\u_records\.slot\[0\]\$_\w+\s*\(([^;]*)\);}
if {![regexp $flop $text -> pins] || ![regexp {\.CLK\(([^)]*)\)} $pins -> clock]} {
    error "records_gate_shut: no flop u_records.slot\[0\] with a clock in $source"
}

# Find the inferred gate that drives it
set gate [format {sg13g2_slgcp_1 (\S+)\s*\(([^;]*\.GCLK\(%s\)[^;]*)\);} [string map {\\ \\\\ $ \\$} $clock]]
if {![regexp -indices $gate $text -> name_range pins_range]} {
    error "records_gate_shut: no clock gate drives $clock"
}
set name [string range $text {*}$name_range]
if {[string match {*u_gate.u_cell} $name]} {
    error "records_gate_shut: $name is one of the RTL's own gates"
}

# Tie its enable low
set pins [string range $text {*}$pins_range]
if {![regsub {\.GATE\([^)]*\)} $pins {.GATE(1'b0)} shut]} {
    error "records_gate_shut: $name has no GATE pin"
}
set file [open $target w]
puts -nonewline $file [string replace $text {*}$pins_range $shut]
close $file
puts "records_gate_shut: GATE of $name, which clocks u_records.slot\[0\] on $clock, tied low"
