source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
if {$::env(DESIGN) eq "zse_top"} {
    read_lef $sram_lef
    read_lef $strip_lef
}
read_def $::env(DEF)

# Nets, the grid and the taps are left out, so that macros and cells show.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
