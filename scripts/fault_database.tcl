# Faulty databases for the check demonstrations

set kind $::env(FAULT_KIND)
set source $::env(CHECK_DB)
set target $::env(FAULT_OUT)

puts "check-faults: building a $kind fault from $source"
read_db $source
set block [ord::get_db_block]

switch $kind {
    cells {
        # Remove every second standard cell
        set removed 0
        set index 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isCore]} continue
            if {[incr index] % 2 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "check-faults: removed $removed standard cells"
    }
    chain {
        # Cut one link between two scan flops
        set victim ""
        foreach inst [$block getInsts] {
            set scan_data [$inst findITerm SCD]
            if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
            foreach iterm [[$scan_data getNet] getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { set victim $inst }
            }
            if {$victim ne ""} break
        }
        if {$victim eq ""} {
            error "check-faults: no scan flop takes SCD from another flop's Q"
        }
        $scan_data disconnect
        $scan_data connect [odb::dbNet_create $block fault_open_scan_link]
        puts "check-faults: cut the scan link into [$victim getName]"
    }
    delay {
        # Add unconnected delay cells worth 12% of the standard-cell area
        set micron [$block getDbUnitsPerMicron]
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && [$master isCore]} {
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
            }
        }
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set each [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        set count [expr {int(ceil(0.12 * $cell_area / $each))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master "fault_delay_$index"
        }
        puts "check-faults: added $count sg13g2_dlygate4sd3_1 cells"
    }
    clock_pin {
        # Find the register by its netlist name
        set wanted $::env(FAULT_REGISTER)
        set victim ""
        foreach inst [$block getInsts] {
            set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
            if {$name eq $wanted && [$inst findITerm CLK] ne "NULL"} {
                set victim $inst
                break
            }
        }
        if {$victim eq ""} {
            error "check-faults: no register $wanted with a CLK pin"
        }

        # Put a delay cell between its clock leaf and its clock pin
        # The cell sits on the register, unlegalized, so that its wires add next to nothing to the cell delay.
        set clock_pin [$victim findITerm CLK]
        set leaf [$clock_pin getNet]
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
        set delay [odb::dbInst_create $block $master fault_late_clock]
        $delay setLocation {*}[$victim getLocation]
        $delay setPlacementStatus PLACED
        set late [odb::dbNet_create $block fault_late_clock]
        $late setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $late
        [$delay findITerm A] connect $leaf
        [$delay findITerm X] connect $late
        puts "check-faults: clocked $wanted from [$leaf getName] through sg13g2_dlygate4sd2_1"
    }
    default {
        error "check-faults: unknown fault $kind"
    }
}

write_db $target
puts "check-faults: wrote $target"
