# Spine bus plan of the strip

source flow/scripts/common.tcl
set faults {}
set lines {}

proc note {text} {
    global lines
    lappend lines $text
}

proc fault {text} {
    global faults
    lappend faults "FAIL $text"
}

proc write_report {} {
    global lines faults
    set file [open $::env(BUS_REPORT) w]
    puts $file [join [concat $lines $faults [list "bus plan: [expr {[llength $faults] ? "FAIL" : "PASS"}]"]] \n]
    close $file
}

# An input that is missing or cannot be read ends the check with a report
proc give_up {text} {
    fault $text
    write_report
    error "bus plan failed: $text"
}

set routed [expr {$::env(TOP_STAGE) eq "routed"}]
set inputs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF) $::env(SLOW_LIBS) $::env(SLICE_LIB) \
    $::env(TOP_DEF) $::env(SDC_FILE) $::env(RC_TCL)]
if {$routed} {
    lappend inputs $::env(TOP_SPEF)
}
foreach input $inputs {
    if {![file readable $input] || [file size $input] == 0} {
        give_up "input missing or empty: $input"
    }
}

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_LIB)] {
        read_liberty $lib
    }
    read_def $::env(TOP_DEF)
} message]} {
    give_up "libraries or layout unreadable: $message"
}
if {[ord::get_db_block] eq "NULL" || ![llength [[block] getInsts]]} {
    give_up "no design in $::env(TOP_DEF)"
}

# Timing at SS in functional mode, on extracted wires once routed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(RC_TCL)
if {$routed} {
    set ::clock_tree_built 1
    if {[catch {read_spef $::env(TOP_SPEF)} message]} {
        give_up "parasitics unreadable: $message"
    }
} else {
    estimate_parasitics -placement
}
strict_queries
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    give_up "constraints unreadable: $message"
}
if {$routed} {
    set_propagated_clock [all_clocks]
}

# Buses of the spine: name, title, station registers of pair i by field
# below the station, the west end that feeds the first station, and the east
# end that takes the last. The result's chain merges are stations of their
# own between the pairs.
set pairs [llength [lsort -unique [lmap cell [get_cells $::env(STATION_INSTANCES)] {
    regexp -inline {^pair\[\d+\]} [get_full_name $cell]
}]]]
set buses {
    {key "Key (valids, timestamp, data, reset)" {key_valid_held* key_ts* key_data* reset_n* key_gate*} {ingress.*} {}}
    {tag "Tag and search flags" {tag*} {tag_store.*} {east_output.*}}
    {write "Table write (valids, bank, address, data)" {write_*} {write_launch.*} {}}
    {result "Result" {pair_result*} {} {east_output.*}}
}

# Layers that the plan gives the long runs, and the routing layers reported
set plan_layers {M4 M6}
set tech_layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? $layer : [continue]}
}]
set lowest [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set columns [lmap layer $tech_layers {
    expr {[$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest ? [$layer getName] : [continue]}
}]
set horizontal [lmap layer $tech_layers {
    expr {[$layer getName] in $columns && [$layer getDirection] eq "HORIZONTAL" ? [$layer getName] : [continue]}
}]
set wire_file $::env(TOP_DEF)

# A file of faults can be laid onto the design, to see the check fail
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
    set faults_file $::env(CHECK_FAULTS)
}

# Stops of a bus from west to east, each a label and instance patterns
proc stops {fields west east} {
    global pairs
    set found {}
    if {[llength $west]} {
        lappend found [list west $west]
    }
    for {set pair 0} {$pair < $pairs} {incr pair} {
        lappend found [list "pair $pair" [lmap field $fields {string cat "pair\\\[$pair\\\].station.$field"}]]
    }
    if {[llength $east]} {
        lappend found [list east $east]
    }
    return $found
}

proc result_stops {fields east} {
    global pairs
    set found {}
    for {set pair 0} {$pair < $pairs} {incr pair} {
        lappend found [list "pair $pair" [lmap field $fields {string cat "pair\\\[$pair\\\].station.$field"}]]
        if {$pair < $pairs - 1} {
            lappend found [list "chain $pair" [list "chain_result\\\[$pair\\\]*"]]
        }
    }
    lappend found [list east $east]
    return $found
}

proc repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [regexp {^ICG} [$master getName]]}]
}

# Data inputs only: the scan chain and the clock would join unrelated stations.
proc data_inputs {inst} {
    set found {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SI SE}} continue
        if {[$term getNet] ne "NULL"} {
            lappend found [$term getNet]
        }
    }
    return $found
}

# Backward cone of a set of nets to the registers, ports and slice pins that
# drive it: the gates passed on the way, and the drivers by name.
proc fanin {nets} {
    set gates {}
    set drivers {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                dict set drivers "port [$port getName]" [$port getName]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock]} {
                dict set drivers "pin [plain [$inst getName]]/[[$term getMTerm] getName]" [$inst getName]
            } elseif {[register $inst]} {
                dict set drivers [$inst getName] [$inst getName]
            } elseif {![dict exists $gates [$inst getName]]} {
                dict set gates [$inst getName] $inst
                lappend nets {*}[data_inputs $inst]
            }
        }
    }
    return [list $gates $drivers]
}

# Forward cone of a set of nets up to the next registers or slice pins
proc fanout {nets} {
    set gates {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock] || [register $inst] || [dict exists $gates [$inst getName]]} continue
            dict set gates [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $gates
}

proc output_nets {insts} {
    set found {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend found [$term getNet]
            }
        }
    }
    return $found
}

# Names as the netlist gives them, without the escapes of the layout's names
proc plain {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

proc match {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc registers_of {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[register $inst] && [match [plain [$inst getName]] $patterns]} {
            lappend found $inst
        }
    }
    return $found
}

proc box_centre {boxes} {
    set x 0.0
    set y 0.0
    foreach box $boxes {
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $boxes]
    return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

proc centre {insts} {
    return [box_centre [lmap inst $insts {$inst getBBox}]]
}

# Centre of the spine between the two slices of a pair
proc spine_centre {pair} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {\[(\d+)\]} [plain [$inst getName]] -> group] && $group / 2 == $pair} {
            lappend boxes [$inst getBBox]
        }
    }
    return [box_centre $boxes]
}

# Worst setup path between two sets of pins or cells
proc segment_slack {args} {
    with_output_to_variable text [list report_checks -path_delay max {*}$args -group_path_count 1 -format end -digits 1]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Wire length of each net on each layer, in database units, from the NETS of
# the DEF. Vias and patches add no length. A line that cannot be read is a
# fault, so that no wire is left out without notice.
proc def_wires {file} {
    global units
    set wires {}
    set inside 0
    set ended 0
    set net ""
    set unread {}
    set number {^-?\d+$}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            set inside [regexp {^NETS\s} $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            set ended 1
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net [plain $name]
            dict set wires $net {}
            continue
        }
        if {![regexp {^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)$} $line -> layer path]} {
            if {![regexp {^\s*(\(|\+\s+[A-Z]+|;\s*$)} $line] && [string trim $line] ne ""} {
                lappend unread $line
            }
            continue
        }
        if {$net eq ""} {
            lappend unread $line
            continue
        }

        # Points and vias of one path; after a via the path would go on in
        # another layer, which the DEF of the flow never writes.
        set path [regsub {\s*;\s*$} $path {}]
        set path [regsub {^(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s+} $path {}]
        set items [regexp -all -inline {\([^)]*\)|\S+} $path]
        set last {}
        set length 0
        set good 1
        set via 0
        for {set index 0} {$index < [llength $items]} {incr index} {
            set item [lindex $items $index]
            if {$item eq "RECT"} {
                incr index
                if {![regexp {^\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)$} [lindex $items $index]]} {
                    set good 0
                }
                continue
            }
            if {[string index $item 0] ne "("} {
                if {$item eq "MASK"} {
                    incr index
                    continue
                }
                if {$via || ![llength $last]} {
                    set good 0
                }
                set via 1
                continue
            }
            set point [string trim $item "() \t"]
            if {[llength $point] < 2 || [llength $point] > 3 || $via} {
                set good 0
                break
            }
            lassign $point x y
            if {$x eq "*"} {
                set x [lindex $last 0]
            }
            if {$y eq "*"} {
                set y [lindex $last 1]
            }
            if {![regexp $number $x] || ![regexp $number $y]} {
                set good 0
                break
            }
            if {[llength $last]} {
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
        if {!$good || ![llength $last]} {
            lappend unread $line
            continue
        }
        set net_wires [dict get $wires $net]
        dict incr net_wires $layer $length
        dict set wires $net $net_wires
    }
    close $channel
    if {!$ended} {
        give_up "no complete NETS section in $file"
    }
    if {$units eq ""} {
        give_up "no distance units in $file"
    }
    foreach line [lrange $unread 0 4] {
        fault "unread wire line in $file: [string trim $line]"
    }
    if {[llength $unread] > 5} {
        fault "[expr {[llength $unread] - 5}] more unread wire lines in $file"
    }
    return $wires
}
set units ""
set wiring [def_wires $wire_file]

# Length of a segment's nets on each layer in um, whole nets with their drops
# to the slices. Every net must have wires once routed.
proc segment_wires {bus segment nets} {
    global wiring routed units
    set lengths {}
    set bare 0
    foreach net $nets {
        if {![dict exists $wiring $net] || ![dict size [dict get $wiring $net]]} {
            incr bare
            continue
        }
        dict for {layer length} [dict get $wiring $net] {
            dict incr lengths $layer $length
        }
    }
    if {$routed && $bare} {
        fault "$bus bus, $segment: $bare of [llength $nets] nets have no wires"
    }
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {double($length) / $units}]
    }
    return $lengths
}

# A slack with its sign, which expr would drop
proc signed {slack} {
    if {$slack eq ""} {
        return none
    }
    return [format %+.1f $slack]
}

proc length_cells {lengths} {
    global columns routed
    if {!$routed} {
        return [lrepeat [llength $columns] "-"]
    }
    return [lmap layer $columns {
        format %.0f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    }]
}

# Share of the horizontal wire that lies on the plan's layers
proc plan_share {lengths} {
    global horizontal plan_layers routed
    set all 0.0
    set planned 0.0
    foreach layer $horizontal {
        if {[dict exists $lengths $layer]} {
            set all [expr {$all + [dict get $lengths $layer]}]
            if {$layer in $plan_layers} {
                set planned [expr {$planned + [dict get $lengths $layer]}]
            }
        }
    }
    if {!$routed || $all == 0} {
        return "-"
    }
    return [format %.0f%% [expr {100.0 * $planned / $all}]]
}

# Segments of one bus: for each stop, the earlier stops that reach its
# registers, with the gates, nets, slack and length between them
set rows {}
set summaries {}
foreach bus $buses {
    lassign $bus name title fields west east
    set stop_list [expr {$name eq "result" ? [result_stops $fields $east] : [stops $fields $west $east]}]
    set members {}
    foreach stop $stop_list {
        lassign $stop label patterns
        set insts [registers_of $patterns]
        if {![llength $insts]} {
            fault "$name bus: no registers of $label found ($patterns)"
        }
        dict set members $label $insts
    }
    set segments 0
    set width 0
    set repeaters {}
    set worst ""
    set bus_nets {}
    set feedthroughs 0
    set stations {}
    foreach stop [lrange $stop_list 1 end] {
        lassign $stop label patterns
        set sinks [dict get $members $label]
        if {![llength $sinks]} continue
        lassign [fanin [concat {*}[lmap inst $sinks {data_inputs $inst}]]] before drivers
        foreach source_stop $stop_list {
            lassign $source_stop from
            if {$from eq $label} break
            set sources [lmap inst [dict get $members $from] {
                expr {[dict exists $drivers [$inst getName]] ? $inst : [continue]}
            }]
            if {![llength $sources]} continue

            # Sinks that these sources reach, and the gates between them. A
            # slice pin among the drivers of such a sink is a feedthrough.
            set after [fanout [output_nets $sources]]
            set gates [lmap gate [dict keys $before] {expr {[dict exists $after $gate] ? $gate : [continue]}}]
            set reached {}
            set slice_pins {}
            foreach sink $sinks {
                lassign [fanin [data_inputs $sink]] sink_gates sink_drivers
                foreach source $sources {
                    if {[dict exists $sink_drivers [$source getName]]} {
                        lappend reached $sink
                        foreach key [lsearch -all -inline [dict keys $sink_drivers] "pin *"] {
                            dict set slice_pins $key 1
                        }
                        break
                    }
                }
            }
            set slice_pins [dict size $slice_pins]
            set buffers [llength [lmap gate $gates {expr {[repeater [dict get $before $gate]] ? 1 : [continue]}}]]
            set logic [expr {[llength $gates] - $buffers}]
            set bits [expr {min([llength [lsearch -all -inline -not -regexp [lmap inst $sources {[$inst getMaster] getName}] ^ICG]], \
                [llength [lsearch -all -inline -not -regexp [lmap inst $reached {[$inst getMaster] getName}] ^ICG]])}]

            # Nets from the sources and gates that load the gates or sinks
            set loads [dict create]
            foreach inst [concat [lmap gate $gates {dict get $before $gate}] $reached] {
                dict set loads [$inst getName] 1
            }
            set nets {}
            foreach net [output_nets [concat $sources [lmap gate $gates {dict get $before $gate}]]] {
                foreach term [$net getITerms] {
                    if {[$term isInputSignal] && [dict exists $loads [[$term getInst] getName]]} {
                        dict set nets [plain [$net getName]] 1
                        break
                    }
                }
            }
            set lengths [segment_wires $name "$from to $label" [dict keys $nets]]
            set bus_nets [dict merge $bus_nets $nets]

            set slack [segment_slack -from [lmap inst $sources {sta::db_inst_to_sta $inst}] \
                -to [lmap inst $reached {sta::db_inst_to_sta $inst}]]
            if {$slack eq ""} {
                fault "$name bus, $from to $label: no timed path found"
                set slack_text "none"
            } else {
                set slack_text [format %+.1f $slack]
                if {$slack <= 0} {
                    fault "$name bus, $from to $label: non-positive slack $slack ps"
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lassign [centre $sources] x0 y0
            lassign [centre $reached] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            lappend rows [list $name "$from to $label" $bits [format %.0f $length] $buffers $logic \
                $slice_pins {*}[length_cells $lengths] [plan_share $lengths] $slack_text]
            lappend repeaters $buffers
            incr feedthroughs $slice_pins
            set width [expr {max($width, $bits)}]
            incr segments
        }
    }
    foreach stop $stop_list {
        lassign $stop label
        set insts [dict get $members $label]
        if {[regexp {^(pair|chain) } $label] && [llength $insts]} {
            lassign [centre $insts] x y
            set text [format "%s at (%.0f, %.0f)" $label $x $y]
            if {[regexp {^pair (\d+)} $label -> pair]} {
                lassign [spine_centre $pair] x0 y0
                append text [format ", %.0f um from the spine centre" [expr {abs($x - $x0) + abs($y - $y0)}]]
            }
            lappend stations $text
        }
    }
    if {!$segments} {
        fault "$name bus: no segment found"
        continue
    }
    set lengths [segment_wires $name all [dict keys $bus_nets]]
    lappend summaries [list $title $width $lengths \
        $stations [join $repeaters ", "] $feedthroughs [signed $worst]]
}

# Scan: the slices' chains in group order, with no stations. The top's own
# chains run through its registers and are no spine bus.
set slices [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [match [plain [$inst getName]] [list $::env(SLICE_INSTANCES)]] ? [$inst getName] : [continue]}
}]
set slices [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]} [plain $a] -> x
    regexp {\[(\d+)\]} [plain $b] -> y
    expr {$x - $y}
}}} $slices]
set hops {}
set previous west
foreach name $slices {
    set terms [lmap term [[[block] findInst $name] getITerms] {
        expr {[string match scan_in* [[$term getMTerm] getName]] && [$term getNet] ne "NULL" ? $term : [continue]}
    }]
    lappend hops [list $previous $name [lmap term $terms {$term getNet}] [lmap term $terms {
        get_pins "$name/[[$term getMTerm] getName]"
    }]]
    set previous $name
}
set ends [lmap port [[block] getBTerms] {
    expr {[string match scan_out* [$port getName]] && [$port getNet] ne "NULL" ? $port : [continue]}
}]
lappend hops [list $previous east [lmap port $ends {$port getNet}] [lmap port $ends {get_ports [$port getName]}]]

set bus_nets {}
set repeaters {}
set worst ""
set width 0
set feedthroughs 0
foreach hop $hops {
    lassign $hop from label nets sink_pins
    set from_label [expr {$from eq "west" ? "west" : "slice [regexp -inline {\d+} $from]"}]
    set to_label [expr {$label eq "east" ? "east" : "slice [regexp -inline {\d+} $label]"}]
    lassign [fanin $nets] gates drivers
    set prefix [expr {$from eq "west" ? "port scan_in" : "pin [plain $from]/scan_out"}]
    set sources [lmap key [dict keys $drivers] {expr {[string first $prefix $key] == 0 ? $key : [continue]}}]
    set others [llength [lsearch -all [dict keys $drivers] "pin *"]]
    set feedthrough [expr {$others - ($from eq "west" ? 0 : [llength $sources])}]
    if {![llength $sources]} {
        fault "scan bus, $from_label to $to_label: no chain found"
        continue
    }
    set buffers [llength [lmap gate [dict values $gates] {expr {[repeater $gate] ? 1 : [continue]}}]]
    set logic [expr {[dict size $gates] - $buffers}]
    set segment_nets [lmap net [concat $nets [output_nets [dict values $gates]]] {plain [$net getName]}]
    set lengths [segment_wires scan "$from_label to $to_label" [lsort -unique $segment_nets]]
    foreach net $segment_nets {
        dict set bus_nets $net 1
    }
    if {$from eq "west"} {
        set names [lmap source $sources {regsub {^port } $source {}}]
        set through [lmap port [get_ports scan_in*] {expr {[get_name $port] in $names ? $port : [continue]}}]
    } else {
        set through [lmap pin [get_pins -of_objects [sta::db_inst_to_sta [[block] findInst $from]]] {
            expr {[string match scan_out* [get_name $pin]] ? $pin : [continue]}
        }]
    }
    set slack [segment_slack -through $through -to $sink_pins]
    if {$slack eq ""} {
        fault "scan bus, $from_label to $to_label: no timed path found"
        set slack_text none
    } else {
        set slack_text [format %+.1f $slack]
        if {$slack <= 0} {
            fault "scan bus, $from_label to $to_label: non-positive slack $slack ps"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set source_boxes [expr {$from eq "west" ? [lmap port [[block] getBTerms] {
        expr {"port [$port getName]" in $sources ? [$port getBBox] : [continue]}
    }] : [lmap term [[[block] findInst $from] getITerms] {
        expr {[string match scan_out* [[$term getMTerm] getName]] ? [$term getBBox] : [continue]}
    }]}]
    set sink_boxes [expr {$label eq "east" ? [lmap port $ends {$port getBBox}] : [lmap term [[[block] findInst $label] getITerms] {
        expr {[string match scan_in* [[$term getMTerm] getName]] ? [$term getBBox] : [continue]}
    }]}]
    lassign [box_centre $source_boxes] x0 y0
    lassign [box_centre $sink_boxes] x1 y1
    set length [format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    lappend rows [list scan "$from_label to $to_label" [llength $sources] $length $buffers $logic $feedthrough \
        {*}[length_cells $lengths] [plan_share $lengths] $slack_text]
    lappend repeaters $buffers
    incr feedthroughs $feedthrough
    set width [expr {max($width, [llength $sources])}]
}
if {[llength $repeaters]} {
    lappend summaries [list "Scan (chains through the slices)" $width [segment_wires scan all [dict keys $bus_nets]] \
        {} [join $repeaters ", "] $feedthroughs [signed $worst]]
}

note "Spine buses of $::env(DESIGN), $::env(TOP_STAGE) ($::env(TOP_DEF))"
note [expr {$routed ? "Slack at SS in functional mode on extracted wires ($::env(TOP_SPEF))" : \
    "Slack at SS in functional mode on wires estimated from placement, ideal clocks: estimates"}]
note "Scan hops are timed at the functional clock, ten times the shift rate."
note "Repeaters are the buffers and inverters between the registers of two stops, logic the other gates."
note "Span is the distance between the centres of two stops. Wire is the routed length on each layer, in um,"
note "of the nets of a segment, drops to the slices included. Plan is the share of the horizontal wire"
note "([join $horizontal {, }]) that lies on [join $plan_layers { and }]."
note ""
set format "%-7s %-20s %5s %5s %10s %6s %12s[string repeat { %6s} [llength $columns]] %5s %9s"
note [format $format Bus Segment Bits Span Repeaters Logic Feedthrough {*}$columns Plan "Slack ps"]
foreach row $rows {
    note [format $format {*}$row]
}
note ""
note "Whole buses, each net once"
set format "%-42s[string repeat { %6s} [llength $columns]] %5s"
note [format $format Bus {*}$columns Plan]
foreach summary $summaries {
    lassign $summary title width lengths
    note [format $format $title {*}[length_cells $lengths] [plan_share $lengths]]
    dict for {layer length} $lengths {
        if {$layer ni $columns && $length > 0} {
            note [format "  and %.1f um on %s, outside the routing layers" $length $layer]
        }
    }
}
note ""
note "Stations"
foreach summary $summaries {
    set stations [lindex $summary 3]
    note "  [lindex $summary 0]: [expr {[llength $stations] ? [join $stations {; }] : {none}}]"
}

# Tables for the documents
proc table_row {file cells} {
    puts $file "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        puts $file "     - $cell"
    }
}

set file [open [file rootname $::env(BUS_REPORT)].rst w]
set layer_headings [lmap layer $columns {string cat "$layer (um)"}]
puts $file ".. list-table:: Spine buses, [expr {$routed ? {routed, slack on extracted wires at SS} : {placed, slack on estimated wires at SS}}]"
puts $file "   :header-rows: 1\n"
table_row $file [list Bus Bits Stations Repeaters Feedthroughs {*}$layer_headings \
    "Horizontal wire on [join $plan_layers { and }]" "Worst segment slack (ps)"]
foreach summary $summaries {
    lassign $summary title width lengths stations repeaters feedthroughs worst
    table_row $file [list $title $width [llength $stations] [tcl::mathop::+ {*}[split $repeaters ,]] $feedthroughs \
        {*}[length_cells $lengths] [plan_share $lengths] $worst]
}
puts $file ""
puts $file ".. list-table:: Spine segments, [expr {$routed ? {routed wire and slack on extracted wires at SS} : {placed, slack on estimated wires at SS}}]"
puts $file "   :header-rows: 1\n"
table_row $file [list Bus Segment Bits Repeaters Feedthroughs {*}$layer_headings \
    "Horizontal wire on [join $plan_layers { and }]" "Slack (ps)"]
set previous ""
foreach row $rows {
    lassign $row name segment bits span buffers logic slice_pins
    table_row $file [list [expr {$name eq $previous ? "" : $name}] $segment $bits $buffers $slice_pins {*}[lrange $row 7 end]]
    set previous $name
}
close $file

if {[info exists faults_file]} {
    note "faults laid on from $faults_file"
}
write_report
if {[llength $faults]} {
    error "bus plan failed: [llength $faults] faults"
}
