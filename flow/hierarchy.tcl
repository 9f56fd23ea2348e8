# Module hierarchy of the start block

# A block read from DEF is flat, with the module paths inside its cell and
# net names. Give it Release 1.1's module instances again, so that OpenSTA
# resolves those names (in a SPEF above all) as it did on Release 1.1's
# database.
proc restore_hierarchy {block table} {
    set file [open $table]
    set lines [split [string trim [read $file]] \n]
    close $file

    # Create the module instances, parents first
    set modules [dict create]
    set expected ""
    foreach line $lines {
        if {[regexp {^# cells in module instances: (\d+)$} $line -> count]} {
            set expected $count
        }
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[llength [split $line " "]] != 2} {
            error "hierarchy: $table: unreadable line '$line'"
        }
        lassign [split $line " "] path name
        set slash [string last / $path]
        if {$slash < 0} {
            set parent [$block getTopModule]
        } elseif {[dict exists $modules [string range $path 0 [expr {$slash - 1}]]]} {
            set parent [dict get $modules [string range $path 0 [expr {$slash - 1}]]]
        } else {
            error "hierarchy: $table: $path comes before its parent"
        }
        set module [odb::dbModule_create $block $name]
        if {$module eq "NULL"} {
            error "hierarchy: module $name exists already"
        }
        if {[odb::dbModInst_create $parent $module [string range $path [expr {$slash + 1}] end]] eq "NULL"} {
            error "hierarchy: cannot create the module instance $path"
        }
        dict set modules $path $module
    }
    if {$expected eq ""} {
        error "hierarchy: $table gives no cell count"
    }

    # Move each cell into the module instance of the longest path in its name
    set placed 0
    foreach inst [$block getInsts] {
        set path [$inst getName]
        while {[set slash [string last / $path]] > 0} {
            set path [string range $path 0 [expr {$slash - 1}]]
            if {[dict exists $modules $path]} {
                [dict get $modules $path] addInst $inst
                incr placed
                break
            }
        }
    }
    if {$placed != $expected} {
        error "hierarchy: $placed cells fall in module instances, $table expects $expected"
    }
    puts "hierarchy: [dict size $modules] module instances, $placed cells in them, as in $table"
}
