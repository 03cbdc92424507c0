# Clock fixes on sign-off's extraction, for the repair round that times it
# Sourced by flow/eco.tcl (ECO_EXTRA) after sign-off's parasitics are read and after flow/eco_clock.tcl, ahead of
# timing repair, so that the repair times the changed clock; every net whose pins change is routed again with the
# rest of the round.
# - Port registers clocked more than eco_port_window after the mean flip-flop arrival at slow (sign-off allows
#   0.5 ns) are fed from higher up their own clock path, through a new buffer beside them (below).
# - A gate copy whose register clock pins see more than eco_gate_slew of slew at slow gets a clone beside the
#   farther half of its registers. Sign-off holds clock-pin slew at typical to 150 ps; run 15's routed gate copies
#   reached 0.218 ns at slow and 0.139 ns at typical.
# - Inputs whose fast-corner hold, counted from the fast mean as sign-off counts it, is short get delay cells.
set eco_port_window 0.42
set eco_gate_slew 0.23
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

proc eco_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc eco_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc eco_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}
}
proc eco_is_gate {inst} { string match {sg13g2_*lgcp_1} [[$inst getMaster] getName] }
proc eco_is_buffer {inst} { string match {sg13g2_buf_*} [[$inst getMaster] getName] }

# Early and late slow arrival of core_clk at a clock pin
proc eco_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set sum 0.0
    foreach side {min max} {
        set found ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            if {$clock ne "core_clk" || $corner ne "slow"} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
        }
        $paths finish
        if {$found eq ""} { return "" }
        set sum [expr {$sum + $found}]
    }
    return [expr {$sum / 2}]
}

proc eco_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set time [eco_arrival $pin]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Registers at the ends of port paths
proc eco_port_registers {} {
    # Functional ports only: the flow's constraints leave scan_en and test_mode free, and they reach every register
    set inputs [lmap port [all_inputs] {expr {[regexp {clk|rst_n|^scan_|^test_mode} [get_full_name $port]] ? [continue] : $port}}]
    set outputs [lmap port [all_outputs] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
    set found {}
    foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $end endpoint]]
        if {$cell ne ""} { dict set found [get_full_name $cell] 1 }
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set cell [get_cells -quiet -of_objects [get_property $end startpoint]]
        if {$cell ne ""} { dict set found [get_full_name $cell] 1 }
    }
    return [dict keys $found]
}

proc eco_centre {iterms} {
    set x 0.0; set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# Slow gate copies
set cloned 0
set changed_nets {}
foreach inst [$block getInsts] {
    if {![eco_is_gate $inst]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [eco_loads $net]
    if {[llength $loads] < 2} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [eco_pin $iterm] slew_max}]]
    if {$worst <= $eco_gate_slew} continue
    # Keep the half nearer the gate
    set box [$inst getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2}]
    set placed {}
    foreach iterm $loads {
        set lbox [[$iterm getInst] getBBox]
        lappend placed [list $iterm [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2 - $gx) + abs(([$lbox yMin] + [$lbox yMax]) / 2 - $gy)}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set far [lmap item [lrange $placed [expr {[llength $placed] / 2}] end] {lindex $item 0}]
    set name ${eco_to}_gate_clone_$cloned
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK GATE SCE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} { [$copy findITerm $pin] connect $pin_net }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    lassign [eco_centre $far] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend changed_nets [$net getName] ${name}_net
    puts [format "$eco_to: %s clone %s takes %d of %d loads, worst slew %.3f ns" [$inst getName] $name [llength $far] [llength $loads] $worst]
    incr cloned
}
puts "$eco_to: $cloned gate copies cloned"

# Late port registers
# Each leaf net's late port registers (or the gate copies that drive them) move to a new sg13g2_buf_8 at their
# centre, fed from the nearest net above them on their own clock path whose latest load is at most
# eco_port_target after the mean and that drives fewer than eight loads. The edits are made in the database,
# since the resizer refuses to insert buffers on nets whose sign-off parasitics a pin move has made stale
# (EST-0104); the changed nets are then estimated from placement and every other net keeps sign-off's extraction.
set eco_port_target 0.12
proc eco_latest_load {net} {
    set latest ""
    foreach iterm [eco_loads $net] {
        set time [eco_arrival [eco_pin $iterm]]
        if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
    }
    return $latest
}
set mean [eco_mean_arrival]
puts [format "$eco_to: mean flip-flop arrival %.3f ns at slow on sign-off's extraction" $mean]
set late {}
foreach name [eco_port_registers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set time [eco_arrival [eco_pin $clock]]
    if {$time eq "" || $time - $mean <= $eco_port_window} continue
    # The pin to move: the register's own, or that of the gate copy that drives it
    set target $clock
    set driver [eco_driver [$clock getNet]]
    if {$driver ne "" && [eco_is_gate [$driver getInst]]} { set target [[$driver getInst] findITerm CLK] }
    set net [$target getNet]
    dict set late [$net getName] [[$target getInst] getName] $target
    puts [format "$eco_to: port register %s %+.3f ns after the mean, on %s" $name [expr {$time - $mean}] [$net getName]]
}
set taps 0
dict for {net_name targets} $late {
    set targets [dict values $targets]
    # Walk up the clock path through tree buffers
    set net [[lindex $targets 0] getNet]
    set chosen ""
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        set latest [eco_latest_load $net]
        if {$latest eq ""} break
        if {[llength [eco_loads $net]] < 8 && $latest - $mean <= $eco_port_target} {
            set chosen $net
            break
        }
    }
    if {$chosen eq ""} {
        puts "$eco_to: no net above $net_name serves its late port registers"
        continue
    }
    set name ${eco_to}_port_tap_$taps
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    [$buffer findITerm A] connect $chosen
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    foreach target $targets {
        $target disconnect
        $target connect $tap_net
    }
    lassign [eco_centre $targets] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach changed [list $chosen $tap_net [$block findNet $net_name]] { lappend changed_nets [$changed getName] }
    puts [format "$eco_to: %s on %s (latest load %+.3f ns after the mean) drives %d pins of %s" $name [$chosen getName] \
        [expr {[eco_latest_load $chosen] - $mean}] [llength $targets] $net_name]
    incr taps
}
puts "$eco_to: $taps port taps"

# Time the changed nets on placement estimates and the rest on sign-off's extraction, from copies of its
# parasitics without those nets: read whole, they would leave the new buffers' inputs without wire delay.
proc eco_spef_without {source target names} {
    set skip {}
    foreach name $names { dict set skip $name 1 }
    set in [open $source]
    set out [open $target w]
    set indices {}
    set mapping 0
    set dropping 0
    while {[gets $in line] >= 0} {
        if {$line eq "*NAME_MAP"} { set mapping 1 } elseif {$mapping && [string match {\*D_NET *} $line]} { set mapping 0 }
        if {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $skip [string map {\\ ""} $name]]} {
            dict set indices $index 1
        }
        if {[regexp {^\*D_NET (\S+)} $line -> index]} { set dropping [dict exists $indices $index] }
        if {!$dropping} { puts $out $line }
        if {$dropping && $line eq "*END"} { set dropping 0 }
    }
    close $in
    close $out
    return [dict size $indices]
}
# Every net whose pins differ from the round's start counts: this script's, the clock fixes' and repair_design's.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} { lappend changed_nets $name }
}
set changed_nets [lsort -unique $changed_nets]
if {[llength $changed_nets] > 0} {
    set filtered $build_dir/${eco_to}_spef
    file mkdir $filtered
    foreach corner {slow fast} {
        set source [lindex [glob -directory $eco_spef_dir *${corner}*.spef] 0]
        set dropped [eco_spef_without $source $filtered/$corner.spef $changed_nets]
        puts "$eco_to: $corner parasitics without $dropped of [llength $changed_nets] changed nets"
    }
    set eco_spef_dir $filtered
    estimate_parasitics -placement
    eco_read_parasitics
}

# Input hold against the mean arrival at the fast corner
# The flow's constraints are read before the parasitics, in a session with both corners, so at_mean_arrival picks
# one reference register for both on unannotated timing. Sign-off reads each corner in a session of its own, with
# its parasitics, and counts inputs from the register nearest that corner's mean: on run 15's routed block the
# flow's scan_clk reference came 0.23 ns after the fast mean, and the flow read +0.219 ns of hold at fast on
# scan_in[1] where sign-off read -0.062 ns. An input whose fast hold slack, less its reference's offset from the
# fast mean, is under eco_input_hold gets delay cells after its input buffer. scan_en and test_mode are left out,
# since sign-off holds them constant.
set eco_input_hold 0.10
set eco_references {}
set sdc [open constraints/tralee_ics_flow.sdc]
set sdc_lines [split [read $sdc] "\n"]
close $sdc
foreach line $sdc_lines {
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} { dict set eco_references $variable $clock }
}
set eco_offsets {}
sta::worst_slack_cmd max
foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    set rising [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($name) vertices] 0] rise 1]
    if {![dict exists $rising $clock fast]} {
        puts "$eco_to: note: $label has no rising $clock arrival at fast now"
        continue
    }
    set offset [expr {[dict get $rising $clock fast] * 1e9 - [mean_clock_arrival $clock fast]}]
    dict set eco_offsets $clock $offset
    puts [format "$eco_to: %s inputs count from %s, %+.3f ns from the fast mean" $clock $label $offset]
}
set delayed 0
foreach line $sdc_lines {
    if {![regexp {^set_input_delay \{\*\}\$(\w+) -min \S+ \[get_ports (?:\{(.*)\}|(\S+))\]$} $line -> variable listed single]} continue
    set ports [expr {$listed ne "" ? $listed : $single}]
    set clock [dict get $eco_references $variable]
    if {![dict exists $eco_offsets $clock]} {
        puts "$eco_to: note: no reference register recorded for $clock, whose inputs are judged on the flow's own reference"
        dict set eco_offsets $clock 0.0
    }
    set offset [dict get $eco_offsets $clock]
    foreach port [get_ports $ports] {
        set port_name [get_full_name $port]
        if {$port_name in {scan_en test_mode}} continue
        set net [[sta::sta_to_db_port $port] getNet]
        set port_loads [eco_loads $net]
        if {[llength $port_loads] != 1} continue
        set buffer [[lindex $port_loads 0] getInst]
        for {set round 0} {$round < 4} {incr round} {
            set ends [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
            if {[llength $ends] == 0} break
            set slack [expr {[[lindex $ends 0] slack] * 1e9 - $offset}]
            if {$slack >= $eco_input_hold} break
            set out [[$buffer findITerm X] getNet]
            set loads [lmap iterm [eco_loads $out] {eco_pin $iterm}]
            set box [$buffer getBBox]
            set name ${eco_to}_input_delay_$delayed
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$out getName]] -load_pins $loads \
                -location [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]] -buffer_name $name -net_name ${name}_net
            puts [format "$eco_to: %s hold %+.3f ns against the fast mean, delay cell %s" $port_name $slack $name]
            incr delayed
        }
    }
}
puts "$eco_to: $delayed input delay cells"

# Macro clock offsets
# Routing moved u_history_1's clock 0.205 ns late of its planned offset in run 22, over the skew plan's 0.15 ns,
# although the clock stage had balanced it. The fix goes in this round, so that the last round times the changed
# clock nets on sign-off's extraction. Each macro more than 0.08 ns late of its offset at slow (midway
# arrival less the mean flip-flop arrival) loses delay cells from its branch, chosen by their measured delays, and
# one more than 0.08 ns early gains a buffer ahead of its branch buffer (sg13g2_buf_4 measured 0.17 to 0.19 ns there,
# so it goes in only beyond 0.2 ns).
set macro_offsets {
    RM_IHPSG13_1P_512x64_c2_bm_bist -0.30
    RM_IHPSG13_1P_256x48_c2_bm_bist -0.20
    RM_IHPSG13_1P_256x32_c2_bm_bist -0.20
}
proc eco_midway_arrival {pin} {
    expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow] * 1e9}
}
set flop_mean [mean_clock_arrival core_clk slow]
set removed 0
set added 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_offsets $master]} continue
    set clock_pin [eco_pin [$inst findITerm A_CLK]]
    set error [expr {[eco_midway_arrival $clock_pin] - $flop_mean - [dict get $macro_offsets $master]}]
    set branch [[eco_driver [[$inst findITerm A_CLK] getNet]] getInst]
    puts [format "$eco_to: %s clock offset error %+.3f ns at slow, branch buffer %s" [$inst getName] $error [$branch getName]]

    # Late: take delay cells out of the branch
    if {$error > 0.08} {
        set delays {}
        set cell $branch
        while 1 {
            set input_net [[$cell findITerm A] getNet]
            set driver [eco_driver $input_net]
            if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} break
            if {[llength [eco_loads $input_net]] != 1} break
            set cell [$driver getInst]
            set input [eco_pin [$cell findITerm A]]
            set output [eco_pin $driver]
            lappend delays [list $cell [expr {[eco_midway_arrival $output] - [eco_midway_arrival $input]}]]
        }
        set left $error
        foreach item [lsort -real -decreasing -index 1 $delays] {
            lassign $item cell delay
            if {$delay > $left + 0.03} continue
            set input_net [[$cell findITerm A] getNet]
            set output_net [[$cell findITerm X] getNet]
            puts [format "$eco_to: %s removed from the branch, %.3f ns" [$cell getName] $delay]
            odb::dbInst_destroy $cell
            foreach iterm [$output_net getITerms] {
                $iterm disconnect
                $iterm connect $input_net
            }
            odb::dbNet_destroy $output_net
            set left [expr {$left - $delay}]
            incr removed
            if {$left < 0.05} break
        }
    }

    # Early: delay the branch buffer
    if {$error < -0.08} {
        set name ${eco_to}_macro_delay_$added
        set input [eco_pin [$branch findITerm A]]
        insert_buffer -buffer_cell [expr {$error < -0.2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}] -net [get_nets -of_objects $input] \
            -load_pins $input -location [lmap value [$branch getLocation] {expr {$value / double($micron)}}] \
            -buffer_name $name -net_name ${name}_net
        puts "$eco_to: $name ahead of [$branch getName]"
        incr added
    }
}
puts "$eco_to: $removed delay cells removed from macro branches, $added added"

# Register group clock offsets
source flow/eco_offsets.tcl
correct_register_offsets $eco_to
