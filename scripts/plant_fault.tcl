# Fault planting for the negative tests

set source_odb $::env(SOURCE_ODB)
set bad_odb $::env(BAD_ODB)
set fault $::env(FAULT)
read_db $source_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc find {path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} {
        error "plant_fault: no instance $path"
    }
    return $inst
}

# Move a placed macro by a step in microns
proc shift_macro {path dx dy} {
    set inst [find $path]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Net that a scan flop's SI pin is on
proc scan_input {inst} {
    [$inst findITerm SI] getNet
}

switch $fault {
    aspect {
        # Widen the die by a tenth
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
    }
    utilization {
        # Remove the four spectrum store macros from the floorplan
        foreach name {copy_a_x copy_a_y copy_b_x copy_b_y} {
            odb::dbInst_destroy [find spectrum/store/${name}_macro/macro]
        }
    }
    keep-out {
        # Lift the template to 5 um under the accumulator
        set template [[find pilot/templates/macro] getBBox]
        set accumulator [[find spectrum/accumulators/accumulator_0/macro] getBBox]
        shift_macro pilot/templates/macro 0 [expr {double([$accumulator yMin] - [$template yMax]) / $dbu - 5.0}]
    }
    pin-clearance {
        # Lower copy A's upper macro onto the lower one, abutted as the copies
        # first stood
        set upper [[find spectrum/store/copy_a_x_macro/macro] getBBox]
        set lower [[find spectrum/store/copy_a_y_macro/macro] getBBox]
        shift_macro spectrum/store/copy_a_x_macro/macro 0 [expr {double([$lower yMax] - [$upper yMin]) / $dbu}]
    }
    halo {
        # Add a row that starts 0.1 um east of copy A
        set macro [[find spectrum/store/copy_a_x_macro/macro] getBBox]
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        odb::dbRow_create $block halo_fault_row $site [expr {[$macro xMax] + 108}] [$macro yMin] R0 HORIZONTAL \
            20 [$site getWidth]
    }
    orientation {
        # Turn accumulator 1 upside down in place
        set inst [find spectrum/accumulators/accumulator_1/macro]
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
    pairs {
        # Move the template from under the accumulators to under the pilot pair
        set template [[find pilot/templates/macro] getBBox]
        set pilot [[find pilot/store_x/macro] getBBox]
        shift_macro pilot/templates/macro [expr {double([$pilot xMax] - [$template xMin]) / $dbu + 15.0}] 0
    }
    pins {
        # Move scan_in[5] to the north edge
        set bterm [$block findBTerm {scan_in[5]}]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box xMax] [$box getDY]] x0 x1 height
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        set top [[$block getDieArea] yMax]
        odb::dbBox_create $bpin $layer $x0 [expr {$top - $height}] $x1 $top
        $bpin setPlacementStatus PLACED
    }
    routing {
        # Let signals route up to M8
        $block setMaxRoutingLayer 8
    }
    layers {
        # Route the scan_in[0] net on M8
        set net [[$block findBTerm {scan_in[0]}] getNet]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint 20000 20000
        $encoder addPoint 40000 20000
        $encoder end
    }
    scan {
        # Bypass one flop: the next flop's SI takes this flop's SI net
        foreach flop [$block getInsts] {
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                continue
            }
            set next [lmap iterm [[[$flop findITerm QN] getNet] getITerms] {
                expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}
            }]
            if {[llength $next] == 1} {
                break
            }
        }
        set next [lindex $next 0]
        $next disconnect
        $next connect [[$flop findITerm SI] getNet]
        puts "plant_fault: [[$next getInst] getName] now skips [$flop getName]"
    }
    lockup {
        # Take out the first lockup latch
        set latch [lindex [lmap inst [$block getInsts] {
            expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]}
        }] 0]
        if {$latch eq ""} {
            error "plant_fault: no lockup latch"
        }
        set input [[$latch findITerm D] getNet]
        set output [[$latch findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $latch} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts "plant_fault: removed [$latch getName]"
        odb::dbInst_destroy $latch
    }
    density {
        # Move 1,000 um2 of cells from outside into the middle of the pilot region
        set region [$block findRegion pilot]
        if {$region ne "NULL"} {
            set box [lindex [$region getBoundaries] 0]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            set corners [[odb::dbStringProperty_find [$block findGroup pilot] box] getValue]
        }
        lassign $corners x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set moved 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {$moved >= 1000.0 || [$master isBlock] || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
                continue
            }
            $inst setLocation $x $y
            set moved [expr {$moved + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    slvt {
        # Swap cells to SLVT until 35% of them are
        set cells [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock] ? $inst : [continue]}
        }]
        set slvt [llength [lmap inst $cells {expr {[string match *_SL [[$inst getMaster] getName]] ? 1 : [continue]}}]]
        foreach inst $cells {
            if {$slvt >= 0.35 * [llength $cells]} {
                break
            }
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
                set twin [[ord::get_db] findMaster ${base}SL]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr slvt
                }
            }
        }
        puts "plant_fault: $slvt of [llength $cells] cells are SLVT"
    }
    default {
        error "plant_fault: unknown fault $fault"
    }
}

puts "plant_fault: $fault planted, writing $bad_odb"
file mkdir [file dirname $bad_odb]
write_db $bad_odb
