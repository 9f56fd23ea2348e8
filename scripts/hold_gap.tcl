# Hold gap from global route to extraction

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow parasitics.tcl]
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set project_root [setting PROJECT_ROOT [file dirname $script_dir]]
set build_dir [setting FLOW_BUILD $project_root/build/flow]
set spef [setting HOLD_SPEF [file dirname $build_dir]/backend/7_eco_func_before.spef]
set work_dir [setting HOLD_GAP_DIR $project_root/build/checks/hold_gap]
set databases {grt 5_grt.odb final 6_final.odb}

proc fail {message} {
    puts "hold_gap: FAIL, $message"
    exit 1
}

# Run the sessions and pair their tables
if {[info commands read_db] eq ""} {
    if {![file exists $project_root/flow/setup.tcl]} {
        fail "no flow/setup.tcl under $project_root, set PROJECT_ROOT to the work tree"
    }
    foreach path [list $build_dir/5_grt.odb $build_dir/6_final.odb $spef] {
        if {![file exists $path]} {
            fail "$path is missing"
        }
    }
    file mkdir $work_dir/logs
    puts "hold_gap: $build_dir with [file tail $spef], tables in $work_dir"

    # Start a session and echo its progress lines
    set running 0
    set failed {}
    proc start {stage mode} {
        global script_dir work_dir running
        set log [open $work_dir/logs/${stage}_$mode.log w]
        set command [list env STAGE=$stage MODE=$mode HOLD_GAP_DIR=$work_dir \
            openroad -no_init -exit -threads 4 $script_dir/hold_gap.tcl 2>@1]
        set channel [open |$command r]
        fconfigure $channel -blocking 0 -buffering line
        fileevent $channel readable [list take $channel $log $stage $mode [clock seconds]]
        incr running
        puts "hold_gap: $stage $mode started"
    }
    proc take {channel log stage mode started} {
        global running failed
        while {[gets $channel line] >= 0} {
            puts $log $line
            if {[string match hold_gap:* $line] || [string match Error* $line]} {
                puts "  $line"
            }
        }
        if {![eof $channel]} {
            return
        }
        fconfigure $channel -blocking 1
        if {[catch {close $channel} message]} {
            lappend failed "$stage $mode"
            puts $log $message
        }
        close $log
        puts "hold_gap: $stage $mode ended after [expr {[clock seconds] - $started}] s"
        incr running -1
    }

    # Time each mode on both databases side by side. The port budgets hang on
    # reference pins, which OpenSTA can't unset, so a session takes one mode.
    foreach mode {func shift} {
        foreach stage {grt final} {
            start $stage $mode
        }
        while {$running > 0} {
            vwait running
        }
    }
    if {[llength $failed]} {
        fail "no table from [join $failed {, }], see $work_dir/logs"
    }

    # Pair the endpoints
    if {[catch {exec python3 $script_dir/hold_gap.py $work_dir >@ stdout 2>@ stderr}]} {
        fail "the pairing step stopped"
    }
    exit 0
}

# One database and mode in this session
set stage $::env(STAGE)
set mode $::env(MODE)
set shift_sdc [setting SHIFT_SDC $project_root/constraints/hoylake_acq_shift.sdc]
source $project_root/flow/setup.tcl
set started [clock seconds]

# Read the database and the mode's constraints on the built tree
set ::clock_tree_built 1
read_db $build_dir/[dict get $databases $stage]
if {$mode eq "func"} {
    read_constraints
} else {
    read_sdc $shift_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}
if {$stage eq "grt"} {
    set_wire_rc -clock -layer M5
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Take the parasitics that the stage itself timed with
if {$stage eq "grt"} {
    if {![grt::have_routes]} {
        fail "[dict get $databases $stage] holds no global routes"
    }
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        read_parasitics $spef -corner $corner
    }
}
puts [format "hold_gap: %s %s read in %d s, setup WNS %s ps, hold WNS %s ps" $stage $mode \
    [expr {[clock seconds] - $started}] [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1]]

# Write every timed hold endpoint by corner, its worst path only. Path ends
# are read out at once, since the next search frees them. Note that slack
# and -slack_max are in the libraries' unit (ps) here, not in seconds.
set table [open $work_dir/slack_${stage}_$mode.tsv w]
puts $table "corner\tendpoint\tslack_ps\tclock"
foreach corner {slow fast} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $clock]
        }
    }
    set under 0
    set lowest 1e9
    dict for {pin entry} $worst {
        lassign $entry slack clock
        puts $table [format "%s\t%s\t%.4f\t%s" $corner $pin $slack $clock]
        if {$slack < 20.0} {
            incr under
        }
        set lowest [expr {min($lowest, $slack)}]
    }
    puts [format "hold_gap: %s %s %s: %d endpoints timed, %d under 20 ps, worst hold %.1f ps" $stage $mode \
        $corner [dict size $worst] $under $lowest]
}
close $table

# List every cell with its master and place, to check that both databases
# hold one netlist and one placement
if {$mode eq "func"} {
    set cells [open $work_dir/cells_$stage.tsv w]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        puts $cells [join [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $cells
}
puts "hold_gap: $stage $mode done in [expr {[clock seconds] - $started}] s"
