# Scan chain stitching

# Settings that a flow may set before sourcing (scan_report.tcl holds the rest)
if {![info exists ::scan_chain_count]} { set ::scan_chain_count 32 }   ;# chains, scan_in[i] to scan_out[i]

set ::scan_report_defer 1
source [file join [file dirname [info script]] scan_report.tcl]
set ::scan_report_defer 0

namespace eval scan {
    # Give an output pin a net, making one if it has none
    proc output_net {block iterm name} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $iterm connect $net
        }
        return $net
    }

    # Make a placed cell near a point inside the core
    proc place_cell {block master name x y} {
        set inst [odb::dbInst_create $block $master $name]
        set core [$block getCoreArea]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }

    # Remove ties and buffers that drive nothing any more
    proc sweep {net} {
        if {$net eq "NULL" || $net eq ""} return
        if {[llength [$net getBTerms]]} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
        odb::dbNet_destroy $net
        foreach inst $drivers {
            if {[kind [$inst getMaster]] ni {tie buffer inverter}} continue
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
            odb::dbInst_destroy $inst
            foreach input $inputs { sweep $input }
        }
    }

    proc flavour {inst} { lindex [split [[$inst getMaster] getName] _] end }
}

set db [ord::get_db]
set block [ord::get_db_block]

# Collect the scan flops with their clocks and places
set flops {}
set stitched 0
foreach inst [$block getInsts] {
    if {[scan::kind [$inst getMaster]] ne "flop"} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
    if {[[$inst findITerm QN] getModNet] ne "NULL"} { error "scan_stitch: [$inst getName] has module nets; link the netlist without -hier" }
    lassign [scan::clock_root [$inst findITerm CLK]] root inversions
    if {$root eq "" || [$block findBTerm $root] eq "NULL"} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not from a clock port"
    }
    set edge [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2 ? "fall" : "rise"}]
    lappend flops [list $inst {*}[scan::center $inst] "$root $edge"]
}
if {$stitched} { error "scan_stitch: $stitched SI pins are connected already; stitch a database once" }
set count [llength $flops]
if {$count < 2 * $::scan_chain_count} { error "scan_stitch: $count scan flops are too few for $::scan_chain_count chains" }

# Group them by clock, falling edges first so that no chain runs from a rising to a falling edge
set groups {}
foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
set order [lsort -command {apply {{a b} {
    upvar groups groups
    set edges [string compare [lindex $a 1] [lindex $b 1]]
    if {$edges} { return $edges }
    return [expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}]
}}} [dict keys $groups]]
foreach domain $order { puts "scan_stitch: [llength [dict get $groups $domain]] flops on $domain" }

# Cut the positions into equal chains, each running up one stripe and down the next
set slots {}
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set start [expr {$chain * $count / $::scan_chain_count}]
    set end [expr {($chain + 1) * $count / $::scan_chain_count}]
    set middle [expr {($start + $end + 1) / 2}]
    lappend slots [list $chain up $start $middle] [list $chain down $middle $end]
}

# Fill the slots clock by clock, from stripes of equal count taken west to east or back
set chains [dict create]
set position 0
set last_x ""
foreach domain $order {
    set members [dict get $groups $domain]
    set first $position
    set position [expr {$position + [llength $members]}]
    set ascending [lsort -integer -index 1 $members]
    if {$last_x ne "" && abs([lindex $ascending end 1] - $last_x) < abs([lindex $ascending 0 1] - $last_x)} {
        set ascending [lreverse $ascending]
    }
    set taken 0
    foreach slot $slots {
        lassign $slot chain direction start end
        set size [expr {min($end, $position) - max($start, $first)}]
        if {$size <= 0} continue
        set stripe [lrange $ascending $taken [expr {$taken + $size - 1}]]
        incr taken $size
        set stripe [lsort -integer -index 2 $stripe]
        if {$direction eq "down"} { set stripe [lreverse $stripe] }
        foreach flop $stripe { dict lappend chains $chain $flop }
    }
    set last_x [lindex [dict get $chains [lindex [dict keys $chains] end]] end 1]
}

# Keep chains from ending on a register that captures another clock
set moved 0
dict for {chain members} $chains {
    set last [lindex $members end]
    if {![scan::foreign_capture [lindex $last 0] [lindex $last 3 0]]} continue
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set other [lindex $members $index]
        if {[lindex $other 3] eq [lindex $last 3] && ![scan::foreign_capture [lindex $other 0] [lindex $other 3 0]]} {
            lset members $index $last
            lset members end $other
            dict set chains $chain $members
            incr moved
            break
        }
    }
}
if {$moved} { puts "scan_stitch: $moved chains no longer end on a register that captures another clock" }

# Number the chains after the nearest pair of ports, or west to east while the pins are unplaced
set ends {}
set pins {}
set placed 1
for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set pair {}
    foreach bus [list $::scan_in_port $::scan_out_port] {
        set port [$block findBTerm "$bus\[$index\]"]
        if {$port eq "NULL"} { error "scan_stitch: no port $bus\[$index\]" }
        if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} { set placed 0 }
        set box [$port getBBox]
        lappend pair [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend pins $pair
}
set costs {}
dict for {chain members} $chains {
    lassign [lrange [lindex $members 0] 1 2] start_x start_y
    lassign [lrange [lindex $members end] 1 2] end_x end_y
    lappend ends [list $chain $start_x]
    for {set index 0} {$index < $::scan_chain_count} {incr index} {
        lassign [lindex $pins $index] in_x in_y out_x out_y
        set cost [expr {abs($in_x - $start_x) + abs($in_y - $start_y) + abs($out_x - $end_x) + abs($out_y - $end_y)}]
        lappend costs [list $chain $index $cost]
    }
}
set numbering [dict create]
if {$placed} {
    set taken {}
    foreach option [lsort -integer -index 2 $costs] {
        lassign $option chain index
        if {[dict exists $numbering $chain] || [dict exists $taken $index]} continue
        dict set numbering $chain $index
        dict set taken $index 1
    }
} else {
    puts "scan_stitch: WARNING the scan pins are not placed; chains are numbered west to east"
    set index 0
    foreach end [lsort -integer -index 1 $ends] { dict set numbering [lindex $end 0] $index; incr index }
}

# Stitch each chain from its input port to its output port
set lockups 0
set buffers 0
dict for {chain members} $chains {
    set index [dict get $numbering $chain]
    set input [$block findBTerm "$::scan_in_port\[$index\]"]
    set output [$block findBTerm "$::scan_out_port\[$index\]"]
    set flavour [scan::flavour [lindex $members 0 0]]

    # Buffer the input port
    set port_net [scan::output_net $block $input "$::scan_in_port\[$index\]"]
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [scan::kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer"} {
        set net [scan::output_net $block [[[lindex $loads 0] getInst] getFirstOutput] scan_in_net_$index]
    } elseif {[llength $loads] == 0} {
        set box [$input getBBox]
        set buffer [scan::place_cell $block [$db findMaster BUFx2_ASAP7_75t_$flavour] scan_in_buffer_$index [$box xMin] [$box yMin]]
        [$buffer findITerm A] connect $port_net
        set net [odb::dbNet_create $block scan_in_net_$index]
        [$buffer findITerm Y] connect $net
        incr buffers
    } else {
        error "scan_stitch: $::scan_in_port\[$index\] already drives logic"
    }

    # Link the flops, with a lockup latch where the clock changes
    set previous ""
    set position 0
    foreach flop $members {
        set inst [lindex $flop 0]
        set root [lindex $flop 3 0]
        if {$previous ne "" && $root ne [lindex $previous 3 0]} {
            set from [lindex $previous 0]
            lassign [$from getLocation] x y
            set latch [scan::place_cell $block [$db findMaster DLLx1_ASAP7_75t_[scan::flavour $from]] scan_lockup_${index}_$position $x $y]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${index}_${position}_q]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [scan::output_net $block [$inst findITerm QN] scan_net_${index}_$position]
        set previous $flop
        incr position
    }

    # Drive the output port from the last flop through a gate that scan_en opens, and a buffer
    set port_net [$output getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "$::scan_out_port\[$index\]"]
        $output connect $port_net
    }
    set driver [scan::driver $port_net]
    if {$driver ne ""} {
        lassign [scan::source_of $port_net] source
        if {$source eq "" || [scan::is_port $source] || [scan::kind [[$source getInst] getMaster]] ne "tie"} {
            error "scan_stitch: $::scan_out_port\[$index\] is driven by logic, not by a tie"
        }
        set old [$driver getInst]
        $driver disconnect
        set inputs [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $old
        foreach old_net $inputs { scan::sweep $old_net }
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { error "scan_stitch: $::scan_out_port\[$index\] also feeds [[$iterm getInst] getName]" }
    }
    set box [$output getBBox]
    set flavour [scan::flavour $inst]
    set gate [scan::place_cell $block [$db findMaster AND2x2_ASAP7_75t_$flavour] scan_out_gate_$index [$box xMin] [$box yMin]]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$inst findITerm SE] getNet]
    set net [odb::dbNet_create $block scan_out_net_$index]
    [$gate findITerm Y] connect $net
    set buffer [scan::place_cell $block [$db findMaster BUFx2_ASAP7_75t_$flavour] scan_out_buffer_$index [$box xMin] [$box yMin]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr buffers
}
puts "scan_stitch: [dict size $chains] chains, $lockups lockup latches, $buffers port buffers, outputs gated by $::scan_enable_port"

# Power the new cells
if {[llength [$block getGlobalConnects]]} { global_connect }

# Trace, check and write the chains
scan::report_chains
