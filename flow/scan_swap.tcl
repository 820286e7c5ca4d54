# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the scan twins
set twins [dict create]
set file [open $::env(SBT_SCAN_CELLS)]
while {[gets $file line] >= 0} {
    set words [regsub {#.*} $line {}]
    if {[llength $words] == 2} {
        dict set twins {*}$words
    }
}
close $file

# Find the scan enable net
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    utl::error FLW 921 "scan_swap: no port scan_en"
}
set enable [$port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
}

# Swap every plain flop for its twin
# A master with other pins cannot be swapped in place, so each flop is made anew under
# its own name, on its own nets, with SCE on scan_en. SCD stays open until the chains
# are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
        utl::error FLW 922 "scan_swap: no master [dict get $twins [[$inst getMaster] getName]]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 923 "scan_swap: [$twin getName] has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan findITerm SCE] connect $enable
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"

# Test enables of the inferred clock gates
# Synthesis ties the test enable of each gate that it infers low. At a level with such
# gates it goes on scan_en, as on the RTL's own gates, so that every flop behind a gate
# is clocked while the chains shift.
if {[info exists ::env(SBT_INFERRED_GATES)] && $::env(SBT_INFERRED_GATES) eq "1"} {
    set gates 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        incr gates
        set test [$inst findITerm SCE]
        if {[$test getNet] ne $enable} {
            if {[$test getNet] ne "NULL"} {
                $test disconnect
            }
            $test connect $enable
            incr moved
        }
    }
    puts "scan_swap: $moved of $gates clock gates had their test enable moved to scan_en"
    if {$moved == 0} {
        utl::error FLW 925 "scan_swap: the level has inferred clock gates, but no gate's test enable was moved"
    }
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        utl::error FLW 924 "scan_swap: [$inst getName] is still a plain flop"
    }
}
