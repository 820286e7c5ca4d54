# Clock gating checks of the routed block at one corner

set corner $::env(SBT_CORNER)

# Load the layout at one corner, with sign-off's extraction
foreach lef $::env(SBT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(SBT_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(SBT_DEF)
read_spef $::env(SBT_SPEF)

# The port budgets count from the built tree's mean arrival, as in sign-off
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SBT_MODE)
read_sdc $::env(SBT_SDC)
set_propagated_clock [all_clocks]

# Enable pins of every clock gate
set inferred {}
set own {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $inst] name] ne "sg13g2_slgcp_1"} {
        continue
    }
    set name [get_full_name $inst]
    if {[string match *u_gate.u_cell $name]} {
        lappend own [get_pins $name/GATE]
    } else {
        lappend inferred [get_pins $name/GATE]
    }
}
puts [format "gating-slack: %s %s: %d inferred and %d RTL gates" $corner $::env(SBT_MODE) \
    [llength $inferred] [llength $own]]
if {[llength $inferred] == 0} {
    puts "gating-slack: $corner: FAIL no inferred clock gate"
    exit 1
}

# Worst setup and hold at the enables, and how many gates come near
foreach {kind pins} [list inferred $inferred RTL $own] {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -to $pins -path_delay $delay -sort_by_slack -group_path_count 100000 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "gating-slack: $corner: FAIL no $check path reaches the $kind gates' enables"
            exit 1
        }
        set worst [lindex $paths 0]
        set near 0
        foreach path $paths {
            if {[get_property $path slack] < 0.5} {
                incr near
            }
        }
        puts [format "gating-slack: %s %s: %s %s: worst %.3f ns, %s to %s; %d of %d gates under 0.5 ns" \
            $corner $::env(SBT_MODE) $kind $check [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
            $near [llength $paths]]
    }
}
