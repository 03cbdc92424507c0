# ECO patch on the routed database
package require json

namespace eval eco_patch {
    variable cell_count 0
    variable net_count 0
    variable added {}
    variable created_nets {}
    variable ties {}
    variable split_leaves {}
    variable sited {}
    variable site_rows {}
    variable site_spans {}
}

# Database name of a synthesized name
# The database keeps the brackets of escaped Verilog names with a backslash before each.
proc eco_patch_db_name {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc eco_patch_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [eco_patch_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc eco_patch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_patch_is_placed {inst} {
    expr {[lsearch -exact {PLACED LOCKED FIRM FIXED COVER} [$inst getPlacementStatus]] >= 0}
}

# Loads of a net that count for the sweep and the fanout limit: signal inputs of every cell but antenna diodes
proc eco_patch_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend loads $iterm
    }
    return $loads
}

# Placed cells on the signal nets of an instance, itself left out
proc eco_patch_neighbours {inst placed} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $placed $other_inst]} { dict set result $other_inst [dict get $placed $other_inst] }
        }
    }
    return $result
}

# The one scan input that a scan output reaches through buffers, or nothing
proc eco_patch_next_scan_input {net} {
    set scan_inputs {}
    set work [list $net]
    for {set depth 0} {$depth < 8 && [llength $work] > 0} {incr depth} {
        set next_work {}
        foreach net $work {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend scan_inputs $iterm
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    set output [[[$iterm getInst] findITerm X] getNet]
                    if {$output ne "NULL"} { lappend next_work $output }
                }
            }
        }
        set work $next_work
    }
    if {[llength $scan_inputs] != 1} { return "" }
    return [lindex $scan_inputs 0]
}

# The nets that carry the signal of a net through plain buffers, with the place of each net's driver
# Repair trees of the frozen block are plain buffers; delay cells are left out, since they serve one hold path.
proc eco_patch_buffer_tree {net} {
    set tree {}
    set work [list $net]
    for {set depth 0} {$depth < 12 && [llength $work] > 0} {incr depth} {
        set next_work {}
        foreach net $work {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} continue
            lappend tree [list $net [eco_patch_centre $driver]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
                if {[$inst isDoNotTouch] || [[$inst findITerm X] getNet] eq "NULL"} continue
                set output [[$inst findITerm X] getNet]
                if {[$output getSigType] eq "CLOCK"} continue
                lappend next_work $output
            }
        }
        set work $next_work
    }
    return $tree
}

# The net at which a cone takes an input port: after the cells that the frozen flow put between the port and its logic
# Sign-off wants a buffer between a port and logic. The frozen flow's port buffer may stand behind a hold delay cell
# (run 27: ten ring_in_data ports whose one load is sg13g2_dlygate4sd3_1, which drives the port buffer), so the walk
# follows each net whose one load is a plain buffer or a delay cell, and stops at the first net that reaches logic.
proc eco_patch_after_port_buffer {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [eco_patch_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+)$} [[$inst getMaster] getName]]} break
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} break
        set net $output
    }
    return $net
}

# A new clock leaf beside a full one: a copy of the full leaf's driver on the same inputs, placed at the register
# The copy is a new cell of the clock tree, with the delay of the leaf it copies. Later new registers of the same
# group take its net while it has room.
proc eco_patch_split_leaf {sibling clock_pin x y leaf_limit fanout_limit} {
    set block [ord::get_db_block]
    set other [eco_patch_find_inst $sibling]
    set leaf [[$other findITerm $clock_pin] getNet]
    if {[info exists ::eco_patch::split_leaves] && [dict exists $::eco_patch::split_leaves [$leaf getName]]} {
        set copy_net [dict get $::eco_patch::split_leaves [$leaf getName]]
        if {[llength [eco_patch_loads $copy_net]] < $leaf_limit} { return [list $copy_net $sibling] }
    }
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco-patch: FAIL the clock leaf [$leaf getName] of $sibling has no driver to copy" }
    set copy [odb::dbInst_create $block [$driver getMaster] eco1_clock_[incr ::eco_patch::cell_count]]
    foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} continue
        if {[$iterm isInputSignal] && [llength [eco_patch_loads $net]] >= $fanout_limit && [$net getSigType] eq "CLOCK"} {
            error "eco-patch: FAIL the clock net [$net getName] above leaf [$leaf getName] has no room for a copy of its driver"
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
    set copy_net [odb::dbNet_create $block eco1_clock_net_[incr ::eco_patch::net_count]]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    lappend ::eco_patch::added $copy
    lappend ::eco_patch::created_nets $copy_net
    dict set ::eco_patch::split_leaves [$leaf getName] $copy_net
    puts "eco-patch: clock leaf [$leaf getName] is full, so [$copy getName] copies its driver [$driver getName]"
    return [list $copy_net $sibling]
}

# Free sites for new registers, beside their clock leaf's driver
# Run 27 and run 28 clocked new registers from clock gates of drive 1 (sg13g2_slgcp_1), and legalization then put
# them up to 117 um from the gate, since no row near it had room for a scan flip-flop (16.8 um): the leaves read
# 174.6 ps (run 27) and 166.8 ps (run 28) of clock-pin slew at typ against 150. A leaf of five pins within 30 um
# read 107 ps. So each new register takes a free span of sites within reach of its leaf's driver, chosen before
# legalization, which keeps it there. The map holds the free spans of each row among the cells placed before the
# patch and the hard blockages; a span that a register takes is removed.
proc eco_patch_site_map {placed} {
    set block [ord::get_db_block]
    set rows {}
    set by_y {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
        dict lappend by_y [$box yMin] [expr {[llength $rows] - 1}]
    }
    set height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
    set taken {}
    set boxes {}
    dict for {inst centre} $placed {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        dict for {y indices} $by_y {
            if {$y >= $y1 || $y + $height <= $y0} continue
            foreach index $indices { dict lappend taken $index [list $x0 $x1] }
        }
    }
    set spans {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row x0 y0 x1 y1
        set free {}
        set cursor $x0
        set occupied [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
        foreach interval $occupied {
            lassign $interval a b
            if {$b <= $x0 || $a >= $x1} continue
            if {$a > $cursor} { lappend free [list $cursor $a] }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x1} { lappend free [list $cursor $x1] }
        dict set spans $index $free
    }
    set ::eco_patch::site_rows $rows
    set ::eco_patch::site_spans $spans
}

# The nearest free place to a point for a master, within reach (Manhattan, centre to centre), or nothing
proc eco_patch_find_site {master x y reach} {
    set width [$master getWidth]
    set best ""
    dict for {index free} $::eco_patch::site_spans {
        lassign [lindex $::eco_patch::site_rows $index] row x0 y0 x1 y1 site orient
        set dy [expr {abs(($y0 + $y1) / 2.0 - $y)}]
        if {$dy > $reach} continue
        set span_index 0
        foreach span $free {
            lassign $span a b
            set low [expr {$x0 + int(ceil(($a - $x0) / double($site))) * $site}]
            set high [expr {$x0 + int(floor(($b - $width - $x0) / double($site))) * $site}]
            if {$low <= $high} {
                set want [expr {$x0 + int(round(($x - $width / 2.0 - $x0) / double($site))) * $site}]
                set at [expr {min(max($want, $low), $high)}]
                set distance [expr {abs($at + $width / 2.0 - $x) + $dy}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                    set best [list $distance $index $span_index $at $y0 $orient]
                }
            }
            incr span_index
        }
    }
    return $best
}

# Put an instance on a place that eco_patch_find_site gave, and take that place from the map
proc eco_patch_take_site {inst site placed_name} {
    upvar $placed_name placed
    lassign $site distance index span_index x y orient
    set free [dict get $::eco_patch::site_spans $index]
    lassign [lindex $free $span_index] a b
    set width [[$inst getMaster] getWidth]
    set rest {}
    if {$x > $a} { lappend rest [list $a $x] }
    if {$x + $width < $b} { lappend rest [list [expr {$x + $width}] $b] }
    dict set ::eco_patch::site_spans $index [lreplace $free $span_index $span_index {*}$rest]
    $inst setOrient $orient
    $inst setLocation $x $y
    lassign [$inst getLocation] actual_x actual_y
    $inst setLocation [expr {2 * $x - $actual_x}] [expr {2 * $y - $actual_y}]
    $inst setPlacementStatus PLACED
    dict set placed $inst [eco_patch_centre $inst]
    dict set ::eco_patch::sited $inst 1
}

# Whether the patch sited an instance, which legalization then keeps in place
proc eco_patch_is_sited {inst} {
    expr {[info exists ::eco_patch::sited] && [dict exists $::eco_patch::sited $inst]}
}

# Only plain logic may go in the sweep
proc eco_patch_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]} { return 0 }
    if {[string match {clk*} [$inst getName]] || [string match {clock_*} [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Connect a pin to a patch net, tying a constant with a cell of its own
proc eco_patch_connect {iterm id patch_nets nets} {
    set entry [dict get $patch_nets $id]
    if {[dict get $entry kind] ne "constant"} {
        $iterm connect [dict get $nets $id]
        return
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster [expr {[dict get $entry value] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master eco1_cell_[incr eco_patch::cell_count]]
    set net [odb::dbNet_create $block eco1_net_[incr eco_patch::net_count]]
    foreach tie_iterm [$tie getITerms] {
        if {[$tie_iterm isOutputSignal]} { $tie_iterm connect $net }
    }
    $iterm connect $net
    lappend eco_patch::ties [list $tie [$iterm getInst]]
    lappend eco_patch::added $tie
    lappend eco_patch::created_nets $net
}

# Location at the centroid of the placed cells on its nets, kept inside the core
proc eco_patch_locate {inst placed core} {
    set neighbours [eco_patch_neighbours $inst $placed]
    if {[dict size $neighbours] == 0} { return "" }
    set x 0.0
    set y 0.0
    dict for {other centre} $neighbours {
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
    }
    set count [dict size $neighbours]
    eco_patch_clamp $inst [expr {$x / $count}] [expr {$y / $count}] $core
}

proc eco_patch_clamp {inst x y core} {
    set master [$inst getMaster]
    set x [expr {round($x - [$master getWidth] / 2.0)}]
    set y [expr {round($y - [$master getHeight] / 2.0)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    list $x $y
}

proc eco_patch_place {inst location placed_name} {
    upvar $placed_name placed
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst [eco_patch_centre $inst]
}

proc eco_apply_patch {patch_json report_file} {
    set started [clock milliseconds]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set fanout_limit 8
    set handle [open $patch_json]
    set patch [json::json2dict [read $handle]]
    close $handle
    puts "eco-patch: read $patch_json: [dict get $patch summary changed_registers] changed and\
        [dict get $patch summary new_registers] new registers, [llength [dict get $patch cells]] cells"

    # Check the masters
    set masters {}
    foreach cell [dict get $patch cells] {
        dict set masters [dict get $cell master] 1
    }
    foreach register [dict get $patch registers] {
        dict set masters [dict get $register master] 1
    }
    dict set masters sg13g2_tiehi 1
    dict set masters sg13g2_tielo 1
    foreach name [dict keys $masters] {
        if {[$db findMaster $name] eq "NULL"} { error "eco-patch: FAIL master $name is not in the library" }
    }

    # Refuse a database that a patch has already changed, since the new names would repeat
    if {[$block findInst eco1_cell_1] ne "NULL" || [$block findNet eco1_net_1] ne "NULL"} {
        error "eco-patch: FAIL the database already holds eco1_cell_1 or eco1_net_1 from an earlier patch"
    }

    # Find every register that the patch changes, and check that new ones are free names
    set new_names {}
    foreach register [dict get $patch registers] {
        set name [dict get $register name]
        set inst [eco_patch_find_inst $name]
        if {[dict get $register kind] eq "new"} {
            if {$inst ne "NULL"} { error "eco-patch: FAIL new register $name is already in the database" }
            dict set new_names $name 1
            continue
        }
        if {$inst eq "NULL"} { error "eco-patch: FAIL register $name is missing from the database" }
        dict for {pin id} [dict get $register pins] {
            if {[$inst findITerm $pin] eq "NULL"} { error "eco-patch: FAIL register $name has no pin $pin" }
        }
    }

    # Find every boundary object of the cones
    set boundary {}
    dict for {id entry} [dict get $patch nets] {
        switch -- [dict get $entry kind] {
            register {
                set name [dict get $entry instance]
                set pin [dict get $entry pin]
                if {[dict exists $new_names $name]} continue
                set inst [eco_patch_find_inst $name]
                if {$inst eq "NULL"} { error "eco-patch: FAIL source register $name is missing from the database" }
                if {[$inst findITerm $pin] eq "NULL"} { error "eco-patch: FAIL source register $name has no pin $pin" }
                dict set boundary $id [$inst findITerm $pin]
            }
            port {
                set bterm [$block findBTerm [dict get $entry name]]
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    error "eco-patch: FAIL port [dict get $entry name] is missing from the database"
                }
                dict set boundary $id [eco_patch_after_port_buffer [$bterm getNet]]
            }
            macro {
                set inst [eco_patch_find_inst [dict get $entry instance]]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                    error "eco-patch: FAIL macro [dict get $entry instance] is missing from the database"
                }
                set iterm [$inst findITerm [dict get $entry pin]]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "eco-patch: FAIL macro pin [dict get $entry instance]/[dict get $entry pin] is missing from the database"
                }
                dict set boundary $id [$iterm getNet]
            }
            sibling {
                set inst [eco_patch_find_inst [dict get $entry instance]]
                if {$inst eq "NULL"} { error "eco-patch: FAIL sibling register [dict get $entry instance] is missing from the database" }
                set iterm [$inst findITerm [dict get $entry pin]]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "eco-patch: FAIL sibling pin [dict get $entry instance]/[dict get $entry pin] has no net"
                }
                dict set boundary $id [$iterm getNet]
            }
            constant - cell {}
            default { error "eco-patch: FAIL net $id has unknown kind [dict get $entry kind]" }
        }
    }
    puts "eco-patch: found [dict size $boundary] boundary objects in the database"

    # Record what was placed before the edit
    set placed {}
    foreach inst [$block getInsts] {
        if {[eco_patch_is_placed $inst]} { dict set placed $inst [eco_patch_centre $inst] }
    }
    set eco_patch::cell_count 0
    set eco_patch::net_count 0
    set eco_patch::added {}
    set eco_patch::created_nets {}
    set eco_patch::ties {}
    set eco_patch::split_leaves {}
    set eco_patch::sited {}

    # Create the new registers under their synthesized names
    set insts {}
    foreach register [dict get $patch registers] {
        if {[dict get $register kind] ne "new"} continue
        set name [dict get $register name]
        set master [dict get $register master]
        if {[info exists ::scan_twin] && [dict exists $::scan_twin $master]} {
            set master [dict get $::scan_twin $master]
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] [eco_patch_db_name $name]]
        dict set insts $name $inst
        lappend eco_patch::added $inst
    }

    # Create the cone cells
    set cone_cells {}
    foreach cell [dict get $patch cells] {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] eco1_cell_[incr eco_patch::cell_count]]
        dict set cone_cells [dict get $cell name] $inst
        lappend eco_patch::added $inst
    }

    # Create the nets that cone cells and new registers drive
    set nets $boundary
    dict for {id entry} [dict get $patch nets] {
        set kind [dict get $entry kind]
        if {$kind eq "cell"} {
            set iterm [[dict get $cone_cells [dict get $entry cell]] findITerm [dict get $entry pin]]
        } elseif {$kind eq "register" && [dict exists $insts [dict get $entry instance]]} {
            set iterm [[dict get $insts [dict get $entry instance]] findITerm [dict get $entry pin]]
        } elseif {$kind eq "register"} {
            set iterm [dict get $boundary $id]
            if {[$iterm getNet] ne "NULL"} {
                dict set nets $id [$iterm getNet]
                continue
            }
        } else {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            dict set nets $id [$iterm getNet]
            continue
        }
        set net [odb::dbNet_create $block eco1_net_[incr eco_patch::net_count]]
        $iterm connect $net
        dict set nets $id $net
        lappend eco_patch::created_nets $net
    }

    set patch_nets [dict get $patch nets]

    # Connect the cone cell inputs
    foreach cell [dict get $patch cells] {
        set inst [dict get $cone_cells [dict get $cell name]]
        dict for {pin id} [dict get $cell pins] {
            set iterm [$inst findITerm $pin]
            if {[$iterm isOutputSignal]} continue
            eco_patch_connect $iterm $id $patch_nets $nets
        }
    }

    # Connect the new registers, all but their clocks
    set clocks {}
    foreach register [dict get $patch registers] {
        if {[dict get $register kind] ne "new"} continue
        set inst [dict get $insts [dict get $register name]]
        set clock_pin [dict get $register clock clock_pin]
        dict for {pin id} [dict get $register pins] {
            if {$pin eq $clock_pin} continue
            eco_patch_connect [$inst findITerm $pin] $id $patch_nets $nets
        }
    }

    # Reconnect the changed registers
    # The clock stage copied each synthesized gate down to its leaves, so a changed gate takes its copies along:
    # every gate named after it, or on the same enable net.
    set swept_nets {}
    set reconnected {}
    foreach register [dict get $patch registers] {
        if {[dict get $register kind] ne "changed"} continue
        set inst [eco_patch_find_inst [dict get $register name]]
        set targets [list $inst]
        if {[string match {sg13g2_*lgcp_*} [[$inst getMaster] getName]]} {
            set enable [[$inst findITerm GATE] getNet]
            foreach other [$block getInsts] {
                if {$other eq $inst || ![string match {sg13g2_*lgcp_*} [[$other getMaster] getName]]} continue
                if {[string match "[$inst getName]_copy_*" [$other getName]] \
                        || ($enable ne "NULL" && [[$other findITerm GATE] getNet] eq $enable)} {
                    lappend targets $other
                }
            }
        }
        foreach target $targets {
            dict for {pin id} [dict get $register pins] {
                set iterm [$target findITerm $pin]
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    $iterm disconnect
                    dict set swept_nets $old 1
                }
                eco_patch_connect $iterm $id $patch_nets $nets
                lappend reconnected [list [$target getName] $pin [expr {$old eq "NULL" ? "none" : [$old getName]}] \
                    [[$iterm getNet] getName]]
            }
        }
    }

    # Sweep the old cones
    # A cell goes only when no load or port remains on any of its outputs.
    set removed {}
    set diode_nets {}
    set work [dict keys $swept_nets]
    while {[llength $work] > 0} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[llength [$net getBTerms]] > 0 || [llength [eco_patch_loads $net]] > 0} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![eco_patch_sweepable $driver]} continue
        set busy 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial] || [$pin_net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$pin_net getBTerms]] > 0 || [llength [eco_patch_loads $pin_net]] > 0} { set busy 1 }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            }
        }
        if {$busy} continue
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        dict unset placed $driver
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            } else {
                # Antenna diodes stay, and so does their net, for the router to clear
                lappend diode_nets [$output getName]
            }
        }
        foreach input $inputs {
            if {[lsearch -exact $work $input] < 0} { lappend work $input }
        }
    }

    # Place each new cell at the centroid of the placed cells it connects to
    set core [$block getCoreArea]
    set tie_insts [lmap tie $eco_patch::ties {lindex $tie 0}]
    set pending [lmap inst $eco_patch::added {expr {[lsearch -exact $tie_insts $inst] >= 0 ? [continue] : $inst}}]
    while {[llength $pending] > 0} {
        set located {}
        set waiting {}
        foreach inst $pending {
            set location [eco_patch_locate $inst $placed $core]
            if {$location eq ""} { lappend waiting $inst } else { lappend located [list $inst $location] }
        }
        if {[llength $located] == 0} {
            error "eco-patch: FAIL [llength $waiting] new cells connect to no placed cell"
        }
        foreach item $located { eco_patch_place {*}$item placed }
        set pending $waiting
    }

    # Give each new register a clock leaf of its siblings that drives fewer than five registers, and a free place
    # within reach of that leaf's driver
    # The clock stage drives at most six registers from a leaf, since eight gave clock-pin slews over 150 ps at the
    # typical corner, and run 24's ECO, which filled its siblings' leaves up to eight, read 224.5 ps there. Many leaves
    # hang on a clock gate of drive 1 (sg13g2_slgcp_1): run 27 put a sixth register on such a leaf of five, which
    # read 96 ps on the frozen block, and read 148.2 ps there, so a new register takes a leaf of at most four. Of the
    # leaves with room and a free place within reach, the register takes the one whose place is nearest to it. With
    # none, a full leaf's driver is copied beside the register, if it is a buffer, and the register sits beside the
    # copy.
    set leaf_limit 5
    set leaf_reach [expr {round([info exists ::env(ECO1_LEAF_REACH)] ? $::env(ECO1_LEAF_REACH) : 30.0) * [$block getDbUnitsPerMicron]}]
    set site_registers [expr {[info exists ::env(ECO1_SITE_REGISTERS)] ? $::env(ECO1_SITE_REGISTERS) : 1}]
    eco_patch_site_map [dict filter $placed script {inst centre} {expr {[lsearch -exact $eco_patch::added $inst] < 0}}]
    set clock_report {}
    foreach register [dict get $patch registers] {
        if {[dict get $register kind] ne "new"} continue
        set name [dict get $register name]
        set inst [dict get $insts $name]
        set clock_pin [dict get $register clock clock_pin]
        set sibling [dict get $register clock sibling]
        lassign [dict get $placed $inst] x y
        set choice ""
        set best ""
        set best_site ""
        set fallback ""
        set width [[$inst getMaster] getWidth]
        set sibling_buffered 0
        foreach candidate [concat [list $sibling] [dict get $register clock candidates]] {
            set other [eco_patch_find_inst $candidate]
            if {$other eq "NULL" || [$other findITerm $clock_pin] eq "NULL"} continue
            set net [[$other findITerm $clock_pin] getNet]
            if {$net eq "NULL"} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$candidate eq $sibling && $driver ne "" && [regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
                set sibling_buffered 1
            }
            set sinks [llength [eco_patch_loads $net]]
            if {$sinks >= $leaf_limit || $driver eq ""} continue
            if {$site_registers} {
                set site [eco_patch_find_site [$inst getMaster] {*}[eco_patch_centre $driver] [expr {3 * $leaf_reach}]]
                if {$site eq ""} continue
                if {[lindex $site 0] > $leaf_reach} {
                    # Beyond reach: kept only for a gate's leaf, which cannot be copied
                    if {$fallback eq "" || [lindex $site 0] < [lindex $fallback 0]} {
                        set fallback [list [lindex $site 0] $site [list $net $candidate]]
                    }
                    continue
                }
                set distance [expr {abs([lindex $site 3] + $width / 2.0 - $x) + abs([lindex $site 4] - $y)}]
            } else {
                set site ""
                lassign [eco_patch_centre $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            }
            if {$best eq "" || $distance < $best} {
                set best $distance
                set best_site $site
                set choice [list $net $candidate]
            }
        }
        if {$choice eq "" && $fallback ne "" && !$sibling_buffered} {
            lassign $fallback distance best_site choice
            puts "eco-patch: no leaf with room has a free place within reach for $name; it sits [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
        }
        if {$choice eq ""} {
            set choice [eco_patch_split_leaf $sibling $clock_pin $x $y $leaf_limit $fanout_limit]
            set copy_net [lindex $choice 0]
            set copy ""
            foreach iterm [$copy_net getITerms] {
                if {[$iterm isOutputSignal]} { set copy [$iterm getInst] }
            }
            # A new copy takes the free place nearest to the register's, and the register the nearest beside it
            if {$site_registers && ![eco_patch_is_sited $copy]} {
                set best_site [eco_patch_find_site [$inst getMaster] $x $y [expr {10 * $leaf_reach}]]
                if {$best_site eq ""} { error "eco-patch: FAIL no free place for $name" }
                eco_patch_take_site $inst $best_site placed
                set site [eco_patch_find_site [$copy getMaster] {*}[eco_patch_centre $inst] [expr {3 * $leaf_reach}]]
                if {$site eq ""} { error "eco-patch: FAIL no free place for the clock leaf copy [$copy getName] near $name" }
                eco_patch_take_site $copy $site placed
                set best_site ""
            } elseif {$site_registers} {
                set best_site [eco_patch_find_site [$inst getMaster] {*}[eco_patch_centre $copy] [expr {3 * $leaf_reach}]]
                if {$best_site eq ""} { error "eco-patch: FAIL no free place for $name near [$copy getName]" }
            }
        }
        lassign $choice net candidate
        [$inst findITerm $clock_pin] connect $net
        if {$site_registers && $best_site ne ""} { eco_patch_take_site $inst $best_site placed }
        lappend clock_report [list [$inst getName] [$net getName] [eco_patch_db_name $candidate] [llength [eco_patch_loads $net]]]
    }

    # Splice each new scan register into its sibling's chain, right after the sibling
    # The sibling's scan output may pass hold buffers on its way to the next scan input, so the walk follows
    # buffers and splices at that scan input. Scan enable comes from the sibling's own scan enable net.
    set scan_report {}
    foreach register [dict get $patch registers] {
        if {[dict get $register kind] ne "new"} continue
        set name [dict get $register name]
        set inst [dict get $insts $name]
        if {[$inst findITerm SCD] eq "NULL"} continue
        set next ""
        foreach candidate [concat [list [dict get $register clock sibling]] [dict get $register clock candidates]] {
            set sibling [eco_patch_find_inst $candidate]
            if {$sibling eq "NULL" || [$sibling findITerm SCD] eq "NULL"} continue
            set next [eco_patch_next_scan_input [[$sibling findITerm Q] getNet]]
            if {$next ne ""} break
        }
        if {$next eq ""} {
            error "eco-patch: FAIL new register $name: no sibling's scan output leads to one scan input"
        }
        set chain_net [$next getNet]
        $next disconnect
        [$inst findITerm SCD] connect $chain_net
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block eco1_net_[incr eco_patch::net_count]]
            [$inst findITerm Q] connect $output
            lappend eco_patch::created_nets $output
        }
        $next connect $output
        [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
        lappend scan_report [list [$inst getName] [$sibling getName] "[[$next getInst] getName]/[[$next getMTerm] getName]"]
    }

    # Settle the new cells among each other; the sited ones stay
    foreach pass {1 2 3} {
        foreach inst $eco_patch::added {
            if {[lsearch -exact $tie_insts $inst] >= 0 || [eco_patch_is_sited $inst]} continue
            eco_patch_place $inst [eco_patch_locate $inst $placed $core] placed
        }
    }

    # Take each cone input from the nearest copy of its signal
    # A source register's own output net is the root of a buffer tree that the frozen block built for its loads,
    # and a cone cell far from the root would load it with a long wire (run 24's first ECO trial: 0.30 pF on
    # slot_apply). Each cone input moves to the net of that tree whose driver is nearest and has room.
    set trees {}
    dict for {id net} $nets {
        if {![dict exists $patch_nets $id] || [dict get [dict get $patch_nets $id] kind] ni {register macro port}} continue
        dict set trees [$net getName] [eco_patch_buffer_tree $net]
    }
    set retapped 0
    foreach inst $eco_patch::added {
        if {[lsearch -exact $tie_insts $inst] >= 0 || ![dict exists $placed $inst]} continue
        lassign [dict get $placed $inst] x y
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {![dict exists $trees [$net getName]]} continue
            set best ""
            set best_net ""
            foreach item [dict get $trees [$net getName]] {
                lassign $item candidate location
                if {$candidate ne $net && [llength [eco_patch_loads $candidate]] >= $fanout_limit} continue
                lassign $location other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set best_net $candidate
                }
            }
            if {$best_net ne "" && $best_net ne $net} {
                $iterm disconnect
                $iterm connect $best_net
                incr retapped
            }
        }
    }
    puts "eco-patch: $retapped cone inputs taken from a nearer copy of their signal"
    foreach pass {1 2} {
        foreach inst $eco_patch::added {
            if {[lsearch -exact $tie_insts $inst] >= 0 || [eco_patch_is_sited $inst]} continue
            eco_patch_place $inst [eco_patch_locate $inst $placed $core] placed
        }
    }

    # Put each tie beside its load
    foreach tie $eco_patch::ties {
        lassign $tie tie_inst load
        eco_patch_place $tie_inst [eco_patch_clamp $tie_inst {*}[eco_patch_centre $load] $core] placed
    }

    # Write the report
    set added $eco_patch::added
    set created_nets $eco_patch::created_nets
    set by_master {}
    foreach inst $added {
        dict incr by_master [[$inst getMaster] getName]
    }
    set removed_by_master {}
    foreach item $removed {
        dict incr removed_by_master [lindex $item 1]
    }
    set out [open $report_file w]
    puts $out "ECO patch $patch_json"
    puts $out ""
    puts $out "Cells added: [llength $added]"
    foreach master [lsort [dict keys $by_master]] {
        puts $out [format "  %-32s %5d" $master [dict get $by_master $master]]
    }
    puts $out ""
    puts $out "Cells removed: [llength $removed]"
    foreach master [lsort [dict keys $removed_by_master]] {
        puts $out [format "  %-32s %5d" $master [dict get $removed_by_master $master]]
    }
    foreach item [lsort -index 0 $removed] {
        puts $out [format "  %-48s %s" {*}$item]
    }
    puts $out ""
    puts $out "Registers reconnected: [llength $reconnected]"
    foreach item $reconnected {
        lassign $item name pin old new
        puts $out "  $name/$pin: $old -> $new"
    }
    puts $out ""
    puts $out "New registers: [llength $clock_report]"
    foreach item $clock_report {
        lassign $item name net sibling sinks
        puts $out "  $name: clock $net ($sinks sinks), beside $sibling"
    }
    puts $out ""
    puts $out "Clock leaf copies: [dict size $eco_patch::split_leaves]"
    dict for {leaf copy_net} $eco_patch::split_leaves {
        set copy [lindex [lmap iterm [$copy_net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}] 0]
        puts $out "  $copy: beside the driver of $leaf"
    }
    puts $out ""
    puts $out "Scan splices: [llength $scan_report]"
    foreach item $scan_report {
        lassign $item name sibling next
        puts $out "  $name: after $sibling, before $next"
    }
    puts $out ""
    puts $out "Nets created: [llength $created_nets]"
    foreach net $created_nets {
        puts $out "  [$net getName]"
    }
    if {[llength $diode_nets] > 0} {
        puts $out ""
        puts $out "Nets left with antenna diodes only: [llength $diode_nets]"
        foreach name $diode_nets { puts $out "  $name" }
    }
    close $out
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    puts "eco-patch: [llength $added] cells added ([llength $eco_patch::ties] ties), [llength $removed] removed,\
        [llength $reconnected] register pins reconnected, [llength $clock_report] new registers,\
        [llength $created_nets] nets created in $seconds s, report $report_file"
}
