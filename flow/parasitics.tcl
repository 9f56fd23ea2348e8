# Parasitics read under a guard

# Read a SPEF and stop when the reader could not place any of it (a pin or a
# net not found) or printed any other message that the session has not
# listed, with its reason, in ::parasitics_allowed (message id -> reason).
# A SPEF that is read only in part times a different block without failing.
if {![info exists ::parasitics_allowed]} {
    set ::parasitics_allowed [dict create]
}

proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "parasitics: $spef is missing"
    }
    utl::teeStringBegin
    set failed [catch {read_spef {*}$args $spef} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "parasitics: read_spef stopped on $spef: $message"
    }

    # Sort the reader's messages
    set pins 0
    set nets 0
    set capped {}
    set unlisted {}
    set listed [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\[(WARNING|ERROR|CRITICAL) ([A-Z]+-[0-9]+)\]} $line -> level id]} {
            continue
        }
        if {[string match {*message limit*reached*} $line]} {
            lappend capped $id
        } elseif {$id eq "STA-1648" || [regexp {instance \S+ not found|pin \S+ not found} $line]} {
            incr pins
        } elseif {$id eq "STA-1650" || [regexp {net \S+ not found} $line]} {
            incr nets
        } elseif {[dict exists $::parasitics_allowed $id]} {
            dict incr listed $id
        } else {
            lappend unlisted $line
        }
    }
    dict for {id count} $listed {
        puts "parasitics: $count $id messages, listed: [dict get $::parasitics_allowed $id]"
    }
    if {$pins > 0 || $nets > 0 || [llength $unlisted] > 0} {
        set more [expr {[llength $capped] > 0 ? " (at least: the reader stopped printing [join $capped { and }])" : ""}]
        puts "parasitics: STOP, $spef was not read whole: $pins pins and $nets nets not found$more,\
            [llength $unlisted] other messages not listed"
        foreach line [lrange $unlisted 0 9] {
            puts "parasitics:   $line"
        }
        error "parasitics: $spef was not read whole"
    }
    puts "parasitics: read $spef[expr {[llength $args] > 0 ? " ($args)" : ""}], every pin and net found"
}
