Design review
=============

The plan was reviewed twice before the RTL was written, on the requirements
and the plan alone. Each fault below was shown with a concrete failing case.
The table gives the case, its severity (S: a requirement fails as planned,
M: minor), the change made to the plan or the reason for none, and the test
or run that covers it. Bench runs are named as in ``design.json`` (for
example ``test=deadline``), model tests as in ``model/tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 32 24

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - A late error bin is written and never used, so ``err_ready`` stays low
       for the next block and the port locks up. Left in place instead, the
       2-bit tag aliases four blocks later.
     - The slot of bin k in block m+3 retires the entry, applied or not. A
       late bin is accepted, counted and dropped, never written.
     - ``test=deadline``; ``test_late_error_bins_are_counted_and_dropped``
   * - R2
     - S
     - An error bin accepted next to the transmit bin of its slot races the
       slot's error reads, so the RTL and the model disagree on whether it
       applies.
     - Deadline one bin earlier, in the cycle of transmit bin k-1. A pending
       error bin is written at the start of the next slot, and the error
       words of bin k+1 are fetched in slot k.
     - ``test=deadline`` (accepts one cycle before, at and after the
       deadline, and bins on consecutive cycles);
       ``test_error_bin_around_its_deadline``
   * - R3
     - S
     - With 3 lanes every bank is busy 24 of 24 cycles, and no schedule fits
       in one slot. Fixed spills collide at slot spacings of 25 to 31 cycles.
     - Slots overlap with a pending-write register per bank. One script
       generates and checks the tables for 3, 4 and 5 lanes at every spacing
       from 24 to 31 cycles and after idle.
     - ``make schedule-check`` (``scripts/schedule.py --check``) in CI;
       ``make bench`` and ``make variants`` (``LANES`` = 3, 4, 5)
   * - R4
     - S
     - History was not initialized, so block 0 reads X(-1) from unwritten
       words.
     - Both history macros are zeroed after core reset.
     - ``make reset-x``; ``test=core_reset``;
       ``test_history_reads_zero_before_block_zero``; ``signoff`` gatesim
       (random and all-ones starts, memories included)
   * - R5
     - S
     - A core reset in mid-traffic restarts transmit and error block counts on
       different upstream blocks, and the model, counting alike, hides it.
     - Error bins are dropped until the estimate of bin 63 of block 0 has
       left, and the next ``err_first`` starts error block 0.
     - ``test=core_reset``;
       ``test_core_reset_mid_traffic_discards_errors_in_flight``
   * - R6
     - S
     - Mute with ``est_ready`` low keeps every gate open until the output
       drains, so muted power stays high.
     - Every gate but the output stage's closes when the slot in flight ends.
     - ``test=mute`` (with ``est_ready`` held low); ``make mute-power-check``
   * - R7
     - S
     - ``mute`` sampled by an early register breaks the port-register skew
       rule.
     - ``mute`` is sampled at leaf latency. Only the gate-enable registers
       are early.
     - ``signoff`` clocks; ``make clock-check``
   * - R8
     - S
     - Counters kept on ``ring_clk`` undercount bursts.
     - Counters count on ``core_clk``. A snapshot crosses on each read.
     - ``test=fullscale``; ``test_saturation_bursts_are_counted_exactly``
   * - R9
     - S
     - A ring setting written in mid-traffic applies at block n or n+1
       depending on the clock phase.
     - The core records the block from which settings apply in
       ``APPLIED_BLOCK``, and the bench passes it to the model.
     - ``test=ring,seed=9`` and ``test=ring,seed=11,ring_phase_ns=37`` (two
       ring clock phases); ``test_settings_apply_from_stated_block``
   * - R10
     - S
     - A 29-bit estimate accumulator wraps on the third full-scale product.
     - 32-bit accumulators, rounding and saturation at the output.
     - ``test=fullscale``; ``test_full_scale_estimate_does_not_wrap``
   * - R11
     - S
     - A 16-bit power loses every increment below 2^beta, so a -30 dBFS bin
       never leaves the floor.
     - Power is a 20-bit float beside a 12-bit float step.
     - ``test_low_level_bin_reaches_its_power_at_every_beta``;
       ``test=fullscale`` (low-level blocks)
   * - R12
     - S
     - One clock offset per group cannot land within 150 ps of plan at both
       corners, since tree stages halve in delay from slow to fast.
     - Offsets are planned and reported per corner.
     - ``make clock-check`` (slow and fast corner)
   * - R13
     - S
     - Macro input hold binds at the slow corner, where the plan budgeted it
       at the fast one.
     - Hold repaired at both corners; hold-buffer area reported at both.
     - ``signoff`` slack (slow and fast corner); ``make hold-buffer-check``
   * - R14
     - M
     - The clock mux would drive nine or more gates, over the fanout limit
       of 8.
     - A fan-out stage is drawn into the clock plan and counted in the
       insertion budget.
     - ``make clock-check`` (insertion delay); ``signoff`` electrical
   * - R15
     - M
     - The read budget used a plain flop's setup and no clock-path derate.
     - Budget corrected to about 1.0 ns for wire and skew.
     - ``signoff`` slack (slow corner, the macro read paths among all paths)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 32 24

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - S1
     - S
     - A ring read of a counter while muted reaches a stopped synchronizer
       and never completes. A read during core reset, or a write that waits
       for a block boundary, hangs the same way.
     - The core end of the ring handshake runs on the free branch. Writes are
       answered on capture. During core reset core registers read as 0 at
       once.
     - ``test=mute`` (ring reads while muted); ``test=core_reset`` (reads
       during core reset, and a short core reset after the read's acknowledge)
   * - S2
     - S
     - Applying error block m in block m+2 leaves about 50 cycles for the
       IFFT and FFT, so a streaming repeater never adapts.
     - Error block m is applied in block m+3, which leaves about two blocks.
       X(n-4) is still in history when it is prefetched. The post-reset
       discard keeps its rule and relies on the transform chain being reset
       with the core (see the integration notes).
     - ``test=deadline``; ``test=workload`` (closed loop);
       ``test_error_bin_around_its_deadline``;
       ``test_closed_loop_converges_by_20_db``
   * - S3
     - S
     - Smoothed power in 16 bits beside the step loses increments below
       2048 at beta 4.
     - Power is a float with a 15-bit mantissa and beta is at most 7, so the
       dead zone is under 1% of P at any level.
     - ``test_low_level_bin_reaches_its_power_at_every_beta``;
       ``test_power_follows_exact_recurrence_within_dead_zone``
   * - S4
     - S
     - The response to a framing error is undefined, and natural choices
       misnumber bins or unpair transmit and error blocks.
     - A short transmit block is completed with zero bins. Bins are dropped
       while ``tx_first`` is awaited. Error blocks follow the same rule, so
       block numbers stay paired.
     - ``test=framing``; ``test=deadline`` (short error blocks);
       ``test_short_transmit_block_inserts_zero_bins``,
       ``test_long_transmit_block_drops_extra_bins``,
       ``test_short_and_long_error_blocks_keep_pairing``,
       ``test_first_bin_after_short_error_block_is_dropped_while_entry_waits``
   * - S5
     - S
     - A core reset alone leaves the core on default settings while the ring
       shows programmed ones. A ring reset alone is undefined.
     - A ring reset returns both handshake ends to idle. A core reset
       leaves the core end's acknowledge as it stands, so a request
       acknowledged before the reset is finished without a second capture,
       and one not yet acknowledged is captured after the release. The ring
       then sends all settings again. ``tx_ready`` stays low until they are
       loaded. A ring reset applies the defaults at the next block boundary.
     - ``test=core_reset``; ``test=ring_reset``

Review of the regional clock distribution
-----------------------------------------

The revised skew plan, with the regional distribution, was reviewed on the
requirements, the plan and the clock stage script by a reviewer who had no
part in writing them. The reviewer worked these cases through it: a region
with both enables and free registers, ``mute`` asserted and released in
mid-traffic, shift mode, the gate-enable and macro groups, hold at the fast
corner on the return paths, and muted power. Figures quoted below come from
the clock stage of trial 19d, an earlier form of the structure with the same
six inverting stages.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 32 24

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - C1
     - S
     - The clock check judged each planned group by its mean, while the
       requirement asks for each routed arrival within 150 ps of plan. A
       group planned at 0 could pass with members spread by 0.3 ns either
       way. In trial 19d ``bank_data[98]`` was already +0.132 ns off.
     - The check judges every clock pin of every planned group on its own,
       macros and registers alike, at both corners, and fails on any pin
       more than 150 ps off its plan. It prints each group's pin count and
       its worst pin with arrival, plan and error.
     - ``make clock-check-cts``; ``make clock-check`` on the final block;
       ``make clock-check-fault`` (one accumulator pin delayed, group mean
       within 150 ps)
   * - C2
     - M
     - The plan put the gates 0.6 ns ahead of the registers, where the
       stage's own figures put them 1.2 ns ahead. The gate-enable registers,
       early in the first plan, were delayed 0.98 ns to the target, and the
       worst enable setup was +3.94 ns, not more than 4 ns.
     - Text corrected. The enable paths keep nearly 4 ns, so the registers
       stay balanced at 0.
     - sign-off's setup in ``func`` mode; ``make clock-check``
   * - C3
     - M
     - The reason given for banks at 0 had the sign reversed. An early bank
       clock gains setup on the read path (+1.107 ns in run 18) and gains
       hold on the bank inputs, which binds at slow.
     - Banks planned at -0.30 ns (slow) and the other macros at -0.20 ns,
       each built on a branch of its own.
     - ``make clock-check``; ``make hold-buffer-check``
   * - C4
     - M
     - The latest pin at the clock stage was 2.410 ns against 2.30 ns in
       the budget, and run 18's mean rose 0.14 ns after the clock stage,
       which leaves little of the 2.7 ns limit.
     - Budget redone from the clock stage of the spine, and the routed
       block read before the repair rounds.
     - ``make clock-check-cts``; ``make clock-check`` on the final block
   * - C5
     - M
     - The middle macros were those whose centre lay inside the sinks'
       bounding box. One register placed beside the clock ports, north of
       the banks, would have made the banks middle macros and moved the
       spine to x = 1,920 um.
     - Middle macros are those whose centre lies in the middle three fifths
       of the core, and the stage stops unless it finds a macro row on each
       side of the middle.
     - the clock stage's log (``cts: clock spine at ...``)
   * - C6
     - M
     - The repair rounds add clock buffers after balancing (fanout splits,
       leaf buffers, port-register taps) and the plan did not say so.
     - The plan states the three edits and their size.
     - ``make clock-check`` on the final block
   * - C7
     - M
     - ``make clock-routes`` classed the spine, tap and region nets with the
       tree builder's nets, so its ranking could not show the spine.
     - Classes added for the spine, the taps, the gate copies' branches and
       the region branches.
     - ``make clock-routes``
   * - C8
     - M
     - The spine nets run at minimum width, since routing takes non-default
       rules off clock nets, and carry about 3.7 mA peak. Nothing checks
       current density on signal wires.
     - Stated in the plan as not checked.
     - none
   * - C9
     - M
     - The ring tree is outside ``make clock-check``.
     - Stated in the plan, with the reason (its crossings are bounded by
       maximum delays that ignore clock latency).
     - sign-off's timing of the crossings

These cases held: each enable in a region gets its own gate at the tap and
every kind is balanced; all gates on one enable latch one register, with
their clock pins within 9 ps of each other, and the gate is a latch-based
cell whose output changes only while the clock is low; ``scan_clk`` uses the
same mux and spine, and ``test_mode`` or ``scan_en`` opens every gate copy;
hold at fast on the return paths kept +0.038 to +0.066 ns after the clock
stage's repair; the spine adds about 1.3% of full load to muted power; the
six inverting stages keep the clock's sense, and the high phase stays 4.27
to 4.38 ns of the 4.34 ns half period.

ECO 1 review
------------

The ECO 1 plan, the two "Adaptation hold (ECO 1)" sections of the interface
and the block specification, and ``eco/rtl.patch`` were reviewed by a
reviewer who had no part in them. The cases were worked through the patched
RTL and checked in a directed simulation of the copy that ``make eco1-src``
builds, at 3, 4 and 5 lanes. That simulation is not part of the repository.
The patched copy was also synthesized (``make eco1-synth``). Slack was
measured with ``eco/touched_paths.tcl`` on the frozen block's release
database with sign-off's extraction, at the slow corner for setup and the
fast corner for hold. Cycle figures below are ``core_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 32 24

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - E1
     - M
     - A write of 0x001F to ``CONTROL`` is captured by the core during bin
       62 of block 4, and ``ring_rst_n`` is asserted in the same cycle and
       released 15 cycles later. The reset drops the write's answer and
       ``CONTROL`` reads 0x0001, but block 5 runs with all four antennas
       held (banks 0 and 2 take no write, banks 1 and 3 only their four
       pending words). The defaults reach the core 37 cycles after the
       release, 5 cycles after the bin 0 slot started, and apply from block
       6.
       ``APPLIED_BLOCK`` moves twice, so a single poll gives block 5 for the
       defaults. A ring reset released 23 cycles before the bin 0 slot of a
       held block likewise leaves that whole block held. The "Ring reset"
       row says that every antenna adapts from the next bin 0 slot.
     - The row is corrected. Settings that the core captured before the ring
       reset still apply at the next bin 0 slot, even when the reset dropped
       the write's answer. The defaults reach the core 35 to 38 cycles after
       the release and apply from the first bin 0 slot after that.
       ``APPLIED_BLOCK`` gives the block once it has moved past the block in
       progress at the release. The hardware is unchanged.
     - ``test=ring_reset,hold_ring_reset``: a ring reset between the core's
       capture of a ``CONTROL`` write of 0x001F in bin 62 and the ring's
       answer, and a ring reset released 22 cycles before the bin 0 slot of
       a held block, each checked against the model through
       ``APPLIED_BLOCK`` and every estimate
   * - E2
     - M
     - No planned run simulates the patched RTL at 4 or 5 lanes.
       ``eco/design.py`` rewrites only ``design.json``, and
       ``designs/tralee_ics_lanes4.json`` and ``tralee_ics_lanes5.json``
       still list the frozen ``rtl/``. The lane gate picks its hold bit by
       ``HOME_BANK`` in the one-bank lanes and by ``command.bank`` in the
       others, so these variants take the other branch. A patch that gave
       lane 4 at 5 lanes its first bank (bank 2) would let ``HOLD_RX2``
       stop its partition-0 update of bank 3 and pass every planned run.
     - ``eco/design.py`` also writes patched copies of both variant design
       files, and the new hold tests run on them.
     - ``make eco1-variants``: every run at four and five lanes, among them
       ``test=deadline,hold_antennas`` (each hold bit alone, then all four)
       and ``test=ring,hold_change`` (set and cleared mid-block)
   * - E3
     - S
     - The 16 added registers are plain flip-flops on no chain, which breaks
       the requirement of full scan and the specification's rule that every
       flip-flop is a scan flip-flop. ``applied_hold`` is cleared by
       ``core_rst_n``, which test mode passes straight from the port, so
       every scan pattern sees it at 0. A stuck-at-0 on
       ``u_bank_port[2].port.hold`` leaves ``HOLD_RX2`` without effect and
       escapes production test. No check flags it, since the chain checks
       count only scan cells. The reason given does not hold either. A
       register spliced into a chain beside a neighbour keeps the order of
       every frozen register and both ends of the chain, and scan order is
       not in the ECO's frozen table.
     - The ECO stage builds the 16 registers as scan cells and splices each
       into the chain of its clock sibling, right after it, with the
       sibling's scan enable (for example ``settings_hold`` after
       ``settings_adapt``, ``applied_hold`` after ``applied_beta[0]``,
       ``request_hold`` after ``request_adapt``). No chain end, port
       register or scan port moves.
     - The chain trace (``scripts/scan_chains.tcl``) and the scan shift
       simulation (``make scan-shift``) on the ECO's database, which must
       find 6,367 scan flops
   * - E4
     - M
     - The plan says that both gates feed registers on paths with several
       nanoseconds of slack. The worst register-to-register setup slack into
       the bank ports' enable and write registers is +1.438 ns
       (``u_bank_2.write``), +1.629 ns (``u_bank_1.enable``) and +1.642 ns
       (``u_bank_2.enable``) at the slow corner. Only the lanes'
       ``stage_1[9]`` have several (+5.307 to +6.089 ns).
     - The plan quotes the measured figures. The gate still has room (see
       below).
     - ``eco/touched_paths.tcl`` at the slow corner, on the frozen block and
       on the ECO's block
   * - E5
     - M
     - ``eco/touched_paths.tcl`` takes the 100 worst paths to an endpoint
       and then drops those that start at a port. At the fast corner all
       100 hold paths into each of ``ring_out_data[1]`` to
       ``ring_out_data[3]`` start at ``ring_in_data``, so the script reports
       these three touched registers as untimed. Their register-to-register
       hold slack is +0.276, +0.365 and +0.371 ns.
     - The script asks only for paths between registers
       (``-from [all_registers -clock_pins]`` into a register,
       ``-to [all_registers -data_pins]`` out of it) instead of filtering
       the first 100.
     - ``eco/touched_paths.tcl`` at the fast corner, which must time all
       four bits
   * - E6
     - M
     - ``eco/eco.mk`` takes ``eco/bench.patch`` through ``$(wildcard)``, and
       the file does not exist. ``make eco1-src`` therefore succeeds with
       the frozen bench, which writes only bit 0 of ``CONTROL``, so the
       ECO's bench, coverage and mutant runs never set a hold bit. A mutant
       that loads ``hold`` with zero instead of ``in_data[4:1]`` survives.
     - ``eco/bench.patch`` becomes a plain prerequisite, so the copy cannot
       be built without it, and the patch adds the hold tests to the copy's
       bench list.
     - ``make eco1-src``; the mutants on the patched copy, with
       ``test=deadline,hold_antennas``, ``test=ring,hold_change`` and
       ``test=ring_reset,hold_ring_reset``

The table gives the touched paths on the frozen block in ns, with setup at
the slow corner and hold at the fast corner. The ``slot_apply`` columns give
the path from ``slot_apply``, the input that the new hold input joins at
each gate.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Register
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - ``slot_apply`` setup
     - ``slot_apply`` hold
   * - ``u_lane[0].unit.stage_1[9]``
     - +5.307
     - +7.694
     - +0.380
     - +0.173
     - +6.057
     - +0.380
   * - ``u_lane[1].unit.stage_1[9]``
     - +6.050
     - +7.664
     - +0.370
     - +0.164
     - +6.194
     - +0.376
   * - ``u_lane[2].unit.stage_1[9]``
     - +6.089
     - +7.606
     - +0.299
     - +0.154
     - +6.232
     - +0.360
   * - ``u_bank_0.enable``, ``u_bank_0.write``
     - +3.787, +2.554
     - +6.843, +6.390
     - +0.703, +0.702
     - +0.152, +0.162
     - +5.178, +4.657
     - +0.761, +0.842
   * - ``u_bank_1.enable``, ``u_bank_1.write``
     - +1.629, +1.948
     - +6.414, +6.012
     - +0.799, +0.829
     - +0.176, +0.182
     - +3.795, +3.983
     - +1.115, +1.037
   * - ``u_bank_2.enable``, ``u_bank_2.write``
     - +1.642, +1.438
     - +6.370, +6.433
     - +0.802, +0.805
     - +0.188, +0.184
     - +3.258, +3.054
     - +1.238, +1.390
   * - ``u_bank_3.enable``, ``u_bank_3.write``
     - +2.464, +2.241
     - +6.070, +6.452
     - +0.709, +0.808
     - +0.178, +0.187
     - +4.235, +3.921
     - +1.066, +1.062
   * - ``ring_out_data[1]`` to ``[4]``
     - +7.566 to +7.689
     - +47.957 to +48.078
     - +0.276 to +0.371
     - +0.209 to +0.258
     -
     -
   * - ``u_sequencer.applied_adapt``
     - +2.424
     - +7.018
     - +0.262
     - +0.162
     -
     -

The setup figures into ``ring_out_data`` are the snapshot crossings from
``core_clk``, which are bounded to one ``core_clk`` period. The ring's own
path from ``u_ring.node.adapt`` into ``ring_out_data[0]``, which the new
``hold`` bits copy, has +47.089 ns of setup and +0.558 ns of hold.

The new logic has room. The gate adds one input beside ``slot_apply``, and
``slot_apply``'s own paths into the changed registers keep at least
+3.054 ns of setup and +0.360 ns of hold. The worst existing setup into a
changed register is +1.438 ns (``u_bank_2.write``), against one more gate
input. The new ``applied_hold`` registers copy ``applied_adapt``'s load
enable, which has +2.424 ns. The fast corner is the tightest, with hold
into ``u_lane[2].unit.stage_1[9]`` at +0.299 ns. The gate only adds delay
there, and the new paths from the sequencer are as long as those from
``slot_apply``.

These cases held. A hold bit written at bin 20 of block 4 was captured
before the write was answered, and first acted in the bin 0 slot of block 5.
``applied_hold`` and ``slot_apply`` change on the same edge at a slot start,
so every slot of a block sees one value. At 3 lanes the first held slot of
bank 1 or bank 3 still wrote its four pending words from bin 63 of the block
before, and the first slot after its hold was cleared wrote only its direct
group, since the held bin 63 had left nothing pending. At 3, 4 and 5 lanes
every held bank had no lane result, no update read and no write, and kept
its eight estimate reads per slot, while the other banks kept their eight
writes. Lane 4 at 5 lanes follows ``HOLD_RX3`` for its partition-0 group
and ``HOLD_RX2`` for its partition-1 group. A held group raises no clamp,
so ``COEF_SAT_COUNT`` counts only antennas that adapt, and ``SKIP_COUNT``
does not see the hold bits. A core reset in mid-traffic with ``HOLD_RX0``
set made the ring send its settings again, and block 0 ran with
``HOLD_RX0``. The request words are loaded only as ``request`` rises, have
no reset, and change again only after the ring has seen the acknowledge
fall, or after a ring reset once two settling cycles have passed and the
acknowledge is low. The core therefore never captures a mix of old and new
words, and a capture that a ring reset interrupts takes the old words whole.
The patched synthesis has 6,367 flip-flops, with the register names that
the plan and the sign-off configuration use.
