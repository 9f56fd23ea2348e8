# Hand-off timing views for one corner and mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/parasitics.tcl
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_root/constraints/hoylake_acq_func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_root/constraints/hoylake_acq_shift.sdc"}]
set source_stage [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "7_eco"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
    error "views: MODE must be func or shift, not $mode"
}
set name hoylake_acq_${mode}_$corner
file mkdir $views_dir
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read this corner's libraries alone. With several corners loaded, the fast
# model takes the slow corner's clock-to-output and hides hold at the top.
# The libraries are read as run-time copies that carry the constraints'
# derates as process k-factors, because write_timing_model leaves every
# set_timing_derate out. The copies time as the originals until the model's
# operating conditions are set at the end.
set ocv_dir $views_dir/ocv_$name
file delete -force $ocv_dir
file mkdir $ocv_dir
proc read_derated_liberty {path derate} {
    set file [open $path rb]
    set data [read $file]
    close $file
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    if {[regexp {\mk_(process|temp|volt)_} $data]} {
        error "views: $path already has k-factors"
    }
    if {![regexp -indices {\n\s*nom_voltage\s*:[^\n]*\n} $data where]} {
        error "views: no nom_voltage in $path"
    }
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $data -> temperature
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $data -> voltage
    set header "  k_process_cell_rise : $derate;\n  k_process_cell_fall : $derate;\n"
    foreach {condition process} {ocv_early 0 ocv_late 2} {
        append header "  operating_conditions ($condition) {\n    process : $process;\n"
        append header "    temperature : $temperature;\n    voltage : $voltage;\n  }\n"
    }
    set end [lindex $where 1]
    set copy $::ocv_dir/[regsub {\.gz$} [file tail $path] ""]
    set file [open $copy wb]
    puts -nonewline $file "[string range $data 0 $end]$header[string range $data [expr {$end + 1}] end]"
    close $file
    read_liberty $copy
}
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_derated_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release 0.05
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_derated_liberty $platform_dir/lib/NLDM/$macro.lib 0.10
}
read_db $build_dir/$source_stage.odb

# Extract in the functional session, with the kit's via resistances as
# sign-off does. The shift session of the corner reads the same SPEF.
set spef $views_dir/hoylake_acq_$corner.spef
if {$mode eq "func"} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "views: wrote $spef"
}

# Read the mode's constraints without set_driving_cell, which the model would
# otherwise count into every arc
set file [open [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]]
set text [read $file]
close $file
# Check the derates against the k-factors of the library copies
set derates [lsearch -all -inline -regexp [split $text "\n"] {^\s*set_timing_derate\s}]
set expected [list {set_timing_derate -early 0.95} {set_timing_derate -late 1.05} \
    {set_timing_derate -cell_delay -early 0.90 $memories} {set_timing_derate -cell_delay -late 1.10 $memories}]
if {$derates ne $expected} {
    error "views: the constraints' derates differ from the library copies' k-factors: $derates"
}
set model_sdc [file tempfile model_sdc_path .sdc]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $model_sdc $line
    }
}
close $model_sdc
set ::clock_tree_built 1
read_sdc $model_sdc_path
file delete $model_sdc_path
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $spef

# Time from the clock edge at the block's pins, with no source latency
set_clock_latency -source 0 [all_clocks]

# Clock arrival at a register pin in this session, from the clock's rising
# edge, late for max and early for min. OpenSTA takes the same arrival for
# a port delay with a reference pin.
proc reference_arrival {pin_name clock side} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "views: reference pin $pin_name not found"
    }
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_clock] || $path_clock ne $clock} {
            continue
        }
        set time [$path arrival]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "views: $clock does not reach $pin_name"
    }
    return [sta::time_sta_ui $arrival]
}

# Write the constraints as plain numbers. The port delays that count from
# the mean register clock arrival take this corner's arrival at their
# reference register, so the file holds for this corner only.
sta::worst_slack_cmd max
set written [file tempfile written_path .sdc]
close $written
write_sdc -no_timestamp $written_path
set file [open $written_path]
set text [read $file]
close $file
file delete $written_path
set port_delays {}
set port_loads [dict create]
set lines [list "# Hoylake-ACQ $mode constraints at $corner, written by flow/views.tcl" \
    "# Port delays count from the clock's edge at the block's pins and include the" \
    "# block's clock insertion at $corner to the register at the mean arrival." \
    "# The Liberty model of the same corner carries the derates below on its own" \
    "# arcs, so its instance takes cell delay derates of 1.0 at the top."]
foreach line [split $text "\n"] {
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{\S+\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> direction value clock_words flags reference ports]} {
        regexp {\{(\S+)\}} $clock_words -> clock
        if {[string match *-clock_fall* $flags]} {
            error "views: no conversion for a falling clock edge: $line"
        }
        set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
        set sides [expr {[llength $sides] ? [string range $sides 1 end] : {min max}}]
        set flags [string trim [regsub -all {\-(min|max|add_delay)\M} $flags ""]]
        foreach side $sides {
            set arrival [reference_arrival $reference $clock $side]
            set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            lappend lines [string map {"  " " "} "set_${direction}_delay [format %.4f $delay] $clock_words -$side -add_delay $flags $ports"]
            regexp {\{([^\}]+)\}\]$} $ports -> port
            lappend port_delays [list $direction $port $side $delay]
        }
        continue
    }
    regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port
    if {[info exists load]} {
        dict set port_loads $port $load
        unset load
    }

    # Ask for the memories quietly, because the block's model contains none
    set line [string map {{[get_lib_cells } {[get_lib_cells -quiet }} $line]
    lappend lines $line
}
foreach line $lines {
    if {[regexp {(^|\s)(source|proc|set)\s|\$|get_pins|get_cells|get_nets|-reference_pin} [regsub {^#.*} $line ""]]} {
        error "views: the constraints keep a line that the top cannot read: $line"
    }
}
# write_sdc lists the memories' derates in an order that changed between two
# sessions of the same block (run M01). Sort them in place, so that a rebuild
# writes the same file.
set places [lsearch -all -regexp $lines {^set_timing_derate .*get_lib_cells}]
foreach place $places line [lsort [lmap place $places {lindex $lines $place}]] {
    lset lines $place $line
}
set file [open $views_dir/$name.sdc w]
puts $file [join $lines "\n"]
close $file
puts "views: wrote $views_dir/$name.sdc, [llength $port_delays] port delays"

# Compare every port delay with the session's own timing: an input's
# arrival at the port, and an output's delay less the insertion that the
# session takes to its reference register
set compared 0
set unmatched 0
set untimed {}
foreach entry $port_delays {
    lassign $entry direction port side delay
    if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $port] vertices] 0] rise $side]
        set session [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        set session ""
        if {[llength $ends] && [[lindex $ends 0] is_output_delay]} {
            set end [lindex $ends 0]
            set margin [sta::time_sta_ui [$end margin]]
            set session [expr {($side eq "max" ? $margin : -$margin) - [sta::time_sta_ui [$end target_clk_delay]]}]
        }
    }
    if {$session eq ""} {
        lappend untimed $port
        continue
    }
    incr compared
    set match [expr {abs($session - $delay) < 0.01}]
    if {!$match} {
        incr unmatched
    }
    if {!$match || [regexp {\[0\]$|^[^\[]*$} $port]} {
        puts [format "views: %-6s %-22s %s  written %9.2f ps  session %9.2f ps  %s" $direction $port $side $delay $session \
            [expr {$match ? "same" : "DIFFERENT"}]]
    }
}
puts "views: $compared port delays compared with the session, $unmatched different, [llength $untimed] without a timed path"
if {[llength $untimed]} {
    puts "views: without a timed path: [join [lsort -unique $untimed] {, }]"
}
if {$unmatched || !$compared} {
    error "views: the written port delays differ from the session's"
}

# Record the session's port slacks, to compare with the model at the top
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {[regexp {\[0\]$|^[^\[]*$} $port_name]} {
        puts [format "views: slack %-22s max %10s  min %10s" $port_name \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
}

# Clock-to-output arrivals, {port clock edge transition} to {late early}.
# A path counts when it starts at a clock pin and passes no other input, so
# the paths from inputs, with a reference pin or not, are left out.
proc output_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_pins [get_full_name $source]
        }
    }
    set inputs [dict create]
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_pins} {
            dict set inputs [get_full_name $port] 1
        }
    }
    set arrivals [dict create]
    foreach port [all_outputs] {
        set port [get_full_name $port]
        foreach side {max min} {
            foreach transition {rise fall} {
                set paths [[lindex [[sta::find_pin $port] vertices] 0] path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]} {
                        continue
                    }
                    set pins {}
                    foreach pin [$path pins] {
                        lappend pins [get_full_name $pin]
                    }
                    if {[lindex $pins end] ni $clock_pins || [llength [lmap pin $pins {expr {[dict exists $inputs $pin] ? $pin : [continue]}}]]} {
                        continue
                    }
                    set key [list $port $clock $edge $transition]
                    set time [sta::time_sta_ui [$path arrival]]
                    set figures [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {{} {}}}]
                    set index [expr {$side eq "max" ? 0 : 1}]
                    set old [lindex $figures $index]
                    if {$old eq "" || ($side eq "max" ? $time > $old : $time < $old)} {
                        dict set arrivals $key [lreplace $figures $index $index $time]
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

# Input required times, port to {setup hold}, with "" where none is timed.
# They come from the slack and the arrival, since a port delay that counts
# from a reference register moves with that register's clock.
proc input_requireds {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set requireds [dict create]
    foreach port [all_inputs] {
        set figures {}
        foreach side {max min} sign {1 -1} {
            set slack [get_property $port slack_$side]
            set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin [get_full_name $port]] vertices] 0] rise $side]
            if {$path eq "NULL" || ![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend figures ""
            } else {
                lappend figures [expr {[sta::time_sta_ui [$path arrival]] + $sign * $slack}]
            }
        }
        dict set requireds [get_full_name $port] $figures
    }
    return $requireds
}

# Clock of each clock port
set clock_of [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}

# Record the derated timing at the ports
set derated_arrivals [output_arrivals]
set derated_requireds [input_requireds]

# Slews at the output ports, {port transition} to {max min}, in ps
proc output_slews {} {
    set slews [dict create]
    foreach port [all_outputs] {
        set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
        foreach transition {rise fall} {
            dict set slews [list [get_full_name $port] $transition] \
                [lmap side {max min} {sta::time_sta_ui [$vertex slew $transition $side]}]
        }
    }
    return $slews
}

# Copy of a SPEF with the nets of the given ports alone. Reading it again
# replaces those nets' parasitics and nothing else.
proc write_port_spef {source target ports} {
    set wanted [dict create]
    foreach port $ports {
        dict set wanted $port 1
    }
    set in [open $source]
    set out [open $target w]
    set section header
    set names [dict create]
    set keep 1
    set written 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set section net
            set id [lindex $line 1]
            set net [expr {[dict exists $names $id] ? [dict get $names $id] : [string map {\\ ""} $id]}]
            set keep [dict exists $wanted $net]
            incr written $keep
        } elseif {$section eq "header" && [string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> id net]} {
            dict set names $id [string map {\\ ""} $net]
        } elseif {$section eq "map" && [string match {\*PORTS*} $line]} {
            set section ports
        }
        if {$keep} {
            puts $out $line
        }
        if {$section eq "net" && [string match {\*END*} $line]} {
            set keep 1
        }
    }
    close $in
    close $out
    if {$written != [llength $ports]} {
        error "views: $source holds $written of the [llength $ports] nets of the output ports"
    }
}

# Time the outputs at each load of the model's load axis. OpenSTA does not
# fully time a port again when its load changes after the port's net was
# first timed: on Release 1.1's block, eq_handover_word[14] timed at 10 fF
# and then at 46.08 fF arrived 4.9 ps earlier than in a session that timed it
# at 46.08 fF first, and at 1.44 fF after 10 fF it kept its 10 fF arrival
# (run M01). The models, whose load axis came from write_timing_model in such
# a session, were 3.1 ps optimistic at 40 fF. Reading the output nets'
# parasitics again after each set_load gives the fresh session's figures to
# the digit. The loads lie outside the port's own pin capacitance.
# They double from 1.44 fF, with midpoints above 11.52 fF: with the doubling
# steps alone, the interrupt's model was 1.6 ps off the block at 40 fF,
# between the points at 23.04 and 46.08 fF, and 1.0 ps with the midpoints.
set loads {1.44 2.88 5.76 11.52 17.28 23.04 34.56 46.08 69.12 92.16}
set output_ports [lmap port [all_outputs] {get_full_name $port}]
foreach port $output_ports {
    if {![dict exists $port_loads $port]} {
        error "views: no load on the output $port in the constraints"
    }
}
set port_spef $ocv_dir/ports_$corner.spef
write_port_spef $spef $port_spef $output_ports
set derated_slews [output_slews]
set load_arrivals {}
set load_slews {}
foreach load $loads {
    set_load -pin_load $load [all_outputs]
    read_parasitics $port_spef
    lappend load_arrivals [output_arrivals]
    lappend load_slews [output_slews]
}
foreach port $output_ports {
    set_load -pin_load [dict get $port_loads $port] [get_ports $port]
}
read_parasitics $port_spef
set largest 0.0
dict for {key figures} [output_arrivals] {
    foreach figure $figures other [dict get $derated_arrivals $key] {
        set largest [expr {max($largest, abs($figure - $other))}]
    }
}
if {$largest > 0.01} {
    error [format "views: with the constraints' loads again the outputs arrive up to %.3f ps away from the first timing" $largest]
}
puts "views: timed the outputs at [llength $loads] loads from [lindex $loads 0] to [lindex $loads end] fF, each with the port nets' parasitics read again"

# Sweep the input transitions with the derates set, first at the clock ports
# and then at the data inputs. write_timing_model gives scalar constraints and
# clock-to-output arcs at a zero input transition only, so the model below
# takes these sweeps as table axes. A data transition moves only the input
# cones, and a clock transition only the trees' first stages, so each table
# entry adds the two changes.
set transitions {5 10 20 40 80 160 320}
set clock_ports {}
set data_ports {}
foreach port [all_inputs] {
    if {[dict exists $clock_of [get_full_name $port]]} {
        lappend clock_ports $port
    } else {
        lappend data_ports $port
    }
}
set swept_arrivals {}
set clock_requireds {}
foreach transition $transitions {
    set_input_transition $transition $clock_ports
    lappend swept_arrivals [output_arrivals]
    lappend clock_requireds [input_requireds]
}
set_input_transition 0 $clock_ports
set data_requireds {}
foreach transition $transitions {
    set_input_transition $transition $data_ports
    lappend data_requireds [input_requireds]
}
set_input_transition 0 $data_ports
puts "views: swept [llength $transitions] transitions at [llength $clock_ports] clock and [llength $data_ports] data inputs"

# Write the timing model at the library copies' late and early conditions,
# which stand in for the derates. The constraints' own derates go first,
# so nothing below counts them twice.
unset_timing_derate
set_operating_conditions -analysis_type on_chip_variation -min ocv_early -max ocv_late
set arrivals [output_arrivals]
set requireds [input_requireds]
set raw_model $ocv_dir/$name.lib
write_timing_model -library_name $name -cell_name hoylake_acq $raw_model

# Report how far the conditions fall from the derates
set largest 0.0
dict for {key figures} $arrivals {
    if {![dict exists $derated_arrivals $key]} {
        error "views: [join $key] has no derated arrival"
    }
    foreach figure $figures other [dict get $derated_arrivals $key] {
        if {$figure eq "" || $other eq ""} {
            error "views: [join $key] lacks a late or an early arrival"
        }
        set largest [expr {max($largest, abs($figure - $other))}]
    }
}
puts [format "views: output arrivals at the conditions lie within %.2f ps of the derated ones" $largest]
set largest 0.0
dict for {port figures} $requireds {
    foreach figure $figures other [dict get $derated_requireds $port] {
        if {$figure ne "" && $other ne ""} {
            set largest [expr {max($largest, abs($figure - $other))}]
        }
    }
}
puts [format "views: input required times at the conditions lie within %.2f ps of the derated ones" $largest]

# Value of a one-index table at a load, extended linearly past its ends
proc table_value {indices values load} {
    set last [expr {[llength $indices] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $indices [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] low high
    lassign [lrange $values $i [expr {$i + 1}]] low_value high_value
    expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}
}

# Move the model onto the derated timing, which also derates the wires.
# Every clock-to-output arc takes the block's own derated arrivals: late and
# early at the constraints' load, their change with the clock transition
# from the transition sweep, and their change with the load from the load
# sweep, so the load axis is the block's and not write_timing_model's. The
# early copy is needed because write_timing_model gives the late path alone.
# OpenSTA merges timing groups with the same pins, type and conditions and
# keeps the first, so the copy carries an sdf_cond of its own. The output
# transitions are the block's port slews at each load, late and early. The
# setup and hold constraints of every input take the change of its required
# time from the conditions to the derates. Constraints become tables over the
# clock and data transitions, and clock-to-output arcs tables over the clock
# transition and the load.
set largest_load_change {0.0 - -}
set file [open $raw_model]
set raw_text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} \
        $raw_text -> load_index]} {
    error "views: $raw_model has no load template"
}
set transition_index [join [lmap transition $transitions {format %.5f $transition}] ", "]
set templates [list \
    "  lu_table_template(constraint_transitions) {" \
    "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" \
    "    index_1(\"$transition_index\");" \
    "    index_2(\"$transition_index\");" \
    "  }" \
    "  lu_table_template(clock_to_output) {" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$transition_index\");" \
    "    index_2(\"$load_index\");" \
    "  }"]

# Rows of a two-index table, continued over lines as Liberty allows
proc table_rows {indent rows} {
    set quoted [lmap row $rows {format {"%s"} [join $row ,]}]
    return "${indent}values([join $quoted ", \\\n$indent       "]);"
}

set output {}
set group {}
set depth 0
set copies 0
set checks 0
set combinational 0
set largest_move 0.0
set templates_written 0
foreach line [split $raw_text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set current_pin $pin
    }
    regexp {^\s*capacitance : ([-0-9.]+);} $line -> pin_capacitance
    if {!$depth && !$templates_written && [regexp {^\s*lu_table_template\(} $line]} {
        lappend output {*}$templates
        set templates_written 1
    }
    if {!$depth && ![regexp {^\s*timing\(\) \{} $line]} {
        lappend output $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all "\\{" $line] - [regexp -all "\\}" $line]}]
    if {$depth} {
        continue
    }
    set text [join $group "\n"]
    set group {}
    set timing_type combinational
    regexp {timing_type : (\w+);} $text -> timing_type

    # Constraints of an input, over the clock and data transitions
    if {[regexp {^(setup|recovery|hold|removal)_} $timing_type -> check]} {
        if {![dict exists $requireds $current_pin]} {
            error "views: no required time for the input $current_pin"
        }
        set index [expr {$check in {setup recovery} ? 0 : 1}]
        set required [lindex [dict get $requireds $current_pin] $index]
        set nominal [lindex [dict get $derated_requireds $current_pin] $index]
        if {$required eq "" || $nominal eq ""} {
            error "views: the input $current_pin has a $check arc but no timed path"
        }
        set changes {}
        foreach clock_figures $clock_requireds {
            set row {}
            set clock_required [lindex [dict get $clock_figures $current_pin] $index]
            foreach data_figures $data_requireds {
                set data_required [lindex [dict get $data_figures $current_pin] $index]
                if {$clock_required eq "" || $data_required eq ""} {
                    error "views: the input $current_pin loses its $check path in the transition sweep"
                }
                set derated_required [expr {$clock_required + $data_required - $nominal}]
                lappend row [expr {$index ? $derated_required - $required : $required - $derated_required}]
            }
            lappend changes $row
        }
        set table ""
        foreach line [split $text "\n"] {
            if {[regexp {^(\s*)(rise_constraint|fall_constraint)\((\w+)\) \{$} $line -> indent word template]} {
                if {$template ne "scalar"} {
                    error "views: the $word of $current_pin in $raw_model is not scalar"
                }
                set table $word
                lappend output "$indent$word\(constraint_transitions) \{"
                continue
            }
            if {[regexp {^\s*(\w+)\(.*\{$} $line -> word]} {
                set table $word
            }
            if {$table in {rise_constraint fall_constraint} && [regexp {^(\s*)values\("([^",]*)"\);?$} $line -> indent value]} {
                set rows [lmap row $changes {lmap change $row {format %.5f [expr {$value + $change}]}}]
                lappend output "${indent}index_1(\"$transition_index\");" "${indent}index_2(\"$transition_index\");" \
                    [table_rows $indent $rows]
                continue
            } elseif {[regexp {^\s*values\(} $line]} {
                error "views: cannot read the table line '$line' of $current_pin in $raw_model"
            }
            lappend output $line
        }
        incr checks
        continue
    }

    # Combinational arcs (scan_en to scan_out in shift) keep their delays.
    # Their output transitions become the block's late port slews over the
    # block's load axis, as the clock-to-output arcs' late copies have them,
    # since write_timing_model's own were up to 12% under the block's.
    if {$timing_type in {combinational combinational_rise combinational_fall} && $current_pin in $output_ports} {
        if {![dict exists $port_loads $current_pin]} {
            error "views: no load on the output $current_pin"
        }
        set arc_index [join [lmap each $loads {format %.5f [expr {$each + $pin_capacitance}]}] ", "]
        set table ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\w+)\(.*\{$} $line -> word]} {
                set table $word
            }
            if {$table in {rise_transition fall_transition} && [regexp {^(\s*)index_1\(} $line -> indent]} {
                lappend output "${indent}index_1(\"$arc_index\");"
                continue
            }
            if {$table in {rise_transition fall_transition} && [regexp {^(\s*)values\("([^"]*)"\);?$} $line -> indent values]} {
                set key [list $current_pin [expr {$table eq "rise_transition" ? "rise" : "fall"}]]
                set slews {}
                foreach port_slews $load_slews {
                    if {![dict exists $port_slews $key]} {
                        error "views: the output $current_pin has no slew in the load sweep"
                    }
                    lappend slews [format %.5f [lindex [dict get $port_slews $key] 0]]
                }
                lappend output "${indent}values(\"[join $slews ,]\");"
                incr combinational
                continue
            } elseif {$table in {rise_transition fall_transition} && [regexp {^\s*values\(} $line]} {
                error "views: cannot read the table line '$line' of $current_pin in $raw_model"
            }
            lappend output $line
        }
        continue
    }
    if {$timing_type ni {rising_edge falling_edge}} {
        lappend output {*}[split $text "\n"]
        continue
    }

    # Clock-to-output arcs, late and early, over the clock transition and the load
    if {![dict exists $port_loads $current_pin]} {
        error "views: no load on the output $current_pin"
    }
    set load [expr {[dict get $port_loads $current_pin] + $pin_capacitance}]
    regexp {related_pin : "([^"]+)"} $text -> related
    set clock [dict get $clock_of $related]
    set edge [expr {$timing_type eq "rising_edge" ? "^" : "v"}]
    set arc_index [join [lmap each $loads {format %.5f [expr {$each + $pin_capacitance}]}] ", "]
    foreach copy {late early} {
        set side [expr {$copy eq "late" ? 0 : 1}]
        set table ""
        foreach line [split $text "\n"] {
            if {[regexp {^(\s*)(cell_rise|cell_fall)\((\w+)\) \{$} $line -> indent word template]} {
                if {$template ne "template_1"} {
                    error "views: the $word of $current_pin in $raw_model has the template $template"
                }
                set table $word
                lappend output "$indent$word\(clock_to_output) \{"
                continue
            }
            if {[regexp {^\s*(\w+)\(.*\{$} $line -> word]} {
                set table $word
            }
            if {[regexp {^(\s*)index_1\("([^"]*)"\)} $line -> indent indices] && $table in {cell_rise cell_fall rise_transition fall_transition}} {
                # write_timing_model gives an output with a strong driver a
                # load axis of its own (2.88 to 184.32 fF behind a BUFx6f). The
                # arc takes the block's axis in any case, and the raw table is
                # only read at its own loads below.
                set raw_loads [split [string map {" " ""} $indices] ,]
                if {[llength $raw_loads] != [llength [split [string map {" " ""} $load_index] ,]]
                        || $raw_loads ne [lsort -real $raw_loads]} {
                    error "views: the $table of $current_pin in $raw_model has a load axis that cannot be read: $indices"
                }
                if {$table in {cell_rise cell_fall}} {
                    lappend output "${indent}index_1(\"$transition_index\");" "${indent}index_2(\"$arc_index\");"
                } else {
                    lappend output "${indent}index_1(\"$arc_index\");"
                }
                continue
            }
            if {$copy eq "early" && [regexp {^(\s*)timing_type : } $line -> indent]} {
                lappend output $line "${indent}sdf_cond : \"early\";"
                continue
            }
            if {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]*)"\);?$} $line -> indent values]} {
                set key [list $current_pin $clock $edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
                if {![dict exists $derated_arrivals $key]} {
                    error "views: no arrival for the arc [join $key]"
                }
                set base [lindex [dict get $derated_arrivals $key] $side]
                set changes {}
                foreach arrivals $load_arrivals each $loads {
                    if {![dict exists $arrivals $key]} {
                        error "views: the arc [join $key] loses its arrival in the load sweep"
                    }
                    lappend changes [expr {[lindex [dict get $arrivals $key] $side] - $base}]
                }
                if {$copy eq "late"} {
                    set indices [split [string map {" " ""} $indices] ,]
                    set values [split $values ,]
                    set anchor [table_value $indices $values $load]
                    if {abs($base - $anchor) > abs($largest_move)} {
                        set largest_move [expr {$base - $anchor}]
                    }
                    foreach each $loads change $changes {
                        set raw_change [expr {[table_value $indices $values [expr {$each + $pin_capacitance}]] - $anchor}]
                        if {abs($change - $raw_change) > abs([lindex $largest_load_change 0])} {
                            set largest_load_change [list [expr {$change - $raw_change}] $current_pin $each]
                        }
                    }
                }
                set rows {}
                foreach arrivals $swept_arrivals {
                    if {![dict exists $arrivals $key]} {
                        error "views: the arc [join $key] loses its arrival in the transition sweep"
                    }
                    set swept [lindex [dict get $arrivals $key] $side]
                    lappend rows [lmap change $changes {format %.5f [expr {$swept + $change}]}]
                }
                lappend output [table_rows $indent $rows]
                continue
            } elseif {$table in {rise_transition fall_transition} && [regexp {^(\s*)values\("([^"]*)"\);?$} $line -> indent values]} {
                set key [list $current_pin [expr {$table eq "rise_transition" ? "rise" : "fall"}]]
                set slews {}
                foreach port_slews $load_slews {
                    if {![dict exists $port_slews $key]} {
                        error "views: the output $current_pin has no slew in the load sweep"
                    }
                    lappend slews [format %.5f [lindex [dict get $port_slews $key] $side]]
                }
                lappend output "${indent}values(\"[join $slews ,]\");"
                continue
            } elseif {[regexp {^\s*values\(} $line] && $table in {cell_rise cell_fall rise_transition fall_transition}} {
                error "views: cannot read the table line '$line' of $current_pin in $raw_model"
            }
            lappend output $line
        }
    }
    incr copies
}
if {!$templates_written} {
    error "views: $raw_model has no table template to put the transition templates beside"
}
set file [open $views_dir/$name.lib w]
puts -nonewline $file [join $output "\n"]
close $file
file delete -force $ocv_dir
puts "views: wrote $views_dir/$name.lib, $checks input constraints moved, $copies clock-to-output arcs given an early copy\
    and $combinational transition tables of combinational arcs given the block's port slews"
puts [format "views: the late clock-to-output arcs moved by up to %+.2f ps" $largest_move]
puts [format "views: the block's own load axis differs from write_timing_model's by up to %+.2f ps (%s at %s fF)" {*}$largest_load_change]
puts "views: constraints and clock-to-output arcs take input transitions of [join $transitions {, }] ps as an axis"
