# Close-up pictures of trunk pins, 12 um square around each point (openroad with a display, from the project root)
#
#   DEF=... POINTS="x1 y1 x2 y2 ..." IMAGE_PREFIX=runs/R09/pin KIT_DIR=... openroad -exit scripts/trunk_pin_pictures.tcl

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

set number 0
foreach {x y} $::env(POINTS) {
    incr number
    save_image -area [list [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}]] -width 600 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(IMAGE_PREFIX)_$number.png
}
