# Libraries and corners

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_root/constraints/hoylake_acq_func.sdc"}]
set macro_names {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

# Read slow (SS) and fast (FF) views. The macros have one typical view, which
# serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
        }
    }
    foreach name $macro_names {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$name.lib
    }
}

# List the physical views, which only the floorplan reads
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $macro_names {
    lappend lef_files $platform_dir/lef/$name.lef
}

# Keep cells out of repair. The HB delay cells are freed for hold repair only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DLLx*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The functional constraints hold scan_en and scan_in at 0. The flow frees them
# again, so that shift paths are timed at the core clock and get hold repair.
proc read_constraints {} {
    global func_sdc platform_dir dont_use_cells
    read_sdc $func_sdc
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc read_stage {odb} {
    global build_dir
    read_db $build_dir/$odb
    read_constraints
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "wrote $build_dir/$name.odb"
}

# Define the array regions by instance path prefix
set array_paths [dict create \
    correlation {spectrum/correlation/ spectrum/store/ spectrum/capture/rounding} \
    pilot {pilot/control/ pilot/window_x/ pilot/window_y/ pilot/template_feed/ pilot/offsets pilot/metric_pipeline/ pilot/peak/}]
set array_density 0.65

proc array_cells {prefixes} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

proc cell_area {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Repair buffers join no region, so the legalizer would push them out of a
# fence, or far away when they sit on a macro beside one. A free cell joins a
# region when it lies inside it, or when every cell that it shares a net with
# (macros aside, nets of over 32 pins ignored) is in that region.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && ![[$neighbour getMaster] isBlock]} {
                    lappend groups [$neighbour getGroup]
                }
            }
        }
        set groups [lsort -unique $groups]
        set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            set box [lindex [$region getBoundaries] 0]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set group [lindex [$region getGroups] 0]
            }
        }
        if {$group ne "NULL"} {
            $group addInst $inst
            dict incr joined [$group getName]
        }
    }
    dict for {name count} $joined {
        puts "region $name: $count free cells joined"
    }
}

# Report each array's density in its region. The group keeps the region's box
# as a property, also once the fence is released.
proc report_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach group [$block getGroups] {
        set property [odb::dbStringProperty_find $group box]
        if {$property eq "NULL"} {
            continue
        }
        lassign [$property getValue] x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        set cells [$group getInsts]
        set inside {}
        foreach inst $cells {
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                lappend inside $inst
            }
        }
        puts [format "region %-12s %6d cells (%d inside), %7.1f um2 in %7.1f um2, density %.1f%%" \
            [$group getName] [llength $cells] [llength $inside] [cell_area $cells] $area \
            [expr {100 * [cell_area $inside] / $area}]]
    }
}

# Pad the spare cells by a site on each side before each legalization, so
# that no neighbour's pin loses its access points to them
proc pad_spares {} {
    set spares [get_cells -quiet spare_*]
    if {[llength $spares] > 0} {
        set_placement_padding -instances $spares -left 1 -right 1
    }
}

# Add up standard cells, macros and taps
proc netlist_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    return [list $cells $cell_area $macro_area $tap_area]
}
