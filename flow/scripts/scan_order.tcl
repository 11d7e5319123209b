# Scan chains in clock tree order
#
# Sourced by the clock tree stage of each level once the tree stands and
# before hold repair. The location stitch of placement is taken apart and the
# chains are stitched again, so that neighbours in a chain share a leaf of the
# tree wherever the chain lengths allow, and a chain passes from one leaf to
# the next one under the same branch. doc/plan.rst ("Scan chains") gives the
# rules and what they predict.

# Clock input of a tree cell: a clock gate's CLK, else a buffer's only input
proc scan_tree_input {inst} {
    set term [$inst findITerm CLK]
    if {$term ne "NULL"} {
        return $term
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

# Tree above a set of flops, found by query from each flop's clock pin up to
# the clock port: for each clock net, the net above it, the nets and the flops
# that it clocks. The tree is kept in the arrays of namespace scan_tree.
namespace eval scan_tree {
    variable flops
    variable parent
    variable children
    variable centre
}

proc scan_tree {flops} {
    foreach kind {flops parent children centre} {
        array unset scan_tree::$kind
    }
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan flop [$flop getName] has no clock net"
        }
        set name [$net getName]
        lappend scan_tree::flops($name) $flop
        # Up the tree until a net already known or the port
        while {![info exists scan_tree::parent($name)]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set scan_tree::parent($name) ""
                break
            }
            set input [scan_tree_input [$driver getInst]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "clock cell [[$driver getInst] getName] of net $name has no clock input"
            }
            set up [$input getNet]
            set scan_tree::parent($name) [$up getName]
            lappend scan_tree::children([$up getName]) $name
            set net $up
            set name [$up getName]
        }
    }
    return [lmap name [array names scan_tree::parent] {
        expr {$scan_tree::parent($name) eq "" ? $name : [continue]}
    }]
}

# Centre of the flops below each net, bottom-up
proc scan_tree_centres {name} {
    set sx 0.0
    set sy 0.0
    set count 0
    if {[info exists scan_tree::flops($name)]} {
        foreach flop $scan_tree::flops($name) {
            set box [$flop getBBox]
            set sx [expr {$sx + [$box xCenter]}]
            set sy [expr {$sy + [$box yCenter]}]
            incr count
        }
    }
    if {[info exists scan_tree::children($name)]} {
        foreach child $scan_tree::children($name) {
            lassign [scan_tree_centres $child] cx cy cn
            set sx [expr {$sx + $cx * $cn}]
            set sy [expr {$sy + $cy * $cn}]
            incr count $cn
        }
    }
    set scan_tree::centre($name) [list [expr {$sx / max(1, $count)}] [expr {$sy / max(1, $count)}] $count]
    return $scan_tree::centre($name)
}

# Flops of one net from the one nearest the point where the chain stands,
# each next one the nearest not yet taken
proc scan_leaf_walk {flops x y} {
    set left {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend left [list $flop [$box xCenter] [$box yCenter]]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set distance ""
        set index 0
        foreach item $left {
            set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return [list $order $x $y]
}

# Depth-first walk of the tree. Below each net, its own flops form one item
# and each net that it clocks another; items go from west to east by their
# centre, so that the walk crosses the block from west to east and moves
# from one leaf to the next within the smallest branch that holds both.
proc scan_tree_walk {name x y} {
    set items {}
    if {[info exists scan_tree::flops($name)]} {
        set sx 0.0
        set sy 0.0
        foreach flop $scan_tree::flops($name) {
            set box [$flop getBBox]
            set sx [expr {$sx + [$box xCenter]}]
            set sy [expr {$sy + [$box yCenter]}]
        }
        set count [llength $scan_tree::flops($name)]
        lappend items [list "" [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    if {[info exists scan_tree::children($name)]} {
        foreach child $scan_tree::children($name) {
            lassign $scan_tree::centre($child) cx cy
            lappend items [list $child $cx $cy]
        }
    }
    set order {}
    foreach item [lsort -real -index 1 [lsort -real -index 2 $items]] {
        if {[lindex $item 0] eq ""} {
            lassign [scan_leaf_walk $scan_tree::flops($name) $x $y] flops x y
            foreach flop $flops {
                lappend order [list $flop $name]
            }
        } else {
            lassign [scan_tree_walk [lindex $item 0] $x $y] part x y
            lappend order {*}$part
        }
    }
    return [list $order $x $y]
}

# Flops in tree order, each with the net that clocks it, starting from the
# west edge
proc scan_tree_order {flops} {
    set items {}
    foreach root [scan_tree $flops] {
        if {![llength [[[block] findNet $root] getBTerms]]} {
            error "clock net $root has no driver and is no clock port's net"
        }
        lassign [scan_tree_centres $root] cx cy
        lappend items [list $root $cx]
    }
    set die [[block] getDieArea]
    set x [$die xMin]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    set order {}
    foreach item [lsort -real -index 1 $items] {
        lassign [scan_tree_walk [lindex $item 0] $x $y] part x y
        lappend order {*}$part
    }
    if {[llength $order] != [llength $flops]} {
        error "tree walk found [llength $order] of [llength $flops] scan flops"
    }
    return $order
}

# A chain's last flop moved to the end by a name rule: the last one that
# matches (must 1) or does not match (must 0) the pattern
proc scan_chain_end {order pattern must} {
    set end [llength $order]
    while {$end > 0 && [string match $pattern [[lindex $order $end-1 0] getName]] != $must} {
        incr end -1
    }
    if {$end == 0} {
        error "no flop of the chain fits the end rule $pattern"
    }
    return [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]
}

# Net behind a port through buffers that serve it alone: for scan_in the net
# that the chain's first scan input joins, for scan_out the sink at the head of
# the port's own path, which the chain's last flop then drives
proc scan_in_net {chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] has no net"
    }
    while {1} {
        set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $sinks] != 1} break
        set inst [[lindex $sinks 0] getInst]
        if {![get_property [sta::db_inst_to_sta $inst] is_buffer]} break
        set net [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
    }
    return $net
}

proc scan_out_head {chain} {
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set head $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $sinks] + [llength [$net getBTerms]] != 1} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![get_property [sta::db_inst_to_sta [$driver getInst]] is_buffer]} break
        set head [scan_tree_input [$driver getInst]]
        set net [$head getNet]
    }
    return $head
}

# Buffers left driving nothing once the chains are taken apart
proc scan_remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[block] getInsts] {
            if {![get_property [sta::db_inst_to_sta $inst] is_buffer]} continue
            if {[$inst isFixed] || [[$inst getMaster] isBlock] || [is_spare $inst]} continue
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Stitch chains from lists of {flop net}: each chain from its scan_in port to
# its scan_out port, a flop's SI on the QN net of the flop before it
proc scan_stitch_chains {chains report} {
    set heads {}
    set ins {}
    foreach {chain order} $chains {
        dict set heads $chain [scan_out_head $chain]
        dict set ins $chain [scan_in_net $chain]
    }
    foreach {chain order} $chains {
        foreach item $order {
            [[lindex $item 0] findITerm SI] disconnect
        }
    }
    foreach {chain order} $chains {
        set net [dict get $ins $chain]
        set leaves 0
        set last ""
        foreach item $order {
            lassign $item flop leaf
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            if {$leaf ne $last} {
                incr leaves
                set last $leaf
            }
        }
        set head [dict get $heads $chain]
        $head disconnect
        $head connect $net
        report_line $report [format "chain %d: %d flops on %d runs of one clock net, from %s to %s" \
            $chain [llength $order] $leaves [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    report_line $report "buffers left without a load and removed: [scan_remove_dangling]"
}
