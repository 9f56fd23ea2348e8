# Spare island fault planting for the negative tests

set source_odb $::env(SOURCE_ODB)
set bad_odb $::env(BAD_ODB)
set fault $::env(FAULT)
set island [expr {[info exists ::env(ISLAND)] && $::env(ISLAND) ne "" ? $::env(ISLAND) : "pilot_r1c1"}]
read_db $source_odb
set block [ord::get_db_block]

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
        set input [first_pin $spare INPUT]
        touching [list $spare [$input getNet]] {
            $input disconnect
        }
        puts "plant_spares_fault: spare_${island}_nand2_1/[[$input getMTerm] getName] left floating"
    }
    default {
        error "plant_spares_fault: unknown fault $fault"
    }
}

puts "plant_spares_fault: $fault planted, writing $bad_odb"
file mkdir [file dirname $bad_odb]
write_db $bad_odb
