# Clock routes against the clock stage estimate

source flow/setup.tcl
set_thread_count 4

set step $::env(ROUTES_STEP)
set output $::env(ROUTES_OUT)
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc fail {message} {
    puts "clock-routes: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "clock-routes: $message"
    flush stdout
}

# Cells that the tree passes through, with the input that carries the clock
proc clock_input {master pin} {
    switch -glob -- $master {
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return [expr {$pin eq "A"}] }
        sg13g2_mux2_* { return [expr {$pin in {A0 A1}}] }
        sg13g2_*lgcp_* { return [expr {$pin eq "CLK"}] }
    }
    return 0
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
    return [sta::find_pin [iterm_name $iterm]]
}

# Midway of the early and late rising core_clk arrival, and the late slew, at one pin
# A pin behind an odd number of inverters carries the clock's rising edge as a falling transition.
proc timing_at {pin} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set found {}
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                if {$clock ne "core_clk"} continue
                dict set found $side [expr {[$path arrival] * 1e9}]
            }
            $paths finish
        }
        if {[dict size $found] == 2} {
            set slew [expr {[get_property $pin slew_max_$transition] * 1.0}]
            return [list [expr {([dict get $found min] + [dict get $found max]) / 2}] $slew]
        }
    }
    return {}
}

# Centre of a pin in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$step eq "report"} {
    source scripts/clock_routes_report.tcl
    exit 0
}

# Read one database with the slow views
set database $::env(ROUTES_DB)
if {![file readable $database]} {
    fail "cannot read the $step database $database"
}
say "$step: reading $database"
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_names {
        read_lef [macro_view $macro lef]
    }
    read_liberty [dict get $cell_libs slow]
    foreach macro $macro_names {
        read_liberty [macro_view $macro lib slow]
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/tralee_ics_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    fail "could not read $database: $message"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Walk the core_clk tree from its port
# Antenna diodes on clock nets are counted apart, since routing adds them and they carry no clock.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$database has no core_clk port net"
}
set nets {}
set sinks {}
set queue [list [list [$port getNet] "" 0]]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parent level
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    set driver ""
    set driver_cell port
    set driver_input ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [iterm_name $iterm]
            set driver_cell [[[$iterm getInst] getMaster] getName]
            foreach input [[$iterm getInst] getITerms] {
                if {[$input getNet] ne "NULL" && [[$input getNet] getName] eq $parent} {
                    set driver_input [iterm_name $input]
                }
            }
        }
    }
    if {$driver eq ""} { set driver core_clk }
    set points {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set loads {}
    set diodes 0
    set sink_count 0
    set cell_count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            if {[$iterm isOutputSignal]} { lappend points [iterm_centre $iterm] }
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq "sg13g2_antennanp"} {
            incr diodes
            continue
        }
        lappend points [iterm_centre $iterm]
        lappend loads [iterm_name $iterm]
        if {[clock_input $master $pin]} {
            set out [output_iterm $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $name [expr {$level + 1}]]
            }
            incr cell_count
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$inst isBlock] || [string match sg13g2_*df* $master]} {
            dict set sinks [iterm_name $iterm] $name
            incr sink_count
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] / $micron}] [expr {[tcl::mathfunc::min {*}$ys] / $micron}] \
        [expr {[tcl::mathfunc::max {*}$xs] / $micron}] [expr {[tcl::mathfunc::max {*}$ys] / $micron}]]
    dict set nets $name [dict create parent $parent level $level driver $driver cell $driver_cell input $driver_input \
        loads $loads sinks $sink_count cells $cell_count diodes $diodes hpwl $hpwl box $box]
}
say "$step: [dict size $nets] core_clk nets, [dict size $sinks] clock pins"

# Check that the walk reached every register clocked by core_clk
set missed {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set db_name [iterm_name [sta::sta_to_db_pin $pin]]
    if {![dict exists $sinks $db_name]} { lappend missed $name }
}
if {[llength $missed] > 0} {
    fail "$step: [llength $missed] core_clk register clock pins are off the walked tree, such as [lrange $missed 0 2]"
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set macros [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
}

# Sort the nets into classes
# Nets above the mute gates form the root, and a buffer net that drives only clock pins is a leaf.
dict for {name net} $nets {
    set driver [dict get $net driver]
    set cell [dict get $net cell]
    if {$driver eq "core_clk" || [string match u_core_clocks.root_mux* $driver] || [string match clock_trunk*/* $driver] || [string match clock_spoke*/* $driver]} {
        set class root
    } elseif {[string match clock_spine*/* $driver]} {
        set class spine
    } elseif {[string match clock_tap_*/* $driver]} {
        set class tap
    } elseif {[string match *mute_gate.gate_cell/* $driver] || [string match clock_mute_gate_*/* $driver]} {
        set class "mute gate"
    } elseif {[string match clock_region_* $name] || [string match clock_region_*/* $driver]} {
        set class region
    } elseif {[string match clock_branch_* $name] || [string match clock_branch_* $driver]} {
        set class branch
    } elseif {[string match sg13g2_dlygate* $cell] || [string match clock_delay_* $driver]} {
        set class delay
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
        set class "gate copy"
    } elseif {[dict get $net cells] == 0} {
        set class leaf
    } else {
        set class tree
    }
    dict set nets $name class $class
}

# Annotate parasitics
if {$step eq "estimate"} {
    say "estimate: placement parasitics, clock wires at the clock stage's values"
    source $platform_dir/setRC.tcl
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.74E-04
    set_wire_rc -clock -resistance 4.4E-04 -capacitance 1.89E-04
    estimate_parasitics -placement
    set corner [sta::cmd_scene]

    # Record the layer values beside the clock stage's single clock value
    set layer_rc {}
    foreach layer $layers {
        lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer $layer]] resistance capacitance
        dict set layer_rc $layer [list [expr {$resistance * 1e-6}] [expr {$capacitance * 1e15 * 1e-6}]]
    }
    set horizontal_r 0.44
    set horizontal_c 0.189
    set vertical_r 0.44
    set vertical_c 0.189
    set clock_c 0.189
    say [format "estimate: clock wire %.3f ohm/um and %.4f fF/um on every layer" $horizontal_r $horizontal_c]

    # Take each net's estimated length from its wire capacitance
    dict for {name net} $nets {
        set wire_cap [[sta::find_net $name] wire_capacitance $corner max]
        dict set nets $name length [expr {$wire_cap * 1e15 / $clock_c}]
    }
} else {
    set routed 0
    dict for {name net} $nets {
        if {[[$block findNet $name] getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
        fail "routed: $database has no routed wire on any core_clk net"
    }
    if {$routed < [dict size $nets]} {
        fail "routed: [expr {[dict size $nets] - $routed}] of [dict size $nets] core_clk nets have no routed wire"
    }
    set spef $::env(ROUTES_SPEF)
    if {![file readable $spef]} {
        fail "routed: cannot read the parasitics $spef"
    }
    say "routed: reading $spef"
    if {[catch {read_spef $spef} message]} {
        fail "routed: could not read $spef: $message"
    }

    # Measure routed wire per layer, vias and global-route guides
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    dict for {name net} $nets {
        set db_net [$block findNet $name]
        set lengths [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
        set runs 0.0
        set vias 0
        $path_itr begin [$db_net getWire]
        while {[$path_itr getNextPath $path]} {
            set previous [$path cget -point]
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set point [$path_shape cget -point]
                if {[$shape isVia]} {
                    incr vias
                } else {
                    set length [expr {(abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])) / $micron}]
                    dict set lengths [[$shape getTechLayer] getName] [expr {[dict get $lengths [[$shape getTechLayer] getName]] + $length}]
                    if {[[$shape getTechLayer] getName] eq "Metal2" && $length > 20} { set runs [expr {$runs + $length}] }
                }
                set previous $point
            }
        }
        set guides [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
        foreach guide [$db_net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {[dict exists $guides $layer]} {
                dict set guides $layer [expr {[dict get $guides $layer] + max([$box dx], [$box dy]) / $micron}]
            }
        }
        dict set nets $name layers $lengths
        dict set nets $name length [tcl::mathop::+ {*}[dict values $lengths]]
        dict set nets $name vias $vias
        dict set nets $name metal2_runs $runs
        dict set nets $name guides $guides
    }

    # Total resistance, ground and coupling capacitance of each clock net in the parasitics file
    say "routed: reading clock nets' resistance and capacitance from $spef"
    set plain {}
    foreach name [dict keys $nets] {
        dict set plain [string map {\\ ""} $name] $name
    }
    set names {}
    set totals {}
    set handle [open $spef]
    set current ""
    set section ""
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$current eq ""} continue
            set fields [split [string trim $line]]
            if {$section eq "cap"} {
                if {[llength $fields] == 3} {
                    dict set totals $current ground [expr {[dict get $totals $current ground] + [lindex $fields 2]}]
                } elseif {[llength $fields] == 4} {
                    dict set totals $current coupling [expr {[dict get $totals $current coupling] + [lindex $fields 3]}]
                }
            } elseif {$section eq "res" && [llength $fields] == 4} {
                dict set totals $current resistance [expr {[dict get $totals $current resistance] + [lindex $fields 3]}]
            }
            continue
        }
        if {[regexp {^\*(\d+) (\S+)$} $line -> index text]} {
            set text [string map {\\ ""} $text]
            if {[dict exists $plain $text]} { dict set names *$index [dict get $plain $text] }
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key total]} {
            set current [expr {[dict exists $names $key] ? [dict get $names $key] : [dict exists $nets $key] ? $key : ""}]
            if {$current ne ""} {
                dict set totals $current [dict create total $total ground 0.0 coupling 0.0 resistance 0.0]
            }
            set section ""
        } elseif {$line eq "*CAP"} {
            set section cap
        } elseif {$line eq "*RES"} {
            set section res
        } elseif {$line eq "*END"} {
            set current ""
        }
    }
    close $handle
    set unannotated [lmap name [dict keys $nets] {expr {[dict exists $totals $name] ? [continue] : $name}}]
    if {[llength $unannotated] > 0} {
        fail "routed: [llength $unannotated] core_clk nets are missing from $spef, such as [lrange $unannotated 0 2]"
    }
    dict for {name values} $totals {
        dict set nets $name parasitics $values
    }
}

# Time every pin of the tree
say "$step: timing the tree at the slow corner"
sta::worst_slack_cmd max
set times {}
set lost {}
dict for {name net} $nets {
    set pins [concat [list [dict get $net driver]] [dict get $net loads]]
    if {[dict get $net input] ne ""} { lappend pins [dict get $net input] }
    foreach pin_name $pins {
        if {[dict exists $times $pin_name]} continue
        set pin [expr {$pin_name eq "core_clk" ? [sta::find_pin core_clk] : [sta::find_pin $pin_name]}]
        set found [timing_at $pin]
        if {[llength $found] == 0} {
            lappend lost $pin_name
            continue
        }
        dict set times $pin_name $found
    }
    dict set nets $name load_cap [expr {[[sta::find_net $name] capacitance [sta::cmd_scene] max] * 1e15}]
}
set unclocked [lmap pin [dict keys $sinks] {expr {$pin in $lost ? $pin : [continue]}}]
if {[llength $unclocked] > 0} {
    fail "$step: [llength $unclocked] core_clk clock pins have no arrival, such as [lrange $unclocked 0 2]"
}
if {[llength $lost] > 0} {
    fail "$step: [llength $lost] pins inside the core_clk tree have no arrival, such as [lrange $lost 0 2]"
}

# Give each clock pin its instance name as the skew plan writes it
set sink_names {}
foreach pin [dict keys $sinks] {
    set inst [lindex [split $pin /] 0]
    dict set sink_names $pin [regsub {\$.*$} [string map {\\ ""} [get_full_name [sta::find_instance $inst]]] ""]
}

# Save what was measured
file mkdir $output
set handle [open $output/$step.data w]
puts $handle [list nets $nets]
puts $handle [list sinks $sinks]
puts $handle [list sink_names $sink_names]
puts $handle [list times $times]
puts $handle [list macros $macros]
if {$step eq "estimate"} {
    puts $handle [list clock_rc [list $horizontal_r $horizontal_c $vertical_r $vertical_c]]
    puts $handle [list layer_rc $layer_rc]
}
close $handle
say "$step: wrote $output/$step.data"
say "$step: PASS"
