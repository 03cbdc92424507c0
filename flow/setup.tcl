# Kit and design settings

set design tralee_ics
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
# Eight threads unless FLOW_THREADS says otherwise; a run repeats exactly only at the same count.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_libs [dict create \
    slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# Extraction rules, as sign-off uses them
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Macro views
# Liberty and LEF come from the PDK, whose 512x64 and 256x48 views give A_DOUT a max_capacitance of 0.064 pF
# where the flow platform's copies say 6.4e-14 pF and stop repair_design. GDS comes from the flow platform
# where it has one, as sign-off takes it. The SRAM libraries name their fast corner m55C against the cells' m40C.
set macro_names {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc macro_view {name kind {corner ""}} {
    set file [expr {$kind eq "lib" ? "${name}_[dict get $::macro_corners $corner].lib" : "$name.$kind"}]
    set dirs [expr {$kind eq "gds" ? [list $::platform_dir $::sram_dir] : [list $::sram_dir $::platform_dir]}]
    foreach dir $dirs {
        if {[file exists $dir/$kind/$file]} { return $dir/$kind/$file }
    }
    error "no $kind view of $name"
}

# Cells kept out of synthesis and repair
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set synth_dont_use [concat $dont_use {sg13g2_sdf* sg13g2_dlygate*}]

# Scan flop for each plain flop
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}

# Clock
set core_period 8.680

# Outline
# Frozen at RTL freeze, from the die that the floorplan stage computed for 53% starting utilization
set frozen_die {2091.84 1493.10}
