# Final database
source flow/open.tcl
open_stage eco_signoff 1

# Fill rows
# Decap cells break Metal1 spacing next to routed wires, so only plain fillers go in.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Fill metal density
# TopMetal2 belongs to the chip, so its fill is taken out again.
density_fill -rules $platform_dir/fill.json
foreach fill [[ord::get_db_block] getFills] {
    if {[[$fill getTechLayer] getName] eq "TopMetal2"} {
        odb::dbFill_destroy $fill
    }
}

# Check the routed block
check_placement -verbose
check_antennas
foreach net {VDD VSS} {
    check_power_grid -net $net
}
# Save before extraction, which drops the router's patches from the database
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "final: wrote $build_dir/final.odb and final.def"
read_extracted final
report_stage final
