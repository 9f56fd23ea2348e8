# Scan chain report

# Settings that a flow may set before sourcing
if {![info exists ::scan_chain_count]} { set ::scan_chain_count 32 }                 ;# chains, scan_in[i] to scan_out[i]
if {![info exists ::scan_in_port]} { set ::scan_in_port scan_in }                   ;# chain input bus
if {![info exists ::scan_out_port]} { set ::scan_out_port scan_out }                ;# chain output bus
if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }           ;# port of every SE pin
if {![info exists ::scan_balance_percent]} { set ::scan_balance_percent 5 }         ;# longest chain over shortest
if {![info exists ::scan_chain_file]} {                                             ;# chain list, one line per element
    set ::scan_chain_file [file join [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}] scan_chains.txt]
}
if {![info exists ::scan_report_defer]} { set ::scan_report_defer 0 }               ;# 1 defines the procedures only

namespace eval scan {
    variable kinds {}

    # Classify a master once: buffer, inverter, gate, flop, latch, tie, macro or logic
    proc kind {master} {
        variable kinds
        set name [$master getName]
        if {[dict exists $kinds $name]} { return [dict get $kinds $name] }
        set cell [sta::find_liberty_cell $name]
        if {[$master isBlock]} {
            set found macro
        } elseif {[regexp {^ICG} $name]} {
            set found gate
        } elseif {[regexp {^SDF[HL]x} $name]} {
            set found flop
        } elseif {[regexp {^D[HL]Lx} $name]} {
            set found latch
        } elseif {[regexp {^TIE(HI|LO)} $name]} {
            set found tie
        } elseif {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
            set found buffer
        } elseif {$cell ne "NULL" && $cell ne "" && [$cell is_inverter]} {
            set found inverter
        } else {
            set found logic
        }
        dict set kinds $name $found
        return $found
    }

    proc is_port {object} { string match *dbBTerm $object }

    # Return the input port or output pin that drives a net, or nothing
    proc driver {net} {
        if {$net eq "NULL" || $net eq ""} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }

    proc input_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { return [$iterm getNet] }
        }
        return ""
    }

    # Follow a net back through buffers and inverters: {driver inversions}
    proc source_of {net} {
        set inversions 0
        for {set hops 0} {$hops < 1000} {incr hops} {
            set found [driver $net]
            if {$found eq "" || [is_port $found]} { return [list $found $inversions] }
            set inst [$found getInst]
            switch [kind [$inst getMaster]] {
                buffer { set net [input_net $inst] }
                inverter { set net [input_net $inst]; incr inversions }
                default { return [list $found $inversions] }
            }
        }
        error "scan: a loop of buffers at [$net getName]"
    }

    # Port that clocks a pin, through buffers, inverters and clock gates: {root inversions}
    proc clock_root {iterm} {
        set net [$iterm getNet]
        set inversions 0
        for {set hops 0} {$hops < 100} {incr hops} {
            lassign [source_of $net] found flips
            incr inversions $flips
            if {$found eq ""} { return [list "" $inversions] }
            if {[is_port $found]} { return [list [$found getName] $inversions] }
            set inst [$found getInst]
            if {[kind [$inst getMaster]] ne "gate"} {
                return [list "[$inst getName]/[[$found getMTerm] getName]" $inversions]
            }
            set net [[$inst findITerm CLK] getNet]
        }
        error "scan: no clock root for [[$iterm getInst] getName]"
    }

    # True of a register whose D comes straight from a register of another clock
    proc foreign_capture {inst root} {
        lassign [source_of [[$inst findITerm D] getNet]] found
        if {$found eq "" || [is_port $found]} { return 0 }
        set source [$found getInst]
        if {[kind [$source getMaster]] ni {flop latch}} { return 0 }
        return [expr {[lindex [clock_root [$source findITerm CLK]] 0] ne $root}]
    }

    # Data pin of an AND2 whose other input is the scan enable, or nothing
    proc output_gate {inst} {
        if {![regexp {^AND2x} [[$inst getMaster] getName]]} { return "" }
        set enable [[ord::get_db_block] findBTerm $::scan_enable_port]
        if {[lindex [source_of [[$inst findITerm B] getNet]] 0] eq $enable} { return A }
        if {[lindex [source_of [[$inst findITerm A] getNet]] 0] eq $enable} { return B }
        return ""
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Trace every chain back from its output, check it, write the list and print the summary
    proc report_chains {} {
        set block [ord::get_db_block]
        set problems {}
        set chained {}
        set lines [list "# chain position kind instance clock edge polarity" \
                       "# polarity: the element's output is the value shifted in from the chain input, inverted when 1" \
                       "# a flop output is QN, so every flop inverts; a lockup latch (open while its clock is low) or an output gate does not, and takes no shift cycle" \
                       "# instance names are as in the netlist, without escapes"]
        set summary {}
        set lengths {}

        for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
            set output_name "$::scan_out_port\[$chain\]"
            set input_name "$::scan_in_port\[$chain\]"
            set output [$block findBTerm $output_name]
            if {$output eq "NULL"} { lappend problems "$output_name is no port"; continue }

            # Walk back from the output to the input
            set elements {}
            set net [$output getNet]
            set closed 0
            while {1} {
                lassign [source_of $net] found flips
                if {$found eq ""} {
                    set open [expr {[llength $elements] ? "the scan input of [lindex $elements 0 1]" : $output_name}]
                    lappend problems "chain $chain: nothing drives $open"
                    break
                }
                if {[is_port $found]} {
                    if {[$found getName] eq $input_name} {
                        set elements [linsert $elements 0 [list port $input_name - $flips]]
                        set closed 1
                    } else {
                        lappend problems "chain $chain starts at port [$found getName], not $input_name"
                    }
                    break
                }
                set inst [$found getInst]
                set name [string map {\\ ""} [$inst getName]]
                if {[dict exists $chained $name]} { lappend problems "chain $chain: $name is already in chain [dict get $chained $name]"; break }
                switch [kind [$inst getMaster]] {
                    flop { set next SI; set what flop }
                    latch { set next D; set what lockup }
                    logic {
                        set next [output_gate $inst]
                        if {$next eq ""} { lappend problems "chain $chain: [[$found getNet] getName] comes from $name ([[$inst getMaster] getName])"; break }
                        set net [[$inst findITerm $next] getNet]
                        set elements [linsert $elements 0 [list gate $name - $flips $inst -]]
                        continue
                    }
                    default { lappend problems "chain $chain: [[$found getNet] getName] comes from $name ([[$inst getMaster] getName])"; break }
                }
                dict set chained $name $chain
                lassign [clock_root [$inst findITerm CLK]] root inversions
                if {$what eq "lockup"} {
                    set edge low
                } else {
                    set edge [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2 ? "fall" : "rise"}]
                }
                set elements [linsert $elements 0 [list $what $name $root $flips $inst $edge]]
                set net [[$inst findITerm $next] getNet]
            }
            if {!$closed} continue

            # Work out polarities, lockups and ends going forwards
            set polarity 0
            set flops 0
            set lockups 0
            set previous ""
            set previous_edge ""
            set latch_clock ""
            set first ""
            set last ""
            set index 0
            lassign [lindex $elements 0] - - - flips
            set pending $flips
            lappend lines [format "%d %d port %s - - %d" $chain $index $input_name $polarity]
            foreach element [lrange $elements 1 end] {
                lassign $element what name root flips inst edge
                set polarity [expr {($polarity + $pending + ($what eq "flop")) % 2}]
                set pending $flips
                incr index
                lappend lines [format "%d %d %s %s %s %s %d" $chain $index $what $name $root $edge $polarity]
                if {$what eq "gate"} continue
                if {$what eq "lockup"} {
                    incr lockups
                    set latch_clock $root
                    if {$previous eq ""} { lappend problems "chain $chain: lockup latch $name before any flop" }
                    continue
                }
                if {$root eq "" || [$block findBTerm $root] eq "NULL"} { lappend problems "chain $chain: $name is clocked from '$root', not a port" }
                if {$previous_edge eq "rise" && $edge eq "fall"} { lappend problems "chain $chain: $name takes the falling edge after a rising-edge flop" }
                set previous_edge $edge
                if {$previous ne "" && $root ne $previous && $latch_clock ne $previous} {
                    lappend problems "chain $chain: $name ($root) follows a $previous flop without a lockup latch"
                }
                set latch_clock ""
                set previous $root
                if {$first eq ""} { set first $name }
                set last $name
                set last_inst $inst
                incr flops
            }
            set polarity [expr {($polarity + $pending) % 2}]
            lappend lines [format "%d %d port %s - - %d" $chain [incr index] $output_name $polarity]
            if {$flops == 0} { lappend problems "chain $chain holds no flop"; continue }
            if {[foreign_capture $last_inst $previous]} { lappend problems "chain $chain ends on $last, whose D comes from another clock" }
            lappend lengths $flops
            lappend summary [list $chain $flops $lockups $first $last]
        }

        # Check that every scan flop is chained and enabled
        set enable [$block findBTerm $::scan_enable_port]
        set loose {}
        set unenabled {}
        set total 0
        foreach inst [$block getInsts] {
            set what [kind [$inst getMaster]]
            if {$what ni {flop gate}} continue
            if {$what eq "flop"} {
                incr total
                set name [string map {\\ ""} [$inst getName]]
                if {![dict exists $chained $name]} { lappend loose $name }
            }
            lassign [source_of [[$inst findITerm SE] getNet]] found
            if {$found ne $enable} { lappend unenabled [string map {\\ ""} [$inst getName]] }
        }
        if {[llength $loose]} { lappend problems "[llength $loose] scan flops are in no chain: [join [lrange $loose 0 4] {, }]" }
        if {[llength $unenabled]} { lappend problems "[llength $unenabled] SE pins are not on $::scan_enable_port: [join [lrange $unenabled 0 4] {, }]" }
        if {[llength $lengths]} {
            set longest [tcl::mathfunc::max {*}$lengths]
            set shortest [tcl::mathfunc::min {*}$lengths]
            if {100.0 * ($longest - $shortest) > $::scan_balance_percent * $longest} {
                lappend problems "chains run from $shortest to $longest flops, over $::scan_balance_percent%"
            }
        }

        # Write the chain list
        set totals [list 0 0]
        foreach row $summary {
            lset totals 0 [expr {[lindex $totals 0] + [lindex $row 1]}]
            lset totals 1 [expr {[lindex $totals 1] + [lindex $row 2]}]
        }
        set header [list "# [llength $summary] chains, [lindex $totals 0] of $total scan flops, [lindex $totals 1] lockup latches"]
        lappend header "# chain length lockups first last"
        foreach row $summary { lappend header "# [join $row { }]" }
        file mkdir [file dirname $::scan_chain_file]
        set channel [open $::scan_chain_file w]
        puts $channel [join [concat $header $lines] \n]
        close $channel

        # Print the summary
        puts "scan_report: [llength $summary] chains, [lindex $totals 0] of $total scan flops, [lindex $totals 1] lockup latches"
        puts [format "%5s %6s %7s  %s" chain length lockups "first / last"]
        foreach row $summary {
            lassign $row chain flops lockups first last
            puts [format "%5d %6d %7d  %s / %s" $chain $flops $lockups $first $last]
        }
        puts "scan_report: chain list in $::scan_chain_file"
        foreach problem $problems { puts "scan_report: ERROR $problem" }
        if {[llength $problems]} { error "scan_report: [llength $problems] problems with the scan chains" }
    }
}

# Report unless the stitcher only wanted the procedures
if {!$::scan_report_defer} { scan::report_chains }
