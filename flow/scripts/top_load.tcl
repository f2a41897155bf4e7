source [file dirname [info script]]/load.tcl

# partition views
# The placed partitions are blocks at the top, each with its abstract LEF
# and a Liberty model for every corner of the session.
set view_dir [file normalize $::env(FLOW_BUILD)/views]
foreach corner $corners {
    foreach partition $partition_masters {
        set file $view_dir/${partition}_${corner}.lib
        if {![file readable $file]} {
            utl::error FLW 70 "no $corner view of $partition: $file"
        }
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

rename read_physical read_kit_physical
proc read_physical {} {
    global view_dir partition_masters
    read_kit_physical
    foreach partition $partition_masters {
        read_lef $view_dir/$partition.lef
    }
}
