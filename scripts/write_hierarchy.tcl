# Module instances of a routed block

# Usage: HIERARCHY_ODB=<database> HIERARCHY_OUT=<table> openroad -no_init -exit scripts/write_hierarchy.tcl
set database $::env(HIERARCHY_ODB)
set table $::env(HIERARCHY_OUT)
read_db $database
set block [ord::get_db_block]

# Walk the module instances, parents first
proc walk {module prefix} {
    set rows {}
    foreach child [$module getChildren] {
        set path $prefix[$child getName]
        set master [$child getMaster]
        lappend rows [list $path [$master getName]]
        lappend rows {*}[walk $master $path/]
    }
    return $rows
}
set rows [walk [$block getTopModule] ""]

# Count the cells that sit in module instances
set placed 0
foreach row $rows {
    lassign $row path name
    incr placed [llength [[$block findModule $name] getInsts]]
}

set file [open $table w]
puts $file "# Module instances of [$block getName] in [file tail $database], parents first"
puts $file "# Written by scripts/write_hierarchy.tcl. A cell belongs to the instance whose path is the"
puts $file "# longest prefix of its name; the others belong to the top."
puts $file "# cells in module instances: $placed"
foreach row $rows {
    puts $file [join $row " "]
}
close $file
puts "hierarchy: wrote [llength $rows] module instances and $placed cells in them to $table"
