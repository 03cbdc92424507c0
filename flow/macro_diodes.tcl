# Antenna diodes at the macros and the input ports
# check_antennas, which the flow and sign-off run on the database, passes nets across a macro's edge that break the
# kit's rule in the GDS when a diode or driver is counted only where it joins the gate on that layer or below
# (make antenna-check), although the SRAM LEFs give each pin's gate or diffusion area and its Metal2 partial
# area. Every macro signal pin gets an sg13g2_antennanp of its own in the nearest row outside the halo, placed and
# fixed before global placement so that logic is spread around it.
# The diode at an output guards the gate that the output drives, which placement pulls to the same pin. Each diode
# keeps its pin in the property macro_pin, and is moved onto that pin's net again after any repair that splits the
# net. A gate that a macro output drives with no diode on the net within diode_reach gets one beside it, and every
# gate on an input port's net gets one near it (guard_input_ports, below).
set diode_reach 25.0
# Placement packs the input buffers along the block's edges, where the nearest free site can lie over 40 um from a
# gate, so a gate on an input port's net counts as guarded by a diode on the net within port_diode_reach.
set port_diode_reach 80.0

# Place a diode beside each macro signal pin
# Rows on the pin side of the macro are searched outward from its edge, up to 20 um either side of the pin. A_CLK
# diodes are joined to their net only once the clock tree is built, since the tree leaves other loads on its root.
proc place_macro_pin_diodes {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set span 40

    # Map the rows and the sites that placed cells take
    set rows {}
    set taken [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set site [lindex $rows 0 4]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            dict set taken [$box yMin],[expr {$x / $site}] 1
        }
    }

    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set edge [$macro getBBox]
        set above [lsort -integer -index 0 [lmap row $rows {expr {[lindex $row 0] >= [$edge yMax] ? $row : [continue]}}]]
        set below [lsort -integer -decreasing -index 1 [lmap row $rows {expr {[lindex $row 1] <= [$edge yMin] ? $row : [continue]}}]]
        set pins [lmap iterm [$macro getITerms] {
            expr {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        foreach iterm $pins {
            set pin [$iterm getBBox]
            set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set side [expr {abs([$pin yMin] - [$edge yMax]) < abs([$pin yMax] - [$edge yMin]) ? $above : $below}]

            # Take the first free run of sites
            set width [expr {[$diode getWidth] / $site}]
            set spot ""
            foreach row [lrange $side 0 59] {
                lassign $row ylo yhi xlo xhi
                set start [expr {($center - [$diode getWidth] / 2) / $site}]
                for {set step 0} {$step <= 2 * $span && $spot eq ""} {incr step} {
                    set first [expr {$start + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
                    if {$first * $site < $xlo || ($first + $width) * $site > $xhi} continue
                    set free 1
                    for {set index $first} {$index < $first + $width} {incr index} {
                        if {[dict exists $taken $ylo,$index]} { set free 0; break }
                    }
                    if {$free} { set spot [list [expr {$first * $site}] $ylo [lindex $row 5]] }
                }
                if {$spot ne ""} break
            }
            if {$spot eq ""} {
                error "macro diodes: no free site near [$macro getName]/[[$iterm getMTerm] getName]"
            }
            lassign $spot x y orient
            for {set index [expr {$x / $site}]} {$index < $x / $site + $width} {incr index} {
                dict set taken $y,$index 1
            }

            # Create, fix and join the diode
            set inst [odb::dbInst_create $block $diode macro_diode_$count]
            incr count
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            odb::dbStringProperty_create $inst macro_pin "[$macro getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getName] ne "A_CLK"} {
                [$inst findITerm A] connect [$iterm getNet]
            }
        }
    }
    puts "macro diodes: $count placed beside the macro signal pins"
}

# Join each macro pin's diode to the pin's present net, and add a diode beside each gate that a macro drives
# where none is within diode_reach; new diodes are left for the caller to legalize. Unless ports is 0, the gates on
# input port nets are then guarded too (guard_input_ports).
proc join_macro_diodes {prefix {ports 1}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($::diode_reach * $micron)}]

    # Follow the guarded pins
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $diode} continue
        set property [odb::dbStringProperty_find $inst macro_pin]
        if {$property eq "NULL"} continue
        set guarded [$property getValue]
        set macro [string range $guarded 0 [string last / $guarded]-1]
        set pin [string range $guarded [string last / $guarded]+1 end]
        if {$pin eq "A_CLK" && !$::clock_tree_built} continue
        set net [[[$block findInst $macro] findITerm $pin] getNet]
        set anode [$inst findITerm A]
        if {[$anode getNet] ne $net} {
            if {[$anode getNet] ne "NULL"} { $anode disconnect }
            $anode connect $net
            incr joined
        }
    }

    # Guard the gates that macro outputs drive
    set added 0
    set index 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set diodes [lmap other [$net getITerms] {expr {[[$other getInst] getMaster] eq $diode ? [$other getInst] : [continue]}}]
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {![$load isInputSignal] || [$master isBlock] || $master eq $diode} continue
                lassign [[$load getInst] getLocation] x y
                set near 0
                foreach other $diodes {
                    lassign [$other getLocation] dx dy
                    if {abs($dx - $x) + abs($dy - $y) <= $reach} { set near 1; break }
                }
                if {$near} continue
                while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
                set inst [odb::dbInst_create $block $diode ${prefix}_$index]
                $inst setLocation [expr {$x + [$master getWidth]}] $y
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                lappend diodes $inst
                incr added
            }
        }
    }
    puts "$prefix: $joined macro pin diodes joined to a new net, $added diodes added beside macro-driven gates"
    if {$ports} { guard_input_ports }
}

# The diode among the given ones that lies within reach of a point, or an empty string
proc diode_near {diodes x y reach} {
    foreach other $diodes {
        lassign [$other getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} { return $other }
    }
    return ""
}

# The rows and the sites that placed cells take: {site WIDTH rows {{ylo yhi xlo xhi orient} ...} taken {ylo,INDEX 1 ...}}
proc diode_sites {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
        set site [[$row getSite] getWidth]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            dict set taken [$box yMin],[expr {$x / $site}] 1
        }
    }
    return [dict create site $site rows $rows taken $taken]
}

# The free run of sites for a diode nearest a point, within reach of it, as {x y orient}, or an empty string
proc diode_free_spot {sites x y reach} {
    set site [dict get $sites site]
    set width [expr {[[[ord::get_db] findMaster sg13g2_antennanp] getWidth] / $site}]
    set taken [dict get $sites taken]
    set best ""
    set best_distance [expr {$reach + 1}]
    foreach row [dict get $sites rows] {
        lassign $row ylo yhi xlo xhi orient
        set dy [expr {abs($ylo - $y)}]
        if {$dy >= $best_distance} continue
        set start [expr {$x / $site}]
        for {set step 0} {$step <= 2 * ($reach / $site) + 1} {incr step} {
            set first [expr {$start + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            set distance [expr {$dy + abs($first * $site - $x)}]
            if {$distance >= $best_distance} break
            if {$first * $site < $xlo || ($first + $width) * $site > $xhi} continue
            set free 1
            for {set index $first} {$index < $first + $width} {incr index} {
                if {[dict exists $taken $ylo,$index]} { set free 0; break }
            }
            if {$free} {
                set best [list [expr {$first * $site}] $ylo $orient]
                set best_distance $distance
                break
            }
        }
    }
    return $best
}

# Antenna diodes at the input ports
# An input port's net has no driver inside the block, so in the block's own GDS every gate on it carries the
# net's whole metal, and check_antennas, which counts the port as a driver, passes it. Every gate on an input
# port's net gets a diode on that net within port_diode_reach, on the free sites nearest it. Each of these diodes
# keeps its port in the property input_port; one that a repair moved to another net is joined back to the port's
# net where it still lies within reach of a gate there, and a new one is added otherwise. Clock ports are left
# until the clock tree is built. The caller legalizes the new diodes.
proc guard_input_ports {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {round($::port_diode_reach * $micron)}]
    set clock_ports [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
    }
    set tagged [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $diode} continue
        set property [odb::dbStringProperty_find $inst input_port]
        if {$property ne "NULL"} { dict lappend tagged [$property getValue] $inst }
    }
    set joined 0
    set added 0
    set index 0
    set sites ""
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} continue
        set port [$bterm getName]
        if {[dict exists $clock_ports $port] && !$::clock_tree_built} continue
        set own [expr {[dict exists $tagged $port] ? [dict get $tagged $port] : {}}]
        set diodes [lmap other [$net getITerms] {expr {[[$other getInst] getMaster] eq $diode ? [$other getInst] : [continue]}}]
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![$load isInputSignal] || [$master isBlock] || $master eq $diode} continue
            lassign [[$load getInst] getLocation] x y
            if {[diode_near $diodes $x $y $reach] ne ""} continue
            set inst [diode_near $own $x $y $reach]
            if {$inst ne ""} {
                set anode [$inst findITerm A]
                if {[$anode getNet] ne "NULL"} { $anode disconnect }
                $anode connect $net
                incr joined
            } else {
                if {$sites eq ""} { set sites [diode_sites] }
                set spot [diode_free_spot $sites [expr {$x + [$master getWidth] / 2}] $y $reach]
                while {[$block findInst input_port_diode_$index] ne "NULL"} { incr index }
                set inst [odb::dbInst_create $block $diode input_port_diode_$index]
                if {$spot eq ""} {
                    $inst setLocation [expr {$x + [$master getWidth]}] $y
                } else {
                    lassign $spot spot_x spot_y orient
                    $inst setOrient $orient
                    $inst setLocation $spot_x $spot_y
                    for {set used 0} {$used < [$diode getWidth]} {incr used [dict get $sites site]} {
                        dict set sites taken $spot_y,[expr {($spot_x + $used) / [dict get $sites site]}] 1
                    }
                }
                $inst setPlacementStatus PLACED
                odb::dbStringProperty_create $inst input_port $port
                [$inst findITerm A] connect $net
                dict lappend tagged $port $inst
                set own [dict get $tagged $port]
                incr added
            }
            lappend diodes $inst
        }
    }
    puts "input port diodes: $joined joined back to their port's net, $added added beside gates on input port nets"
}

# Report the farthest diode from the macro pin, macro-driven gate or input port gate that it guards
proc report_macro_diodes {prefix} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set pins 0
    set worst 0
    set bare 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} continue
            set guarded [expr {[$iterm isInputSignal] ? [list $iterm] : [lmap load [$net getITerms] {
                expr {[$load isInputSignal] && [[$load getInst] getMaster] ne $diode ? $load : [continue]}
            }]}]
            foreach target $guarded {
                lassign [$target getAvgXY] found x y
                set best -1
                foreach other [$net getITerms] {
                    if {[[$other getInst] getMaster] ne $diode} continue
                    lassign [$other getAvgXY] found dx dy
                    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                    if {$best < 0 || $distance < $best} { set best $distance }
                }
                incr pins
                if {$best < 0} { incr bare } elseif {$best > $worst} { set worst $best }
            }
        }
    }
    puts [format "%s: %d guarded pins, %d with no diode on the net, farthest diode %.1f um" \
        $prefix $pins $bare [expr {double($worst) / $micron}]]

    # Gates on input port nets
    set gates 0
    set worst 0
    set bare 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} continue
        set diodes [lmap other [$net getITerms] {expr {[[$other getInst] getMaster] eq $diode ? $other : [continue]}}]
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![$load isInputSignal] || [$master isBlock] || $master eq $diode} continue
            lassign [$load getAvgXY] found x y
            set best -1
            foreach other $diodes {
                lassign [$other getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best < 0 || $distance < $best} { set best $distance }
            }
            incr gates
            if {$best < 0} { incr bare } elseif {$best > $worst} { set worst $best }
        }
    }
    puts [format "%s: %d gates on input port nets, %d with no diode on the net, farthest diode %.1f um" \
        $prefix $gates $bare [expr {double($worst) / $micron}]]
}
