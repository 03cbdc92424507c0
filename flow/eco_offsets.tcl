# Register group clock offsets, for the fourth and fifth repair rounds
# Sourced by flow/eco_signoff.tcl and flow/eco_close.tcl on sign-off's extraction, ahead of timing repair; every net
# whose pins change is routed again with the rest of the round.
# The skew plan holds every clock pin of the read registers, the accumulators and the gate-enable registers within
# 0.15 ns of the flip-flop mean at the slow and at the fast corner. Each planned pin's error is its midway arrival
# less that corner's flip-flop mean, and each clock leaf (the buffer or gate copy that drives the pin) is judged on
# its planned pins at both corners, so that the result does not rest on the clock stage's balance:
# - Early: a leaf whose planned pins average more than offset_early early at either corner gains a buffer ahead
#   of its driver: sg13g2_buf_4 (about 0.14 ns at slow, 0.06 ns at fast) where they average more than 0.13 ns early
#   at slow, else sg13g2_buf_2 (about 0.06 and 0.03 ns), and only where no register of the leaf then ends more than
#   offset_early late at either corner.
# - Late: where a leaf's latest planned pin is more than offset_late late at either corner, its planned pins (or,
#   behind a gate copy, the gate copy's clock pin) are fed from a net higher up their clock path. Every net reached
#   through clock buffers only, two or more levels up, is a candidate; a new buffer there is taken to skip the delay
#   from that net's loads to the leaf driver's input, and the net whose predicted worst error at both corners is
#   smallest is taken, where that is at least 0.03 ns better than the present one. The pins that take one net share
#   new sg13g2_buf_16 taps, the leaf buffers' own cell, at most eight pins a tap and grouped by location, and a net
#   takes no more taps than keep it at eight loads.
set offset_early 0.10
set offset_late 0.08
set offset_groups [list {^bank_data\[} {^u_normalization\.read_data\[} {^estimate_i\[} {^estimate_q\[} {^datapath_clock_enable$} {^output_clock_enable$}]

proc offset_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc offset_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc offset_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}
}
# Midway core_clk arrival of a rising edge at a pin, {slow ns fast ns}
proc offset_arrival {pin} {
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    return [dict create slow [expr {[dict get $times slow] * 1e9}] fast [expr {[dict get $times fast] * 1e9}]]
}

proc correct_register_offsets {eco_to} {
    global offset_early offset_late offset_groups
    set block [ord::get_db_block]
    set db [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set mean [dict create slow [mean_clock_arrival core_clk slow] fast [mean_clock_arrival core_clk fast]]
    puts [format "$eco_to: mean flip-flop arrival %.3f ns at slow, %.3f ns at fast" [dict get $mean slow] [dict get $mean fast]]

    # Every register clock pin by leaf: {planned error_slow error_fast name iterm}
    set leaves {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [offset_driver $net]
        if {$driver eq ""} continue
        set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
        set planned 0
        foreach expression $offset_groups { if {[regexp $expression $name]} { set planned 1 } }
        set arrival [offset_arrival $pin]
        dict lappend leaves [[$driver getInst] getName] [list $planned \
            [expr {[dict get $arrival slow] - [dict get $mean slow]}] [expr {[dict get $arrival fast] - [dict get $mean fast]}] $name $iterm]
    }

    set delays 0
    set feeds [dict create]
    dict for {leaf sinks} $leaves {
        set planned [lmap sink $sinks {expr {[lindex $sink 0] ? $sink : [continue]}}]
        if {[llength $planned] == 0} continue
        set count [llength $planned]
        set mean_slow [expr {[tcl::mathop::+ {*}[lmap sink $planned {lindex $sink 1}]] / $count}]
        set mean_fast [expr {[tcl::mathop::+ {*}[lmap sink $planned {lindex $sink 2}]] / $count}]
        set late_slow [tcl::mathfunc::max {*}[lmap sink $planned {lindex $sink 1}]]
        set late_fast [tcl::mathfunc::max {*}[lmap sink $planned {lindex $sink 2}]]
        set driver [$block findInst $leaf]

        # Early leaves
        if {$mean_slow < -$offset_early || $mean_fast < -$offset_early} {
            set latest_slow [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
            set latest_fast [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 2}]]
            set cell ""
            if {$mean_slow < -0.13 && $latest_slow + 0.14 <= $offset_early && $latest_fast + 0.06 <= $offset_early} {
                set cell sg13g2_buf_4
            } elseif {$latest_slow + 0.06 <= $offset_early && $latest_fast + 0.03 <= $offset_early} {
                set cell sg13g2_buf_2
            }
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
            }
            puts [format "$eco_to: early leaf %s (%s), %d planned of %d registers, planned mean %+.3f ns at slow, %+.3f ns at fast, latest %+.3f and %+.3f ns, %s" \
                $leaf [[$driver getMaster] getName] $count [llength $sinks] $mean_slow $mean_fast $latest_slow $latest_fast \
                [expr {$cell eq "" || $input eq "" ? "left" : $cell}]]
            if {$cell eq "" || $input eq ""} continue
            set name ${eco_to}_leaf_delay_$delays
            set input_pin [offset_pin $input]
            insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input_pin] -load_pins $input_pin \
                -location [lmap value [$driver getLocation] {expr {$value / double($micron)}}] -buffer_name $name -net_name ${name}_net
            incr delays
            continue
        }

        # Late leaves: choose the net to feed them from
        if {$late_slow <= $offset_late && $late_fast <= $offset_late} continue
        set early_slow [tcl::mathfunc::min {*}[lmap sink $planned {lindex $sink 1}]]
        set early_fast [tcl::mathfunc::min {*}[lmap sink $planned {lindex $sink 2}]]
        set present [tcl::mathfunc::max $late_slow $late_fast [expr {-$early_slow}] [expr {-$early_fast}]]
        set gated [string match {sg13g2_*lgcp_1} [[$driver getMaster] getName]]
        set targets [expr {$gated ? [list [$driver findITerm CLK]] : [lmap sink $planned {lindex $sink 4}]}]
        set net [[lindex $targets 0] getNet]
        set leaf_driver [offset_driver $net]
        set report [format "$eco_to: late leaf %s (%s), %d planned of %d registers, latest %+.3f ns at slow, %+.3f ns at fast" \
            $leaf [[$driver getMaster] getName] $count [llength $sinks] $late_slow $late_fast]
        if {$leaf_driver eq "" || ![string match {sg13g2_buf_*} [[[$leaf_driver getInst] getMaster] getName]]} {
            puts "$report, left: no clock buffer drives [$net getName]"
            continue
        }
        set base [offset_arrival [offset_pin [[$leaf_driver getInst] findITerm A]]]
        set best ""
        set best_error $present
        set stage [$leaf_driver getInst]
        set level 1
        while {$level < 8} {
            set upper [[$stage findITerm A] getNet]
            if {$upper eq "NULL"} break
            set skipped [offset_arrival [offset_pin [$stage findITerm A]]]
            set shift_slow [expr {[dict get $skipped slow] - [dict get $base slow]}]
            set shift_fast [expr {[dict get $skipped fast] - [dict get $base fast]}]
            if {$level >= 2} {
                set error [tcl::mathfunc::max [expr {$late_slow + $shift_slow}] [expr {$late_fast + $shift_fast}] \
                    [expr {-($early_slow + $shift_slow)}] [expr {-($early_fast + $shift_fast)}]]
                if {$error < $best_error} {
                    set best $upper
                    set best_error $error
                    set best_shift [list $shift_slow $shift_fast]
                }
            }
            set upper_driver [offset_driver $upper]
            if {$upper_driver eq "" || ![string match {sg13g2_buf_*} [[[$upper_driver getInst] getMaster] getName]]} break
            set stage [$upper_driver getInst]
            incr level
        }
        if {$best eq "" || $best_error > $present - 0.03} {
            puts [format "$report, left: no net up the clock path predicts better than %.3f ns" $present]
            continue
        }
        puts [format "$report, from %s, predicted shift %+.3f ns at slow and %+.3f ns at fast, worst error %.3f ns" \
            [$best getName] {*}$best_shift $best_error]
        dict lappend feeds [$best getName] {*}$targets
    }

    # Late leaves: feed each chosen net's pins through new sg13g2_buf_16 taps, at most eight pins a tap, split by
    # location; a net that would then drive more than eight loads keeps the pins it cannot take on their leaves.
    set taps 0
    dict for {feed_name targets} $feeds {
        set feed [$block findNet $feed_name]
        set groups [offset_groups_of $targets]
        set room [expr {8 - [llength [offset_loads $feed]]}]
        if {[llength $groups] > $room} {
            puts "$eco_to: $feed_name can take [expr {max($room, 0)}] of [llength $groups] taps, and [expr {[llength $groups] - max($room, 0)}] groups stay on their leaves"
            set groups [lrange $groups 0 [expr {$room - 1}]]
        }
        foreach group $groups {
            set name ${eco_to}_leaf_tap_$taps
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
            [$buffer findITerm A] connect $feed
            set tap_net [odb::dbNet_create $block ${name}_net]
            $tap_net setSigType CLOCK
            [$buffer findITerm X] connect $tap_net
            set x 0.0
            set y 0.0
            foreach target $group {
                set box [[$target getInst] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
                $target disconnect
                $target connect $tap_net
            }
            $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            puts "$eco_to: $name on $feed_name drives [llength $group] pins"
            incr taps
        }
    }
    puts "$eco_to: $delays delay buffers ahead of early register leaves, $taps taps for late register leaves"
}

# Split pins by location, across the wider side, into groups of at most eight
proc offset_groups_of {iterms} {
    if {[llength $iterms] <= 8} { return [list $iterms] }
    set placed [lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -integer -index [expr {$wide ? 1 : 2}] $placed]
    set cut [expr {([llength $placed] + 1) / 2}]
    return [concat [offset_groups_of [lmap item [lrange $placed 0 [expr {$cut - 1}]] {lindex $item 0}]] \
        [offset_groups_of [lmap item [lrange $placed $cut end] {lindex $item 0}]]]
}
