# Chain report of the final layout: every chain from its scan_in port to its
# scan_out port, with its flops in shift order and the inversions on the way

source flow/scripts/common.tcl
load_libraries
read_db $::env(OUTPUT_DIR)/6_final.odb

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
}

# Chains of the slice, when the level holds slices: length and inversions
set slice_chains {}
if {[info exists ::env(SLICE_CHAINS)] && $::env(SLICE_CHAINS) ne ""} {
    set handle [open $::env(SLICE_CHAINS)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+): \S+ to \S+, (\d+) flops, (\d+) inversions} $line -> chain length inversions]} {
            dict set slice_chains $chain [list $length $inversions]
        }
    }
    close $handle
    if {![dict size $slice_chains]} {
        error "no chains in $::env(SLICE_CHAINS)"
    }
}

# Next scan input on from a net, through buffers and inverters: a flop's SI,
# a slice's scan_in pin or a scan_out port, with the inverters passed
proc next_stage {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match "scan_out*" [$port getName]]} {
                lappend found [list port $port $inversions]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock]} {
                if {[string match "scan_in*" $pin]} {
                    lappend found [list block $term $inversions]
                }
            } else {
                set cell [sta::db_inst_to_sta $inst]
                set step [get_property $cell is_inverter]
                if {!$step && ![get_property $cell is_buffer]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set lines {}
set failures {}
set own_lengths {}
set on_chains {}
set chains 0
foreach port [lsort -dictionary [lmap port [[block] getBTerms] {
    expr {[string match "scan_in*" [$port getName]] ? [$port getName] : [continue]}
}]] {
    regexp {\[(\d+)\]} $port -> chain
    set net [[[block] findBTerm $port] getNet]
    set inversions 0
    set length 0
    set entries {}
    set end ""
    set last ""
    set hops 0
    while {$net ne "NULL"} {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            lappend failures "chain $chain: [llength $next] scan inputs after net [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object passed
        incr inversions $passed
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $on_chains [$object getName]]} {
                lappend failures "chain $chain: [$object getName] is passed twice"
                break
            }
            dict set on_chains [$object getName] $chain
            set last [$object getName]
            incr length
            lappend entries [format "  %5d  %s  %s" $length [expr {$inversions % 2 ? "odd" : "even"}] [$object getName]]
            # SDFH drives QN alone, so each flop inverts the shifted bit.
            incr inversions
            set net [[$object findITerm QN] getNet]
        } else {
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            regexp {\[(\d+)\]} $pin -> inner
            if {![dict exists $slice_chains $inner]} {
                lappend failures "chain $chain: no length for chain $inner of [$inst getName]"
                break
            }
            lassign [dict get $slice_chains $inner] slice_length slice_inversions
            set last ""
            incr hops
            lappend entries [format "  %5d  %s  %s chain %d, %d flops, %d inversions" [expr {$length + 1}] \
                [expr {$inversions % 2 ? "odd" : "even"}] [$inst getName] $inner $slice_length $slice_inversions]
            incr length $slice_length
            incr inversions $slice_inversions
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain: from $port ends at '$end'"
    }

    # End rules of the stitch: a chain of the level's own flops ends on one
    # that the reset clears, and never on a synchronizer's first stage.
    if {$last ne ""} {
        if {[info exists ::env(SCAN_LAST)] && $::env(SCAN_LAST) ne "" && ![string match $::env(SCAN_LAST) $last]} {
            lappend failures "chain $chain ends on $last, which does not match $::env(SCAN_LAST)"
        }
        if {[info exists ::env(SCAN_NOT_LAST)] && $::env(SCAN_NOT_LAST) ne "" && [string match $::env(SCAN_NOT_LAST) $last]} {
            lappend failures "chain $chain ends on the synchronizer stage $last"
        }
    }
    if {!$hops} {
        lappend own_lengths $length
    }
    lappend lines [format "chain %d: %s to %s, %d flops, %d inversions (%s)" $chain $port $end $length $inversions \
        [expr {$inversions % 2 ? "odd" : "even"}]]
    lappend lines {*}$entries
    lappend lines ""
    incr chains
}
# Chains of one clock split equally, within one flop
if {![dict size $slice_chains] && [llength $own_lengths] > 1 &&
    [tcl::mathfunc::max {*}$own_lengths] - [tcl::mathfunc::min {*}$own_lengths] > 1} {
    lappend failures "chain lengths $own_lengths differ by more than one flop"
}
if {[dict size $on_chains] != $scan_flops} {
    lappend failures "[dict size $on_chains] of $scan_flops scan flops are on the chains"
}

set handle [open $::env(CHAIN_REPORT) w]
puts $handle "Scan chains of [[block] getName]: $chains chains, $scan_flops scan flops of the level's own"
puts $handle "Each flop line gives its place in the chain, the parity of the inversions between scan_in and its"
puts $handle "scan input, and its name. A slice line stands for the slice's chain behind that pin."
puts $handle ""
puts $handle [join $lines \n]
foreach failure $failures {
    puts $handle "FAIL $failure"
}
if {![llength $failures]} {
    puts $handle "pass"
}
close $handle
if {[llength $failures]} {
    error "chain report: [lindex $failures 0]"
}
