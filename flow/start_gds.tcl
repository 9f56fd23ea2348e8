# GDS stream of the start

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stream.tcl
set start [file dirname $build_dir]/start/hoylake_acq.def
stream_gds $start [file rootname $start].gds
