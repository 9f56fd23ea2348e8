# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the synthesized netlist
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design hoylake_acq
read_constraints

# Swap flops for scan flops, so that the core is sized with them
if {[info exists ::env(SCAN_REPLACE)] && $::env(SCAN_REPLACE) ne ""} {
    puts "scan replace: $::env(SCAN_REPLACE)"
    source $::env(SCAN_REPLACE)
} else {
    puts "scan replace: skipped, no script"
}

# Add up cell and macro area
lassign [netlist_area] cell_count cell_area macro_area
puts [format "netlist: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]

# Size the core for 53% utilization at an aspect ratio of 1.3. The height is
# snapped to 2.16 um (8 rows, 45 M4 tracks), so rows, tracks and the macro band
# share one grid. The width is a whole number of sites, 0.012 um past a multiple
# of the M5 pitch, which puts an M5 track on the pin edge of a macro that stands
# on the east edge.
set utilization 0.53
set aspect 1.3
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / 2.16) * 2.16}]
set core_width [expr {ceil(($aspect * $core_height - 0.108) / 0.432) * 0.432 + 0.108}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "utilization at the floorplan: %.1f%% (cells %.1f%% of the area left by macros)" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

# Spread tie cells
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

write_stage 2_floorplan
