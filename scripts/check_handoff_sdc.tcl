# Hand-off constraints on the block's timing model

set model $::env(HANDOFF_LIB)
set sdc $::env(HANDOFF_SDC)
set work $::env(CHECKS_DIR)
file mkdir $work
set failures 0
proc fail {message} {
    global failures
    puts "handoff_sdc: FAIL, $message"
    incr failures
}
puts "handoff_sdc: $sdc on $model"

# Scan the text for what a top without the sign-off helper cannot read
set file [open $sdc]
set text [read $file]
close $file
set lines [split $text "\n"]
if {![regexp {^# .*written by \S+} [lindex $lines 0]]} {
    fail "the first line does not name the script that wrote the file"
}
set number 0
foreach line $lines {
    incr number
    set code [regsub {#.*} $line ""]
    if {[regexp {(^|[\s\[;])(source|proc|set|namespace|eval|foreach|if)\s} $code -> -> word]} {
        fail "line $number uses '$word': [string trim $line]"
    } elseif {[string first "\$" $code] >= 0} {
        fail "line $number reads a Tcl variable: [string trim $line]"
    } elseif {[regexp {get_pins|get_cells|get_nets|-reference_pin} $code word]} {
        fail "line $number names an object inside the block ($word): [string trim $line]"
    }
}

# Wrap the model in a one-instance netlist with the block's port names
read_liberty $model
set library [file rootname [file tail $model]]
set liberty [sta::find_liberty $library]
if {$liberty eq "NULL"} {
    error "handoff_sdc: no library $library in $model"
}
set cell [$liberty find_liberty_cell hoylake_acq]
if {$cell eq "NULL"} {
    error "handoff_sdc: no cell hoylake_acq in $model"
}
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} {
        continue
    }
    set port_name [$port name]
    set direction [get_property [lindex [get_lib_pins $library/hoylake_acq/$port_name] 0] direction]
    set range ""
    if {[$port is_bus]} {
        set members {}
        set iterator [$port member_iterator]
        while {[$iterator has_next]} {
            lappend members [[$iterator next] name]
        }
        $iterator finish
        regexp {\[(\d+)\]$} [lindex $members 0] -> first
        regexp {\[(\d+)\]$} [lindex $members end] -> last
        set range "\[$first:$last\] "
    }
    lappend names $port_name
    lappend declarations "  $direction $range$port_name;"
    lappend connections ".$port_name\($port_name\)"
}
$ports finish
set wrapper $work/hoylake_acq_wrapper.v
set file [open $wrapper w]
puts $file "module hoylake_acq_wrapper ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  hoylake_acq block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design hoylake_acq_wrapper
puts "handoff_sdc: wrapper with [llength $names] ports"

# Read the constraints and time the block's ports
if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc stopped: $message"
} else {
    set clocks [all_clocks]
    if {![llength $clocks]} {
        fail "no clock is defined"
    }
    set constrained 0
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"} {
            incr constrained
        }
    }
    puts "handoff_sdc: [llength $clocks] clocks ([join [lsort [lmap clock $clocks {get_name $clock}]] {, }]), $constrained timed ports"
    if {!$constrained} {
        fail "no port is timed"
    }
    report_checks -path_delay min_max -format end -group_path_count 3

    # Print the port slacks, to compare with the block's own timed session
    foreach port [concat [all_inputs] [all_outputs]] {
        set port_name [get_full_name $port]
        if {[regexp {\[0\]$|^[^\[]*$} $port_name]} {
            puts [format "handoff_sdc: slack %-22s max %10s  min %10s" $port_name \
                [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
}

if {$failures} {
    puts "handoff_sdc: FAIL, $failures problems in $sdc"
    exit 1
}
puts "handoff_sdc: PASS, $sdc"
