# Shared tie cells at the macros

# Find the tie cells that hold one macro pin each
# The floorplan gives every tied pin a tie cell of its own. Placement repair merges those
# on the flops' reset pins, but never those on the macros' mask, delay and test pins,
# about 200 a macro.
set block [ord::get_db_block]
set fanout $::env(SBT_MACRO_TIE_FANOUT)
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set load [lindex $loads 0]
    if {[[[$load getInst] getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$load getBBox]
    dict lappend groups [list [[$load getInst] getName] $master] [list [$box xMin] $inst $load]
}

# Share each tie cell among neighbouring pins
# Pins along a macro's edge are taken in order, up to the fanout limit a cell, and the
# cell nearest the middle of each run drives the whole run. The shared nets are marked
# dont_touch, because placement repair otherwise gives each pin its own tie cell again.
set removed 0
set kept 0
dict for {key pins} $groups {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
        set run [lrange $pins $first [expr {$first + $fanout - 1}]]
        set keeper [lindex $run [expr {[llength $run] / 2}] 1]
        set keeper_net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        foreach entry $run {
            lassign $entry x inst load
            if {$inst eq $keeper} {
                continue
            }
            set old_net [$load getNet]
            $load disconnect
            $load connect $keeper_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old_net
            incr removed
        }
        $keeper_net setDoNotTouch 1
        incr kept
    }
}
puts "macro_ties: $kept tie cells drive the macros' tied pins, $removed removed"
