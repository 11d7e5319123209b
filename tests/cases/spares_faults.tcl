# Faults laid onto a slice, each of which the spare check must catch

foreach name {spare_l2_nand2_0 spare_l4_inv_1 spare_collect_xor2_1 spare_l6_aoi21_0 spare_leaf_or2_1} {
    [$block findInst $name] setDoNotTouch 0
}
foreach name {spare_collect_low spare_leaf_low} {
    [$block findNet $name] setDoNotTouch 0
}

# A spare moved by one site
set inst [$block findInst spare_l2_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y

# A spare resized
[$block findInst spare_l4_inv_1] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]

# A spare removed
odb::dbInst_destroy [$block findInst spare_collect_xor2_1]

# An output wired
set net [odb::dbNet_create $block spare_fault_output]
[[$block findInst spare_l6_aoi21_0] findITerm Y] connect $net

# An input on a functional net
set term [[$block findInst spare_leaf_or2_1] findITerm A]
$term disconnect
$term connect [[$block findBTerm rst_n] getNet]
