# Hold report by corner and mode

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/parasitics.tcl
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set build_dir [setting FLOW_BUILD $project_root/build/flow]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set work_dir [setting CHECKS_DIR $project_root/build/checks/hold]
set corners [setting HOLD_CORNERS "SS TT FF"]
set modes [setting HOLD_MODES "func shift"]
set odb [setting HOLD_ODB $build_dir/7_eco.odb]
set near_ps 5.0
set limit_percent 8.0
file mkdir $work_dir

proc fail {message} {
    puts "hold_report: FAIL, $message"
    exit 1
}

# Gather the sessions' figures into the text report and the table
if {[info commands read_db] eq ""} {
    set sections {worst tns violating near endpoints buffers paths}
    set results [dict create]
    set missing {}
    foreach corner $corners {
        foreach mode $modes {
            set path $work_dir/hold_${mode}_$corner.txt
            if {![file exists $path]} {
                lappend missing "$corner $mode (no $path)"
                continue
            }
            set file [open $path]
            set figures [dict create]
            while {[gets $file line] >= 0} {
                if {[string match "#*" $line]} {
                    continue
                }
                if {[catch {llength $line} count] || $count < 2} {
                    fail "cannot read '$line' in $path"
                }
                if {[lindex $line 0] eq "path"} {
                    dict lappend figures paths [lrange $line 1 end]
                } else {
                    dict set figures [lindex $line 0] [lrange $line 1 end]
                }
            }
            close $file
            foreach section [concat $sections done] {
                if {![dict exists $figures $section]} {
                    lappend missing "$corner $mode ($section)"
                }
            }
            dict set results "$corner $mode" $figures
        }
    }
    if {[llength $missing]} {
        fail "no figures for [join $missing {, }]"
    }

    # Write the text report
    set first [dict get $results "[lindex $corners 0] [lindex $modes 0]"]
    lassign [dict get $first buffers] count area cell_area share masters
    set text [open $work_dir/hold_report.txt w]
    set rst [open $work_dir/hold_report.rst w]
    foreach channel [list stdout $text] {
        puts $channel "Hold on [file tail $odb] with extracted SPEF, written by scripts/hold_report.tcl"
        puts $channel ""
        puts $channel [format "%-6s %-6s %10s %10s %10s %12s %10s" corner mode "worst ps" "TNS ps" violating "below ${near_ps} ps" endpoints]
        dict for {key figures} $results {
            puts $channel [format "%-6s %-6s %10.1f %10.1f %10d %12d %10d" {*}$key {*}[dict get $figures worst] \
                {*}[dict get $figures tns] {*}[dict get $figures violating] {*}[dict get $figures near] \
                {*}[dict get $figures endpoints]]
        }
        puts $channel ""
        puts $channel [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 standard-cell area (limit %.0f%%, %s), masters %s" \
            $count $area $share $cell_area $limit_percent [expr {$share < $limit_percent ? "within" : "over"}] $masters]
        puts $channel ""
        puts $channel "three worst hold paths: slack ps, launch > capture clock, startpoint > endpoint"
        dict for {key figures} $results {
            foreach path [dict get $figures paths] {
                lassign $path slack start end launch capture
                puts $channel [format "%-6s %-6s %8.1f  %s > %s  %s > %s" {*}$key $slack $launch $capture $start $end]
            }
        }
    }

    # Write the table for the documents
    puts $rst ".. Written by scripts/hold_report.tcl from [file tail $odb] with extracted SPEF"
    puts $rst ""
    puts $rst ".. list-table:: Hold by corner and mode"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    set headings [list Corner Mode "Worst hold slack (ps)" "Hold TNS (ps)" "Violating endpoints" \
        "Endpoints below $near_ps ps" "Hold buffers" "Hold buffer area (um²)" "Share of cell area (limit 8 %)"]
    puts $rst "   * - [lindex $headings 0]"
    foreach heading [lrange $headings 1 end] {
        puts $rst "     - $heading"
    }
    dict for {key figures} $results {
        lassign [dict get $figures buffers] count area cell_area share
        set cells [list {*}$key [format %.1f [dict get $figures worst]] [format %.1f [dict get $figures tns]] \
            [dict get $figures violating] [dict get $figures near] $count [format %.1f $area] [format "%.2f %%" $share]]
        puts $rst "   * - [lindex $cells 0]"
        foreach cell [lrange $cells 1 end] {
            puts $rst "     - $cell"
        }
    }
    puts $rst ""
    puts $rst ".. list-table:: Three worst hold paths by corner and mode"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    puts $rst "   * - Corner\n     - Mode\n     - Slack (ps)\n     - Clocks\n     - Startpoint\n     - Endpoint"
    dict for {key figures} $results {
        foreach path [dict get $figures paths] {
            lassign $path slack start end launch capture
            puts $rst "   * - [lindex $key 0]\n     - [lindex $key 1]\n     - [format %.1f $slack]\n     - $launch to $capture"
            puts $rst "     - ``$start``\n     - ``$end``"
        }
    }
    close $text
    close $rst
    puts "hold_report: wrote $work_dir/hold_report.txt and $work_dir/hold_report.rst"
    exit 0
}

# One corner and mode in this session
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [setting HOLD_SPEF [setting VIEWS_DIR $build_dir/views]/hoylake_acq_$corner.spef]
set sdc [setting HOLD_SDC $project_root/constraints/hoylake_acq_$mode.sdc]
set result $work_dir/hold_${mode}_$corner.txt
file delete $result
foreach path [list $odb $spef $sdc] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
if {[file mtime $spef] < [file mtime $odb]} {
    fail "$spef is older than $odb"
}
puts "hold_report: $mode at $corner, $odb with $spef"
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries alone
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the mode's constraints as sign-off reads them, on the built tree and
# after the parasitics: the SDC picks the reference pin of its port budgets
# from the clock arrivals, which move by tens of ps once the wires are read.
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "hold_report: read"

set output [open $result w]
proc record {args} {
    puts $::output $args
}

# Slack figures over every hold, removal and clock-gating check
set worst [find_timing_paths -path_delay min -sort_by_slack]
if {![llength $worst]} {
    fail "no hold path is timed in the $mode mode at $corner"
}
# Keep figures, not path ends, since the next search frees them
set worst_slack [get_property [lindex $worst 0] slack]
record worst $worst_slack
record tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
record violating [sta::endpoint_violation_count min]
set near {}
foreach path [find_timing_paths -path_delay min -slack_max $near_ps -group_path_count 1000000 -endpoint_path_count 1] {
    lappend near [get_full_name [get_property $path endpoint]]
}
record near [llength [lsort -unique $near]]
record endpoints [sta::endpoint_count]

# Hold buffers: the cells that hold repair named hold<N>, and any HB delay cell
set cell_area 0.0
set count 0
set area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $cell}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* $name]} {
        incr count
        set area [expr {$area + $cell}]
        dict incr masters $name
    }
}
record buffers $count $area $cell_area [expr {100 * $area / $cell_area}] $masters

# Three worst hold paths
set paths [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 2] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    record path [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "" ? "-" : [get_name $capture]}]
}
record done $mode $corner
close $output
puts "hold_report: $mode at $corner, worst hold [format %.1f $worst_slack] ps, [llength [lrange $paths 0 2]] worst paths, in $result"
exit 0
