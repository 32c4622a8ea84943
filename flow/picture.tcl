# Picture of a layout from its DEF, without the power grid

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
