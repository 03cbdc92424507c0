# Floorplan
source flow/open.tcl
source flow/scan.tcl

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design
read_flow_constraints
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Remove the buffers that ABC inserted
# repair_design buffers these nets again once cells have positions. Kit cells that the RTL places by name are kept.
set synth_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {^_\d+_$} [$inst getName]]} {
        lappend synth_buffers [$inst getName]
    }
}
if {[llength $synth_buffers] > 0} {
    remove_buffers [get_cells $synth_buffers]
}
puts "floorplan: removed [llength $synth_buffers] synthesis buffers"

# Swap in scan flops and test-enabled clock gates
replace_scan_cells

# Sum the area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the outline for 53% starting utilization at 1.4:1
# The margin between die and core is a whole number of sites and rows, so the core stays on the placement grid.
# Once the outline is frozen, frozen_die gives it and the utilization follows from the netlist.
set utilization 0.53
set aspect 1.4
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
if {[llength $frozen_die] == 2} {
    lassign $frozen_die die_width die_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
    set die_width [expr {$aspect * $die_height}]
}
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cell grid
# The platform's tracks miss the site and row grid. Vertical layers follow the 0.48 um site, horizontal ones the 0.42 um row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by instance name
set banks {}
set histories {}
set power ""
set error ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {bank_(\d)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {history_(\d)} $name -> index]} {
        dict set histories $index $inst
    } elseif {[string match *power* $name]} {
        set power $inst
    } elseif {[string match *error* $name]} {
        set error $inst
    } else {
        error "floorplan: macro $name has no place in the floorplan"
    }
}
if {[dict size $banks] != 4 || [dict size $histories] != 2 || $power eq "" || $error eq ""} {
    error "floorplan: expected banks 0 to 3, histories 0 and 1, power and error macros"
}

# Place the coefficient banks flush with the north and south core edges
# South banks are mirrored so that their pins, on the bottom edge in the LEF, face north towards the lanes.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($micron)}]
set core_ly [expr {[$core yMin] / double($micron)}]
set core_ux [expr {[$core xMax] / double($micron)}]
set core_uy [expr {[$core yMax] / double($micron)}]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($micron)}]
set bank_height [expr {[$bank_master getHeight] / double($micron)}]
set halo 10.0

# Size the gap between the banks for the north pins at two Metal4 tracks each, plus a halo on either side
set north_pins [get_ports {ring_in_* ring_out_* mute core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set bank_gap [expr {[llength $north_pins] * 2 * 0.48 + 4 * $halo}]
proc on_sites {x} {
    return [expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}]
}
proc on_rows {y} {
    return [expr {$::core_ly + round(($y - $::core_ly) / $::row_height) * $::row_height}]
}
set bank_west [on_sites [expr {($core_lx + $core_ux - $bank_gap) / 2 - $bank_width}]]
set bank_east [on_sites [expr {($core_lx + $core_ux + $bank_gap) / 2}]]
if {$bank_west - $core_lx < 4 * $halo} {
    error [format "floorplan: %.1f um beside the banks is too narrow for the west and east channels" [expr {$bank_west - $core_lx}]]
}
place_macro -macro_name [[dict get $banks 0] getName] -location [list $bank_west $core_ly] -orientation MX
place_macro -macro_name [[dict get $banks 1] getName] -location [list $bank_east $core_ly] -orientation MX
place_macro -macro_name [[dict get $banks 2] getName] -location [list $bank_west [expr {$core_uy - $bank_height}]] -orientation R0
place_macro -macro_name [[dict get $banks 3] getName] -location [list $bank_east [expr {$core_uy - $bank_height}]] -orientation R0

# Place history, power and error macros on either side of the middle band
# The free height splits into three equal bands: lanes 0 and 1, the input, error and sequencer logic, lanes 2 and 3.
# History sits at the west end near the transmit pins, power and error beside it, all with pins facing the middle band.
set history_master [[dict get $histories 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($micron)}]
set middle_height [expr {max([$history_master getHeight], [[$power getMaster] getHeight]) / double($micron)}]
set band [expr {($core_uy - $core_ly - 2 * $bank_height - 2 * $middle_height) / 3}]
set south_row [on_rows [expr {$core_ly + $bank_height + $band}]]
set north_row [on_rows [expr {$south_row + $middle_height + $band}]]
set beside_history [on_sites [expr {$bank_west + $history_width + 4 * $halo}]]
place_macro -macro_name [[dict get $histories 0] getName] -location [list $bank_west $south_row] -orientation MX
place_macro -macro_name [$error getName] -location [list $beside_history $south_row] -orientation MX
place_macro -macro_name [[dict get $histories 1] getName] -location [list $bank_west $north_row] -orientation R0
place_macro -macro_name [$power getName] -location [list $beside_history $north_row] -orientation R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %-24s %-3s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    }
}

# Keep cells a halo away from every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep logic out of the channels between macros and off their corners
# Cells placed there crowd the channel mouths, where global routing overflows first.
proc soft_blockage {lx ly ux uy} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set box [lmap value [list $lx $ly $ux $uy] {expr {round($value * $micron)}}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
    $blockage setSoft
}
set corner 30.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($micron) - $halo}]
    set ly [expr {[$box yMin] / double($micron) - $halo}]
    set ux [expr {[$box xMax] / double($micron) + $halo}]
    set uy [expr {[$box yMax] / double($micron) + $halo}]
    foreach {x y} [list $lx $ly $ux $ly $lx $uy $ux $uy] {
        set x1 [expr {max($core_lx, min($x, $x + ($x == $lx ? -$corner : $corner)))}]
        set x2 [expr {min($core_ux, max($x, $x + ($x == $lx ? -$corner : $corner)))}]
        set y1 [expr {max($core_ly, min($y, $y + ($y == $ly ? -$corner : $corner)))}]
        set y2 [expr {min($core_uy, max($y, $y + ($y == $ly ? -$corner : $corner)))}]
        if {$x2 > $x1 && $y2 > $y1} {
            soft_blockage $x1 $y1 $x2 $y2
        }
    }
}
set bank_gap_west [expr {$bank_west + $bank_width}]
soft_blockage $bank_gap_west $core_ly $bank_east [expr {$core_ly + $bank_height}]
soft_blockage $bank_gap_west [expr {$core_uy - $bank_height}] $bank_east $core_uy
set history_east [expr {$bank_west + $history_width}]
soft_blockage $history_east $south_row $beside_history [expr {$south_row + $middle_height}]
soft_blockage $history_east $north_row $beside_history [expr {$north_row + $middle_height}]

# Place pins by interface
# Spectra enter at the west edge beside the middle band, the estimate leaves at the east edge.
# North pins stay in the gap between the banks, whose obstructions reach Metal4.
set centre_y [expr {($core_ly + $core_uy) / 2}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $south_row $centre_y] \
    -pin_names [get_ports {tx_valid tx_first tx_data[*] tx_ready}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $centre_y [expr {$north_row + $middle_height}]] \
    -pin_names [get_ports {err_valid err_first err_data[*] err_ready}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $south_row [expr {$north_row + $middle_height}]] \
    -pin_names [get_ports {est_valid est_first est_data[*] est_ready}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$bank_gap_west + $halo}] [expr {$bank_east - $halo}]] \
    -pin_names $north_pins
place_pins -hor_layers Metal3 -ver_layers Metal4

report_stage floorplan 0
save_stage floorplan
