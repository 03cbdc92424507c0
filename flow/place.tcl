# Placement
source flow/open.tcl
source flow/scan.tcl
source flow/macro_diodes.tcl
open_stage grid
set block [ord::get_db_block]

# Fix a diode beside each macro signal pin
place_macro_pin_diodes

# Place globally
global_placement -timing_driven -density 0.60

# Tie constant pins locally
# Every flop has RESET_B, so synthesis ties thousands of pins of unreset flops to one cell. Each pin gets its own tie beside it.
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
    repair_tie_fanout $library/$tie
}

# Pull the data registers of each macro to its pin edge
# A 512x64 read leaves about 1 ns for wire and skew at the slow corner, so the register that takes A_DOUT,
# and the one that drives A_DIN, sit just outside the halo at the x of their pin. Detailed placement legalizes them.
# The other macros get the same, because A_DOUT may drive no more than 64 fF.
proc pull_to_pin {iterm inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set clearance [expr {round(12.0 * $micron)}]
    if {abs([$pin yMin] - [$macro yMax]) < abs([$pin yMax] - [$macro yMin])} {
        set y [expr {[$macro yMax] + $clearance}]
    } else {
        set y [expr {[$macro yMin] - $clearance - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $x $y
}
set pulled 0
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    foreach iterm [$bank getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[string match A_DOUT* $pin]} {
            set loads [lmap other [$net getITerms] {
                expr {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp" ? $other : [continue]}
            }]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                pull_to_pin $iterm [[lindex $loads 0] getInst]
                incr pulled
            }
        } elseif {[string match A_DIN* $pin]} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver ne "" && [[$driver getInst] findITerm SCD] ne "NULL"} {
                pull_to_pin $iterm [$driver getInst]
                incr pulled
            }
        }
    }
}
puts "place: pulled $pulled macro data registers to the pin edges"

# Stitch scan chains by location
# Bands of 30 um keep the hops short, at about the mean spacing between flops.
stitch_scan_chains 7 30.0

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Guard the macro nets that repair split, and the gates that macros drive
join_macro_diodes macro_load_diode 0

# Legalize, then put the input ports' diodes on the free sites nearest their gates, which only a legal
# placement shows, and connect the supplies of new cells
detailed_placement
guard_input_ports
detailed_placement
check_placement -verbose
global_connect
report_macro_diodes placed

# Check constraints
# Registers behind the clock muxes see two clocks in this SDC, so that class of finding is left out.
# An input that only set_max_delay bounds, such as a reset, counts as constrained.
estimate_parasitics -placement
set unconstrained 0
foreach finding [sta::check_timing_cmd 1 1 0 1 1 1 1] {
    foreach name [lrange $finding 1 end] {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
            set bounded [lmap path [find_timing_paths -from $port -path_delay max] {expr {[$path is_path_delay] ? 1 : [continue]}}]
            if {[llength $bounded] > 0} continue
        }
        puts "place: [lindex $finding 0] $name"
        incr unconstrained
    }
}
if {$unconstrained > 0} {
    error "place: the flow constraints leave $unconstrained items unconstrained"
}

report_stage placed
save_stage placed
