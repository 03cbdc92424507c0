# Hand-off view check
source flow/setup.tcl
set_thread_count 4
set views_dir $::env(VIEWS_DIR)
set part $::env(VIEWS_CHECK)
set failures 0

proc fail {message} {
    puts "views-check: FAIL, $message"
    incr ::failures
}

# Run one read and fail on an error, or on a warning that is not allowed for it
proc read_view {label command {allowed {}}} {
    utl::redirectStringBegin
    set status [catch {uplevel #0 $command} message]
    set output [utl::redirectStringEnd]
    if {$status} {
        fail "$label: $message"
        return 0
    }
    set expected 0
    foreach line [split $output "\n"] {
        if {![regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} continue
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} { set known 1 }
        }
        if {$known} {
            incr expected
        } else {
            fail "$label: $line"
            set status 1
        }
    }
    puts "views-check: read $label[expr {$expected ? ", $expected expected warnings" : ""}]"
    return [expr {!$status}]
}

proc usable {name} {
    set path $::views_dir/$name
    return [expr {[file exists $path] && [file size $path] > 0}]
}

# Strip the bit index from a port name
proc port_base {name} {
    return [regsub {\[\d+\]$} $name ""]
}

# Name the pins of the abstract from its text, for comparison with the other views
proc abstract_pins {} {
    set source [open $::views_dir/$::design.lef]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^[ \t]*PIN[ \t]+(\S+)} [read $source]] {
        lappend pins $name
    }
    close $source
    return [lsort -unique $pins]
}

# Fail on a view that is missing or empty
# A part is the abstract, the netlists with their parasitics and constraints, or one timing model (func_slow).
set view_files [dict create \
    abstract [list $design.lef $design.gds] \
    netlist [list $design.v ${design}_power.v ${design}_func.sdc ${design}_shift.sdc]]
foreach corner {slow typ fast} {
    dict lappend view_files netlist ${design}_$corner.spef
    foreach mode {func shift} {
        dict set view_files ${mode}_$corner [list ${design}_${mode}_$corner.lib]
    }
}
if {![dict exists $view_files $part]} {
    fail "no part $part, only [dict keys $view_files]"
    exit 1
}
foreach name [dict get $view_files $part] {
    if {![file exists $views_dir/$name]} {
        fail "$name is missing"
    } elseif {![usable $name]} {
        fail "$name is empty"
    }
}
puts "views-check: [llength [dict get $view_files $part]] views looked for in $views_dir"

# Read the kit
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_names {
    read_lef [macro_view $macro lef]
}

# Read the abstract as a chip reads it
if {$part eq "abstract" && [usable $design.lef]} {
    if {[read_view $design.lef [list read_lef $views_dir/$design.lef]]} {
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$design.lef defines no macro $design"
        } else {
            set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
            set width [expr {double([$master getWidth]) / $micron}]
            set height [expr {double([$master getHeight]) / $micron}]
            puts [format "views-check: abstract %s, class %s, %.2f x %.2f um, %d pins" \
                $design [$master getType] $width $height [llength [$master getMTerms]]]
            if {[$master getType] ne "BLOCK"} {
                fail "$design.lef gives class [$master getType], not BLOCK"
            }
            if {abs($width - [lindex $frozen_die 0]) > 0.001 || abs($height - [lindex $frozen_die 1]) > 0.001} {
                fail "$design.lef gives $width x $height um against the frozen die $frozen_die"
            }

            # Check pin layers
            set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
            set supplies {}
            foreach mterm [$master getMTerms] {
                set name [$mterm getName]
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                set layers [lsort -unique $layers]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict set supplies $name [$mterm getSigType]
                    if {$layers ne "TopMetal1"} {
                        fail "supply pin $name is on [expr {[llength $layers] ? $layers : "no layer"}], not TopMetal1"
                    }
                } elseif {![llength $layers]} {
                    fail "pin $name has no shape"
                } else {
                    foreach layer $layers {
                        if {$layer ni $signal_layers} { fail "pin $name is on $layer, above Metal5" }
                    }
                }
            }
            if {[lsort -stride 2 $supplies] ne {VDD POWER VSS GROUND}} {
                fail "supply pins are {$supplies}, not VDD (power) and VSS (ground)"
            }

            # Check obstructions
            # Bloated obstructions leave open only the empty margin below the first row, so each must cover most of the outline.
            set covered {}
            foreach box [$master getObstructions] {
                set layer [[$box getTechLayer] getName]
                set area [expr {double([$box getDX]) * [$box getDY] / [$master getWidth] / [$master getHeight]}]
                set previous [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
                dict set covered $layer [expr {max($area, $previous)}]
            }
            foreach layer $signal_layers {
                if {![dict exists $covered $layer] || [dict get $covered $layer] < 0.98} {
                    fail "$design.lef does not obstruct $layer over the block"
                }
            }
            foreach layer {TopVia2 TopMetal2} {
                if {[dict exists $covered $layer]} { fail "$design.lef obstructs $layer, which belongs to the chip" }
            }
            puts "views-check: obstructions on [lsort [dict keys $covered]]"
        }
    }
}

# Read one timing model
# Each mode's model must carry the checks and output arcs that chip timing needs at the ports of its clocks.
set model_arcs {
    func {
        core_clk {{tx_valid tx_first tx_data mute err_valid err_first err_data est_ready} {tx_ready err_ready est_valid est_first est_data}}
        ring_clk {{ring_in_valid ring_in_data ring_out_ready} {ring_in_ready ring_out_valid ring_out_data}}
    }
    shift {
        scan_clk {{scan_in} {scan_out}}
    }
}
if {[regexp {^(func|shift)_(slow|typ|fast)$} $part -> mode corner]} {
    set library ${design}_$part
    set pins [expr {[usable $design.lef] ? [abstract_pins] : {}}]
    if {[usable $library.lib] && [read_view $library.lib [list read_liberty $views_dir/$library.lib]]} {
        set cell [get_lib_cells -quiet $library/$design]
        if {![llength $cell]} {
            fail "$library.lib has no cell $design"
        } else {

            # Compare the ports with the abstract
            # The tool lists a bus both whole and bit by bit, so only the bits are taken.
            set ports {}
            foreach port [get_lib_pins $library/$design/*] {
                if {![$port is_bus]} { lappend ports [$port name] }
            }
            set ports [lsort $ports]
            if {$ports ne $pins} {
                fail "$library.lib has [llength $ports] ports where $design.lef has [llength $pins] pins"
            }

            # Collect the arcs by kind
            set arcs {}
            foreach arc_set [$cell timing_arc_sets] {
                set from [$arc_set from]
                set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
                dict lappend arcs [list [$arc_set role] $from_name] [port_base [[$arc_set to] name]]
            }
            foreach {clock groups} [dict get $model_arcs $mode] {
                lassign $groups inputs outputs
                if {![dict exists $arcs [list "max clock tree path" ""]] || $clock ni [dict get $arcs [list "max clock tree path" ""]]} {
                    fail "$library.lib has no insertion delay for $clock"
                }
                foreach {role names} [list setup $inputs hold $inputs "Reg Clk to Q" $outputs] {
                    set found [expr {[dict exists $arcs [list $role $clock]] ? [dict get $arcs [list $role $clock]] : {}}]
                    foreach pin $pins {
                        if {[port_base $pin] in $names && [port_base $pin] ni $found} {
                            fail "$library.lib has no $role arc from $clock for $pin"
                            break
                        }
                    }
                }
            }
            puts "views-check: model $library, [llength $ports] ports, [llength [$cell timing_arc_sets]] arc sets"
        }
    }
}

# Record each instance's cell and connected signal pins
proc netlist_signature {} {
    set signature {}
    foreach inst [[ord::get_db_block] getInsts] {
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr connected }
        }
        dict set signature [$inst getName] [list [[$inst getMaster] getName] $connected]
    }
    return $signature
}

proc link_netlist {path} {
    read_verilog $path
    link_design $::design
}

proc top_ports {} {
    return [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
}

# Link both netlists against the kit
# The kit's Liberty gives no supply pins, so the tool reports every supply connection of the power netlist as an unknown port.
if {$part eq "netlist"} {
    read_liberty [dict get $cell_libs slow]
    foreach macro $macro_names {
        read_liberty [macro_view $macro lib slow]
    }
    set pins [expr {[usable $design.lef] ? [abstract_pins] : {}}]
    set supply_warnings {{STA-0201\] .* port (VDD|VSS) not found} {STA-0201\] message limit}}

    set power_signature {}
    if {[usable ${design}_power.v] && [read_view ${design}_power.v \
            [list link_netlist $views_dir/${design}_power.v] $supply_warnings]} {
        set power_signature [netlist_signature]
        if {[top_ports] ne $pins} {
            fail "${design}_power.v has [llength [top_ports]] ports where $design.lef has [llength $pins] pins"
        }
        puts "views-check: ${design}_power.v has [dict size $power_signature] instances"
    }

    set linked 0
    if {[usable $design.v] && [read_view $design.v \
            [list link_netlist $views_dir/$design.v]]} {
        set linked 1
        set signature [netlist_signature]
        set signal_pins [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
        if {[top_ports] ne $signal_pins} {
            fail "$design.v has [llength [top_ports]] ports where $design.lef has [llength $signal_pins] signal pins"
        }
        if {![dict size $signature]} {
            fail "$design.v has no instances"
        }
        if {[dict size $power_signature]} {
            set differences [expr {abs([dict size $power_signature] - [dict size $signature])}]
            dict for {name entry} $signature {
                if {![dict exists $power_signature $name] || [dict get $power_signature $name] ne $entry} { incr differences }
            }
            if {$differences} {
                fail "${design}_power.v differs from $design.v in $differences of [dict size $signature] instances"
            }
        }
        puts "views-check: $design.v has [dict size $signature] instances, [llength [top_ports]] ports"
    }

    # Read the parasitics of each corner onto the linked netlist
    # Only a driver without loads (a clock-tree dummy load, an unused macro output) may lack parasitics.
    foreach corner {slow typ fast} {
        set spef ${design}_$corner.spef
        if {!$linked || ![usable $spef] || ![read_view $spef [list read_spef -name $corner $views_dir/$spef]]} continue
        utl::redirectStringBegin
        report_parasitic_annotation -name $corner -report_unannotated
        set report [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
                ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
            fail "$spef: no annotation report"
            continue
        }
        set loaded 0
        foreach line [split $report "\n"] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} { set pin [get_ports -quiet $name] }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        puts "views-check: $spef leaves $unannotated drivers unannotated, $loaded of them with loads, $partial partly"
        if {$loaded || $partial} {
            fail "$spef leaves $loaded drivers with loads without parasitics and $partial with part of them"
        }
    }

    # Read each mode's constraints on the linked netlist
    foreach {mode clocks} {func {core_clk ring_clk} shift scan_clk} {
        set sdc ${design}_$mode.sdc
        if {!$linked || ![usable $sdc] || ![read_view $sdc [list read_sdc -mode $mode $views_dir/$sdc]]} continue
        set_mode $mode
        set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$defined ne [lsort $clocks]} {
            fail "$sdc defines clocks {$defined}, not {$clocks}"
        }
        puts "views-check: $sdc defines $defined"
    }
}

if {$failures} {
    puts "views-check: FAIL, $failures problems in the $part views"
    exit 1
}
puts "views-check: $part views PASS"
