# Scan flops on the scan enable

# The swap destroys the cells whose pins the constraints name, so this stage reads none.
set skip_constraints 1
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop for its scan twin
# The twin has more pins, so a new instance takes the old one's name and nets. Scan data loops back from the
# flop's own Q until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$flop findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    odb::dbInst_destroy $inst
    [$flop findITerm SCE] connect $scan_enable
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${name}_q] }
    [$flop findITerm SCD] connect [$q getNet]
    incr swapped
}
puts "Scan swap: $swapped flops"

# Clock gates on the scan enable
# Synthesis ties the test enable of the gates that it infers low. Each one is moved to scan_en, so that its
# registers get the clock while the chains shift, and a tie cell left without a load is removed.
set regated 0
foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {[[$inst getMaster] getName] ne $clock_gate_cell || $test_enable eq "NULL"} continue
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr regated
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
}
puts "Scan swap: $regated clock gates moved to $scan_enable_port"

# Every register must now be a scan flop
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$inst findITerm SCE] eq "NULL" && [$inst findITerm GATE] eq "NULL"} {
        puts "Scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr plain_flops
    }
}
if {$plain_flops} { error "$plain_flops flops left without scan" }

write_db $::env(OUTPUT_DB)
