# Outline, bank columns, macro slots and pins

source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc region_of {name} {
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.} $name -> bank]} { return $bank }
    if {[string match u_tx_history.* $name]} { return history }
    if {[regexp {^_[0-9]+_$} $name]} { return "" }
    return west
}

# Regions of the netlist
# Registers and macros carry their unit in their names. A gate made up by synthesis joins the region of the
# nearest named cell that it feeds.
set queue {}
foreach inst [$block getInsts] {
    set region [region_of [$inst getName]]
    if {$region ne ""} {
        set region_by_inst($inst) $region
        lappend queue $inst
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {![info exists region_by_inst($source)]} {
                set region_by_inst($source) $region_by_inst($inst)
                lappend queue $source
            }
        }
    }
}

# Placed area by region
# Every flop counts at the size of its scan twin, which replaces it before placement.
set cell_area [dict create west 0.0 history 0.0]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set region [expr {[info exists region_by_inst($inst)] ? $region_by_inst($inst) : "west"}]
    if {[$master isBlock]} {
        regexp {u_(coef|acc|hist)_ram\.u_macro$} [$inst getName] -> kind
        dict set macros $region $kind $inst
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![dict exists $cell_area $region]} { dict set cell_area $region 0.0 }
    dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
}
set sram_master [$db findMaster $sram_cell]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area   [expr {$sram_width * $sram_height}]
set macro_count 0
dict for {region kinds} $macros { incr macro_count [dict size $kinds] }
set total_cells [tcl::mathop::+ {*}[dict values $cell_area]]
set bank_count  [expr {[dict size $macros] - 1}]
puts "Floorplan: $bank_count banks, $macro_count macros, [format %.0f $total_cells] um2 of standard cells"

# Bank columns
# Banks go into columns of two east of the west column, even banks in the south band and odd banks in the north
# band. The history sits in the first column between the two banks. Each column holds its macros flush east and is
# sized from its own area at the target utilization, at least one macro wide plus a channel.
set column_count [expr {($bank_count + 1) / 2}]
set columns {}
for {set column 0} {$column < $column_count} {incr column} {
    set south [expr {2 * $column}]
    set north [expr {$south + 1 < $bank_count ? $south + 1 : ""}]
    if {$north eq ""} {
        set stack [list [list C $south MX] [list band $south] [list A $south R0]]
    } elseif {$column == 0} {
        set stack [list [list C $south MX] [list band $south] [list A $south R0] [list H history MX] \
                       [list band history] [list A $north MX] [list band $north] [list C $north R0]]
    } else {
        set stack [list [list C $south MX] [list band $south] [list A $south R0] \
                       [list A $north MX] [list band $north] [list C $north R0]]
    }
    set band_area 0.0
    set macro_rows 0
    foreach slot $stack {
        if {[lindex $slot 0] eq "band"} {
            set band_area [expr {$band_area + [dict get $cell_area [lindex $slot 1]]}]
        } else {
            incr macro_rows
        }
    }
    set area [expr {$band_area + $macro_rows * $sram_area}]
    lappend columns [dict create stack $stack area $area band_area $band_area macro_rows $macro_rows]
}

# Outline
# The die is exactly 1.5 times as wide as high. It starts from the area at the target utilization and grows by a
# row until the west column also fits at that utilization, which it may not where a column holds one bank. The
# core keeps to the site and row grids, so the east margin takes up to one site more than the west one.
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_ux die_uy
} else {
    set core_area [expr {($total_cells + $macro_count * $sram_area) / $target_utilization}]
    set die_uy [expr {round(sqrt($core_area / $die_aspect) / $row_height) * $row_height + 2 * $core_margin_y}]
}
while 1 {
    if {[llength $frozen_die] != 2} { set die_ux [expr {round($die_aspect * $die_uy * 200) / 200.0}] }
    set core_lx $core_margin_x
    set core_ly $core_margin_y
    set core_ux [expr {$core_lx + floor(($die_ux - 2 * $core_margin_x) / $site_width) * $site_width}]
    set core_uy [expr {$die_uy - $core_margin_y}]
    set core_width  [expr {$core_ux - $core_lx}]
    set core_height [expr {$core_uy - $core_ly}]
    set widths {}
    foreach column $columns {
        set width [expr {[dict get $column area] / $target_utilization / $core_height}]
        set width [expr {max($sram_width + $column_margin, $width)}]
        lappend widths [expr {ceil($width / $site_width) * $site_width}]
    }
    set west_width [expr {$core_width - [tcl::mathop::+ {*}$widths]}]
    set west_room [expr {$west_width * $core_height * $target_utilization}]
    if {[llength $frozen_die] == 2 || $west_room >= [dict get $cell_area west]} break
    set die_uy [expr {$die_uy + $row_height}]
}
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_ux $die_uy $core_width $core_height]

# Routing tracks
# Metal1 to Metal5 follow the cells' pin grid, which the kit's own tracks miss. The core's corner lies on both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# Each column's bands take the free height in proportion to the logic that they hold.
set column_east $core_ux
set bands [dict create]
for {set column [expr {$column_count - 1}]} {$column >= 0} {incr column -1} {
    set entry [lindex $columns $column]
    dict with entry {}
    set width [lindex $widths $column]
    set macro_x [expr {$column_east - $sram_width}]
    set free_height [expr {$core_height - $macro_rows * $sram_height}]
    set y $core_ly
    foreach slot $stack {
        lassign $slot kind member orientation
        if {$kind eq "band"} {
            set band [expr {max($min_band_height, $free_height * [dict get $cell_area $member] / $band_area)}]
            set top [expr {$core_ly + round(($y + $band - $core_ly) / $row_height) * $row_height}]
            if {$slot eq [lindex $stack end-1]} {
                set top [expr {$core_uy - $sram_height}]
                if {$top - $y < $min_band_height} { error "column $column: its bands need more than the core height" }
            }
            dict set bands $member [list $y $top]
            set y $top
            continue
        }
        set inst [dict get $macros $member [dict get {C coef A acc H hist} $kind]]
        place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $sram_height}]
    }
    puts [format "Floorplan: column %d (%s) %.2f um wide, %.1f%% utilized" $column \
        [lsort -unique [lmap slot $stack { lindex $slot 1 }]] $width [expr {100.0 * $area / ($width * $core_height)}]]
    set column_east [expr {$column_east - $width}]
}
puts [format "Floorplan: west column %.2f um wide, %.1f%% utilized" $west_width \
    [expr {100.0 * [dict get $cell_area west] / ($west_width * $core_height)}]]

# Macro keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The AFE sits at mid-height on the west edge beside the FFE and slicer loop, the PCS on the east edge in the south
# band of the last column (bank 2 at four banks), and the register port, test pins, clocks and resets on the north
# edge over the west column. dsp_clk enters at the east end of the west column, where the clock spine starts.
set ports [lmap term [$block getBTerms] { $term getName }]
set afe_ports   [lsearch -all -inline -glob $ports afe_*]
set pcs_ports   [lsearch -all -inline -glob $ports pcs_*]
set north_ports [lsearch -all -inline -not -regexp $ports {^(afe_|pcs_|dsp_clk$)}]
set middle [expr {$die_uy / 2}]
set_io_pin_constraint -pin_names $afe_ports -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
lassign [dict get $bands [expr {2 * ($column_count - 1)}]] band_bottom band_top
set pcs_middle [expr {($band_bottom + $band_top) / 2}]
set_io_pin_constraint -pin_names $pcs_ports -region right:[expr {$pcs_middle - 30}]-[expr {$pcs_middle + 30}]
set_io_pin_constraint -pin_names $north_ports -region top:$core_lx-[expr {$core_lx + $west_width - 20}]
set clock_x [expr {round(($core_lx + $west_width - 10) / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name dsp_clk -layer $pin_layer_vertical -location [list $clock_x $die_uy] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $::env(OUTPUT_DB)
