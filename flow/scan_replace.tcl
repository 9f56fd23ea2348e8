# Scan flop replacement

# Settings that a flow may set before sourcing
if {![info exists ::scan_enable_port]} { set ::scan_enable_port scan_en }   ;# port of every SE pin

namespace eval scan {
    # Rebuild a flop on its scan twin under the same name, with the same pins and place
    proc swap_flop {block inst twin enable_net} {
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getModNet] ne "NULL"} { error "scan_replace: $name has module nets; link the netlist without -hier" }
            if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set placed [$inst isPlaced]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set untouchable [$inst isDoNotTouch]
        set module [$inst getModule]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $twin $name 0 $module]
        if {$placed} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        if {$untouchable} { $flop setDoNotTouch 1 }

        # Q flops get QN and an inverter, since no scan flop has Q
        if {[dict exists $pins Q]} {
            set flavour [lindex [split [$twin getName] _] end]
            set inverter_master [[ord::get_db] findMaster INVx4_ASAP7_75t_$flavour]
            set inverter [odb::dbInst_create $block $inverter_master ${name}_output_inverter 0 $module]
            set inverted [odb::dbNet_create $block ${name}_qn]
            [$inverter findITerm A] connect $inverted
            [$inverter findITerm Y] connect [dict get $pins Q]
            dict unset pins Q
            dict set pins QN $inverted
            if {$placed} {
                $inverter setLocation {*}$location
                $inverter setPlacementStatus PLACED
            }
        }
        dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable_net
    }
}

set ::scan_report_defer 1
source [file join [file dirname [info script]] scan_report.tcl]
set ::scan_report_defer 0

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $::scan_enable_port]
if {$enable_port eq "NULL"} { error "scan_replace: no port $::scan_enable_port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $::scan_enable_port]
    $enable_port connect $enable_net
}

# Pair every flop with its scan twin
set swaps {}
set already 0
set unmatched {}
foreach register [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} {
        incr already
        continue
    }
    if {![regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
        lappend unmatched "[$inst getName] ($name)"
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        lappend unmatched "[$inst getName] ($name, no SDF${edge}x${drive}_ASAP7_75t_$flavour)"
        continue
    }
    lappend swaps $inst $twin
}
if {[llength $unmatched]} {
    puts "scan_replace: ERROR [llength $unmatched] flops have no scan twin: [join [lrange $unmatched 0 9] {, }]"
    error "scan_replace: flops without a scan twin"
}

# Swap them
set counts {}
foreach {inst twin} $swaps {
    dict incr counts "[[$inst getMaster] getName] -> [$twin getName]"
    scan::swap_flop $block $inst $twin $enable_net
}
dict for {pair count} $counts { puts "scan_replace: $count x $pair" }
puts "scan_replace: [expr {[llength $swaps] / 2}] flops swapped, $already were scan flops already, SE on $::scan_enable_port"

# Put every clock gate's SE on the scan enable
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {[lindex [scan::source_of $net] 0] ne $enable_port} {
        puts "scan_replace: WARNING [$inst getName]/SE was on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], now on $::scan_enable_port"
        if {$net ne "NULL"} { $pin disconnect }
        $pin connect $enable_net
    }
}
puts "scan_replace: $gates clock gates, SE on $::scan_enable_port"

# Note what stays out of the chains
set latches [llength [all_registers -cells -level_sensitive]]
if {$latches} { puts "scan_replace: WARNING $latches latches stay out of the chains" }
set macros [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
puts "scan_replace: $macros macros stay out of the chains, SI pins are left for scan_stitch.tcl"
