# Early clocks for the launch registers of a known critical path
#
# The FFE's half-select registers launch the longest path of the block, through the operand multiplexers and
# the multipliers into the partial sums. Their clock comes five buffer levels below the trunk, while the sums
# are clocked through a gate four levels down, so the tree's own skew takes about 0.5 ns from that path at the
# slow corner. Their inputs come straight from one register, so an earlier clock costs nothing there. They move
# to new buffers of eight sinks at most, hung on the tree where they land at least the lead earlier and where
# the net keeps within the kit's fanout limit of 8. A buffer of size 1, as at the leaves, gave 0.77 ns of slew
# across eight of them.

proc buffer_of_tree {iterm} {
    if {$iterm eq "NULL"} { return "" }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

proc early_clocks {patterns lead} {
    set block [ord::get_db_block]
    set sinks 8

    # Each register's net on the tree, where a buffer beside its leaf cell would land the lead earlier
    set groups [dict create]
    foreach pattern $patterns {
        foreach cell [get_cells $pattern] {
            set pin [get_pins [get_full_name $cell]/CLK]
            set iterm [sta::sta_to_db_pin $pin]
            set leaf_cell [buffer_of_tree [[$iterm getNet] getFirstOutput]]
            if {$leaf_cell eq ""} { error "early clocks: [get_full_name $pin] is not driven by a buffer of the tree" }
            set arrival [get_property $pin arrival_max_rise]
            set stage [expr {$arrival - [get_property [get_pins [$leaf_cell getName]/A] arrival_max_rise]}]
            set cell $leaf_cell
            while 1 {
                set target [[$cell findITerm A] getNet]
                set estimate [expr {[get_property [get_pins [$cell getName]/A] arrival_max_rise] + $stage}]
                if {$estimate <= $arrival - $lead} break
                set above [buffer_of_tree [$target getFirstOutput]]
                if {$above eq ""} break
                set cell $above
            }
            dict lappend groups [$target getName] [list $iterm $arrival $estimate]
        }
    }

    # Higher still where the new buffers would take the net over the fanout limit, until no group moves
    for {set round 0} {$round < 5} {incr round} {
        set placed [dict create]
        set moved 0
        dict for {net_name members} $groups {
            set target [$block findNet $net_name]
            set count [expr {([llength $members] + $sinks - 1) / $sinks}]
            if {[llength [$target getITerms]] - 1 + $count > $sinks} {
                set above [buffer_of_tree [$target getFirstOutput]]
                if {$above ne ""} {
                    set target [[$above findITerm A] getNet]
                    set moved 1
                }
            }
            foreach member $members { dict lappend placed [$target getName] $member }
        }
        set groups $placed
        if {!$moved} break
    }

    set number 0
    dict for {net_name members} $placed {
        set target [$block findNet $net_name]
        set members [lsort -integer -index 0 [lmap member $members {
            set box [[lindex $member 0] getBBox]
            list [$box xMin] {*}$member
        }]]
        for {set first 0} {$first < [llength $members]} {incr first $sinks} {
            set chunk [lrange $members $first [expr {$first + $sinks - 1}]]
            incr number
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::early_clock_buffer] "early_clkbuf_$number"]
            set net [odb::dbNet_create $block "early_clknet_$number"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $target
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            set latest 0.0
            set leaf_nets {}
            foreach member $chunk {
                lassign $member x iterm arrival estimate
                lappend leaf_nets [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set latest [expr {max($latest, $arrival)}]
            }
            $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
            $buffer setPlacementStatus PLACED
            puts [format "Early clocks: %d registers, latest at %.3f ns, move to %s" [llength $chunk] $latest $net_name]

            # Buffers left without loads go, up the tree
            foreach leaf_net [lsort -unique $leaf_nets] {
                set net_above $leaf_net
                while {$net_above ne "NULL" && [llength [$net_above getITerms]] == 1 && [llength [$net_above getBTerms]] == 0} {
                    set cell [buffer_of_tree [lindex [$net_above getITerms] 0]]
                    if {$cell eq ""} break
                    set above [[$cell findITerm A] getNet]
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $net_above
                    set net_above $above
                }
            }
        }
    }
}
