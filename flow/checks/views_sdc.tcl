# Timing of one level in one mode and corner under the given constraints, for
# comparing the written SDC of a mode with the committed one

source flow/scripts/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(VIEW_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Parasitics first, since the committed SDC picks its reference register
# from the clock arrivals, and then the constraints once, as sign-off does
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
strict_queries
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set lines {}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
# The timer's own notes, such as on the file just read, may land in the
# captured text.
set untimed [lsearch -all -inline -regexp -not [split [string trim $text] \n] {^\s*$|^read \S+ generated-by|^\[(INFO|WARNING) }]
lappend lines "untimed [llength $untimed]"
foreach line [lrange $untimed 0 9] {
    puts "untimed: $line"
}
foreach {side delay} {setup max hold min} {
    lappend lines [format "%s worst %.1f" $side [worst_slack -$delay]]
    with_output_to_variable text [list report_tns -$delay -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total]} {
        error "unparsed total negative slack: $text"
    }
    lappend lines "$side total $total"
}

# Worst slack at each port
foreach port [lsort [get_ports *]] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output}} continue
    foreach {side property} {setup slack_max hold slack_min} {
        set slack [get_property $port $property]
        lappend lines [format "port %s %s %s" $name $side [expr {[string is double -strict $slack] ? [format %.1f $slack] : "none"}]]
    }
}

set file [open $::env(VIEW_REPORT) w]
puts $file [join $lines \n]
close $file
