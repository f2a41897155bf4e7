yosys -import

set level $::env(LEVEL)
set rtl_dir $::env(RTL_DIR)

foreach file [lsort [glob $rtl_dir/*.v]] {
    read_verilog -defer -sv $file
}
hierarchy -top $level

set files {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] \n] {
    set source [rtlil::get_attr -string -mod $module src]
    lappend files [lindex [split $source :] 0]
}

set out [open $::env(RTL_LIST) w]
puts $out [join [lsort -unique $files] \n]
close $out
