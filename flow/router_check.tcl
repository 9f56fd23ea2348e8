# Router's own rule check on a routed block

# Checks the whole block, or with CHECK_MARKERS only a window of 0.5 um
# around each marker of an earlier router report.
source [file join [file dirname [info script]] setup.tcl]
set layout $::env(CHECK_LAYOUT)
set report $::env(CHECK_REPORT)

# Read the block from DEF as the metal stage reads it, or from a database
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "router check: read $layout"

# Check the whole block, or the window of each earlier marker
proc read_markers {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}
if {[info exists ::env(CHECK_MARKERS)]} {
    set_thread_count 4
    set found ""
    set windows 0
    foreach {all type sources x1 y1 x2 y2} [read_markers $::env(CHECK_MARKERS)] {
        set box [lmap value [list [expr {$x1 - 0.5}] [expr {$y1 - 0.5}] [expr {$x2 + 0.5}] [expr {$y2 + 0.5}]] {
            expr {int(round($value * $units))}
        }]
        drt::check_drc -box $box -output_file $report.window
        set file [open $report.window]
        append found [read $file]
        close $file
        file delete $report.window
        incr windows
    }
    set file [open $report w]
    puts -nonewline $file $found
    close $file
    puts "router check: $windows windows of the markers in $::env(CHECK_MARKERS)"
} else {
    set_thread_count 8
    drt::check_drc -output_file $report
}
set_thread_count 4

# Count the markers by rule and by the kind of each net: rail, a net with a
# non-default rule (the clock trunks), or another signal
set markers [read_markers $report]
set kinds [dict create]
foreach {all type sources x1 y1 x2 y2} $markers {
    set classes {}
    foreach source $sources {
        if {![string match net:* $source]} {
            lappend classes [lindex [split $source :] 0]
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            lappend classes unknown
        } elseif {[$net getSigType] in {POWER GROUND}} {
            lappend classes rail
        } elseif {[$net getNonDefaultRule] ne "NULL"} {
            lappend classes rule
        } else {
            lappend classes signal
        }
    }
    dict incr kinds "$type between [join [lsort $classes] { and }]"
}
puts "router check: [expr {[llength $markers] / 7}] markers in $report"
dict for {kind count} $kinds {
    puts [format "router check: %4d  %s" $count $kind]
}
