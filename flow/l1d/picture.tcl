# Top layout picture

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Leave out the grid, which would hide the signal wires
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
