# Final database
# FINAL_FROM and FINAL_TO name the stage that is filled and the database written; the fifth repair round fills a
# copy of the fourth round's database this way for sign-off's extraction.
source flow/open.tcl
set final_from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco_close"}]
set final_to [expr {[info exists ::env(FINAL_TO)] ? $::env(FINAL_TO) : "final"}]
open_stage $final_from 1

# Fill rows
# Decap cells break Metal1 spacing next to routed wires, so only plain fillers go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Fill metal density
# The block's own rules place shapes along each layer's routing direction, so that they reach the kit's
# 35% on Metal1 to Metal5. They name no TopMetal2, which belongs to the chip.
density_fill -rules flow/fill.json

# Check the routed block
check_placement -verbose
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}
# Save before extraction, which drops the router's patches from the database
write_db $build_dir/$final_to.odb
write_def $build_dir/$final_to.def
puts "final: wrote $build_dir/$final_to.odb and $final_to.def"
read_extracted $final_to
report_stage $final_to
