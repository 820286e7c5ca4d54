# Functional ECO 1: loss-of-lock flags

read_db $::env(SBT_START_ODB)
source $::env(SBT_ROOT)/flow/fastroute.tcl
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set channels $::env(SBT_CHANNELS)
set max_fanout 8
set added {}
set touched {}

# Net helpers
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 960 "eco1_edit: no net $name in the start database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 961 "eco1_edit: no instance $name in the start database"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc touch {net} {
    global touched
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# List the nets that carry one signal
# The walk follows buffers and inverters below a net and gives each net with its
# polarity, so that a tap can take the copy nearest to its load.
proc signal_copies {net} {
    set copies [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current polarity
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set cell [$master getName]
            if {[string match "sg13g2_buf_*" $cell]} {
                set next_polarity $polarity
            } elseif {[string match "sg13g2_inv_*" $cell]} {
                set next_polarity [expr {1 - $polarity}]
            } else {
                continue
            }
            set next [output_net [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend copies [list $next $next_polarity]
                lappend queue [list $next $next_polarity]
            }
        }
    }
    return $copies
}

# Take a copy of a signal near a point
# A copy qualifies when one more load keeps it within the fanout limit. The port nets
# themselves never qualify, because only their port buffers may load them.
proc tap {net polarity x y} {
    global max_fanout
    set best NULL
    set best_distance 0
    foreach copy [signal_copies $net] {
        lassign $copy candidate candidate_polarity
        if {$candidate_polarity != $polarity || [llength [$candidate getBTerms]]} {
            continue
        }
        if {[fanout $candidate] >= $max_fanout} {
            continue
        }
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 962 "eco1_edit: no copy of [$net getName] with polarity $polarity has room for a load"
    }
    set driver [[driver_of $best] getInst]
    puts "eco1_edit: tap [$best getName] for [$net getName], driven by [[$driver getMaster] getName] [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}] um from the read data"
    return $best
}

# Add one gate
# pins is a list of pin and net pairs, with the output last.
proc add_gate {cell name pins} {
    global block db added
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 963 "eco1_edit: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 964 "eco1_edit: could not create $name"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# Find the start's signals
# The APB inputs are taken behind their port buffers. The centre of the APB slave's
# read data registers is where the new logic goes.
set sum_x 0
set sum_y 0
for {set bit 8} {$bit < 16} {incr bit} {
    set register [find_inst "u_apb.apb_prdata\\\[$bit\\\]\$_DFF_PP0_"]
    lassign [$register getLocation] register_x register_y
    set sum_x [expr {$sum_x + $register_x}]
    set sum_y [expr {$sum_y + $register_y}]
}
set centre_x [expr {$sum_x / 8}]
set centre_y [expr {$sum_y / 8}]
puts "eco1_edit: read data registers 8 to 15 centred at [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] um"

proc port_signal {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 965 "eco1_edit: no port $port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1} {
        utl::error FLW 966 "eco1_edit: port $port drives [llength $loads] cells, not its port buffer alone"
    }
    return [output_net [lindex $loads 0]]
}

proc register_output {name} {
    return [output_net [find_inst $name]]
}

# Tap the decode inputs
foreach port {apb_psel apb_pwrite} {
    set signal($port) [tap [port_signal $port] 0 $centre_x $centre_y]
}
for {set bit 2} {$bit < 12} {incr bit} {
    set signal(paddr$bit) [tap [port_signal "apb_paddr\[$bit\]"] 0 $centre_x $centre_y]
}
for {set bit 8} {$bit < 8 + 2 * $channels} {incr bit} {
    set signal(pwdata$bit) [tap [port_signal "apb_pwdata\[$bit\]"] 0 $centre_x $centre_y]
}
set signal(pready) [tap [register_output "u_apb.apb_pready\$_DFF_PP0_"] 0 $centre_x $centre_y]

# Tap the status handshake
# An update is a valid snapshot without the core-reset flag, so the request, the
# synchronized acknowledge and the synchronized core release must all be high.
set signal(request) [tap [register_output "u_cdc.status_request\$_DFF_PP0_"] 0 $centre_x $centre_y]
set signal(acknowledge) [tap [register_output "u_cdc.u_sync_status_acknowledge.sync_stage2\$_DFF_P_"] 0 \
    $centre_x $centre_y]
set signal(release) [tap [register_output "u_cdc.u_sync_core_reset.sync_stage2\$_DFF_P_"] 0 $centre_x $centre_y]

# Decode the STATUS and ID accesses
# A STATUS or ID access is never an error and never waits, so its response comes in the
# first cycle with apb_psel high and apb_pready low.
proc gate {cell name pins} {
    global db
    set output [new_net $name]
    foreach mterm [[$db findMaster $cell] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output_pin [$mterm getName]
        }
    }
    add_gate $cell ${name}_gate [concat $pins [list $output_pin $output]]
    return $output
}

set decode(high_a) [gate sg13g2_nor4_1 eco1_paddr_7_4_zero [list A $signal(paddr4) B $signal(paddr5) \
    C $signal(paddr6) D $signal(paddr7)]]
set decode(high_b) [gate sg13g2_nor4_1 eco1_paddr_11_8_zero [list A $signal(paddr8) B $signal(paddr9) \
    C $signal(paddr10) D $signal(paddr11)]]
set decode(high) [gate sg13g2_and2_1 eco1_paddr_11_4_zero [list A $decode(high_a) B $decode(high_b)]]
set decode(status) [gate sg13g2_and3_1 eco1_status_address [list A $decode(high) B $signal(paddr2) \
    C $signal(paddr3)]]
set decode(low) [gate sg13g2_nor2_1 eco1_paddr_3_2_zero [list A $signal(paddr2) B $signal(paddr3)]]
set decode(access) [gate sg13g2_nor2b_1 eco1_access [list A $signal(pready) B_N $signal(apb_psel)]]
set decode(read) [gate sg13g2_nor2b_1 eco1_read [list A $signal(apb_pwrite) B_N $decode(access)]]
set decode(write) [gate sg13g2_and2_1 eco1_write [list A $decode(access) B $signal(apb_pwrite)]]
set decode(status_read) [gate sg13g2_and2_1 eco1_status_read [list A $decode(read) B $decode(status)]]
set decode(status_write) [gate sg13g2_and2_1 eco1_status_write [list A $decode(write) B $decode(status)]]
set decode(id_read) [gate sg13g2_and3_1 eco1_id_read [list A $decode(read) B $decode(high) C $decode(low)]]
set decode(update) [gate sg13g2_and3_1 eco1_status_update [list A $signal(request) B $signal(acknowledge) \
    C $signal(release)]]

# Add the flag registers
# They take the synthesized names of the patched RTL, so that equivalence pairs them.
# Each is a scan flop like every other register; clock, reset, scan enable and scan
# data are joined after placement.
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set flops {}
for {set channel 0} {$channel < $channels} {incr channel} {
    foreach arm {u l} {
        set name "u_apb.lost_$arm\\\[$channel\\\]"
        set flop [odb::dbInst_create $block $flop_master "$name\$_DFF_PP0_"]
        set q [odb::dbNet_create $block $name]
        [$flop findITerm Q] connect $q
        [$flop findITerm VDD] connect [$block findNet VDD]
        [$flop findITerm VSS] connect [$block findNet VSS]
        set lost($arm$channel) $q
        lappend added $flop
        lappend flops $flop
    }
}

# Set a flag on a fall of the held lock
# fall_n is low when an update with a filled history shows the lock at 0 where the
# snapshot held 1; a written 1 clears the flag unless it is set in the same cycle.
for {set channel 0} {$channel < $channels} {incr channel} {
    set base [expr {11 * $channel}]
    set fill {}
    for {set bit 0} {$bit < 11} {incr bit} {
        set index [expr {$base + $bit}]
        lappend fill [tap [register_output "u_cdc.status_fill_count\\\[$index\\\]\$_DFFE_PP_"] 0 \
            $centre_x $centre_y]
    }
    set empty_a [gate sg13g2_nor4_1 eco1_fill${channel}_3_0_zero [list A [lindex $fill 0] B [lindex $fill 1] \
        C [lindex $fill 2] D [lindex $fill 3]]]
    set empty_b [gate sg13g2_nor4_1 eco1_fill${channel}_7_4_zero [list A [lindex $fill 4] B [lindex $fill 5] \
        C [lindex $fill 6] D [lindex $fill 7]]]
    set empty_c [gate sg13g2_nor3_1 eco1_fill${channel}_10_8_zero [list A [lindex $fill 8] B [lindex $fill 9] \
        C [lindex $fill 10]]]
    set filled [gate sg13g2_nand3_1 eco1_fill${channel}_nonzero [list A $empty_a B $empty_b C $empty_c]]
    set channel_update [gate sg13g2_and2_1 eco1_update$channel [list A $decode(update) B $filled]]
    foreach arm {u l} offset {0 1} {
        set bit [expr {8 + 2 * $channel + $offset}]
        set held [tap [register_output "u_cdc.status_lock_$arm\\\[$channel\\\]\$_DFFE_PP_"] 0 $centre_x $centre_y]
        set snapshot [tap [register_output "u_apb.snapshot_lock_$arm\\\[$channel\\\]\$_DFFE_PP0P_"] 0 \
            $centre_x $centre_y]
        set fall_n [gate sg13g2_nand3b_1 eco1_fall_$arm${channel}_n [list A_N $held B $channel_update C $snapshot]]
        set clear_n [gate sg13g2_nand2_1 eco1_clear_$arm${channel}_n [list A $decode(status_write) \
            B $signal(pwdata$bit)]]
        set keep_n [gate sg13g2_nand2_1 eco1_keep_$arm${channel}_n [list A $lost($arm$channel) B $clear_n]]
        set next($bit) [gate sg13g2_nand2_1 eco1_next_$arm$channel [list A $fall_n B $keep_n]]
    }
}

# Join the flags' next state
set index 0
for {set channel 0} {$channel < $channels} {incr channel} {
    foreach arm {u l} offset {0 1} {
        set bit [expr {8 + 2 * $channel + $offset}]
        set flop [lindex $flops $index]
        [$flop findITerm D] connect $next($bit)
        incr index
    }
}

# Feed the read data registers
# Bits 8 and up take their old input or a STATUS read of the flag. ID reads version 2,
# so bit 8 is cleared and bit 9 set on an ID read.
for {set channel 0} {$channel < $channels} {incr channel} {
    foreach arm {u l} offset {0 1} {
        set bit [expr {8 + 2 * $channel + $offset}]
        set register [find_inst "u_apb.apb_prdata\\\[$bit\\\]\$_DFF_PP0_"]
        set d [$register findITerm D]
        set old [$d getNet]
        $d disconnect
        touch $old
        if {$bit == 8} {
            set old [gate sg13g2_nor2b_1 eco1_id_version_bit8 [list A $decode(id_read) B_N $old]]
        } elseif {$bit == 9} {
            set old [gate sg13g2_or2_1 eco1_id_version_bit9 [list A $decode(id_read) B $old]]
        }
        set output [new_net "eco1_prdata$bit"]
        add_gate sg13g2_a21o_1 "eco1_prdata${bit}_gate" [list A1 $decode(status_read) A2 $lost($arm$channel) B1 $old X $output]
        $d connect $output
    }
}
puts "eco1_edit: [llength $added] cells added, [llength $flops] of them flag registers"

# Place the new cells
# Every start cell is locked while the new cells are legalized around it, and fill
# cells are taken out first and put back last. A new cell starts at the centre of the
# pins that it joins, three times over, so that chains of new gates pull together.
set fill_masters $::env(SBT_FILL_CELLS)
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco1_edit: $fill_removed fill cells taken out"

foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        set status([$inst getName]) [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc pin_centre {inst} {
    global added
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[lsearch -exact $added $other_inst] >= 0 && [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}


# Find the root of a signal
# The walk goes back through buffers and inverters and gives the first net that another
# cell drives, with the polarity of the given net against it.
proc signal_root {net} {
    set polarity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list $net $polarity]
        }
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match "sg13g2_buf_*" $cell]} {
        } elseif {[string match "sg13g2_inv_*" $cell]} {
            set polarity [expr {1 - $polarity}]
        } else {
            return [list $net $polarity]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    utl::error FLW 967 "eco1_edit: no root above [$net getName]"
}

proc same_signal {pin_owner pin x y} {
    lassign [signal_root [[[find_inst $pin_owner] findITerm $pin] getNet]] root polarity
    return [tap $root $polarity $x $y]
}

# Clock the flags from pclk leaves
# A flag register joins the nearest leaf of the pclk tree that stays within the fanout
# limit, and is placed among that leaf's registers. Registers that find no leaf within
# 400 um share one new leaf buffer, driven from the level above the leaves.
set leaves {}
set parents {}
foreach clock_net [$block getNets] {
    if {![string match "clknet_leaf_*_pclk" [$clock_net getName]]} {
        continue
    }
    set leaf_driver [[driver_of $clock_net] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if {[lsearch -exact $parents $parent] < 0} {
        lappend parents $parent
    }
    if {[fanout $clock_net] >= $max_fanout} {
        continue
    }
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}]
    if {$distance <= 400 * $dbu} {
        lappend leaves [list $distance $clock_net]
    }
}
set leaves [lsort -integer -index 0 $leaves]

proc sink_centre {clock_net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unclocked $flops
foreach leaf $leaves {
    set clock_net [lindex $leaf 1]
    set room [expr {$max_fanout - [fanout $clock_net]}]
    set centre [sink_centre $clock_net]
    while {$room > 0 && [llength $unclocked]} {
        set flop [lindex $unclocked 0]
        set unclocked [lrange $unclocked 1 end]
        [$flop findITerm CLK] connect $clock_net
        touch $clock_net
        $flop setLocation {*}$centre
        $flop setPlacementStatus PLACED
        incr room -1
        puts "eco1_edit: [$flop getName] on [$clock_net getName], now fanout [fanout $clock_net]"
    }
}

if {[llength $unclocked]} {
    set parent_best NULL
    foreach parent $parents {
        if {[fanout $parent] >= $max_fanout} {
            continue
        }
        lassign [[[driver_of $parent] getInst] getLocation] parent_x parent_y
        set distance [expr {abs($parent_x - $centre_x) + abs($parent_y - $centre_y)}]
        if {$parent_best eq "NULL" || $distance < $parent_distance} {
            set parent_best $parent
            set parent_distance $distance
        }
    }
    if {$parent_best eq "NULL"} {
        utl::error FLW 968 "eco1_edit: no net above the pclk leaves has room for a new leaf"
    }
    set leaf_net [odb::dbNet_create $block clknet_leaf_eco1_pclk]
    $leaf_net setSigType CLOCK
    set leaf_buffer [add_gate sg13g2_buf_8 clkbuf_leaf_eco1_pclk [list A $parent_best X $leaf_net]]
    $leaf_buffer setLocation $centre_x $centre_y
    $leaf_buffer setPlacementStatus PLACED
    foreach flop $unclocked {
        [$flop findITerm CLK] connect $leaf_net
        $flop setLocation $centre_x $centre_y
        $flop setPlacementStatus PLACED
    }
    puts "eco1_edit: new leaf clkbuf_leaf_eco1_pclk on [$parent_best getName] for [llength $unclocked] flag registers"
}

# Reset the flags with the APB side
foreach flop $flops {
    lassign [$flop getLocation] x y
    set reset [same_signal "u_apb.core_was_reset\$_DFF_PP0_" RESET_B $x $y]
    [$flop findITerm RESET_B] connect $reset
    touch $reset
    set enable [same_signal "u_apb.core_was_reset\$_DFF_PP0_" SCE $x $y]
    [$flop findITerm SCE] connect $enable
    touch $enable
}

# Move the gates to their pins again
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $added {
        if {[lsearch -exact $flops $inst] >= 0 || [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
            continue
        }
        set centre [pin_centre $inst]
        if {[llength $centre]} {
            $inst setLocation {*}$centre
        }
    }
}

# Buffer the long new nets
# The high address bits are decoded near the north pins, where their only copies of the
# right polarity are, and a weak gate there cannot drive the wire to the read data. A
# net of a new gate whose pins span more than 250 um gets a buffer beside its driver.
set long_span [expr {250 * $dbu}]
foreach inst $added {
    if {[lsearch -exact $flops $inst] >= 0 || [string match "clkbuf_*" [$inst getName]]} {
        continue
    }
    set output [output_net $inst]
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    if {$span <= $long_span} {
        continue
    }
    set name [$output getName]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffered [new_net ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    set buffer [add_gate sg13g2_buf_4 ${name}_buffer [list A $output X $buffered]]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco1_edit: $name spans [expr {$span / $dbu}] um and gets a buffer"
}

# Splice the flags into the pclk scan chain
# They go in ahead of the chain's register nearest to them, in the order of a walk
# from one to the next nearest, and the chain grows by their number.
proc next_in_chain {net} {
    set queue [list $net]
    for {set step 0} {$step < 8 && [llength $queue]} {incr step} {
        set following {}
        foreach current $queue {
            foreach iterm [$current getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [$current getITerms] {
                set cell [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
                    lappend following [output_net [$iterm getInst]]
                }
            }
        }
        set queue $following
    }
    return NULL
}

proc chain_length {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set length 0
    while {[set next [next_in_chain $net]] ne "NULL"} {
        incr length
        if {$length > 100000} {
            utl::error FLW 969 "eco1_edit: the chain from $port does not end"
        }
        set net [[$next findITerm Q] getNet]
    }
    return $length
}
set chain_port "scan_in\[$::env(SBT_PCLK_CHAIN)\]"
set length_before [chain_length $chain_port]

set chain_register NULL
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [lsearch -exact $flops $inst] >= 0} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match "clknet_leaf_*_pclk" [$clock getName]]} {
        continue
    }
    if {[fanout [$scan_data getNet]] >= $max_fanout} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$chain_register eq "NULL" || $distance < $chain_distance} {
        set chain_register $inst
        set chain_distance $distance
    }
}
set chain_input [[$chain_register findITerm SCD] getNet]
[$chain_register findITerm SCD] disconnect
touch $chain_input
set previous $chain_input
lassign [[[driver_of $chain_input] getInst] getLocation] walk_x walk_y
set remaining $flops
while {[llength $remaining]} {
    set best_index 0
    set best_distance -1
    foreach flop $remaining index [lsearch -all $remaining *] {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
    }
    set flop [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
    lassign [$flop getLocation] walk_x walk_y
}
[$chain_register findITerm SCD] connect $previous
set length_after [chain_length $chain_port]
puts "eco1_edit: flags spliced ahead of [$chain_register getName], chain $::env(SBT_PCLK_CHAIN) from $length_before to $length_after registers"
if {$length_after != $length_before + [llength $flops]} {
    utl::error FLW 970 "eco1_edit: the pclk chain did not grow by [llength $flops]"
}

# Legalize the new cells
detailed_placement -max_displacement {600 200}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts "eco1_edit: placed [$inst getName] [[$inst getMaster] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}

# Route the touched nets again
# Each old net whose pins changed loses its wires, and the global router routes it with
# the new nets in the incremental pass opened at the start.
set unrouted 0
foreach touched_net $touched {
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco1_edit: [llength $touched] nets touched, $unrouted of them had wires"
global_route -end_incremental -verbose
write_guides $::env(SBT_ECO_GUIDES)

# Save the list of changes and the database
set list_file [open $::env(SBT_ECO_LIST) w]
foreach inst $added {
    puts $list_file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach touched_net $touched {
    puts $list_file "touched [$touched_net getName]"
}
close $list_file
write_db $::env(SBT_ECO_ODB)
