# Timing model against the routed block

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/parasitics.tcl
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set build_dir [setting FLOW_BUILD $project_root/build/flow]
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set views_dir [setting VIEWS_DIR $build_dir/views]
set model_dir [setting MODEL_DIR $views_dir]
set work_dir [setting CHECKS_DIR $project_root/build/checks/views]
set side $::env(VIEW_SIDE)
file mkdir $work_dir

proc fail {message} {
    puts "check_views: FAIL, $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    return $path
}

# Hold each model output transition to 5% of the block's port slew
set transition_bound 5.0

# Lines of a file as lists, failing on a line of another length
proc read_table {path words} {
    set file [open [need_file $path]]
    set lines {}
    while {[gets $file line] >= 0} {
        if {[llength $line] != $words} {
            fail "cannot read '$line' in $path"
        }
        lappend lines $line
    }
    close $file
    return $lines
}

# Summary of the output transitions over every mode, corner, load and transition
if {$side eq "summary"} {
    set conditions [setting VIEW_CONDITIONS {10 0}]
    puts ""
    puts "check_views: output transitions, model minus block in percent of the block's port slew, bound $transition_bound%"
    puts [format "%-6s %-5s %-6s %6s %8s   %s" "" mode corner points worst "at the port, edge, clock, arc copy, load and transition"]
    set failing {}
    set missing 0
    set empty 0
    foreach mode $::env(VIEW_MODES) {
        foreach corner $::env(VIEW_CORNERS) {
            set worst ""
            set points 0
            foreach {load transition} $conditions {
                set path $work_dir/${mode}_${corner}_${load}fF_${transition}ps_transitions.txt
                if {![file exists $path]} {
                    puts "check_views: FAIL, $path is missing, the $mode model at $corner was not compared at $load fF and $transition ps"
                    incr missing
                    continue
                }
                foreach point [read_table $path 6] {
                    lassign $point port edge related copy block model
                    if {![string is double -strict $block] || $block <= 0 || ![string is double -strict $model]} {
                        fail "cannot read '$point' in $path"
                    }
                    set percent [expr {100.0 * ($model - $block) / $block}]
                    set entry [list $percent "$port $edge $related $copy, $load fF, $transition ps" $block $model]
                    if {$worst eq "" || abs($percent) > abs([lindex $worst 0])} {
                        set worst $entry
                    }
                    if {abs($percent) > $transition_bound} {
                        lappend failing [list $mode $corner {*}$entry]
                    }
                    incr points
                }
            }
            if {$worst eq ""} {
                puts [format "%-6s %-5s %-6s %6d" FAIL $mode $corner 0]
                incr empty
                continue
            }
            lassign $worst percent where block model
            puts [format "%-6s %-5s %-6s %6d %+7.2f%%   %s, block %.1f ps, model %.1f ps" \
                [expr {abs($percent) <= $transition_bound ? "PASS" : "FAIL"}] $mode $corner $points $percent $where $block $model]
        }
    }
    foreach point [lrange $failing 0 9] {
        lassign $point mode corner percent where block model
        puts [format "FAIL transition %s at %s, %s: block %.1f ps, model %.1f ps, %+.2f%%" $mode $corner $where $block $model $percent]
    }
    if {[llength $failing] > 10} {
        puts "FAIL transition, and [expr {[llength $failing] - 10}] more points outside $transition_bound%"
    }
    puts ""
    if {$missing || $empty} {
        fail "$missing comparisons of the output transitions are missing and $empty models have no point compared"
    }
    if {[llength $failing]} {
        fail "[llength $failing] output transition points lie outside $transition_bound% of the block's port slews"
    }
    puts "check_views: PASS, every output transition lies within $transition_bound% of the block's port slew"
    exit 0
}

set corner $::env(CORNER)
set mode $::env(MODE)
set name ${mode}_$corner

# Output load in fF and input transition in ps of this session
set conditions [setting VIEW_CONDITIONS {10 0}]
if {[llength $conditions] != 2} {
    fail "VIEW_CONDITIONS must hold one load and one transition a session, not $conditions"
}
lassign $conditions load transition
set condition ${load}fF_${transition}ps
if {[info commands set_thread_count] ne ""} {
    set_thread_count [setting VIEW_THREADS 4]
}

# Interfaces, as the constraints group them, by port base name
set port_groups {
    "core reset"   {rst_core_n}
    "spectrum tap" {fft_valid fft_frame_start fft_data}
    "symbol tap"   {eq_symbol_valid eq_symbol_marker eq_symbol_data}
    handover       {eq_handover_strobe eq_handover_word}
    "fabric reset" {rst_fab_n}
    AHB            {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
    interrupt      {irq}
    scan           {scan_en scan_in scan_out}
}

# Worst slack in ps of the paths from each input and to each output:
# {port {direction setup hold}}, with "-" where no path is timed. The
# timer's own port slack is no use here, since it gives an unloaded input
# its arrival as a negative slack.
proc port_slacks {ports} {
    set slacks [dict create]
    foreach port $ports {
        set direction [get_property $port direction]
        set figures [list $direction]
        foreach delay {max min} {
            set paths [find_timing_paths [expr {$direction eq "output" ? "-to" : "-from"}] $port -path_delay $delay -sort_by_slack]
            lappend figures [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
        }
        dict set slacks [get_full_name $port] $figures
    }
    return $slacks
}

proc write_slacks {path slacks} {
    set file [open $path w]
    dict for {port figures} $slacks {
        puts $file "$port $figures"
    }
    close $file
}

# The mode's model, or the functional model under its name from before the modes
set model $model_dir/hoylake_acq_${mode}_$corner.lib
if {![file exists $model] && $mode eq "func"} {
    set model $model_dir/hoylake_acq_$corner.lib
}
need_file $model

if {$side eq "block"} {
    set odb [need_file [setting VIEWS_ODB $build_dir/7_eco.odb]]
    set spef [need_file $views_dir/hoylake_acq_$corner.spef]
    set sdc [need_file [setting VIEWS_SDC $views_dir/hoylake_acq_$mode.sdc]]
    puts "check_views: block $odb, $spef, $sdc"

    # Read this corner's libraries alone, as the views stage does
    source $platform_dir/liberty_suppressions.tcl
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

    # Read the mode's constraints without set_driving_cell, as the model was
    # written, and with this session's load and transition in place of the
    # constraints' own. The load must be set before the parasitics are read
    # and first timed: a smaller load set later was not seen.
    set file [open $sdc]
    set text [read $file]
    close $file
    set block_sdc $work_dir/${name}_${condition}_block.sdc
    set file [open $block_sdc w]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
            puts $file $line
        }
    }
    puts $file "set_load -pin_load $load \[all_outputs\]"
    puts $file "set_input_transition $transition \[all_inputs\]"
    close $file
    set ::clock_tree_built 1
    read_sdc $block_sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    read_parasitics $spef
    set_clock_latency -source 0 [all_clocks]
    puts "check_views: block read"

    # Signal ports, clock sources left out
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && $port ni $clock_ports} {
            lappend ports [get_ports $port]
        }
    }

    # Write the one-cell wrapper with the block's ports
    set widths [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {[regexp {^(.+)\[(\d+)\]$} $port -> base index]} {
            set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
            dict set widths $base [list $direction $high]
        } else {
            dict set widths $port [list $direction -1]
        }
    }
    set file [open $work_dir/hoylake_acq_wrapper.v w]
    puts $file "// One-cell wrapper of the hoylake_acq timing model, written by scripts/check_views.tcl"
    puts $file "module hoylake_acq_wrapper ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {port entry} $widths {
        lassign $entry direction high
        puts $file [expr {$high < 0 ? "  $direction $port;" : "  $direction \[$high:0\] $port;"}]
        lappend connections ".$port\($port\)"
    }
    puts $file "  hoylake_acq block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    # Resolve every port budget against its reference register. OpenSTA takes
    # the reference pin's late clock arrival for -max and its early one for
    # -min, at inputs and outputs alike, and credits no reconvergence, so the
    # plain delays below time the model exactly as the block is timed.
    proc reference_latency {pin min_max} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
        if {$path eq "NULL"} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        return [sta::time_sta_ui [$path arrival]]
    }

    # Time the ports at this load and transition, clock ports included
    sta::worst_slack_cmd max
    set written $work_dir/${name}_${condition}_written.sdc
    write_sdc -no_timestamp $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set resolved $work_dir/${name}_${condition}_ports.sdc
    set output [open $resolved w]
    puts $output "# Port constraints of the $mode mode at $corner, $load fF and $transition ps, resolved from $sdc by scripts/check_views.tcl"
    set counts [dict create resolved 0 kept 0 dropped 0]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        regexp {^\s*(\S+)} $line -> command
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$} $line \
                -> command value before reference after]} {
            set pin [subst $reference]
            set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
            set sides [expr {[regexp {(^| )-(max|min)( |$)} "$before $after" -> - chosen] ? $chosen : "max min"}]
            foreach min_max $sides {
                set words [string map {" -max" "" " -min" ""} " $before $after"]
                set delay [expr {$value + $sign * [reference_latency $pin $min_max]}]
                puts $output [format "%s %.4f -$min_max%s" $command $delay $words]
            }
            dict incr counts resolved
        } elseif {[string match "*-reference_pin*" $line]} {
            fail "cannot resolve '$line' in $written"
        } elseif {$command in {set_timing_derate set_driving_cell current_design}
                  || [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $line]} {
            # Leave out derates and inner objects. The model was written with the
            # derates set, and a derate on the model cell would count them twice.
            puts "check_views: dropped from the port constraints: [string range $line 0 150]"
            dict incr counts dropped
        } else {
            puts $output $line
            dict incr counts kept
        }
    }
    close $output
    puts "check_views: $resolved, [dict get $counts resolved] budgets resolved, [dict get $counts kept] lines kept,\
        [dict get $counts dropped] dropped"
    if {[dict get $counts resolved] == 0} {
        fail "no port budget with a reference pin in $written"
    }

    puts "check_views: timing [llength $ports] ports at $load fF and $transition ps"
    write_slacks $work_dir/${name}_${condition}_block.txt [port_slacks $ports]
    puts "check_views: block slacks of [llength $ports] ports in $work_dir/${name}_${condition}_block.txt"

    # Write every output's slews in ps, rise then fall, max then min, and its
    # logic value with the mode's case analysis and then without it. An output
    # that is constant only with the case analysis is held by the mode.
    set figures [dict create]
    foreach port [all_outputs] {
        set pin [sta::find_pin [get_full_name $port]]
        set vertex [lindex [$pin vertices] 0]
        set values [list [sta::pin_sim_logic_value $pin]]
        foreach edge {rise fall} {
            foreach delay {max min} {
                lappend values [format %.4f [sta::time_sta_ui [$vertex slew $edge $delay]]]
            }
        }
        dict set figures [get_full_name $port] $values
    }
    set file [open $written]
    set cases 0
    foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
        if {[regexp {^set_case_analysis \S+ (.*)$} $line -> objects]} {
            unset_case_analysis [subst $objects]
            incr cases
        }
    }
    close $file
    set slews $work_dir/${name}_${condition}_slews.txt
    set file [open $slews w]
    dict for {port values} $figures {
        puts $file "$port [linsert $values 1 [sta::pin_sim_logic_value [sta::find_pin $port]]]"
    }
    close $file
    puts "check_views: block slews of [dict size $figures] outputs in $slews, $cases case analyses taken off for the logic values"
    exit 0
}

# Model side: link the model in the wrapper and time it with the resolved budgets
puts "check_views: model $model at $load fF and $transition ps"
set resolved [need_file $work_dir/${name}_${condition}_ports.sdc]
set block_slacks [need_file $work_dir/${name}_${condition}_block.txt]
read_liberty $model
read_verilog [need_file $work_dir/hoylake_acq_wrapper.v]
link_design hoylake_acq_wrapper

# Match the model's pins with the block's ports, supplies aside
set ports [get_ports *]
set missing {}
foreach port $ports {
    if {[get_pins -quiet block/[get_full_name $port]] eq ""} {
        lappend missing [get_full_name $port]
    }
}
set extra {}
foreach pin [get_pins block/*] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {VDD VSS} && [get_ports -quiet $port] eq ""} {
        lappend extra $port
    }
}
if {[llength $missing] || [llength $extra]} {
    fail "the model lacks ports [lrange $missing 0 9] and has extra pins [lrange $extra 0 9]"
}

read_sdc $resolved
set_load -pin_load $load [all_outputs]
set_input_transition $transition [all_inputs]
sta::set_analysis_type_cmd on_chip_variation
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set signal_ports {}
foreach port $ports {
    if {[get_full_name $port] ni $clock_ports} {
        lappend signal_ports $port
    }
}
set model_slacks [port_slacks $signal_ports]
write_slacks $work_dir/${name}_${condition}_model.txt $model_slacks

# Read the block's figures
set block [dict create]
set file [open $block_slacks]
while {[gets $file line] >= 0} {
    if {[llength $line] != 4} {
        fail "cannot read '$line' in $block_slacks"
    }
    dict set block [lindex $line 0] [lrange $line 1 end]
}
close $file
if {[lsort [dict keys $block]] ne [lsort [dict keys $model_slacks]]} {
    fail "the block and the model time different ports"
}

# Worst slack of a group's ports, "-" when none is timed
proc worst {slacks ports index} {
    set values {}
    foreach port $ports {
        set value [lindex [dict get $slacks $port] $index]
        if {$value ne "-"} {
            lappend values $value
        }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}
proc figure {value} {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
}

# Hold the model to 3 ps of the block. Timed without derates at SS, the
# model's input groups matched the block to 0.1 ps and its output setup to
# 1.5 ps, and the block keeps 5 ps of hold that a model error must not use up.
set bound [setting VIEW_BOUND_PS 3.0]

# Compare group by group, and note each group's largest port difference
set members [dict create]
dict for {port figures} $block {
    set base [regsub {\[\d+\]$} $port ""]
    set found ""
    dict for {group bases} $port_groups {
        if {$base in $bases} {
            set found $group
        }
    }
    if {$found eq ""} {
        fail "port $port belongs to no interface group"
    }
    dict lappend members $found $port
}
puts ""
puts "check_views: $mode at $corner, $load fF and $transition ps, slack in ps, model minus block, bound $bound ps"
puts [format "%-6s %-13s %6s %9s %9s %7s   %9s %9s %7s   %s" "" group ports "setup" "" "" "hold" "" "" "largest port difference"]
puts [format "%-6s %-13s %6s %9s %9s %7s   %9s %9s %7s" "" "" "" block model diff block model diff]
set failures 0
set compared 0
dict for {group bases} $port_groups {
    if {![dict exists $members $group]} {
        continue
    }
    set group_ports [dict get $members $group]
    set line ""
    set passed 1
    set timed 0
    foreach index {1 2} {
        set block_worst [worst $block $group_ports $index]
        set model_worst [worst $model_slacks $group_ports $index]
        if {$block_worst eq "-" && $model_worst eq "-"} {
            set difference "-"
        } elseif {$block_worst eq "-" || $model_worst eq "-"} {
            set difference "one side"
            set passed 0
            incr timed
        } else {
            set difference [format %+.1f [expr {$model_worst - $block_worst}]]
            set passed [expr {$passed && abs($model_worst - $block_worst) <= $bound}]
            incr compared
            incr timed
        }
        append line [format " %9s %9s %7s  " [figure $block_worst] [figure $model_worst] $difference]
    }
    set largest 0.0
    set largest_port ""
    foreach port $group_ports {
        foreach index {1 2} {
            set block_value [lindex [dict get $block $port] $index]
            set model_value [lindex [dict get $model_slacks $port] $index]
            if {$block_value ne "-" && $model_value ne "-" && abs($model_value - $block_value) > abs($largest)} {
                set largest [expr {$model_value - $block_value}]
                set largest_port "$port [expr {$index == 1 ? "setup" : "hold"}]"
            }
        }
    }
    if {!$passed} {
        incr failures
    }
    set verdict [expr {!$timed ? "NONE" : $passed ? "PASS" : "FAIL"}]
    puts [format "%-6s %-13s %6d%s %s" $verdict $group [llength $group_ports] $line \
        [expr {$largest_port eq "" ? "-" : [format "%+.1f %s" $largest $largest_port]}]]
}
puts ""
if {$compared == 0} {
    fail "no group was timed on both sides"
}
set problems {}
if {$failures} {
    lappend problems "$failures groups lie outside $bound ps of the block"
}

# Numbers of a Liberty list such as "1.0, 2.0", failing on anything else
proc liberty_numbers {text where} {
    set numbers {}
    foreach word [split [string trim $text {" }] ,] {
        set word [string trim $word]
        if {![string is double -strict $word]} {
            fail "cannot read the number '$word' in $where"
        }
        lappend numbers $word
    }
    return $numbers
}

# Scale of a Liberty time or capacitance unit to ps or fF
proc unit_scale {text where} {
    set scales {1ps 1 10ps 10 100ps 100 1ns 1000 1,ff 1 1,pf 1000}
    set key [string tolower [string map {" " "" "\"" ""} $text]]
    if {![dict exists $scales $key]} {
        fail "unknown unit '$text' in $where"
    }
    dict get $scales $key
}

# Transition table of a timing group, in ps over ps and fF:
# {variables indices values}, one index list and one row list a variable
proc transition_table {group templates units where} {
    set template [dict get $group name]
    set attributes [dict get $group attributes]
    if {$template eq "scalar"} {
        set variables {}
    } elseif {[dict exists $templates $template]} {
        set variables {}
        foreach key {variable_1 variable_2} {
            if {[dict exists $templates $template $key]} {
                lappend variables [dict get $templates $template $key]
            }
        }
    } else {
        fail "$where uses the template $template, which is not defined"
    }
    set indices {}
    set quantities {input_net_transition time total_output_net_capacitance capacitance}
    foreach variable $variables key {index_1 index_2} {
        if {$variable eq ""} {
            continue
        }
        if {![dict exists $quantities $variable]} {
            fail "$where varies with $variable, which an output transition cannot"
        }
        set scale [dict get $units [dict get $quantities $variable]]
        if {[dict exists $attributes $key]} {
            set text [dict get $attributes $key]
        } elseif {[dict exists $templates $template $key]} {
            set text [dict get $templates $template $key]
        } else {
            fail "$where has no $key"
        }
        lappend indices [lmap value [liberty_numbers $text $where] {expr {$value * $scale}}]
    }
    if {![dict exists $attributes values]} {
        fail "$where has no values"
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} [dict get $attributes values]] {
        lappend rows [lmap value [liberty_numbers $row $where] {expr {$value * [dict get $units time]}}]
    }
    set shape [expr {[llength $variables] == 2 ? [list [llength [lindex $indices 0]] [llength [lindex $indices 1]]] \
        : [list 1 [expr {[llength $variables] ? [llength [lindex $indices 0]] : 1}]]}]
    if {[llength $rows] != [lindex $shape 0] || [llength [lsort -unique [lmap row $rows {llength $row}]]] != 1
            || [llength [lindex $rows 0]] != [lindex $shape 1]} {
        fail "the values of $where do not fit its indices"
    }
    list $variables $indices $rows
}

# Output pins of a Liberty model with their arcs: {pin {capacitance arcs}},
# each arc {related type copy rise_table fall_table where}, with the early
# copy of an arc marked by its sdf_cond
proc model_arcs {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set units [dict create]
    set templates [dict create]
    set outputs [dict create]
    set stack {}
    set statement ""
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^(.*)\\\s*$} $line -> head]} {
            append statement $head
            continue
        }
        set line [string trim [regsub -all {/\*.*?\*/} $statement$line ""]]
        set statement ""
        set where "line $number of $path"
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$} $line -> type group_name]} {
            lappend stack [dict create type $type name $group_name attributes {} tables {} arcs {} line $number]
            continue
        }
        if {[regexp {^(\w+)\s*:\s*([^;]*);?$} $line -> key value]} {
            set value [string trim $value {" }]
        } elseif {![regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            set key ""
        }
        if {$key ne ""} {
            if {![llength $stack]} {
                fail "cannot read $where outside a group"
            }
            set top [lindex $stack end]
            dict set top attributes $key $value
            lset stack end $top
            if {[llength $stack] == 1 && $key in {time_unit capacitive_load_unit}} {
                dict set units [expr {$key eq "time_unit" ? "time" : "capacitance"}] [unit_scale $value $where]
            }
            continue
        }
        if {$line ne "\}"} {
            fail "cannot read $where: [string range $line 0 80]"
        }

        # Close a group and hand what it holds to its parent
        if {![llength $stack]} {
            fail "$where closes no group"
        }
        set group [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set parent [lindex $stack end]
        set type [dict get $group type]
        set attributes [dict get $group attributes]
        set where "the $type group at line [dict get $group line] of $path"
        switch -- $type {
            library {
                foreach key {time_unit capacitive_load_unit} {
                    if {![dict exists $attributes $key]} {
                        fail "$path has no $key"
                    }
                }
            }
            lu_table_template {
                dict set templates [dict get $group name] $attributes
            }
            rise_transition - fall_transition {
                if {![llength $stack] || [dict get $parent type] ne "timing"} {
                    continue
                }
                if {[dict size $units] != 2} {
                    fail "$where comes before the library's units"
                }
                dict set parent tables $type [transition_table $group $templates $units $where]
                lset stack end $parent
            }
            timing {
                if {![llength $stack] || [dict get $parent type] ne "pin"} {
                    fail "$where lies outside a pin"
                }
                set timing_type [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : "combinational"}]
                set copy [expr {[dict exists $attributes sdf_cond] && [dict get $attributes sdf_cond] eq "early" ? "early" : "late"}]
                set tables [dict get $group tables]
                set related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : ""}]
                set arc [list $related $timing_type $copy]
                foreach table {rise_transition fall_transition} {
                    lappend arc [expr {[dict exists $tables $table] ? [dict get $tables $table] : ""}]
                }
                dict lappend parent arcs [lappend arc $where]
                lset stack end $parent
            }
            pin {
                set direction [expr {[dict exists $attributes direction] ? [dict get $attributes direction] : ""}]
                if {$direction eq "" && [llength $stack] && [dict exists $parent attributes direction]} {
                    set direction [dict get $parent attributes direction]
                }
                if {$direction ne "output"} {
                    continue
                }
                if {![dict exists $attributes capacitance]} {
                    fail "$where has no capacitance"
                }
                set capacitance [expr {[lindex [liberty_numbers [dict get $attributes capacitance] $where] 0] \
                    * [dict get $units capacitance]}]
                foreach arc [dict get $group arcs] {
                    if {[lindex $arc 0] eq ""} {
                        fail "[lindex $arc 5] has no related_pin"
                    }
                    foreach table {rise_transition fall_transition} index {3 4} {
                        if {[lindex $arc $index] eq ""} {
                            fail "[lindex $arc 5] has no $table"
                        }
                    }
                }
                dict set outputs [dict get $group name] [list $capacitance [dict get $group arcs]]
            }
        }
    }
    if {[llength $stack] || $statement ne ""} {
        fail "$path ends inside a group"
    }
    return $outputs
}

# Value of a table at an input transition in ps and a load in fF, extended
# linearly past the ends of each index as the timer does
proc axis_value {indices values point} {
    if {[llength $indices] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $indices] - 2}]
    for {set i 0} {$i < $last && $point >= [lindex $indices [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] low_value high_value
    expr {$low_value + ($high_value - $low_value) * ($point - $low) / ($high - $low)}
}
proc table_value {table transition load} {
    lassign $table variables indices rows
    if {![llength $variables]} {
        return [lindex $rows 0 0]
    }
    set points [lmap variable $variables {dict get [list input_net_transition $transition total_output_net_capacitance $load] $variable}]
    if {[llength $variables] == 1} {
        return [axis_value [lindex $indices 0] [lindex $rows 0] [lindex $points 0]]
    }
    set column [lmap row $rows {axis_value [lindex $indices 1] $row [lindex $points 1]}]
    axis_value [lindex $indices 0] $column [lindex $points 0]
}

# Outputs of the block with their logic values and slews, and the outputs
# that the sign-off configuration lists as constant
set block_outputs [dict create]
foreach line [read_table [need_file $work_dir/${name}_${condition}_slews.txt] 7] {
    dict set block_outputs [lindex $line 0] [lrange $line 1 end]
}
set constant_list [need_file [setting VIEW_CONSTANT_OUTPUTS $work_dir/constant_outputs.txt]]
set constant_outputs {}
foreach pattern [read_table $constant_list 1] {
    set matched [lsearch -all -inline -glob [dict keys $block_outputs] [string map {[ \\[ ] \\]} [lindex $pattern 0]]]
    if {![llength $matched]} {
        fail "the constant output [lindex $pattern 0] in $constant_list is no output of the block"
    }
    lappend constant_outputs {*}$matched
}

# Parse the model's output arcs and pick out the clock-to-output ones
set model_outputs [model_arcs $model]
dict for {port entry} $model_outputs {
    lassign $entry capacitance arcs
    set clocked {}
    foreach arc $arcs {
        if {[lindex $arc 1] in {rising_edge falling_edge} && [lindex $arc 0] in $clock_ports} {
            lappend clocked $arc
        }
    }
    dict set model_outputs $port [list $capacitance $clocked $arcs]
}

# Require a clock-to-output arc at every output that the block drives in
# this mode. An output that the mode's case analysis alone holds at 0 or 1
# in the block (scan_out with scan_en low) is not driven, so it needs none.
# A tied output needs an arc unless the sign-off configuration lists it.
set held {}
set lacking {}
set required 0
dict for {port figures} $block_outputs {
    if {$port in $constant_outputs} {
        continue
    }
    if {[lindex $figures 0] in {0 1} && [lindex $figures 1] ni {0 1}} {
        lappend held $port
        continue
    }
    incr required
    if {![dict exists $model_outputs $port] || ![llength [lindex [dict get $model_outputs $port] 1]]} {
        lappend lacking $port
    }
}
if {[llength $lacking]} {
    puts [format "%-6s %-13s %s" FAIL arcs "[llength $lacking] of $required driven outputs have no clock-to-output arc:\
        [join [lrange $lacking 0 9]][expr {[llength $lacking] > 10 ? " and [expr {[llength $lacking] - 10}] more" : ""}]"]
    lappend problems "[llength $lacking] driven outputs have no clock-to-output arc"
} else {
    puts [format "%-6s %-13s %s" PASS arcs "every one of $required driven outputs has a clock-to-output arc,\
        [llength [lsort -unique $constant_outputs]] constant outputs and [llength $held] held by the $mode mode left out"]
}

# Compare the output transitions of every arc, combinational ones (scan_en
# to scan_out in shift) included, with the block's port slew: a late copy
# with the max slew and an early copy with the min slew. The timer takes the
# largest and smallest slew over every arc of an output, so check that it
# reads the tables as they are read here.
set points {}
set worst ""
set outside 0
dict for {port entry} $model_outputs {
    lassign $entry capacitance clocked arcs
    if {![llength $arcs] || $port in $held || $port in $constant_outputs} {
        continue
    }
    if {![dict exists $block_outputs $port]} {
        fail "the model's output $port is no output of the block"
    }
    set vertex [lindex [[sta::find_pin block/$port] vertices] 0]
    foreach edge {rise fall} table_index {3 4} slew_index {2 4} {
        foreach arc $arcs {
            lassign $arc related - copy
            set value [table_value [lindex $arc $table_index] $transition [expr {$load + $capacitance}]]
            set block_value [lindex [dict get $block_outputs $port] [expr {$copy eq "early" ? $slew_index + 1 : $slew_index}]]
            if {$block_value <= 0} {
                fail "the block has no $edge slew at $port, which has an arc from $related in the model"
            }
            set percent [expr {100.0 * ($value - $block_value) / $block_value}]
            lappend points [format "%s %s %s %s %.4f %.4f" $port $edge $related $copy $block_value $value]
            if {abs($percent) > $transition_bound} {
                incr outside
            }
            if {$worst eq "" || abs($percent) > abs([lindex $worst 0])} {
                set worst [list $percent "$port $edge $related $copy" $block_value $value]
            }
        }
        set values [lmap arc $arcs {table_value [lindex $arc $table_index] $transition [expr {$load + $capacitance}]}]
        foreach delay {max min} {
            set table [tcl::mathfunc::$delay {*}$values]
            set timer [sta::time_sta_ui [$vertex slew $edge $delay]]
            if {abs($table - $timer) > 0.01} {
                fail [format "the timer gives %s a %s %s slew of %.3f ps, where its tables give %.3f ps" $port $delay $edge $timer $table]
            }
        }
    }
}
if {$worst eq ""} {
    fail "the model has no output arc to compare"
}
set file [open $work_dir/${name}_${condition}_transitions.txt w]
puts $file [join $points "\n"]
close $file
lassign $worst percent where block_value value
set summary [format "worst %+.2f%% at %s, block %.1f ps, model %.1f ps" $percent $where $block_value $value]
if {$outside} {
    puts [format "%-6s %-13s %s" FAIL transitions "$outside of [llength $points] points outside $transition_bound% of the block's port slew, $summary"]
    lappend problems "$outside output transition points lie outside $transition_bound% of the block's port slews"
} else {
    puts [format "%-6s %-13s %s" PASS transitions "[llength $points] points within $transition_bound% of the block's port slew, $summary"]
}
puts ""
if {[llength $problems]} {
    fail "the $mode model at $corner, $load fF and $transition ps: [join $problems {, }]"
}
puts "check_views: PASS, every timed group of the $mode model at $corner, $load fF and $transition ps, lies within $bound ps\
    of the block, and its output transitions within $transition_bound% of the block's port slews"
exit 0
