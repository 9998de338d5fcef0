# supply grid of the floorplan: straps, macros and taps all reach the pins
read_db $::env(STAGE_DB)
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "PASS grid: VDD and VSS whole"
