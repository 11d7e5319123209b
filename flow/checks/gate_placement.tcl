# Clock gates of the slice against the placement of the registers they clock

source flow/scripts/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PLACEMENT_LEFS)] {
    read_lef $lef
}
read_db $::env(PLACEMENT_DB)

set limit $::env(GATE_PLACEMENT_LIMIT_UM)

proc plain {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The register's own name without its bit index and the suffix that
# synthesis gives it
proc field {name} {
    return [regsub {(\[[0-9]+\])+$} [regsub {\$_.*$} [plain $name] {}] {}]
}

# What a gate output reaches through the clock tree's buffers and inverters
proc clock_loads {gate} {
    set found [dict create registers {} macros {} gates {} other {} buffers 0]
    set queue [list [[$gate findITerm GCLK] getNet]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [[$term getMTerm] getName]
            if {[$master isBlock]} {
                dict lappend found macros $inst
                continue
            }
            if {[$master isSequential]} {
                if {[[$term getMTerm] getSigType] ne "CLOCK"} {
                    dict lappend found other "[$inst getName]/$pin"
                } elseif {[string match ICG* [$master getName]]} {
                    dict lappend found gates $inst
                } else {
                    dict lappend found registers $inst
                }
                continue
            }
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    incr inputs
                } elseif {[$other isOutputSignal]} {
                    lappend outputs $other
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1} {
                dict incr found buffers
                lappend queue [[lindex $outputs 0] getNet]
            } else {
                dict lappend found other "[$inst getName]/$pin"
            }
        }
    }
    return $found
}

# Gates that synthesis inserted, and those of the RTL
set inserted {}
set instantiated {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]
    if {[string match {clockgate$_*} $name]} {
        dict set inserted $name $inst
    } else {
        dict set instantiated $name $inst
    }
}

# Distances are straight lines between cell centres.
set lines [list [format "Clock gate placement of %s, limit %.1f um from a gate to the centroid of its registers" \
    $::env(PLACEMENT_DB) $limit]]
lappend lines [format "%-12s %-52s %9s %11s %11s %7s  %s" kind gate registers centroid_um farthest_um buffers fields]
set faults {}
set summary {}
foreach {kind gates} [list inserted $inserted instantiated $instantiated] {
    set centroids {}
    set worst_centroid {0 -}
    set worst_register {0 -}
    set registers 0
    set synchronous_count 0
    foreach name [lsort -dictionary [dict keys $gates]] {
        set gate [dict get $gates $name]
        set loads [clock_loads $gate]
        set clocked [dict get $loads registers]
        set buffers [dict get $loads buffers]
        set extra {}
        foreach inst [concat [dict get $loads macros] [dict get $loads gates]] {
            lappend extra "([plain [$inst getName]])"
        }
        foreach pin [dict get $loads other] {
            lappend extra "(logic [plain $pin])"
        }
        if {![llength $clocked]} {
            lappend lines [format "%-12s %-52s %9d %11s %11s %7d  %s" $kind $name 0 - - $buffers [join $extra " "]]
            if {$kind eq "inserted"} {
                lappend faults "FAIL gate $name clocks no register"
            }
            continue
        }
        lassign [centre $gate] x y
        set sum_x 0.0
        set sum_y 0.0
        set farthest 0.0
        set fields {}
        set synchronous {}
        foreach register $clocked {
            lassign [centre $register] rx ry
            set sum_x [expr {$sum_x + $rx}]
            set sum_y [expr {$sum_y + $ry}]
            set farthest [expr {max($farthest, hypot($rx - $x, $ry - $y))}]
            dict set fields [field [$register getName]] 1
            if {[string match {*$_SDFF*} [$register getName]]} {
                lappend synchronous [plain [$register getName]]
            }
        }
        set count [llength $clocked]
        incr registers $count
        set centroid [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]
        lappend centroids $centroid
        if {$centroid > [lindex $worst_centroid 0]} {
            set worst_centroid [list $centroid $name]
        }
        if {$farthest > [lindex $worst_register 0]} {
            set worst_register [list $farthest $name]
        }
        lappend lines [format "%-12s %-52s %9d %11.2f %11.2f %7d  %s" $kind $name $count $centroid $farthest $buffers \
            [join [concat [lsort [dict keys $fields]] $extra] " "]]
        if {$kind ne "inserted"} continue
        if {$centroid > $limit} {
            lappend faults [format "FAIL gate %s is %.2f um from the centroid of its %d registers, over %.1f" \
                $name $centroid $count $limit]
        }
        incr synchronous_count [llength $synchronous]
    }
    if {[llength $centroids]} {
        set sorted [lsort -real $centroids]
        set median [lindex $sorted [expr {[llength $sorted] / 2}]]
        set high [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
        lappend summary [format "%s gates %d, %d registers, centroid median %.2f um, 90%% %.2f um, max %.2f um at %s, farthest register %.2f um at %s" \
            $kind [dict size $gates] $registers $median $high {*}$worst_centroid {*}$worst_register]
        lappend summary "$kind gates: $synchronous_count registers with a synchronous reset behind them"
    } else {
        lappend summary "$kind gates [dict size $gates], none clocks a register"
    }
}
if {![dict size $inserted]} {
    lappend faults "FAIL no inserted clock gate found"
}

set file [open $::env(PLACEMENT_REPORT) w]
puts $file [join [concat $lines $summary $faults] \n]
close $file
puts [join [concat $summary $faults] \n]
if {[llength $faults]} {
    exit 1
}
