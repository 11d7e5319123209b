# One gate of the placed slice netlist changed, to see the equivalence check fail
# tclsh tests/cases/equiv_mutant.tcl GOOD.v BAD.v

lassign $argv good bad
set file [open $good]
set text [read $file]
close $file

# The rule bank's chip enable is the OR of its read and write enables. As an
# AND it drops every table write, which shows at the bank's pins two cycles
# after wr_valid.
if {![regexp {fakeram7_256x32 [^;]*?\.ce_in\(([^)]+)\)} $text -> enable]} {
    error "no chip enable of the rule bank in $good"
}
# Repair may put buffers or inverter pairs between the OR2 and the pin, so
# they are followed back to it.
proc escaped {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] $ \\$ . \\.} $name]
}
proc driver_input {text kind net} {
    set pattern [format {\n %sx[0-9a-z]+_ASAP7_75t_[RL] [^ ]+ \(\.A\(([^)]+)\),\s*\.Y\(%s\)\);} $kind [escaped $net]]
    if {[regexp $pattern $text -> input]} {
        return $input
    }
    return ""
}
for {set hop 0} {$hop < 8} {incr hop} {
    set input [driver_input $text BUF $enable]
    if {$input ne ""} {
        set enable $input
        continue
    }
    set inverted [driver_input $text INV $enable]
    if {$inverted eq ""} break
    set input [driver_input $text INV $inverted]
    if {$input eq ""} break
    set enable $input
}
set driver [format {\n (OR2)(x[0-9]+_ASAP7_75t_[RL]) ([^ ]+) \(\.A\([^)]+\),\s*\.B\([^)]+\),\s*\.Y\(%s\)\);} [escaped $enable]]
if {![regexp -indices $driver $text -> kind]} {
    error "the chip enable $enable of the rule bank is not driven by an OR2"
}
set text [string replace $text {*}$kind AND2]

set file [open $bad w]
puts -nonewline $file $text
close $file
