# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_regions.odb

# Keep signals on M2 to M7, so that the placer's congestion estimate matches the router
set_routing_layers -signal M2-M7 -clock M4-M7

# Replace synthesis buffers with port buffers, then place for timing
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density 0.60

# Move each output's port buffer onto the core edge at its pin. Placed
# beside its register, the buffer drove up to 12 um of wire (about 0.5 kohm)
# into the load outside, and a timing model written at a lumped load leaves
# that wire out (4 ps at 40 fF at R05).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$bterm getBBox]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "port buffers: $moved output buffers moved to their pins"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout
repair_design
join_regions

# Stitch the scan chains by location
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH) ne ""} {
    puts "scan stitch: $::env(SCAN_STITCH)"
    set ::scan_chain_file $build_dir/reports/scan_chains.txt
    file mkdir $build_dir/reports
    source $::env(SCAN_STITCH)
} else {
    puts "scan stitch: skipped, no script"
}

# Repair the chains' nets
repair_design
join_regions
estimate_parasitics -placement
report_regions
report_worst_slack -max
report_worst_slack -min

# Tie the new buffers to the supplies, then stop on gaps in constraints, macros or supplies
global_connect
source [file join [file dirname [info script]] stage_checks.tcl]
check_stage [list $func_sdc]

write_stage 3_gpl
