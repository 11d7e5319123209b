# A broken chain and a flop shifted twice, which the chain report must catch

# One scan input left open
set open_flop ""
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        [$inst findITerm SI] disconnect
        set open_flop $inst
        break
    }
}

# Another flop's scan input on the same net as its neighbour's
set count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst eq $open_flop} continue
    incr count
    if {$count == 100} {
        set net [[$inst findITerm SI] getNet]
    } elseif {$count == 200} {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        break
    }
}

# The last flop of chain 1 renamed as a data register without reset
set net [[[block] findBTerm "scan_out\[1\]"] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL"} {
    set net [[lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
}
[$driver getInst] rename "renamed_data\[0\]\$_DFF_P_"
