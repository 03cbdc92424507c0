Run 14: gate copies of six, repair in two rounds
=================================================

Run 14 is the first run of the clock stage that copies every synthesized
gate until each copy drives at most six registers within 60 um (see the
skew plan and the record of runs 11 to 13), with a buffer on the
``scan_clk`` port and a repair stage of two rounds. It was started as the
release run: ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout
of commit 9232ae7 with an empty build folder, at eight threads.

Clean-checkout build of 9232ae7
-------------------------------

The build ran synthesis to the first repair round without a stop, and gave
the placed database of run 13 byte for byte (placement's inputs did not
change). Stage times on eight threads: synthesis 1 minute, floorplan, grid
and placement 5, clock tree 4, routing 72 (detailed routing converged to no
violation, then two antenna rounds), first repair round 28.

::

    cts: 82 synthesized clock gates, 1438 copies added
    cts: slow corner, setup WNS 0.128 ns, TNS 0.00 ns, hold WNS 0.062 ns, TNS 0.00 ns
    global_route: slow corner, setup WNS -5.719 ns, TNS -208.98 ns, hold WNS -0.246 ns, TNS -0.66 ns
    routed: slow corner, setup WNS -2.372 ns, TNS -49.50 ns, hold WNS -0.270 ns, TNS -0.81 ns
    routed: fast corner, setup WNS 2.961 ns, TNS 0.00 ns, hold WNS -0.277 ns, TNS -4.92 ns
    eco_1: slow corner, setup WNS 0.049 ns, TNS 0.00 ns, hold WNS 0.072 ns, TNS 0.00 ns
    eco_1: fast corner, setup WNS 2.964 ns, TNS 0.00 ns, hold WNS -0.033 ns, TNS -0.03 ns

The global-route figure is before routing's own repair, which found 134
slew and 141 capacitance misses on the global routes and then took setup
from -0.603 ns to +0.039 ns. The routed figures come from the flow's
extraction. Their worst path, ``slot_cycle[0]`` to ``power_address[7]``
(-2.372 ns), ended in a 0.36 pF net driven by a ``nand3_1`` to a register
that placement pulls to the power macro's pins; the first repair round left
it at -0.691 ns on its own estimate and at +0.049 ns once routed.

The second repair round stopped at its first step::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15014/X' and net 'net15014'
    at grid (824400, 860400): found route to 7 pins, expected 8

The second round read back the global routes stored by the first, and they
missed pins of cells that the first round had resized or moved
(``Missing route to pin _148909_/Y``). Routing every net globally again
ahead of it did not mend them. Commit 147f10f repairs slew and capacitance
in the later round on the first round's extracted wires, as it already did
setup and hold. Since the clean build had stopped, there is no release run
of 9232ae7; the figures below come from the same databases, continued stage
by stage with the scripts of 147f10f.

Second repair round
-------------------

Run from the first round's database with the committed script, the round
found 38 slew and 48 capacitance misses on the extracted wires (25% margins)
and inserted 24 buffers, found no setup miss and inserted 9 hold buffers::

    eco: slow corner, setup WNS 0.050 ns, TNS 0.00 ns, hold WNS 0.072 ns, TNS 0.00 ns
    eco: fast corner, setup WNS 2.964 ns, TNS 0.00 ns, hold WNS -0.052 ns, TNS -0.05 ns

Routed clock
------------

``make clock-check``'s script on the routed database (flow extraction,
before repair) read::

    clock-check: slow corner, mean flip-flop arrival 1.893 ns
    clock-check: slow corner, insertion delay 2.578 ns at init_address[4], meets 2.7 ns
    clock-check: slow corner, skew outside offsets 0.982 ns from u_output.write_index to init_address[4], misses 0.6 ns
    clock-check: fast corner, insertion delay 1.224 ns at init_address[4], meets 2.7 ns
    clock-check: fast corner, skew outside offsets 0.492 ns from u_output.write_index to init_address[4], meets 0.6 ns

Every planned offset was met within 0.06 ns. Against run 13 (latest 3.949 ns,
sigma 0.172 ns over the 6,231 ``core_clk`` pins, late derate) the latest pin
came down to 2.578 ns and sigma to 0.135 ns. The skew has two tails:

- Late (2.2 to 2.6 ns with the late derate, 475 pins): gate copies of mute
  gates 3 and 5 behind
  tree nets that routing made long. The worst,
  ``clknet_4_1__leaf_clock_branch_7_net``, reached its leaf buffers with a
  0.73 ns slew at slow, which made each of them 0.4 ns slower.
- Early (1.47 to 1.69 ns without derate, 236 pins): the registers that hang
  directly on the small branches (the tree builder's ``*_regs`` subtrees of the free
  registers and of mute gates 0, 1, 2 and 6), whose subtrees are shallow and
  have no gate copy ahead of them. Their means were 0.26 to 0.40 ns below the
  mean of all sinks (1.891 ns on the same reading).

Twelve clock pins had more than 150 ps of slew at the typical corner (read
with the slow corner's wires, so a little pessimistic), on three nets: two
leaf nets of mute gate 0's register subtree (``clknet_3_1__leaf`` and
``clknet_3_3__leaf_clock_branch_2_net_regs``, eleven registers of lane 0)
and the leaf net of ``u_error.macro`` (294 ps).

Clock repair trial
------------------

A repair of the clock on the routed wires was tried on run 14's routed
database, ahead of the data repair of the first round, and is not adopted:

- a ``buf_16`` repeater on every buffer-driven tree net whose slowest load
  saw more than 0.20 ns of slew at slow, for its loads over 0.15 ns (at their
  centre, or halfway when they lay over 200 um from the driver): 23 nets,
  among them the trunk to the mute gates;
- ``buf_4`` cells at the root of every branch and register subtree whose
  mean was more than 70 ps early: 11 cells.

After the first round, with the flow's extraction::

    eco_1: slow corner, setup WNS 0.043 ns, TNS 0.00 ns, hold WNS 0.151 ns, TNS 0.00 ns
    clock-check: slow corner, insertion delay 2.810 ns at skip_count[8], misses 2.7 ns
    clock-check: slow corner, gate-enable registers  2 pins, planned -0.250, achieved -0.062, error +0.188 ns, misses 0.15
    clock-check: slow corner, skew outside offsets 0.888 ns from bank_write_data[246] to skip_count[8], misses 0.6 ns

No clock pin was over 150 ps at typ any more, but the trunk repeater moved
every arrival 0.16 ns later, so insertion delay missed its limit, and the
gate-enable registers, on the padded free branch, left their planned offset.
The skew fell only from 0.982 to 0.888 ns. The second round then found 13
more tree nets over the slew bound, several of them the first round's own
repeater nets, so the rule does not settle.
The trial's second round was stopped during detailed routing, once the first
round's figures had decided against the trial.

Sign-off
--------

The final database (fill, GDS) was judged by a whole ``signoff run`` at eight
threads, without ``--record`` (``build/signoff/run14``, 5,600 s, most of it
drc)::

    SIGNOFF FAIL tralee_ics (not signed off): 25 passed; failed: antenna, record;
    open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

- Setup passes at every corner and mode (WNS +0.050 ns at slow; run 13:
  -0.094 ns); recovery and removal pass (run 13: removal -0.126 ns). Hold
  misses by 0.035 ns at fast in both modes on one endpoint,
  ``bank_address[34]`` to ``u_bank_3.macro/A_ADDR[7]``; the second round had
  repaired it to +0.05 ns on its own estimate.
- Clocks: port-register skew passes (run 13: 1.649 ns). Ten clock pins
  exceed 150 ps at typ (worst 233 ps at ``u_lane[0].unit.stage_4[9]``), on the
  two leaf nets of mute gate 0's register subtree named above.
- Electrical: no slew or capacitance miss, ``scan_clk`` is buffered
  (port_buffers passes). Three tree buffers drive 12, 12 and 15 loads:
  ``clkbuf_0`` of branches 3 and 5 and of branch 6's register subtree. The
  clock stage's split of buffers over eight loads put each compact group of
  six behind a buffer and left the root driving every group buffer; commit
  c9a6026 splits such roots again (checked at the clock stage from run 13's
  placement: no driver over eight).
- Antenna: ``net25485`` at ``_132753_/A2``, ratio 466.51 against 200 on
  Metal3. The second round's three antenna rounds ended with it and the
  stage went on.
- Record: the main figures moved beyond 2% from run 13's recorded ones (cell
  area 1.0032 against 0.9549 mm2, power 81.3 against 69.9 mW, wire length
  3.85 against 3.73 m, timed endpoints 31,458 against 29,506), and the run was
  not made with ``--record``.
- Passing: lock, design, size, structure, placement, grid, equiv, bench,
  parasitics, crossings, corners, coverage, constrained, exceptions, sdc,
  routing, macros, power (81.3 mW, of which the clock network 29.9 mW and the
  macros 25.0 mW), gatesim, ir (0.13% on VDD, 0.12% on VSS), mutants, lvs,
  rtl, drc and goals.

The own checks on it (``build/checks_run14``, sign-off's parasitics): reset-x,
utilization (53.42%), scan shift on the placed and final netlists (8 chains,
128 and 7 x 889), hold buffers (2.34%, 1,437 cells) and muted power (1.1%,
0.646 against 56.243 mW) pass; clock-check misses the slow-corner skew
(insertion 2.600 ns and skew 0.999 ns at slow, 1.294 and 0.535 ns at fast,
every offset within 0.06 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Setup WNS, sign-off, slow
     - -0.094 ns
     - +0.050 ns
   * - Worst hold or removal, sign-off
     - -0.126 ns (removal, slow)
     - -0.035 ns (hold, fast)
   * - Latest clock arrival, slow (clock-check)
     - 3.971 ns
     - 2.600 ns
   * - Skew outside offsets, slow (clock-check)
     - 2.283 ns
     - 0.999 ns
   * - Clock pins over 150 ps at typ
     - 3,659
     - 10
   * - Capacitance misses
     - 2
     - 0
   * - Fanout misses
     - 0
     - 3
   * - Antenna failures
     - 0
     - 1
   * - Cell area
     - 0.9549 mm2
     - 1.0032 mm2
   * - Power, sign-off
     - 69.9 mW
     - 81.3 mW

Third repair round (trial 14c)
------------------------------

Sign-off's misses on run 14 were each local, so a third repair round was
tried on run 14's repaired database (``exp_r14c``): it routes again from
scratch every net that still breaks an antenna rule, halves the loads of
clock tree buffers over eight behind ``sg13g2_buf_16`` cells, puts an
``sg13g2_buf_8`` at the centre of the slow loads of a leaf clock net whose
register or macro clock pins see more than 0.18 ns of slew at slow, and
repairs hold to 0.12 ns instead of 0.05 ns. It found one antenna net, split
three tree buffers and buffered two leaf nets, inserted 41 hold buffers
(478 endpoints under the wider margin) and routed 450 nets again::

    eco_3: slow corner, setup WNS 0.002 ns, TNS 0.00 ns, hold WNS 0.285 ns, TNS 0.00 ns
    eco_3: fast corner, setup WNS 2.948 ns, TNS 0.00 ns, hold WNS 0.055 ns, TNS 0.00 ns

Its final database was judged by sign-off with ``--only
parasitics,slack,clocks,electrical,antenna,routing,lvs`` (drc and the rest
not run), which printed::

    SIGNOFF FAIL tralee_ics (not signed off): 3 passed; failed: antenna, slack, electrical; open: clocks

- slack, electrical and antenna: no item failed. Each check still failed,
  because sign-off fails a pending row under which nothing fails ("nothing
  fails under the pending row ...: remove the row"), and the rows written
  for run 14 were in place.
- clocks: 3 of 6,351 clock pins over 150 ps at typ (worst 214.58 ps at
  ``result_bank[0]``), against 10 on run 14.
- parasitics, routing and LVS pass.

The own checks on it: reset-x, utilization, scan shift (placed and final)
and hold buffers (3.04%, 1,876 cells) pass; clock-check misses only the
slow-corner skew (insertion 2.595 ns, skew 0.992 ns at slow, 1.290 and
0.536 ns at fast). Muted power is 1.1% (0.645 mW against 56.530 mW).

The committed repair stage runs this as its third round (``ECO_FINISH=1``).
Run by make's script on the second round's database, it made the same
changes (63,415 cells, 903 nets touched, 450 wires removed) and the same
routed figures, so the trial is repeatable from the committed files::

    eco_3b: slow corner, setup WNS 0.002 ns, TNS 0.00 ns, hold WNS 0.285 ns, TNS 0.00 ns
    eco_3b: fast corner, setup WNS 2.948 ns, TNS 0.00 ns, hold WNS 0.055 ns, TNS 0.00 ns

Setup at slow is left at +0.002 ns by the flow's extraction (sign-off read
+0.050 ns where the flow read +0.050 ns on run 14), so the third round's hold
margin has used up the setup margin of a few paths; the next whole run shows
whether sign-off agrees.

Run 15, the clean-checkout release build, ran this repair stage and the
clock stage of c9a6026 whole; see its own record.
