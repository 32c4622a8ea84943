# Hand-off views of the routed block, one corner and one kind of view a session
#
#   VIEW_KIND=model  the timing model and the parasitics of VIEW_CORNER; the slow corner's session also
#                    writes the abstract and the netlist
#   VIEW_KIND=sdc    the constraints of VIEW_SDC as the sign-off reads them, resolved into plain SDC
#
# With several corners loaded, a timing model takes the slow corner's delays into the fast one's clock-to-output
# arcs, which would hide hold misses at the top, so each session loads its one corner alone. The timing models
# are written from the constraints without their input driving cells, which the top gives itself: a model
# written with them counts the driver into every arc.

set skip_constraints 1
set ::clock_tree_built 1
source flow/setup.tcl

set kind   $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set top    $::env(DESIGN_TOP)
set sdc    $::env(VIEW_SDC)
file mkdir $views
# The constraints pick this corner's derates
set ::SIGNOFF_CORNER $corner

if {$kind ni {model sdc}} { error "views: VIEW_KIND is model or sdc, not $kind" }

# Parasitics from the routed wires. The kit gives one set of extraction rules, so every corner's file holds the
# same resistances and capacitances.
set_extraction_rules_file $kit_dir/IHP_rcx_patterns.rules
extract_parasitics -for_timing

# Constraints as plain SDC
# They are read after extraction because the port budgets count from the register at the mean clock arrival,
# which the constraints pick as they are read. Read before it, the choice is made on estimated wires.
if {$kind eq "sdc"} {
    read_sdc $sdc
    write_sdc -digits 4 $views/[file rootname [file tail $sdc]].sdc
    exit
}

# Constraints without the input driving cells
set sdc_in [open $sdc]
set lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
    error "views: expected one set_driving_cell line in $sdc, found [expr {[llength $lines] - [llength $kept]}]"
}
file mkdir $views/work
set sdc_copy $views/work/${top}_${corner}_model.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $sdc_copy
write_spef $views/${top}_${corner}.spef

# Timing model
# The model writer leaves set_timing_derate out of the clock-to-output arcs and the clock tree delays, though
# its input checks carry it. The top therefore applies the grade's derates to the model's instance as to its
# own cells.
write_timing_model -library_name ${top}_${corner} -cell_name $top $views/${top}_${corner}.lib

if {[string match slow* $corner]} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells $fill_cells $views/$top.v
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
