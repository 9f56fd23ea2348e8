# Clock tree and post-tree repair

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Estimate clock wires on M5. The platform's clock estimate (51 ohm/um) is
# closer to M2 and makes the tree builder add levels.
set_wire_rc -clock -layer M5

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
            lappend cells $inst
        }
    }
    return $cells
}

proc report_progress {label} {
    estimate_parasitics -placement
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold [sta::format_time [sta::worst_slack_cmd min] 1]
    lassign [netlist_area] cells area
    puts [format "%-28s setup WNS %7s ps, hold WNS %7s ps, %d cells, %.1f um2" $label $setup $hold $cells $area]
}

# Find the registers that exchange data with each macro
set talkers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    set registers {}
    foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
            lappend registers [$inst getName]
        }
    }
    dict set talkers $name [lsort -unique $registers]
}

# Take the macros' clock pins off the tree. The tree builder would otherwise
# give them a macro tree of their own, clocked well before the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        set sinks {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {![$master isBlock] && ![string match ICG* [$master getName]] && [$sink isInputSignal]} {
                lappend sinks [[$sink getInst] getName]
            }
        }
        lappend macro_clocks [list $iterm [$net getName] $sinks]
        $iterm disconnect
        puts "macro clock [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName] ([llength $sinks] registers on it)"
    }
}

# Upsize the clock gates. The RTL's ICGx1 (RVT) adds about 10 ps to every
# gated branch against ICGx4 (LVT), which the tree then pads on every free
# branch too.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        puts "clock gate [$inst getName] at ([format %.1f [microns [lindex [$inst getLocation] 0]]]\
            [format %.1f [microns [lindex [$inst getLocation] 1]]]) upsized to ICGx4_ASAP7_75t_L"
    }
}

# Build the trees
set tree_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Move each tree buffer whose loads all lie far to one side onto their
# centroid
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]}]
    lassign [$inst getLocation] x y
    set distance [expr {hypot($center_x - $x, $center_y - $y)}]
    if {$distance > 30 * $dbu && $distance > $spread} {
        $inst setLocation [expr {round($center_x)}] [expr {round($center_y)}]
        puts [format "tree buffer %s moved %.1f um onto its loads" [$inst getName] [microns $distance]]
    }
}
estimate_parasitics -placement

# Bring each gated subtree up to the free registers' mean arrival with
# stages at the gate's output
proc domain_means {} {
    set sums [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            set domain free
            for {set level 0} {$level < 16} {incr level} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                if {[string match ICG* [[$driver getMaster] getName]]} {
                    set domain [$driver getName]
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            dict lappend sums "$clock $domain" [expr {[dict get $corners slow] * 1e12}]
        }
    }
    set means [dict create]
    dict for {key values} $sums {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}
set means [domain_means]
dict for {key mean} $means {
    puts [format "domain %-40s %.1f ps" $key $mean]
}
set target [dict get $means "CLK_CORE free"]
set padded 0
dict for {key mean} $means {
    lassign $key clock domain
    if {$domain eq "free" || $mean > $target - 15.0} {
        continue
    }
    set stages [expr {max(1, round(($target - $mean) / 28.0))}]
    set gate [$block findInst $domain]
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $stages} {incr index} {
        insert_buffer -buffer_cell $tree_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
            -buffer_name clock_trim_${padded} -net_name clock_trim_${padded}
        incr padded
    }
    puts [format "domain %s: %d stages at the gate, %.1f ps below the free registers" $domain $stages \
        [expr {$target - $mean}]]
}
if {$padded > 0} {
    estimate_parasitics -placement
    dict for {key mean} [domain_means] {
        puts [format "domain %-40s %.1f ps after trimming" $key $mean]
    }
}

# Feeds: a tree buffer placed at its loads and fed from a chosen level of the
# branch above them. Each feed steps up or down its branch until its loads
# reach their target arrival at the slow corner.
set feed_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set feeds {}
proc branch_above {net} {
    set branch [list $net]
    while {[llength $branch] < 8} {
        set driver ""
        foreach iterm [[lindex $branch end] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend branch [[$driver findITerm A] getNet]
    }
    return $branch
}
proc add_feed {kind clock name x y loads branch} {
    global block feed_buffer feeds
    set buffer [odb::dbInst_create $block $feed_buffer $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    # A net may not share its buffer's name: the netlist would declare the
    # name twice
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set level [expr {min(1, [llength $branch] - 1)}]
    [$buffer findITerm A] connect [lindex $branch $level]
    lappend feeds [list $kind $clock $loads $buffer $branch $level]
}

# Feed each late leaf from above its slow parent. The H-tree puts branch
# points at the geometric centre of the clock's sinks, which left the port
# registers along the north edge on 150 um nets and up to 100 ps behind the
# rest.
estimate_parasitics -placement
set leaf_arrivals [dict create]
set clock_arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set arrival [expr {[dict get $corners slow] * 1e12}]
        dict lappend leaf_arrivals [list $clock [[sta::sta_to_db_pin $pin] getNet]] $arrival
        dict lappend clock_arrivals $clock $arrival
    }
}
set index 0
dict for {key values} $leaf_arrivals {
    lassign $key clock net
    set all [dict get $clock_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$leaf_mean < $mean + 20.0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set branch [branch_above [[$driver findITerm A] getNet]]
    if {[llength $branch] < 2} {
        continue
    }
    puts [format "late leaf %s: %.1f ps against the %s mean of %.1f ps" [$driver getName] $leaf_mean $clock $mean]
    lassign [$driver getLocation] x y
    add_feed leaves $clock clock_feed_$index $x $y [list [$driver findITerm A]] $branch
    incr index
}

# Give each macro clock pin a feed of its own beside the pin, on the branch
# above the nearest register of the same clock net. The macro is clocked
# about 25 ps (SS) ahead of the registers that exchange data with it. That
# covers most of its 50 ps input hold without buffers, and costs its write
# paths the same 25 ps out of a full cycle.
set macro_lead 25.0
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm root_name sinks
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach name $sinks {
        set register [$block findInst $name]
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $register
        }
    }
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 2 * $dbu - [$feed_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    add_feed macro "" clock_macro_$index $x $pin_y [list $iterm] [branch_above [[$nearest findITerm CLK] getNet]]
    incr index
    puts [format "macro clock %s/%s fed beside the pin, nearest register %s at %.1f um" [$inst getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [microns $best]]
}
global_connect

# Tune the feeds together. Each one remembers how far off every level it
# tried was, never steps back onto a level that was off the other way, and
# ends on its best level.
proc measure_feeds {} {
    global feeds talkers macro_lead
    estimate_parasitics -placement
    set by_name [dict create]
    set by_net [dict create]
    set by_clock [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            set arrival [expr {[dict get $corners slow] * 1e12}]
            dict set by_name "$clock [[$iterm getInst] getName]" $arrival
            dict lappend by_net [[$iterm getNet] getName] $arrival
            dict lappend by_clock $clock $arrival
        }
    }
    set errors {}
    foreach feed $feeds {
        lassign $feed kind clock loads buffer branch level
        if {$kind eq "macro"} {
            set iterm [lindex $loads 0]
            set name [[$iterm getInst] getName]
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
            lassign [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clock corners
            set arrival [expr {[dict get $corners slow] * 1e12}]
            set values {}
            foreach register [dict get $talkers $name] {
                if {[dict exists $by_name "$clock $register"]} {
                    lappend values [dict get $by_name "$clock $register"]
                }
            }
            set target [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $macro_lead}]
            set label "$name/[[$iterm getMTerm] getName]"
        } else {
            set values {}
            foreach iterm $loads {
                set leaf_net [[[$iterm getInst] findITerm Y] getNet]
                if {[dict exists $by_net [$leaf_net getName]]} {
                    lappend values {*}[dict get $by_net [$leaf_net getName]]
                }
            }
            set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set all [dict get $by_clock $clock]
            set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            set label "[$buffer getName] ([llength $loads] leaves)"
        }
        puts [format "feed %-48s %6.1f ps from level %d, target %6.1f ps" $label $arrival $level $target]
        lappend errors [expr {$arrival - $target}]
    }
    return $errors
}
proc set_level {buffer branch level} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $branch $level]
}
set tried [dict create]
for {set round 0} {$round < 5} {incr round} {
    set errors [measure_feeds]
    set moved 0
    set tuned {}
    foreach feed $feeds error $errors {
        lassign $feed kind clock loads buffer branch level
        dict set tried $buffer $level $error
        set next $level
        if {$error > 15.0 && $level < [llength $branch] - 1} {
            set next [expr {$level + 1}]
        } elseif {$error < -25.0 && $level > 0} {
            set next [expr {$level - 1}]
        }
        if {$next != $level && [dict exists $tried $buffer $next] && \
                ($error > 0) != ([dict get $tried $buffer $next] > 0)} {
            set next $level
        }
        if {$next != $level} {
            set level $next
            set_level $buffer $branch $level
            incr moved
        }
        lappend tuned [list $kind $clock $loads $buffer $branch $level]
    }
    set feeds $tuned
    if {$moved == 0} {
        break
    }
}
set tuned {}
foreach feed $feeds {
    lassign $feed kind clock loads buffer branch level
    set best ""
    dict for {tried_level error} [dict get $tried $buffer] {
        if {$best eq "" || abs($error) < abs([dict get $tried $buffer $best])} {
            set best $tried_level
        }
    }
    if {$best != $level} {
        set level $best
        set_level $buffer $branch $level
    }
    lappend tuned [list $kind $clock $loads $buffer $branch $level]
}
set feeds $tuned
measure_feeds

# Delay each early leaf by one stage at its own driver
set leaf_arrivals [dict create]
set clock_arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set arrival [expr {[dict get $corners slow] * 1e12}]
        dict lappend leaf_arrivals [list $clock [[sta::sta_to_db_pin $pin] getNet]] $arrival
        dict lappend clock_arrivals $clock $arrival
    }
}
set index 0
dict for {key values} $leaf_arrivals {
    lassign $key clock net
    set all [dict get $clock_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set leaf_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$leaf_mean > $mean - 30.0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$driver getLocation] x y
    if {[catch {insert_buffer -buffer_cell $tree_buffer -net [$net getName] -location [list [microns $x] [microns $y]] \
                    -buffer_name clock_delay_$index -net_name clock_delay_$index} message]} {
        puts "early leaf [$net getName]: no stage added, $message"
        continue
    }
    puts [format "early leaf %s: %.1f ps against the %s mean of %.1f ps, one stage added" [$net getName] \
        $leaf_mean $clock $mean]
    incr index
}
estimate_parasitics -placement

# Pull in the late tail. The feeds above hang on the upper branch nets and
# slow the other subtrees there: at the first global route a whole quadrant
# (the sequencer and the peak search, nine leaves) came 60 ps after the mean
# and set both the insertion (383 ps) and the skew (81 ps). Each round finds
# the highest tree buffer whose registers all arrive late on average, and
# hangs it one level higher, skipping its parent. A move stays only if the
# clock's latest arrival falls and its spread does not grow.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
    }
    return ""
}
proc arrival_spread {} {
    estimate_parasitics -placement
    set spread [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set values {}
        set subtrees [dict create]
        dict for {pin corners} $pins {
            set arrival [expr {[dict get $corners slow] * 1e12}]
            lappend values $arrival
            set net [[sta::sta_to_db_pin $pin] getNet]
            for {set level 0} {$level < 16} {incr level} {
                set driver [tree_driver $net]
                if {$driver eq ""} {
                    break
                }
                dict lappend subtrees [$driver getName] $arrival
                set net [[$driver findITerm A] getNet]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        dict set spread $clock [list $mean $latest [expr {$latest - $earliest}] $subtrees]
    }
    return $spread
}
set tried_late {}
for {set round 0} {$round < 8} {incr round} {
    set spread [arrival_spread]
    lassign [dict get $spread CLK_CORE] mean latest skew subtrees
    puts [format "late tail round %d: CLK_CORE mean %.1f ps, latest %.1f ps, spread %.1f ps" $round $mean $latest $skew]
    if {$latest <= $mean + 25.0} {
        break
    }
    # The largest subtree that is late on average and can still go up a level
    set best ""
    set best_count 0
    dict for {name values} $subtrees {
        set count [llength $values]
        set subtree_mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        if {$subtree_mean < $mean + 20.0 || $count <= $best_count || $name in $tried_late} {
            continue
        }
        set inst [$block findInst $name]
        set parent [tree_driver [[$inst findITerm A] getNet]]
        if {$parent eq "" || [tree_driver [[$parent findITerm A] getNet]] eq ""} {
            continue
        }
        set best $inst
        set best_count $count
    }
    if {$best eq ""} {
        puts "late tail: no late subtree left to move"
        break
    }
    lappend tried_late [$best getName]
    set old_net [[$best findITerm A] getNet]
    set parent [tree_driver $old_net]
    set new_net [[$parent findITerm A] getNet]
    [$best findITerm A] disconnect
    [$best findITerm A] connect $new_net
    lassign [dict get [arrival_spread] CLK_CORE] new_mean new_latest new_skew
    if {$new_latest < $latest - 2.0 && $new_skew <= $skew} {
        puts [format "late tail: %s (%d registers) moved above %s, latest %.1f ps, spread %.1f ps" \
            [$best getName] $best_count [$parent getName] $new_latest $new_skew]
    } else {
        [$best findITerm A] disconnect
        [$best findITerm A] connect $old_net
        puts [format "late tail: %s (%d registers) left under %s, the move gave latest %.1f ps, spread %.1f ps" \
            [$best getName] $best_count [$parent getName] $new_latest $new_skew]
    }
}

# Estimate again after the last reconnection, or the next buffer insertion
# stops on stale parasitics (EST-0104)
estimate_parasitics -placement

# Match the insertion of the two trees at the slow corner. The shorter tree
# gets a chain of tree buffers at its root. The second stage is measured, and
# the gap is closed to the nearest whole stage at that delay.
proc mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means slow] * 1e12}]
}
set core_mean [mean_arrival CLK_CORE]
set fab_mean [mean_arrival CLK_FAB]
puts [format "tree insertion before matching: CLK_CORE %.1f ps, CLK_FAB %.1f ps" $core_mean $fab_mean]
set early_port [expr {$core_mean < $fab_mean ? "clk_core" : "clk_fab"}]
set early_clock [expr {$core_mean < $fab_mean ? "CLK_CORE" : "CLK_FAB"}]
set late_clock [expr {$core_mean < $fab_mean ? "CLK_FAB" : "CLK_CORE"}]
set port_net [[$block findBTerm $early_port] getNet]
set root_load [[lindex [$port_net getITerms] 0] getInst]
lassign [$root_load getLocation] root_x root_y
set stage 0
proc add_stage {} {
    global tree_buffer port_net early_port root_x root_y stage
    insert_buffer -buffer_cell $tree_buffer -net [$port_net getName] \
        -location [list [microns $root_x] [microns $root_y]] \
        -buffer_name clock_match_${early_port}_$stage -net_name clock_match_${early_port}_$stage
    incr stage
}
set gap [expr {[mean_arrival $late_clock] - [mean_arrival $early_clock]}]
if {$gap > 10.0} {
    add_stage
    estimate_parasitics -placement
    set first [expr {[mean_arrival $late_clock] - [mean_arrival $early_clock]}]
    add_stage
    estimate_parasitics -placement
    set remaining [expr {[mean_arrival $late_clock] - [mean_arrival $early_clock]}]
    set step [expr {$first - $remaining}]
    puts [format "match: %.1f ps apart, %.1f ps for the first stage, %.1f ps for the next" $gap \
        [expr {$gap - $first}] $step]
    for {set extra [expr {round($remaining / $step)}]} {$extra > 0} {incr extra -1} {
        add_stage
    }
    estimate_parasitics -placement
}
puts [format "tree insertion after matching: CLK_CORE %.1f ps, CLK_FAB %.1f ps, %d stages on %s" \
    [mean_arrival CLK_CORE] [mean_arrival CLK_FAB] $stage $early_port]

# Place the new tree cells in their regions and legalize
join_regions
pad_spares
detailed_placement
report_progress "tree built"

# Source the constraints again, so that port budgets count from the built
# tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
sta::set_analysis_type_cmd on_chip_variation
report_progress "constraints on the tree"

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_passes 4
report_progress "setup repaired"

# Swap SLVT cells that have slack to LVT, most slack first, in batches. A
# batch only takes cells with 80 ps of slack or more, and timing is updated
# between batches.
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [standard_cells] {
        incr total
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}
set slvt_target 0.27
set slvt_margin 80.0
set batch 400
lassign [slvt_share] slvt total
puts [format "SLVT before swap: %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
set swapped 0
set db [ord::get_db]
while {$slvt > $slvt_target * $total} {
    set ranked {}
    foreach inst [standard_cells] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_SL $name] || [string match ICG* $name]} {
            continue
        }
        set lvt [$db findMaster [string range $name 0 end-2]L]
        if {$lvt eq "NULL"} {
            continue
        }
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack]} {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
        if {$slack >= $slvt_margin} {
            lappend ranked [list $slack $inst $lvt]
        }
    }
    if {[llength $ranked] == 0} {
        puts "SLVT swap: no cell left with enough slack"
        break
    }
    set count [expr {min($batch, int(ceil($slvt - $slvt_target * $total)))}]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]] {
        lassign $entry slack inst lvt
        $inst swapMaster $lvt
        incr swapped
        incr slvt -1
    }
    puts [format "SLVT swap: %d cells so far, worst setup slack %s ps" $swapped \
        [sta::format_time [sta::worst_slack_cmd max] 1]]
}
lassign [slvt_share] slvt total
puts [format "SLVT after swap: %d of %d cells (%.1f%%), %d swapped to LVT" $slvt $total [expr {100.0 * $slvt / $total}] $swapped]
report_progress "SLVT swapped"

# Repair hold last, with the delay cells freed. Count the buffers it adds.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 8} message]} {
    puts "hold repair stopped early: $message"
}
set_dont_use $hold_cells
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
lassign [netlist_area] cells area
puts [format "hold pass func: %d buffers, %.1f um2 (%.2f%% of standard-cell area)" [llength $added] \
    [cell_area $added] [expr {100 * [cell_area $added] / $area}]]

# Legalize and check
join_regions
pad_spares
detailed_placement
check_placement -verbose
report_progress "hold repaired"

write_stage 4_cts_func
