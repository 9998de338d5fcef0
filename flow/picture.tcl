# layout picture of a placed or routed DEF, cells and macros without the grid
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width 2400 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(IMAGE)
