# Hand-off parasitics against the block

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/parasitics.tcl
set spef $::env(PARASITICS_SPEF)

# Read the block as the views were written from it, or flat from a DEF
if {[info exists ::env(PARASITICS_DEF)]} {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $::env(PARASITICS_DEF)
    puts "check_parasitics: block read flat from $::env(PARASITICS_DEF)"
} else {
    read_db $::env(PARASITICS_ODB)
    puts "check_parasitics: block read from $::env(PARASITICS_ODB)"
}
puts "check_parasitics: [llength [[ord::get_db_block] getModInsts]] module instances"

read_parasitics $spef
puts "check_parasitics: PASS, $spef"
