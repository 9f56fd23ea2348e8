# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps at 5.4 um
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper grid: M7 joins M6 to M8. M8 and M9 pairs (offsets to the first strap's
# centre) are centred under the bump rows and columns.
set bump_pitch 25.0
set bump_offset 12.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $bump_pitch -offset 5.0 \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch $bump_pitch -offset [expr {$bump_offset - 2.8}] \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch $bump_pitch -offset [expr {$bump_offset - 2.8}] \
    -starts_with POWER -extend_to_boundary

# Vias. The default V6 and V8 arrays break the deck's cut spacing, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros get their own M5 straps, clear of their pin edges, to reach the M4 pins
define_pdn_grid -name macros -macro -cells $macro_names -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Count straps on each layer
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set counts [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    puts "$net_name shapes: $counts"
}

# Write the bump feed points. Bumps sit on a 25 um checkerboard (each rail at
# 50 um) from the core corner, each a 16 um pad, and every bump whose centre
# lies over the core feeds the block. Each M9 strap of the pad's net under the
# pad gets a point at the pad's centre row and 6 um to each side.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set pad_half 8.0
set sources [dict create VDD {} VSS {}]
for {set column 0} {$core_x0 + $bump_offset + $column * $bump_pitch < $core_x1} {incr column} {
    for {set row 0} {$core_y0 + $bump_offset + $row * $bump_pitch < $core_y1} {incr row} {
        set pad_x [expr {$core_x0 + $bump_offset + $column * $bump_pitch}]
        set pad_y [expr {$core_y0 + $bump_offset + $row * $bump_pitch}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($strap_x - $pad_x) > $pad_half} {
                    continue
                }
                foreach step {-6.0 0.0 6.0} {
                    set y [expr {$pad_y + $step}]
                    if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap_x $y]
                    }
                }
            }
        }
    }
}
set file [open $build_dir/power_sources.toml w]
puts $file "# Bump feed points on the M9 straps (layer, x and y in um)"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    puts $file "    [join [dict get $sources $net_name] ",\n    "],"
    puts $file "\]"
    puts "$net_name feed points: [llength [dict get $sources $net_name]]"
}
close $file
puts "wrote $build_dir/power_sources.toml"

write_stage 2_pdn
