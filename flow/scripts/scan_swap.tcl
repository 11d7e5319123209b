# Scan swap: every plain flop becomes the scan flop of the same drive

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/2_1_floorplan.odb

set enable [[[block] findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_en drives nothing"
}

# Each flop is rebuilt under its own name, so that the register names of the
# RTL stay. SDFH stores SE ? SI : D and drives QN alone, as DFFHQN does, so the
# functional polarity is unchanged and only the chains invert bit by bit.
set swapped 0
# Spare flops stay plain and off the chains.
foreach inst [[block] getInsts] {
    if {[is_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+x\d+)_(ASAP7_75t_\w+)$} $master -> plain kind]} continue
    if {![dict exists $::env(SCAN_SWAP) $plain]} continue
    set twin [dict get $::env(SCAN_SWAP) $plain]
    set scan [[ord::get_db] findMaster ${twin}_$kind]
    if {$scan eq "NULL"} {
        error "no scan twin ${twin}_$kind for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped

    # Until the chains are stitched each flop shifts its own output, so that
    # no scan input is left open and untimed.
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [block] "${name}_QN"]
    }
    [$flop findITerm SI] connect [$output getNet]
}

# Synthesis ties the test input of the clock gates it inserts. Shift needs
# every gate open, so each takes scan_en as the RTL's own gates do.
set opened 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $enable} continue
    $test disconnect
    $test connect $enable
    incr opened
}
puts "scan swap: $opened inserted clock gates take scan_en"

# No plain flop may be left out of the chains
foreach inst [[block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops"

global_connect
check_supplies floorplan
save_stage 2_2_scan_swap
