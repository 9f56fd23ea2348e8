# Metal-only change on Release 1.1's routed block

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set start [expr {[info exists ::env(METAL_START)] ? $::env(METAL_START) : "[file dirname $build_dir]/start/hoylake_acq.def"}]
set patch_file [expr {[info exists ::env(METAL_PATCH)] ? $::env(METAL_PATCH) : "$flow_dir/metal_patch.txt"}]
set hierarchy [expr {[info exists ::env(METAL_HIERARCHY)] ? $::env(METAL_HIERARCHY) : "$project_root/start/hoylake_acq_1.1.hierarchy"}]
set target_stage 8_metal
set scratch [expr {[info exists ::env(METAL_SCRATCH)] ? $::env(METAL_SCRATCH) : "$project_root/build/backend"}]
file mkdir $scratch $build_dir/reports

# Keep the logic spares, tie cells and tie nets out of repair again, as the
# spare stage left them, since DEF carries no dont-touch flag. The spare
# registers stay free.
proc keep_spares {block} {
    set kept 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts "metal: $kept logic spares and tie cells set dont-touch"
}

# Write the change's database, DEF, netlist and GDS in a session of its own,
# from the routed DEF with every untouched net's wiring as it started, and
# with Release 1.1's module instances
if {[info exists ::env(METAL_WRITE)]} {
    exec python3 $flow_dir/restore_nets.py $start $scratch/${target_stage}_routed.def \
        $scratch/${target_stage}_touched.txt $build_dir/$target_stage.def >@ stdout 2>@ stderr
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $build_dir/$target_stage.def
    set block [ord::get_db_block]
    source $flow_dir/hierarchy.tcl
    restore_hierarchy $block $hierarchy
    keep_spares $block
    write_stage $target_stage

    # Write the DEF again from the database, so that it is the newer of the two
    write_def $build_dir/$target_stage.def
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $build_dir/$target_stage.v
    source $flow_dir/stream.tcl
    stream_gds $build_dir/$target_stage.def $build_dir/$target_stage.gds
    exit
}

# Stop unless the start is Release 1.1's routed block
set start_sum c2c251cca12ab5ff104c36f66dfc33307ee102d444d92de3fa06032c433416e2
if {![file exists $start]} {
    puts "metal: STOP, the start $start is missing (make start)"
    exit 1
}
set sum [lindex [exec sha256sum $start] 0]
if {$sum ne $start_sum} {
    puts "metal: STOP, the start $start has sum $sum, not Release 1.1's routed block ($start_sum)"
    exit 1
}
puts "metal: start $start is Release 1.1's routed block ($sum)"

# Count the rounds. A round after the first also takes the wires off the
# nets of the pins that stopped the router before.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set blocked_file $scratch/${target_stage}_blocked_pins.txt
if {$round == 0} {
    file delete $blocked_file
}

# Read the start with the functional constraints on the built tree
foreach lef $lef_files {
    read_lef $lef
}
read_def $start
set block [ord::get_db_block]

read_constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Read the patch table
set file [open $patch_file]
set lines [split [read $file] \n]
close $file
set patch {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set action [lindex $line 0]
    switch -- $action {
        net {
            if {[llength $line] < 3} {
                error "metal: $patch_file:$number: a net line needs a name and a reason"
            }
        }
        connect - disconnect {
            if {[llength $line] < 5} {
                error "metal: $patch_file:$number: a $action line needs instance, pin, net and reason"
            }
        }
        default {
            error "metal: $patch_file:$number: unknown action '$action'"
        }
    }
    lappend patch [list $number {*}[lrange $line 0 3]]
}

# Record every cell's master, place and status, to show that none changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Start the incremental global route on the block as it stands. The patch
# routes on M2 to M4 only, to keep the masks that change few.
set layers [expr {[info exists ::env(METAL_LAYERS)] ? $::env(METAL_LAYERS) : "M2-M4"}]
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Apply the patch, disconnects before connects of the same pin
set touched [dict create]
foreach entry $patch {
    lassign $entry number action name pin net_name
    if {$action eq "net"} {
        if {[$block findNet $name] ne "NULL"} {
            error "metal: line $number: net $name exists already"
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set touched $name $net
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: line $number: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: line $number: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal: line $number: no net $net_name"
    }
    if {$action eq "disconnect"} {
        if {[$iterm getNet] ne $net} {
            error "metal: line $number: $name/$pin is not on $net_name"
        }
        $iterm disconnect
    } else {
        if {[$iterm getNet] ne "NULL"} {
            error "metal: line $number: $name/$pin is still on [[$iterm getNet] getName]"
        }
        $iterm connect $net
    }
    dict set touched $net_name $net
}
puts "metal: [llength $patch] patch lines, [dict size $touched] nets whose pins change: [join [lsort [dict keys $touched]] {, }]"

keep_spares $block

# Take the wires off the nets of the pins that stopped an earlier round's
# router too
if {[file exists $blocked_file]} {
    set file [open $blocked_file]
    set blocked [lsort -unique [split [string trim [read $file]] \n]]
    close $file
    foreach pin $blocked {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            error "metal: round $round: no pin $pin in the block"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
    puts "metal: round $round: also the nets of the pins that stopped the router before: [join $blocked {, }]"
}

# Take the wires off the touched nets and route them again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/${target_stage}_congestion.rpt

# Keep the global routes of the touched nets only. Read from DEF, every
# other net keeps its wires as Release 1.1 routed them.
set guided 0
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "metal: global routes kept for $guided of [dict size $touched] touched nets"

# Give the router the flow's whole range, since the ports' pins lie on M5 and
# the router stops on a routed net with a pin above its top layer (DRT-0415).
# The touched nets follow their global routes on the patch's layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# Route at 8 threads. When the router stops on a pin without access point
# (DRT-1231), write the pins out and end with code 3, and the stage runs
# again in a fresh session, at most three more rounds. The router also marks
# spacing between Release 1.1's clock trunks, which carry a double-spacing
# rule, and the rails beside them. Those nets have no global route here, so
# the router cannot move them, and the stubborn-tile pass that follows the
# fourth iteration takes over ten minutes without removing a marker. Four
# iterations (0 to 3) end the repair of the touched nets, and the markers
# that remain are judged below.
set_thread_count 8
set drc_file $build_dir/reports/${target_stage}_drc.rpt
set route [list detailed_route -output_drc $drc_file -droute_end_iter 3 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
        lappend pins $pin
    }
    puts "metal: round $round: the router stopped ($message) on pins without access point: [join [lsort -unique $pins] {, }]"
    if {[string match *DRT-1231* $message] && [llength $pins] > 0 && $round < 3} {
        set file [open $blocked_file a]
        puts $file [join [lsort -unique $pins] \n]
        close $file
        puts "metal: round $round: ROUTING AGAIN in a fresh session, round [expr {$round + 1}]"
        exit 3
    }
    error "metal: the router stopped: $message"
}
set_thread_count 4
set violations [drt::detailed_route_num_drvs]
puts "metal: round $round: the router finished with $violations markers"

# Fail on any marker that touches a net of the patch; list the rest, which
# lie between untouched nets only
set file [open $drc_file]
set text [read $file]
close $file
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text]
if {[llength $markers] / 4 != $violations} {
    error "metal: read [expr {[llength $markers] / 4}] markers from $drc_file, the router counted $violations"
}
set own {}
set others [dict create]
foreach {all type sources box} $markers {
    set nets {}
    foreach source $sources {
        if {[string match net:* $source]} {
            lappend nets [string map {\\ {}} [string range $source 4 end]]
        }
    }
    set hit 0
    foreach net $nets {
        if {[dict exists $touched $net]} {
            set hit 1
        }
    }
    if {$hit} {
        lappend own "$type: $sources at $box"
    } else {
        dict incr others "$type between [join [lsort $nets] { and }]"
    }
}
set file [open $build_dir/reports/${target_stage}_markers.txt w]
puts $file "$violations router markers after [expr {$round + 1}] rounds, [llength $own] on the patch's nets"
foreach {kind count} $others {
    puts $file [format "%3d  %s" $count $kind]
}
close $file
puts "metal: [llength $own] markers on the patch's nets, [expr {$violations - [llength $own]}] between untouched nets\
    (listed in $build_dir/reports/${target_stage}_markers.txt)"
if {[llength $own] > 0} {
    error "metal: markers on the patch's nets: [join [lrange $own 0 9] {; }]"
}
if {![design_is_routed -verbose]} {
    error "metal: nets are left unrouted"
}

# Check that no cell was added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $name
    }
}
if {[llength $changed] > 0 || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $before]} {
    error "metal: cells changed: [join [lrange $changed 0 9] {, }]"
}
puts "metal: [dict size $before] cells, none added, removed, moved or resized"

write_def $scratch/${target_stage}_routed.def
set file [open $scratch/${target_stage}_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
exec env METAL_WRITE=1 openroad -no_init -exit -threads 4 [info script] >@ stdout 2>@ stderr
