# picture of the routed layout: macros, cells and signal wires, without the
# supply grid and fill
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(IMAGE)
