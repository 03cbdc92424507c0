# Tralee-ICS sign-off configuration

include = "signoff/tralee_ics.limits.toml"
design = "$design_file"

# A flat block of 60,000 cells with eight macros takes several times a small block's time in each tool
patience = 4

[vars]
design_file = "design.json"
build = "build/tralee_ics"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The kit's own Liberty and LEF: the flow platform's Liberty of the 512x64 and 256x48
# macros gives A_DOUT a max_capacitance of 6.4e-14 pF, which no driver meets.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tralee_ics_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tralee_ics_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL only declares the scan ports"

# Extra benches: they count for coverage and mutants (not at a release, and not in the bench check)
# The design's own bench may not look inside the design, so the checks of the error stage's
# registered deadline and entry flags and of the output stage's fill are bound in here, around
# the same runs. +strict_output also holds est_data to the values of estimates while est_valid is
# low, which the interface leaves open. The mutants check simulates a flattened netlist, in which
# the bound checks find no instance and only the port checks act.
[[extra_bench]]
top = "tralee_ics_tb"
files = ["tb/tralee_ics_model_pkg.sv", "tb/tralee_ics_tb.sv", "tests/error_stage_check.sv", "tests/output_stage_check.sv", "tests/ring_snapshot_check.sv"]
plusargs = ["+test=saturated +seed=2 +strict_output", "+test=deadline +seed=4 +strict_output", "+test=framing,tag_alias +seed=5 +seed2=19 +strict_output", "+test=backpressure +seed=3 +strict_output", "+test=mute,core_reset_read +seed=8 +seed2=20 +strict_output", "+test=core_reset +seed=6 +strict_output"]

# scan_en and test_mode open every mute gate; the design's own bench must hold both low, since
# gate-level runs of it see scan flip-flops
[[extra_bench]]
top = "tralee_ics_gate_tb"
files = ["tests/clock_gate_scan_tb.sv"]
plusargs = ["+test=gate"]

[power]
workload = "test=workload,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_end.request"]
reason = "The ring node's request of the four-phase settings and snapshot handshake enters the core end through a two-stage sync_bit on the free core_clk branch."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "The core end's acknowledge of the four-phase handshake enters the ring node through a two-stage sync_bit on ring_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_end.running", "u_ring.core_end.settings_missing"]
reason = "The core's out-of-reset and settings-missing levels enter the ring node through two-stage sync_bit instances on ring_clk."

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_end.request_settings", "u_ring.core_end.request_register", "u_ring.core_end.request_adapt", "u_ring.core_end.request_hold", "u_ring.core_end.request_mu", "u_ring.core_end.request_beta", "u_ring.core_end.request_delta"]
reason = "The ring node loads the request words, the hold bits among them, in the cycle that request rises and holds them until the handshake is idle again. The core end takes them only in a cycle in which it captures the request, while its synchronized request is high. A core reset between a capture and acknowledge makes the core end capture the same request again after the reset, while the ring node still holds request high and the words unchanged. A ring reset lowers request at once and keeps the words, and the ring node loads new ones no sooner than the sixth ring_clk edge after the reset is released, more than five ring_clk cycles after request fell, whereas on a running core_clk the synchronized request falls within three core_clk cycles."

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_end.snapshot"]
reason = "The core end loads the snapshot one core_clk cycle before acknowledge rises and not again until acknowledge has fallen with the request. A core reset between that load and acknowledge clears captured, so the request is captured again after the reset, before acknowledge rises. Neither the request synchronizer nor acknowledge is reset by core_rst_n, so a core reset after acknowledge has risen repeats no capture. The ring node takes the snapshot only once the acknowledge is synchronized, and raises its next request only after the synchronized acknowledge has fallen."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset_sync on the free core_clk branch."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-stage reset_sync on ring_clk."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode reset_sync passes each reset straight from its port to the registers, and the tester holds both resets inactive while shifting."
