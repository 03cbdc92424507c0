# Floorplan and scan check
source flow/open.tcl
source flow/scan.tcl

set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build_dir/floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build_dir/placed.odb"}]
set failures 0
set checks 0

proc verdict {name passed detail} {
    incr ::checks
    if {$passed} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {block} {
    set micron [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isCore]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        }
    }
    return $area
}

# Read the floorplan in a database of its own, then the placed design with the flow constraints
read_views
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
read_db $placed_db
read_flow_constraints
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "check_floorplan: $placed_db against the floorplan in $floorplan_db"

# Starting utilization
set start_core [$start_block getCoreArea]
set start_micron [$start_block getDbUnitsPerMicron]
set start_core_area [expr {double([$start_core dx]) * [$start_core dy] / $start_micron / $start_micron}]
set utilization [expr {100.0 * [area_of $start_block] / $start_core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.1f%% of the core at the floorplan (53 +/- 1)" $utilization]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - 1.4) <= 0.01}] [format "die %.1f x %.1f um, %.3f:1, wide side east-west" [microns [$die dx]] [microns [$die dy]] $aspect]
set same_outline [expr {[$die dx] == [[$start_block getDieArea] dx] && [$die dy] == [[$start_block getDieArea] dy]}]
verdict outline_kept $same_outline "the placed die equals the floorplan's"

# Macro orientation, edges and legality
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[regexp {bank_(\d)} $name -> index]} {
        set south [expr {$index < 2}]
        set edge_ok [expr {$south ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
        set wanted [expr {$south ? "MX" : "R0"}]
        verdict "edge $name" $edge_ok [expr {$south ? "flush with the south core edge" : "flush with the north core edge"}]
    } elseif {[regexp {history_0|error} $name]} {
        set wanted MX
    } else {
        set wanted R0
    }
    verdict "orientation $name" [expr {$orient eq $wanted}] "$orient, pins facing [expr {$orient eq "MX" ? "north" : "south"}] (wanted $wanted)"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict "legal $name" [expr {$inside && $on_grid && $fixed}] "inside the core, on the 5 nm grid, [$inst getPlacementStatus]"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set one [[lindex $macros $first] getBBox]
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            verdict overlap 0 "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}

# Keep-outs
# No cell may lie within the 10 um halo of a macro, and each macro corner inside the core has a soft blockage beyond it.
set halo [expr {round(10.0 * $micron) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] && [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
            if {[incr intruders] <= 3} { puts "check_floorplan: [$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within 10 um of a macro"
set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set bare 0
set step [expr {round(15.0 * $micron)}]
foreach macro $macros {
    set box [$macro getBBox]
    foreach x [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}]] {
        foreach y [list [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]] {
            if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} continue
            set covered 0
            foreach area $soft {
                if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} { set covered 1 }
            }
            if {!$covered} { incr bare }
        }
    }
}
verdict corners [expr {$bare == 0 && [llength $soft] > 0}] "[llength $soft] soft blockages, $bare macro corners without one"

# Pin sides and layers
proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(tx_|err_)} $name]} {
        set wanted west
    } elseif {[regexp {^est_} $name]} {
        set wanted east
    } else {
        set wanted north
    }
    set layer_wanted [expr {$wanted eq "north" ? "Metal4" : "Metal3"}]
    if {[side_of $bterm] ne $wanted || [pin_layers $bterm] ne $layer_wanted} {
        lappend misplaced "$name on [side_of $bterm] [pin_layers $bterm]"
    }
}
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their edge or layer [lrange $misplaced 0 4]"

# Supply pins and grid layers
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers {*}[pin_layers $bterm]
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq "TopMetal1"}] "block supply pins on $supply_layers"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
verdict top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2, which the chip owns"

# Macro supply pins on the grid
# Each Metal4 supply pin of a macro must be crossed by a Metal5 strap of its own net with a via between them.
proc placed_shape {inst shape} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    return [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
}
set unconnected {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[$macro getName]/[[$iterm getMTerm] getName] has no net"
            continue
        }
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { lappend vias $box }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                lassign [placed_shape $macro $shape] x1 y1 x2 y2
                set reached 0
                foreach via $vias {
                    if {[$via xMin] >= $x1 && [$via xMax] <= $x2 && [$via yMin] >= $y1 && [$via yMax] <= $y2} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    lappend unconnected "[$macro getName]/[[$iterm getMTerm] getName] at [microns $x1] [microns $y1]"
                }
            }
        }
    }
}
verdict macro_supplies [expr {[llength $unconnected] == 0}] "[llength $unconnected] macro supply pin shapes without a via to the grid [lrange $unconnected 0 2]"
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
verdict cell_supplies [expr {$floating == 0}] "$floating supply pins without a net"

# Tracks on the cell grid
set off_grid {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
    set pitches [list [microns [lindex [$grid getGridPatternX 0] 2]] [microns [lindex [$grid getGridPatternY 0] 2]]]
    if {$pitches ne {0.48 0.42}} { lappend off_grid "$layer $pitches" }
}
verdict tracks [expr {[llength $off_grid] == 0}] "x and y pitch 0.48 and 0.42 um on Metal1 to Metal5 [join $off_grid {, }]"

# Routing layers in the flow
set source [open flow/route.tcl]
set route_script [read $source]
close $source
set layers_set [regexp -line {^set_routing_layers -signal Metal2-Metal5 -clock Metal[2-5]-Metal5$} $route_script]
verdict routing_layers $layers_set "the route stage keeps signals on Metal2 to Metal5 and clocks at most up to Metal5"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} { incr high_wires }
    }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"

# Scan chains
# Follow each chain from scan_in through SCD and Q, looking through buffers, to scan_out.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set onward [[$inst findITerm X] getNet]
            if {$onward ne "NULL"} { lappend found {*}[next_loads $onward] }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}
set ring [dict create]
foreach inst [scan_flops ring_clk] { dict set ring [$inst getName] 1 }
set core [dict create]
foreach inst [scan_flops core_clk] { dict set core [$inst getName] 1 }
set all_scan [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}}]
set stages [dict create]
foreach inst [concat [first_stages [scan_flops ring_clk] [scan_flops core_clk]] [first_stages [scan_flops core_clk] [scan_flops ring_clk]]] {
    dict set stages [$inst getName] 1
}
set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain == 0 ? $ring : $core}]
    set domain_name [expr {$chain == 0 ? "ring" : "core"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set loads [next_loads [$scan_in getNet]]
    set length 0
    set foreign 0
    set ending ""
    set last ""
    while {[llength $loads] == 1 && [string match *dbInst* [lindex $loads 0]]} {
        set inst [lindex $loads 0]
        if {[dict exists $stitched [$inst getName]]} { set ending "a loop at [$inst getName]"; break }
        dict set stitched [$inst getName] $chain
        incr length
        if {![dict exists $domain [$inst getName]]} { incr foreign }
        set last $inst
        set q [[$inst findITerm Q] getNet]
        set loads [expr {$q eq "NULL" ? {} : [next_loads $q]}]
    }
    if {$ending eq ""} {
        if {[llength $loads] == 1 && [[lindex $loads 0] getName] eq "scan_out\[$chain\]"} {
            set ending scan_out
        } else {
            set ending "[llength $loads] loads after $length flops"
        }
    }
    lappend lengths $length
    verdict "chain $chain" [expr {$ending eq "scan_out" && $length > 0 && $foreign == 0}] \
        "$length flops of the $domain_name domain, $foreign from the other, ends at $ending"
    if {$last ne ""} {
        verdict "chain $chain end" [expr {![dict exists $stages [$last getName]]}] "ends on [$last getName]"
    }
}
set unstitched [lmap name $all_scan {expr {[dict exists $stitched $name] ? [continue] : $name}}]
verdict stitched [expr {[llength $unstitched] == 0}] "[dict size $stitched] of [llength $all_scan] scan flops on a chain [lrange $unstitched 0 2]"
set core_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict balance [expr {$spread <= 1}] "core chains of $core_lengths flops"

# Scan enable on every scan flop, looking through buffers
set enabled [dict create]
set waiting [list [[$block findBTerm scan_en] getNet]]
while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            dict set enabled [$inst getName] 1
        }
    }
}
set missing [lmap name $all_scan {expr {[dict exists $enabled $name] ? [continue] : $name}}]
verdict scan_enable [expr {[llength $missing] == 0}] "[llength $missing] scan flops whose SCE is not driven from scan_en [lrange $missing 0 2]"

if {$failures > 0} {
    puts "check_floorplan: $failures of $checks checks failed"
    exit 1
}
puts "check_floorplan: all $checks checks passed"
