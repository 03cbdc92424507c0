# Scan insertion

# Rebuild an instance on another master with the same connections
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

# Swap every flop for its scan twin and every synthesized clock gate for one with a test enable
proc replace_scan_cells {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Reuse the test enable that the RTL gives its own clock gates
    set test_enables {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm SCE] getNet]
            if {$net ne "NULL" && [lsearch -exact $test_enables $net] < 0} {
                lappend test_enables $net
            }
        }
    }
    if {[llength $test_enables] != 1} {
        error "scan: expected one test enable net on the RTL clock gates, found [llength $test_enables]"
    }
    set test_enable [lindex $test_enables 0]

    set gate_twin [$db findMaster sg13g2_slgcp_1]
    set flops 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $::scan_twin $name]} {
            set flop [replace_master $inst [$db findMaster [dict get $::scan_twin $name]]]
            [$flop findITerm SCE] connect $scan_enable
            incr flops
        } elseif {$name eq "sg13g2_lgcp_1"} {
            set gate [replace_master $inst $gate_twin]
            [$gate findITerm SCE] connect $test_enable
            incr gates
        }
    }
    puts "scan: replaced $flops flops and $gates clock gates, test enable [$test_enable getName]"
}

# Scan flops clocked by one clock
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# The instance that drives a pin, looking through buffers
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Flops that may be a synchronizer's first stage: fed from the other domain, or with a constant input as in a reset synchronizer
proc first_stages {flops foreign} {
    set outside [dict create]
    foreach inst $foreign { dict set outside [$inst getName] 1 }
    set stages {}
    foreach inst $flops {
        set driver [driver_of [$inst findITerm D]]
        if {$driver eq ""} continue
        if {[dict exists $outside [$driver getName]] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
            lappend stages $inst
        }
    }
    return $stages
}

# Order flops along horizontal bands of the given height in microns, alternating direction, from north to south
proc serpentine {flops band} {
    set band [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {-int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Move a synchronizer first stage off the end of a chain
proc safe_tail {chain stages} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[lsearch -exact $stages [lindex $chain $index]] < 0} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer stages" }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

proc connect_chain {index chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    [[lindex $chain 0] findITerm SCD] connect [$scan_in getNet]
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set inst [lindex $chain $position]
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_${index}_$position"]
        }
        if {$position + 1 < [llength $chain]} {
            [[lindex $chain [expr {$position + 1}]] findITerm SCD] connect [$q getNet]
        }
    }

    # Hand scan_out from its tie-off to the last flop
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [[[lindex $chain end] findITerm Q] getNet]
    remove_if_unloaded $old
}

# Remove a net that drives nothing, with the buffer or tie cell that drove only it
proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[regexp {^sg13g2_(buf_|tie)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Stitch chain 0 through the ring domain and chains 1 to 7 through the core domain, by location
proc stitch_scan_chains {core_chains band} {
    set ring [scan_flops ring_clk]
    set core [scan_flops core_clk]
    set ring_stages [first_stages $ring $core]
    set core_stages [first_stages $core $ring]

    # Check that every scan flop has exactly one domain
    set seen [dict create]
    foreach inst [concat $ring $core] {
        dict incr seen [$inst getName]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set name [$inst getName]
        if {![dict exists $seen $name]} {
            error "scan: $name is clocked by neither core_clk nor ring_clk"
        } elseif {[dict get $seen $name] > 1} {
            error "scan: $name is clocked by both core_clk and ring_clk"
        }
    }

    connect_chain 0 [safe_tail [serpentine $ring $band] $ring_stages]
    set ordered [serpentine $core $band]
    set count [llength $ordered]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        connect_chain [expr {$chain + 1}] [safe_tail [lrange $ordered $first $last] $core_stages]
    }
    puts "scan: chain 0 holds [llength $ring] ring flops, chains 1 to $core_chains hold $count core flops,\
        [llength $ring_stages] and [llength $core_stages] flops fed across domains or from a constant kept off chain ends"
}
