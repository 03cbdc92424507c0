# Starting utilization check

set database $::env(CHECK_DB)
set target 53.0
set tolerance 1.0

proc fail {message} {
    puts "utilization-check: FAIL, $message"
    exit 1
}

if {![file exists $database]} {
    fail "no database $database"
}
puts "utilization-check: reading $database"
if {[catch {read_db $database} message]} {
    fail "could not read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set micron [$block getDbUnitsPerMicron]

# Sum cell and macro area
# Fill, decap, tap and antenna cells are not part of the netlist and are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isCore] && ![regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Take the core from the rows
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0 || $cells == 0} {
    fail "the database has no core rows or no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "utilization-check: %d standard cells, %.0f um2" $cells $cell_area]
puts [format "utilization-check: %d macros, %.0f um2" $macros $macro_area]
puts [format "utilization-check: core %.2f x %.2f um, %.0f um2" \
    [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $core_area]

if {abs($utilization - $target) <= $tolerance} {
    puts [format "utilization-check: PASS, %.2f%% starting utilization (target %.0f%% within %.0f point)" $utilization $target $tolerance]
    exit 0
}
puts [format "utilization-check: FAIL, %.2f%% starting utilization (target %.0f%% within %.0f point)" $utilization $target $tolerance]
exit 1
