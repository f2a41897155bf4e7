# input slew limit of a timing view
# write_timing_model gives the inputs no max_transition, so at the top a
# net into a partition had no slew limit at all: on run T11, scan_in[6]
# reached bank 1 with a 1.23 ns slew that neither the top's repair nor
# sign-off saw, and it cost 887 ps in flat timing. Each input takes the
# limit of the kit's standard cells (default_max_transition, 320 ps in
# their Liberty), to which the level's own port buffers are held. Sourced
# by abstract.tcl (partition views) and top_abstract.tcl (the top's
# hand-off views).
proc limit_input_slew {level lib_file} {
    set input_slew_limit 320
    set in [open $lib_file]
    set text [read $in]
    close $in
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        utl::error FLW 64 "$lib_file: the view is not in picoseconds"
    }
    set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_slew_limit;" text]
    if {$count == 0} {
        utl::error FLW 65 "$lib_file: no input pin found for the slew limit"
    }
    set out [open $lib_file w]
    puts -nonewline $out $text
    close $out
    utl::report "$level: max_transition $input_slew_limit ps on $count input pins and buses"
}
