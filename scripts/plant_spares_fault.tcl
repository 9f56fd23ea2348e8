# Spare island fault planting for the negative tests

set source_odb $::env(SOURCE_ODB)
set bad_odb $::env(BAD_ODB)
set fault $::env(FAULT)
set island [expr {[info exists ::env(ISLAND)] && $::env(ISLAND) ne "" ? $::env(ISLAND) : "pilot_r1c1"}]
read_db $source_odb
set block [ord::get_db_block]

# Read the instances and connections of the patch table, if there is one
set patch_file [expr {[info exists ::env(PATCH_TABLE)] ? $::env(PATCH_TABLE)
    : "[file dirname [file dirname [file normalize [info script]]]]/flow/metal_patch.txt"}]
set patched [dict create]
set patch_connects {}
if {$patch_file ne ""} {
    set file [open $patch_file]
    while {[gets $file line] >= 0} {
        regsub {(^|\s)#.*$} $line {} line
        lassign [regexp -all -inline {\S+} $line] action name pin net
        if {$action in {connect disconnect}} {
            dict set patched $name 1
        }
        if {$action eq "connect"} {
            lappend patch_connects [list $name $pin $net]
        }
    }
    close $file
}

# Plant a fault only on spares that the table leaves alone, so that it is
# the fault that fails the check
proc unused {names} {
    foreach name $names {
        if {[dict exists $::patched $name]} {
            error "plant_spares_fault: $name is in the patch table $::patch_file, choose another ISLAND"
        }
    }
}

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "plant_spares_fault: no instance $name"
    }
    return $inst
}

# First signal pin of a cell in one direction
proc first_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    error "plant_spares_fault: [$inst getName] has no $direction pin"
}

# Edit dont-touch cells and nets with the flag lifted, and set it again
# after, so that only the planted fault differs
proc touching {objects body} {
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $body
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}

switch $fault {
    missing_island {
        # Remove every cell of the island and its tie net
        set prefix spare_${island}_
        set cells [lmap inst [$block getInsts] {
            expr {[string equal -length [string length $prefix] $prefix [$inst getName]] ? $inst : [continue]}
        }]
        if {[llength $cells] == 0} {
            error "plant_spares_fault: no cells of island $island"
        }
        unused [lmap inst $cells {$inst getName}]
        foreach inst $cells {
            $inst setDoNotTouch 0
        }
        set net [$block findNet spare_${island}_tie]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        puts "plant_spares_fault: removed the [llength $cells] cells of island $island"
    }
    driven_output {
        # Move a functional inverter's input onto a spare NAND's output
        set spare [find spare_${island}_nand2_0]
        unused [$spare getName]
        set output [first_pin $spare OUTPUT]
        set load ""
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
                set load [first_pin $inst INPUT]
                break
            }
        }
        if {$load eq ""} {
            error "plant_spares_fault: no functional inverter"
        }
        set net [odb::dbNet_create $block spare_fault_load]
        touching $spare {
            $output connect $net
        }
        $load disconnect
        $load connect $net
        puts "plant_spares_fault: spare_${island}_nand2_0/[[$output getMTerm] getName] now drives\
            [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    floating_input {
        # Take one input of a spare NAND off its tie net
        set spare [find spare_${island}_nand2_1]
        unused [$spare getName]
        set input [first_pin $spare INPUT]
        touching [list $spare [$input getNet]] {
            $input disconnect
        }
        puts "plant_spares_fault: spare_${island}_nand2_1/[[$input getMTerm] getName] left floating"
    }
    wrong_net {
        # Move the first spare pin that the table connects onto a net of its own
        set entry ""
        foreach connect $patch_connects {
            if {[string match spare_* [lindex $connect 0]] && ![string match *_tielo [lindex $connect 0]]} {
                set entry $connect
                break
            }
        }
        if {$entry eq ""} {
            error "plant_spares_fault: the patch table connects no spare"
        }
        lassign $entry name pin net_name
        set spare [find $name]
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "plant_spares_fault: $name has no pin $pin"
        }
        set old [$iterm getNet]
        set net [odb::dbNet_create $block spare_fault_net]
        touching [concat $spare [expr {$old eq "NULL" ? {} : $old}]] {
            $iterm disconnect
            $iterm connect $net
        }
        puts "plant_spares_fault: $name/$pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}]\
            to spare_fault_net, where the table gives $net_name"
    }
    default {
        error "plant_spares_fault: unknown fault $fault"
    }
}

puts "plant_spares_fault: $fault planted, writing $bad_odb"
file mkdir [file dirname $bad_odb]
write_db $bad_odb
