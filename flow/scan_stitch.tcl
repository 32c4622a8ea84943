# Scan chains by location, after global placement

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count     16
set lockup_cell     sg13g2_dllrq_1
set lockup_tie      sg13g2_tiehi
set scan_clocks     {dsp_clk cfg_clk}
set scan_flop_cells [dict values $scan_twins]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_gate_cell clock_source_of
    set start $net
    if {[info exists clock_source_of($start)]} { return $clock_source_of($start) }
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock_source_of($start) [list [$bterm getName] $inverted]
                return $clock_source_of($start)
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set cell [[$driver getMaster] getName]
        if {$cell eq $clock_gate_cell} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            if {[string match sg13g2_inv_* $cell]} { set inverted [expr {!$inverted}] }
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    error "scan: clock net [$start getName] does not trace back to a clock port"
}

proc flop_domain {inst} {
    global scan_clocks
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    if {$inverted || [lsearch -exact $scan_clocks $port] < 0} {
        error "scan: [$inst getName] is clocked from [expr {$inverted ? "inverted " : ""}]$port"
    }
    return $port
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal strips
# Each item is {key x y}. Strips run east-west, as the bands between the macros do, and alternate direction.
# With end_west set, the last strip runs westward.
proc serpentine {items strip_height from_top end_west} {
    global core_y
    set strips [dict create]
    foreach item $items {
        dict lappend strips [expr {([lindex $item 2] - $core_y) / $strip_height}] $item
    }
    set rows [lsort -integer [dict keys $strips]]
    if {$from_top} { set rows [lreverse $rows] }
    set eastward [expr {!$end_west || [llength $rows] % 2 == 0}]
    set order {}
    foreach row $rows {
        set strip [lsort -integer -index 1 [dict get $strips $row]]
        if {!$eastward} { set strip [lreverse $strip] }
        foreach item $strip { lappend order [lindex $item 0] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_flop_cells [[$inst getMaster] getName]] < 0} continue
    lappend flops $inst
    set domain($inst) [flop_domain $inst]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "scan: only $flop_count scan flops" }

# Synchronizer pairs
# A first stage is stitched straight into its own second stage, whose data input its output already feeds. The
# chain then adds no load to the metastable node, and no chain can end on it.
foreach inst $flops {
    set name [$inst getName]
    set is_first 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $name]} { set is_first 1 }
    }
    if {!$is_first} continue
    # The second stage is the flop whose data input the first stage drives. Synthesis may name it after the
    # synchronizer's output port rather than after its register.
    set second NULL
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        set owner [$load getInst]
        if {$owner eq $inst || [[$load getMTerm] getName] ne "D"} continue
        if {[lsearch -exact $scan_flop_cells [[$owner getMaster] getName]] < 0} continue
        set second $owner
        break
    }
    if {$second eq "NULL"} {
        error "scan: synchronizer stage $name has no second stage on its output"
    }
    if {$domain($second) ne $domain($inst)} { error "scan: synchronizer $name spans two clocks" }
    set second_of($inst) $second
    set paired($second) 1
}
puts "Scan stitch: $flop_count scan flops, [array size second_of] synchronizer pairs"

# Units of stitching, by clock
# The strips are about sqrt(3 A) high for A, the core area per flop, which balances the east-west run between
# neighbours against the north-south run inside a strip. They follow the placement rows.
set core [$block getCoreArea]
set core_y [$core yMin]
set core_area [expr {double([$core dx]) * [$core dy]}]
set row [expr {round($row_height * $dbu)}]
set strip_height [expr {max(1, round(sqrt(3.0 * $core_area / $flop_count) / $row)) * $row}]
foreach clock $scan_clocks { set items($clock) {} }
foreach inst $flops {
    if {[info exists paired($inst)]} continue
    set unit [list $inst]
    if {[info exists second_of($inst)]} { lappend unit $second_of($inst) }
    lassign [center $inst] x y
    lappend items($domain($inst)) [list $unit $x $y]
}

# Global order
# The cfg_clk flops form one stretch at the head of the first chain, so that one chain alone passes between the
# clock trees. That stretch climbs its own area and ends westward at its top, where the dsp_clk serpentine starts
# from the north-west corner. The pass goes from cfg_clk into dsp_clk because the layout times shift paths at the
# mission periods. The latch then opens at worst 0.8 ns before a dsp_clk edge, against 0.4 ns the other way round
# (1.6 ns less the uncertainty of cfg_clk).
set units {}
foreach unit [serpentine $items(cfg_clk) $strip_height 0 1] { lappend units $unit }
foreach unit [serpentine $items(dsp_clk) $strip_height 1 0] { lappend units $unit }

# Cut into balanced chains
# A synchronizer pair that would straddle a cut waits for the next chain, and the next single flop closes this one.
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set chain {}
set index 0
while {$index < [llength $units]} {
    set length [expr {$base + ([llength $chains] < $extra ? 1 : 0)}]
    set unit [lindex $units $index]
    if {[llength $chain] + [llength $unit] > $length} {
        set single $index
        while {$single < [llength $units] && [llength [lindex $units $single]] != 1} { incr single }
        if {$single == [llength $units]} { error "scan: no single flop left to close chain [llength $chains]" }
        set units [linsert [lreplace $units $single $single] $index [lindex $units $single]]
        continue
    }
    lappend chain {*}$unit
    incr index
    if {[llength $chain] == $length} {
        lappend chains $chain
        set chain {}
    }
}
if {[llength $chains] != $chain_count || [llength $chain] != 0} { error "scan: cut gave [llength $chains] chains" }

# Chain ends
# An output register already drives its own port, so a chain that would end on one ends on the nearest single
# flop before it instead.
proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
for {set number 0} {$number < $chain_count} {incr number} {
    set chain [lindex $chains $number]
    if {![drives_port [lindex $chain end]]} continue
    set position [expr {[llength $chain] - 1}]
    while {$position > 0} {
        incr position -1
        set inst [lindex $chain $position]
        if {![info exists second_of($inst)] && ![info exists paired($inst)] && ![drives_port $inst]} break
    }
    if {$position == 0} { error "scan: chain $number has no flop to end on" }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    lset chains $number $chain
}

# Unused driver chains of a port
# Synthesis ties each scan output low through its own buffer. Once the port is rewired they drive nothing.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] &&
            ![string match sg13g2_buf_* [[$inst getMaster] getName]]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_drivers $input }
}

# Stitching
# The synchronizer nets are kept from buffering during placement. Their scan data loop is rewired here, so the
# hold is lifted for the stitch and put back after it.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
# A lockup latch, open while the launching clock is low, passes the bit on at the falling edge, so the first flop
# on the other tree still takes the old bit when its clock comes late. Its reset is tied off.
proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
set lockups {}
for {set number 0} {$number < $chain_count} {incr number} {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $scan_in connect $net
    }
    set previous ""
    foreach inst [lindex $chains $number] {
        if {$previous ne "" && $domain($previous) ne $domain($inst)} {
            set name scan_lockup_[llength $lockups]
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
            set tie [odb::dbInst_create $block [$db findMaster $lockup_tie] ${name}_tie]
            lassign [$previous getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set high [odb::dbNet_create $block ${name}_reset]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            lappend lockups [list $number [lsearch -exact [lindex $chains $number] $previous] $latch]
        }
        connect_pin [$inst findITerm SCD] $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_dead_drivers $tied
    }
    $scan_out connect $net
}

# Chains as built
# Each chain is traced again from its ports through the netlist, and every rule is checked on what is found.
set traced {}
set visits 0
set passes 0
set wire 0
for {set number 0} {$number < $chain_count} {incr number} {
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set net [$scan_in getNet]
    set point [center $scan_in]
    set chain {}
    set previous ""
    set latch ""
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [info exists domain($inst)]) ||
                ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_cell)} { lappend next $inst }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "scan: net [$net getName] feeds [llength $next] scan inputs" }
        set inst [lindex $next 0]
        set here [center $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
        set point $here
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            if {$previous eq "" || $latch ne ""} { error "scan: lockup latch [$inst getName] out of place" }
            lassign [clock_source [[$inst findITerm GATE_N] getNet]] clock inverted
            if {$clock ne $domain($previous) || $inverted} { error "scan: [$inst getName] is not on the launching clock" }
            set latch $inst
        } else {
            if {[info exists visited($inst)]} { error "scan: [$inst getName] is on two chains" }
            set visited($inst) 1
            incr visits
            if {$previous ne "" && $domain($previous) ne $domain($inst)} {
                if {$latch eq ""} { error "scan: chain $number passes to $domain($inst) at [$inst getName] without a lockup latch" }
                incr passes
            } elseif {$latch ne ""} {
                error "scan: lockup latch [$latch getName] between flops of one clock"
            }
            if {$previous ne "" && [info exists second_of($previous)] && $second_of($previous) ne $inst} {
                error "scan: synchronizer [$previous getName] is followed by [$inst getName]"
            }
            lappend chain $inst
            set previous $inst
            set latch ""
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {[lsearch -exact [$net getBTerms] $scan_out] < 0} { error "scan: chain $number does not reach scan_out\[$number\]" }
    if {$latch ne ""} { error "scan: chain $number ends on a lockup latch" }
    if {[info exists second_of($previous)]} { error "scan: chain $number ends on synchronizer stage [$previous getName]" }
    lassign [center $scan_out] x y
    set wire [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    lappend traced $chain
}

# Coverage and balance
if {$visits != $flop_count} { error "scan: chains hold $visits of $flop_count scan flops" }
set lengths [lmap chain $traced { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} { error "scan: chain lengths from $shortest to $longest" }
if {$passes > [llength $scan_clocks] - 1} { error "scan: $passes passes between clock trees" }

# Chain report
file mkdir $::env(PNR_DIR)/reports
set report [open $::env(PNR_DIR)/reports/scan_chains.txt w]
puts $report "# length: chain, flops"
puts $report "# lockup: chain, position of the launching flop, latch, launching clock"
puts $report "# flop: chain, position from scan_in, instance, clock"
for {set number 0} {$number < $chain_count} {incr number} {
    puts $report "length $number [lindex $lengths $number]"
}
foreach lockup $lockups {
    lassign $lockup number position latch
    set clock [lindex [clock_source [[$latch findITerm GATE_N] getNet]] 0]
    puts $report "lockup $number $position [$latch getName] $clock"
}
for {set number 0} {$number < $chain_count} {incr number} {
    set position 0
    foreach inst [lindex $traced $number] {
        puts $report "flop $number $position [$inst getName] $domain($inst)"
        incr position
    }
}
close $report

foreach net $held_nets { $net setDoNotTouch 1 }

# Constraints again
# The constraints bound the scan ports only where the scan inputs have loads, which they have from here on.
if {![info exists skip_constraints]} {
    read_flow_constraints
}

puts [format "Scan stitch: %d chains of %d to %d flops, lockup latches %d, scan wire %.1f mm (Manhattan)" \
    $chain_count $shortest $longest [llength $lockups] [expr {$wire / double($dbu) / 1000.0}]]
