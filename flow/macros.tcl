# Macro placement and tap cells

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Look up each macro by master and path, and place it fixed
proc place_fixed {master path x y orientation} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "no $master at $path"
    }
    place_macro -macro_name $path -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macro %-40s %-18s %-2s (%.3f %.3f) (%.3f %.3f)" $path $master $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Columns, west to east: copy A | spectrum channel | copy B, accumulator 0 |
# accumulator channel | accumulator 1, pilot X | pilot channel | pilot Y. Copy A
# and pilot Y stand on the core edges and the pairs meet back to back, so the
# six 16.72 um columns leave W - 100.32 um for the three channels. Each array's
# region is its channel and the south band under it, 24 um short of the core
# height. The accumulator channel is 15.7 um (at least 15 um, so its rows get
# taps). The pilot channel is 30 um, or wider if its array needs it for 65%
# density once scan flops and 10% of repair are added. The spectrum channel
# takes the rest, 47 um at W = 193 um.
set column_width 16.72
set accumulator_channel 15.7
set region_height [expr {$core_y1 - $core_y0 - 24.0}]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_flop_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]
proc array_estimate {prefixes} {
    global scan_flop_area
    set area 0.0
    foreach inst [array_cells $prefixes] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
            set area [expr {$area + $scan_flop_area}]
        } else {
            set area [expr {$area + [cell_area [list $inst]]}]
        }
    }
    return [expr {1.10 * $area}]
}
set correlation_area [array_estimate [dict get $array_paths correlation]]
set pilot_area [array_estimate [dict get $array_paths pilot]]
set pilot_channel [expr {max(30.0, ceil(10 * $pilot_area / $array_density / $region_height) / 10.0)}]
set spectrum_channel [expr {$core_x1 - $core_x0 - 6 * $column_width - $accumulator_channel - $pilot_channel}]
puts [format "channels: spectrum %.3f um, accumulator %.3f um, pilot %.3f um" \
    $spectrum_channel $accumulator_channel $pilot_channel]
puts [format "expected density after scan and repair: correlation %.1f%% (%.0f um2), pilot %.1f%% (%.0f um2)" \
    [expr {100 * $correlation_area / $spectrum_channel / $region_height}] $correlation_area \
    [expr {100 * $pilot_area / $pilot_channel / $region_height}] $pilot_area]
if {$correlation_area > $array_density * $spectrum_channel * $region_height} {
    error "the spectrum channel is too narrow for the correlation array"
}

# Pin edges must lie on an M5 track (pitch 0.048 um, offset 0.012 um). A
# column that faces west therefore starts 0.040 um past a multiple of the
# pitch; the pair behind it then ends on a track too.
proc snap_column {x} {
    return [expr {round((round(($x - 0.040) / 0.048) * 0.048 + 0.040) * 1000) / 1000.0}]
}
proc round_grid {value} {
    return [expr {round($value * 1000) / 1000.0}]
}
set copy_a_x $core_x0
set copy_b_x [snap_column [expr {$copy_a_x + $column_width + $spectrum_channel}]]
set accumulator_0_x [round_grid [expr {$copy_b_x + $column_width}]]
set accumulator_1_x [snap_column [expr {$accumulator_0_x + $column_width + $accumulator_channel}]]
set pilot_x_x [round_grid [expr {$accumulator_1_x + $column_width}]]
set pilot_y_x [round_grid [expr {$core_x1 - $column_width}]]

# The band is 84 um tall with 24 um of core above it. Its bottom lies on the
# 2.16 um grid, so every macro's M4 pins sit on M4 tracks. The two copies of a
# column stand 2.16 um apart: the upper one's rd_out[0] lies 0.048 um above its
# bottom edge, and abutted, its M4 access broke the spacing to the lower copy's
# obstruction (two violations that detailed routing kept to iteration 45).
set band_y [expr {$core_y1 - 24.0 - 84.0}]
set copy_gap 2.16
set upper_y [expr {$band_y + 42.0 + $copy_gap}]

place_fixed fakeram_256x64 spectrum/store/copy_a_x_macro/macro $copy_a_x $upper_y MY
place_fixed fakeram_256x64 spectrum/store/copy_a_y_macro/macro $copy_a_x $band_y MY
place_fixed fakeram_256x64 spectrum/store/copy_b_x_macro/macro $copy_b_x $upper_y R0
place_fixed fakeram_256x64 spectrum/store/copy_b_y_macro/macro $copy_b_x $band_y R0
place_fixed fakeram_256x128 spectrum/accumulators/accumulator_0/macro $accumulator_0_x $band_y MY
place_fixed fakeram_256x128 spectrum/accumulators/accumulator_1/macro $accumulator_1_x $band_y R0
place_fixed fakeram_256x128 pilot/store_x/macro $pilot_x_x $band_y MY
place_fixed fakeram_256x128 pilot/store_y/macro $pilot_y_x $band_y R0

# The template stands on the core's south edge under accumulator 0, pins east
place_fixed fakeregfile_64x64 pilot/templates/macro $accumulator_0_x $core_y0 MY

# Check that an M5 track crosses every pin edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] / double($dbu) - 0.024 : [$box xMin] / double($dbu)}]
    set track [expr {ceil(($edge - 0.012) / 0.048 - 1e-6) * 0.048 + 0.012}]
    if {$track > $edge + 0.024 + 1e-6} {
        error [format "pins of %s at x = %.3f um miss the M5 tracks" [$inst getName] $edge]
    }
}

# Cut rows around the macros and insert taps and end caps. The rows cut
# above and below each macro close the gap between two copies, which is left
# to the pins' wires.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.54 -halo_width_y [expr {$copy_gap / 2}]

# Check for short rows that got no tap
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    if {$width < 14.0} {
        incr short_rows
        puts [format "short row %s: %.3f um at (%.3f %.3f)" [$row getName] $width \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
puts "rows under 14 um: $short_rows"
if {$short_rows > 0} {
    error "rows under 14 um get no tap"
}

write_stage 2_macros
