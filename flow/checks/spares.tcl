# Spare cells of one level against the list that its floorplan wrote

read_db $::env(SPARE_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
}

set lines {}
set failed 0
proc judge {item ok detail} {
    global lines failed
    lappend lines [format "%-4s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failed
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc spare_name {name} {
    return [string match spare_* $name]
}

# Floorplan's list
set file [open $::env(SPARE_MANIFEST)]
gets $file
set planned {}
set kind_of_master {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cluster kind master x y orient
    dict set planned $name [list $cluster $kind $master $x $y $orient]
    dict set kind_of_master $master $kind
}
close $file
if {![dict size $planned]} {
    error "$::env(SPARE_MANIFEST) lists no spares"
}

# Counts by kind
set found {}
foreach inst [$block getInsts] {
    if {[spare_name [$inst getName]]} {
        dict set found [$inst getName] $inst
    }
}
set want {}
set have {}
dict for {name entry} $planned {
    dict incr want [lindex $entry 1]
}
dict for {name inst} $found {
    set master [[$inst getMaster] getName]
    dict incr have [expr {[dict exists $kind_of_master $master] ? [dict get $kind_of_master $master] : $master}]
}
set differ {}
foreach kind [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
    set planned_count [expr {[dict exists $want $kind] ? [dict get $want $kind] : 0}]
    set count [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$planned_count != $count} {
        lappend differ "$kind $count of $planned_count"
    }
}
judge count [expr {![llength $differ]}] [format "%d of %d spares%s" [dict size $found] [dict size $planned] \
    [expr {[llength $differ] ? ", by kind: [join $differ {, }]" : ""}]]

# Each spare where the floorplan put it
set missing {}
set moved {}
set swapped {}
set loose {}
dict for {name entry} $planned {
    lassign $entry cluster kind master x y orient
    if {![dict exists $found $name]} {
        lappend missing $name
        continue
    }
    set inst [dict get $found $name]
    lassign [$inst getLocation] ix iy
    if {abs([microns $ix] - $x) > 0.0005 || abs([microns $iy] - $y) > 0.0005 || [$inst getOrient] ne $orient} {
        lappend moved [format "%s at %.3f %.3f %s, not %.3f %.3f %s" $name [microns $ix] [microns $iy] [$inst getOrient] $x $y $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend swapped "$name [[$inst getMaster] getName], not $master"
    }
}
set extra [lmap name [dict keys $found] {expr {[dict exists $planned $name] ? [continue] : $name}}]
judge present [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $missing] missing[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}], [llength $extra] not in the list[expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}]"
judge place [expr {![llength $moved] && ![llength $loose]}] \
    "[llength $moved] moved, [llength $loose] not fixed[expr {[llength $moved] ? ": [join [lrange $moved 0 4] {; }]" : ""}][expr {[llength $loose] ? ": [join [lrange $loose 0 4] {; }]" : ""}]"
judge master [expr {![llength $swapped]}] "[llength $swapped] changed[expr {[llength $swapped] ? ": [join [lrange $swapped 0 4] {; }]" : ""}]"

# Inputs only on a tie of their own cluster, outputs open
set bad_inputs {}
set bad_outputs {}
dict for {name inst} $found {
    set cluster [expr {[dict exists $planned $name] ? [lindex [dict get $planned $name] 0] : ""}]
    set tie [regexp {_tie(lo|hi)_\d+$} $name]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set pin "$name/[[$term getMTerm] getName]"
        set net [$term getNet]
        if {[$term isInputSignal]} {
            if {$net eq "NULL"} {
                lappend bad_inputs "$pin open"
                continue
            }
            set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [[$other getInst] getName] : [continue]}}]
            if {[llength [$net getBTerms]] || [llength $drivers] != 1 ||
                ![regexp "^spare_${cluster}_tie(lo|hi)_\\d+$" [lindex $drivers 0]]} {
                lappend bad_inputs "$pin on [$net getName]"
            }
        } elseif {$net ne "NULL"} {
            set others [lmap other [$net getITerms] {
                expr {[$other getInst] eq $inst || ($tie && [string match spare_${cluster}_* [[$other getInst] getName]]) ? [continue] : [[$other getInst] getName]}
            }]
            if {!$tie || [llength $others] || [llength [$net getBTerms]]} {
                lappend bad_outputs "$pin on [$net getName]"
            }
        }
    }
}
judge inputs [expr {![llength $bad_inputs]}] \
    "[llength $bad_inputs] not on their cluster's tie[expr {[llength $bad_inputs] ? ": [join [lrange $bad_inputs 0 4] {, }]" : ""}]"
judge outputs [expr {![llength $bad_outputs]}] \
    "[llength $bad_outputs] not open[expr {[llength $bad_outputs] ? ": [join [lrange $bad_outputs 0 4] {, }]" : ""}]"

# Spares near the registers of a unit, where the level names one
if {[info exists ::env(SPARE_NEAR_REGISTERS)] && $::env(SPARE_NEAR_REGISTERS) ne ""} {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] &&
            [string match $::env(SPARE_NEAR_REGISTERS) [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    set reach $::env(SPARE_NEAR_DISTANCE)
    set counts {}
    set farthest 0.0
    dict for {name inst} $found {
        set kind [lindex [dict get $planned $name] 1]
        if {$kind ni $::env(SPARE_NEAR_KINDS)} continue
        set box [$inst getBBox]
        set nearest ""
        foreach point $points {
            set distance [microns [expr {hypot([$box xCenter] - [lindex $point 0], [$box yCenter] - [lindex $point 1])}]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest <= $reach} {
            dict incr counts $kind
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    set short {}
    set text {}
    foreach kind $::env(SPARE_NEAR_KINDS) {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        lappend text "$kind $count"
        if {$count < $::env(SPARE_NEAR_COUNT)} {
            lappend short $kind
        }
    }
    judge near [expr {[llength $points] && ![llength $short]}] \
        [format "within %s um of %d registers of %s: %s (at least %s each), farthest %.1f um" $reach [llength $points] \
            $::env(SPARE_NEAR_REGISTERS) [join $text {, }] $::env(SPARE_NEAR_COUNT) $farthest]
}

set report [open $::env(SPARE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failed} {
    error "spare check failed: $failed items"
}
