# Spare cell clusters, sourced by the floorplan scripts of both levels

# Anchor point of a cluster in database units. A macro's anchor lies below
# it, on the side of its pin edge. Pins and fences give a point moved into
# the core from the die edge (pins) or taken on one side of the region.
proc spare_anchor {kind query side} {
    set inset [database_units $::env(SPARE_INSET)]
    set core [[block] getCoreArea]
    set die [[block] getDieArea]
    switch $kind {
        macro {
            set found {}
            foreach inst [macros] {
                if {[string match $query [string map {\\ {}} [$inst getName]]]} {
                    lappend found $inst
                }
            }
            if {[llength $found] != 1} {
                error "spare anchor: [llength $found] macros match $query"
            }
            set inst [lindex $found 0]
            set box [$inst getBBox]
            set sum 0.0
            set count 0
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
                lassign [$term getAvgXY] ok x y
                if {$ok} {
                    set sum [expr {$sum + $x}]
                    incr count
                }
            }
            set halo [database_units $::env(SPARE_MACRO_HALO)]
            if {$count && $sum / $count < [$box xCenter]} {
                set x [expr {[$box xMin] - $halo - $inset}]
            } else {
                set x [expr {[$box xMax] + $halo + $inset}]
            }
            return [list $x [expr {[$box yMin] - $halo - $inset}] "macro [string map {\\ {}} [$inst getName]]"]
        }
        pins {
            set xs {}
            set ys {}
            foreach term [[block] getBTerms] {
                if {![string match $query [$term getName]]} continue
                set box [$term getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
            if {![llength $xs]} {
                error "spare anchor: no pin matches $query"
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            switch $side {
                north {set y [tcl::mathfunc::max {*}$ys]}
                south {set y [tcl::mathfunc::min {*}$ys]}
                centre {}
                default {error "spare anchor: pins take north, south or centre, not $side"}
            }
            set edges [list \
                [list [expr {$x - [$die xMin]}] x [expr {[$core xMin] + $inset}]] \
                [list [expr {[$die xMax] - $x}] x [expr {[$core xMax] - $inset}]] \
                [list [expr {$y - [$die yMin]}] y [expr {[$core yMin] + $inset}]] \
                [list [expr {[$die yMax] - $y}] y [expr {[$core yMax] - $inset}]]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] gap axis value
            set $axis $value
            return [list $x $y "[llength $xs] pins $query"]
        }
        fence {
            set region [[block] findRegion $query]
            if {$region eq "NULL"} {
                error "spare anchor: no fence $query"
            }
            set boxes [$region getBoundaries]
            set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
            set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
            set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            switch $side {
                west {set x [expr {$left + $inset}]}
                east {set x [expr {$right - $inset}]}
                north {set y [expr {$top - $inset}]}
                south {set y [expr {$bottom + $inset}]}
                centre {}
                default {error "spare anchor: fences take west, east, north, south or centre, not $side"}
            }
            return [list $x $y "fence $query"]
        }
    }
    error "spare anchor: unknown kind $kind"
}

# Free spans of every row, keyed by the row's bottom, with the spans that
# placed cells and macros (with their halo) take cut out
proc spare_free_rows {} {
    set halo [database_units $::env(SPARE_MACRO_HALO)]
    set free {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
        dict set ::spare_row_orient [$box yMin] [$row getOrient]
        dict set ::spare_row_origin [$box yMin] [lindex [$row getOrigin] 0]
    }
    dict for {y spans} $free {
        dict set free $y [lsort -integer -index 0 $spans]
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        dict for {y spans} $free {
            if {$y + $::spare_row_height <= $y0 || $y >= $y1} continue
            dict set free $y [spare_cut $spans $x0 $x1]
        }
    }
    return $free
}

proc spare_cut {spans x0 x1} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} {
            lappend kept $span
            continue
        }
        if {$a < $x0} {lappend kept [list $a $x0]}
        if {$b > $x1} {lappend kept [list $x1 $b]}
    }
    return $kept
}

# Nearest legal site to a point for a cell of a width, over the rows within
# reach: {distance x y} or an empty list
proc spare_site {free width ax ay reach} {
    set site $::spare_site_width
    set best {}
    dict for {y spans} $free {
        set dy [expr {abs($y + $::spare_row_height / 2 - $ay)}]
        if {$dy > $reach} continue
        set origin [dict get $::spare_row_origin $y]
        foreach span $spans {
            lassign $span a b
            set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
            if {$high < $low} continue
            set x [expr {$origin + round(double($ax - $width / 2 - $origin) / $site) * $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2 - $ax) + $dy}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# Clusters from the level's settings. Each cell takes the free site nearest
# the anchor, flip-flops first because they are the widest.
proc place_spares {report} {
    set row [lindex [[block] getRows] 0]
    set ::spare_site_width [[$row getSite] getWidth]
    set ::spare_row_height [[$row getSite] getHeight]
    set ::spare_row_orient {}
    set ::spare_row_origin {}
    set reach [database_units $::env(SPARE_REACH)]
    set masters {}
    foreach {kind name} [concat {*}$::env(SPARE_KINDS)] {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spare kind $kind: no cell $name"
        }
        dict set masters $kind $master
    }
    set free [spare_free_rows]
    set manifest [open $::env(REPORTS_DIR)/spares.tsv w]
    puts $manifest "name\tcluster\tkind\tmaster\tx\ty\torient"
    set total_cells 0
    set total_area 0.0

    foreach entry $::env(SPARE_CLUSTERS) {
        lassign $entry cluster kind query side content
        lassign [spare_anchor $kind $query $side] ax ay what
        set counts $::env($content)

        set cells {}
        foreach tie {tielo tiehi} {
            if {![dict exists $counts $tie]} {
                error "spare cluster $cluster has no $tie"
            }
        }
        set order [concat dff [lsearch -all -inline -not -regexp [dict keys $counts] {^(dff|tielo|tiehi)$}] tielo tiehi]
        foreach spare $order {
            if {![dict exists $masters $spare]} {
                error "spare cluster $cluster: unknown kind $spare"
            }
            for {set index 0} {$index < [dict get $counts $spare]} {incr index} {
                lappend cells $spare $index
            }
        }

        set area 0.0
        set placed {}
        foreach {spare index} $cells {
            set master [dict get $masters $spare]
            set name spare_${cluster}_${spare}_$index
            set inst [odb::dbInst_create [block] $master $name]
            set site [spare_site $free [$master getWidth] $ax $ay $reach]
            if {![llength $site]} {
                error "spare cluster $cluster: no free site for $name within $::env(SPARE_REACH) um"
            }
            lassign $site distance x y
            $inst setOrient [dict get $::spare_row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set free $y [spare_cut [dict get $free $y] $x [expr {$x + [$master getWidth]}]]
            lappend placed [list $inst $spare]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            puts $manifest [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $cluster $spare [$master getName] \
                [microns $x] [microns $y] [$inst getOrient]]
        }

        # Every input on the cluster's low tie, every output open
        set tie [[block] findInst spare_${cluster}_tielo_0]
        set low [odb::dbNet_create [block] spare_${cluster}_low]
        foreach term [$tie getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $low
            }
        }
        foreach item $placed {
            lassign $item inst spare
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$term isInputSignal]} {
                    $term connect $low
                }
            }
        }

        # Kept from repair, resizing, buffer removal and tie fan-out repair
        $low setDoNotTouch 1
        foreach item $placed {
            [lindex $item 0] setDoNotTouch 1
        }

        set boxes [lmap item $placed {[lindex $item 0] getBBox}]
        report_line $report [format "spares %-10s %3d cells, %5.2f um2, x %.2f to %.2f, y %.2f to %.2f um, anchor %.2f %.2f (%s)" \
            $cluster [llength $placed] [microns [microns $area]] \
            [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
            [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
            [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
            [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] \
            [microns $ax] [microns $ay] $what]
        incr total_cells [llength $placed]
        set total_area [expr {$total_area + $area}]
    }
    close $manifest

    set core [[block] getCoreArea]
    report_line $report [format "spares: %d cells in %d clusters, %.2f um2, %.2f%% of the core" $total_cells \
        [llength $::env(SPARE_CLUSTERS)] [microns [microns $total_area]] [expr {100 * $total_area / [$core area]}]]
}
