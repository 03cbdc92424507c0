# Scan chain trace

source flow/setup.tcl
set_thread_count 4

set database $::env(CHECK_DB)
set output $::env(CHECK_OUT)

proc fail {message} {
    puts "scan-shift: FAIL, $message"
    exit 1
}

# Read the layout and the typical views
if {![file exists $database]} {
    fail "no database $database"
}
puts "scan-shift: reading $database"
if {[catch {
    read_db $database
    read_liberty [dict get $cell_libs typ]
    foreach macro $macro_names {
        read_liberty [macro_view $macro lib typ]
    }
} message]} {
    fail "could not read the design: $message"
}
set block [ord::get_db_block]
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
if {$chain_count == 0} {
    fail "$database has no scan_in port"
}

# Sort scan flops by functional clock
# With test_mode at 0 the clock muxes pass only core_clk and ring_clk.
create_clock -name core_clk -period 8.680 [get_ports core_clk]
create_clock -name ring_clk -period 50.000 [get_ports ring_clk]
set_case_analysis 0 [get_ports test_mode]
set domain [dict create]
foreach clock {core_clk ring_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[dict exists $domain [$inst getName]]} {
            fail "[$inst getName] is clocked by both core_clk and ring_clk"
        }
        dict set domain [$inst getName] $clock
    }
}
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
puts "scan-shift: [llength $scan_flops] scan flops, [dict size $domain] of them on core_clk or ring_clk"

# Find the scan inputs and chain ends that a net reaches
# Buffers, delay cells and inverters between two links are looked through, counting inversions.
proc through_cell {master} {
    if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} { return {A X 0} }
    if {[regexp {^sg13g2_inv_\d+$} $master]} { return {A Y 1} }
    return {}
}

proc reached {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [through_cell [[$inst getMaster] getName]]
        if {[llength $cell] > 0} {
            lassign $cell input output flip
            set onward [[$inst findITerm $output] getNet]
            if {$onward ne "NULL"} {
                lappend found {*}[reached $onward [expr {$inverted ^ $flip}]]
            }
        } elseif {$pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    return $found
}

# Follow every chain from scan_in to scan_out
set stitched [dict create]
set lines {}
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
    }
    set found [reached [$scan_in getNet] 0]
    set length 0
    set clocks {}
    set ending ""
    while {$ending eq ""} {
        if {[llength $found] != 1} {
            set ending "[llength $found] scan loads after $length flops"
            break
        }
        lassign [lindex $found 0] kind target inverted
        if {$kind eq "port"} {
            set ending $target
            break
        }
        set name [$target getName]
        if {[dict exists $stitched $name]} {
            set ending "a second visit to $name"
            break
        }
        dict set stitched $name $chain
        incr length
        lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]
        set q [$target findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            set ending "an unconnected Q on $name"
            break
        }
        set found [reached [$q getNet] $inverted]
    }
    set clocks [lsort -unique $clocks]
    if {$ending ne "scan_out\[$chain\]" || $length == 0 || [llength $clocks] != 1 || $clocks eq "no clock"} {
        puts "scan-shift: chain $chain broken or mixed: $length flops on [join $clocks {, }], ends at $ending"
        incr failures
        continue
    }
    puts [format "scan-shift: chain %d: %5d flops, all on %s, scan_in\[%d\] to scan_out\[%d\]%s" \
        $chain $length $clocks $chain $chain [expr {$inverted ? ", inverted" : ""}]]
    lappend lines [format "%d %d %d" $chain $length $inverted]
}

# Check that every scan flop is on a chain
set loose [lmap inst $scan_flops {expr {[dict exists $stitched [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $loose] > 0} {
    puts "scan-shift: [llength $loose] scan flops on no chain, such as [lrange $loose 0 2]"
    incr failures
}

# Check that scan_en reaches every scan flop's SCE
set enabled [dict create]
set waiting [list [[$block findBTerm scan_en] getNet]]
while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [through_cell [[$inst getMaster] getName]]
        if {[llength $cell] > 0 && [lindex $cell 2] == 0} {
            lappend waiting [[$inst findITerm [lindex $cell 1]] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
            dict set enabled [$inst getName] 1
        }
    }
}
set unenabled [lmap inst $scan_flops {expr {[dict exists $enabled [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $unenabled] > 0} {
    puts "scan-shift: [llength $unenabled] scan flops whose SCE scan_en does not drive, such as [lrange $unenabled 0 2]"
    incr failures
}

if {$failures > 0} {
    fail "$failures faults in the chains of $database"
}

# Write the chain table and the netlist for the shift simulation
file mkdir $output
set handle [open $output/chains.txt w]
puts $handle [join $lines "\n"]
close $handle
write_verilog $output/netlist.v
puts "scan-shift: traced [dict size $stitched] flops on $chain_count chains, wrote $output/netlist.v"
