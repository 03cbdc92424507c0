# Synthesis
yosys -import
source flow/setup.tcl

set rtl_files $::env(RTL_FILES)
set defines [concat {*}[lmap define $::env(RTL_DEFINES) {list -D $define}]]
set slow_lib [dict get $cell_libs slow]
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]

# Read kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach macro $macro_names {
    read_liberty -lib [macro_view $macro lib slow]
}

# Elaborate
read_slang --top $design {*}$defines {*}$rtl_files
hierarchy -check -top $design

# Coarse synthesis, flat
# Booth encoding of the multipliers takes about 15% of the cells out of the lanes and gains.
synth -top $design -flatten -booth -run :fine
# Map adder carries to Kogge-Stone trees, since ripple carries cost about 4 ns in the 28-bit products.
synth -top $design -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Gate the clock of enable registers
# Groups under eight flops are left to a mux, since a gate costs about as much area as a flop.
clockgate -pos sg13g2_lgcp_1 GATE:CLK:GCLK -min_net_size 8

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic at the slow corner
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero
set period_ps [expr {round($core_period * 1000)}]
abc -liberty $slow_lib {*}$dont_use_args -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_area.script

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Report cells
# The count leaves out buffers and ties, which placement redoes.
tee -o $build_dir/synth_stat.txt stat -liberty $slow_lib
proc count {args} {
    set names [string trim [yosys tee -q -s result.string select -list {*}$args]]
    return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set cells [count t:sg13g2_*]
set logic [expr {$cells - [count t:sg13g2_buf_* t:sg13g2_tie*]}]
puts "synth: $cells cells, $logic without buffers and ties, [count t:sg13g2_dfr*] flops, [count t:sg13g2_lgcp_1] clock gates"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
