# Cells of one level by kind, from its synthesized netlist or a stage's DEF

set level $::env(COUNT_LEVEL)
set stage $::env(COUNT_STAGE)
set folder build/$level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(COUNT_LEFS)] {
    read_lef $lef
}

if {$stage eq "1_synth"} {
    set source $folder/1_synth.v
    if {![file exists $source]} {
        puts "no $source"
        exit 1
    }
    read_verilog $source
    link_design $level
} else {
    set source $folder/$stage.def
    if {![file exists $source]} {
        puts "no $source"
        exit 1
    }
    read_def $source
}

# Kinds by the names that the repair, clock tree and tap commands give their
# cells, and by the names of the top's own clock tree (clk_trunk and so on)
# and of the spares. Everything else, restructured gates included, is logic.
set kinds {logic taps {clock tree} {hold buffers} repeaters spares macros {fill and decap}}
set spare_area 0.0
foreach kind $kinds {
    set count($kind) 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match spare_* $name]} {
        set kind spares
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    } elseif {[string match FILLER_* $name]} {
        set kind {fill and decap}
    } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name]} {
        set kind taps
    } elseif {[regexp {^(clkbuf|clknet)_} $name] || [regexp {^clk_(root|trunk|branch|tap|slices)} $name]} {
        set kind {clock tree}
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set kind {hold buffers}
    } elseif {[regexp {^(rebuffer|input|output|load_slew|max_length|split|wire)[0-9]+$} $name]} {
        set kind repeaters
    } else {
        set kind logic
    }
    incr count($kind)
}

set total 0
set fields {}
foreach kind $kinds {
    if {$kind ni {spares macros {fill and decap}}} {
        incr total $count($kind)
    }
    lappend fields "$kind $count($kind)"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set line [format "%s %s: cells %d without spares, %s, spare area %.2f um2" $level $stage $total [join $fields {, }] \
    [expr {$spare_area / $units / $units}]]
puts $line
set report [open $::env(COUNT_REPORT) a]
puts $report $line
close $report
