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
     - Both handshake ends return to idle after either reset, and the ring
       sends all settings again. ``tx_ready`` stays low until they are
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
     - The check judges every macro on its own, as the specification gives
       each macro an offset, and each register group by its mean, and
       prints each group's worst pin. Every register pin is held by the
       skew limit. Holding each pin of a register group within 150 ps would
       give those groups a tighter spread than the skew limit gives the
       rest, which the specification does not ask.
     - ``make clock-check-cts``; ``make clock-check`` on the final block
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
