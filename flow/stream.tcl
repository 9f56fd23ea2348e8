# GDS stream of a routed DEF

# Write a KLayout technology whose LEF paths count from the DEF's folder.
# Streamed with absolute or other paths, KLayout drops the signal vias with
# only a warning.
proc stream_gds {def gds} {
    global platform_dir lef_files
    set folder [file dirname $def]
    set file [open $platform_dir/KLayout/asap7.lyt]
    set technology [read $file]
    close $file
    set lefs ""
    foreach lef $lef_files {
        append lefs "<lef-files>[exec realpath --relative-to=$folder $lef]</lef-files>"
    }
    regsub {<lef-files>.*</lef-files>} $technology $lefs technology
    set file [open $folder/klayout.lyt w]
    puts -nonewline $file $technology
    close $file

    # Stream with the platform's layer map, cells as instances. The macros
    # have no layout and stay empty.
    set cell_gds {}
    foreach vt {L R SL} {
        lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
    }
    set ::env(GDS_ALLOW_EMPTY) {fake.*}
    exec klayout -zz -rd design_name=hoylake_acq -rd in_def=$def -rd in_files=[join $cell_gds] \
        -rd seal_file= -rd out_file=$gds -rd tech_file=$folder/klayout.lyt -rd layer_map= \
        -r $platform_dir/../../util/def2stream.py >@ stdout 2>@ stderr
    puts "wrote $gds"
}
