# Pictures of the ECO's regions in a layout (openroad with a display, from the project root)
#
#   DEF=... AREAS="name x1 y1 x2 y2 ..." IMAGE_PREFIX=runs/R13/before KIT_DIR=... openroad -exit scripts/eco_pictures.tcl

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)

foreach {name x1 y1 x2 y2} $::env(AREAS) {
    save_image -area [list $x1 $y1 $x2 $y2] -width 700 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(IMAGE_PREFIX)_$name.png
}
