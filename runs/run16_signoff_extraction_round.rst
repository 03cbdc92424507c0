Run 16: a fourth repair round on sign-off's extraction
======================================================

Run 15 ended SIGNOFF OPEN with misses that its last repair round had not
seen: hold at fast on five transmit-data inputs (-0.019 ns) and on
``scan_in[1]`` in shift (-0.059 ns), port-register skew at slow and typical
(0.685 ns against 0.5 ns), clock-pin slew at typical on three pins and data
slew at slow on four. Run 16 adds a fourth repair round (``make
eco-signoff``, ``flow/eco_signoff.tcl`` sourced by ``flow/eco.tcl``) that
times sign-off's own extraction of the third round's database, and moves
the late port registers' clocks. Every earlier stage is run 15's.

Build
-----

The build folder was empty (a new build machine), so every stage ran again
from commit 6e7b6c6's inputs with the round hooks added to ``flow/eco.tcl``,
which leave the first three rounds unchanged. The clock stage, the routed
database and the third round gave run 15's figures to the last digit::

    cts: slow corner, setup WNS 0.112 ns, TNS 0.00 ns, hold WNS 0.052 ns, TNS 0.00 ns
    eco: slow corner, setup WNS 0.032 ns, TNS 0.00 ns, hold WNS 0.203 ns, TNS 0.00 ns
    eco: fast corner, setup WNS 2.826 ns, TNS 0.00 ns, hold WNS 0.090 ns, TNS 0.00 ns

Stage times on eight threads: synthesis to the clock tree 12 minutes,
routing 73, the three rounds 95, the fourth round 37 (three of them sign-off's
extraction), fill and GDS 4, views 11.

Causes
------

Read on run 16's routed database with sign-off's extraction
(``signoff run --only parasitics,slack,clocks,electrical`` on a copy of it):

- **Input hold.** The flow's constraints are read when a session opens,
  before any parasitics, and with both corners loaded ``at_mean_arrival``
  picks one reference register for both. Sign-off reads each corner in a
  session of its own, after its parasitics, and picks the register nearest
  that corner's mean. On the third round's database the flow's references
  came 0.254 ns (``core_clk``) and 0.285 ns (``scan_clk``) after the fast
  corner's mean, so every input's hold slack at fast read about that much
  better in the flow than at sign-off: ``scan_in[1]`` to ``bank_data[128]``
  read +0.219 ns in a flow session and -0.062 ns at sign-off.
- **Port-register skew.** The six port registers over the limit
  (``slot_active``, ``slot_cycle[0]`` to ``slot_cycle[4]``) hang on two leaf
  buffers of mute gate 5's free-register subtree, five tree levels below the
  mute gate with long nets between them. Sign-off read them 0.689 ns after
  the mean at slow. The clock path of ``slot_active`` at slow::

      0.168    1.004 ^ clock_branch_723198/X (sg13g2_buf_8)
      0.142    1.146 ^ clkbuf_regs_1_/X (sg13g2_buf_16)
      0.164    1.310 ^ clkbuf_0_clock_branch_7_net_regs/X (sg13g2_buf_16)
      0.256    1.566 ^ clkbuf_2_1_0_clock_branch_7_net_regs/X (sg13g2_buf_16)
      0.593    2.159 ^ clkbuf_4_6__f_clock_branch_7_net_regs/X (sg13g2_buf_16)
      0.627    2.786 ^ clkbuf_leaf_87_clock_branch_7_net_regs/X (sg13g2_buf_16)

- **Clock-pin slew at typical.** On the routed database 12 register clock
  pins were over 150 ps at typical, all on two leaf nets of branch 2's
  register subtree whose registers lie up to 500 um from their buffer.
  Typical slew was 0.81 times the slow one on these nets; on gate-copy nets
  it was 0.63 times (0.218 ns at slow gave 0.139 ns at typical).

The fourth round
----------------

The stage runs ``signoff run --only parasitics`` on a folder that offers the
third round's database as the final one, then one repair round (the same
session as the third, ``ECO_FINISH=1``) with sign-off's SPEF in place of the
flow's and three additions in ``flow/eco_signoff.tcl``:

- Port registers clocked more than 0.42 ns after the mean at slow move, with
  the gate copies that drive them, onto a new ``sg13g2_buf_8`` at their
  centre, fed from the nearest net above them on their own clock path whose
  latest load is at most 0.12 ns after the mean and that drives fewer than
  eight loads. The edits are made in the database, since the resizer stops
  with EST-0104 when it inserts on a net whose sign-off parasitics a pin move
  has made stale; the changed nets are then timed on placement estimates,
  from a copy of sign-off's SPEF without them, and every other net on
  sign-off's extraction.
- Inputs whose hold at fast, less their reference register's offset from
  the fast mean, is under 0.10 ns get an ``sg13g2_dlygate4sd3_1`` after their
  input buffer (``scan_en`` and ``test_mode`` are left out, since sign-off
  holds them constant).
- Gate copies whose register clock pins see more than 0.23 ns of slew at slow
  are cloned beside the farther half of their registers.

The round's log::

    eco_signoff: leaf buffer on eco_clock_leaf_1_net25740, 7 of 7 loads, worst slew 0.291 ns
    eco_signoff: 0 gate copies cloned
    eco_signoff: mean flip-flop arrival 1.962 ns at slow on sign-off's extraction
    eco_signoff: eco_signoff_port_tap_0 on clknet_2_1_0_clock_branch_7_net_regs (latest load -0.223 ns after the mean) drives 5 pins of clknet_leaf_87_clock_branch_7_net_regs
    eco_signoff: eco_signoff_port_tap_1 on clknet_2_1_0_clock_branch_7_net_regs (latest load -0.223 ns after the mean) drives 1 pins of clknet_leaf_0_clock_branch_7_net_regs
    eco_signoff: eco_signoff_port_tap_2 on clknet_4_13__leaf_clock_branch_7_net (latest load -0.087 ns after the mean) drives 1 pins of clknet_leaf_3_clock_branch_7_net
    eco_signoff: scan_clk inputs count from any_slot$_DFF_PN0_/CLK, +0.285 ns from the fast mean
    eco_signoff: core_clk inputs count from applied_block[13]$_DFF_PN0_/CLK, +0.254 ns from the fast mean
    eco_signoff: 70 input delay cells
    [INFO RSZ-0032] Inserted 93 hold buffers.
    eco_signoff: 63737 cells, 330 nets touched, 163 wires removed
    eco_signoff: slow corner, setup WNS 0.064 ns, TNS 0.00 ns, hold WNS 0.202 ns, TNS 0.00 ns
    eco_signoff: fast corner, setup WNS 2.810 ns, TNS 0.00 ns, hold WNS -0.020 ns, TNS -0.02 ns

Detailed routing ended with no violation and no antenna failure. Sixty of
the seventy delay cells went on ``tx_data`` and ``err_data`` inputs, whose
hold against the fast mean was -0.028 to +0.092 ns; ``scan_in[1]`` got none,
since the round read its hold at or above 0.10 ns, and it passes at sign-off
all the same. Cell area rose from 1.0136 to 1.0164 mm2.

Result
------

A sign-off run of the parasitics, slack, clocks, electrical and antenna
checks alone on the final database (``--only``, SIGNOFF PARTIAL)::

    PASS  antenna      1 of 1 items passed, 85 s
    OPEN  electrical   17 of 19 items passed, 152 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_lane[0].unit.coefficient_4[12]$_DFF_P_/D 2.566 ns (at most 2.507)
    PASS  parasitics   3 of 3 items passed, 152 s
    OPEN  slack        37 of 39 items passed, 153 s
            fail hold/func/fast_1p32V_m40C: -0.029069 ns (at least 0), u_normalization.read_data[11]$_DFF_P_/Q to u_normalization.power_hold[11]$_DFF_PN0_/D; 1 of 14674 endpoints miss
            fail hold/shift/fast_1p32V_m40C: -0.029076 ns (at least 0), u_normalization.read_data[11]$_DFF_P_/Q to u_normalization.power_hold[11]$_DFF_PN0_/D; 1 of 14480 endpoints miss
    OPEN  clocks       11 of 13 items passed, 363 s
            fail slew/func/typ_1p20V_25C: 234.13 ps (at most 150), result_bank[0]$_DFF_PN0_/CLK; 3 of 6351 pins over
    figures: period_ns=8.68 setup_slack_ns=0.078983 hold_slack_ns=-0.029076

``make clock-check`` on the same parasitics::

    clock-check: slow corner, insertion delay 2.613 ns at slot_parity, meets 2.7 ns
    clock-check: slow corner, skew outside offsets 1.001 ns from u_output.write_index to slot_parity, misses 0.6 ns
    clock-check: fast corner, insertion delay 1.300 ns at slot_parity, meets 2.7 ns
    clock-check: fast corner, skew outside offsets 0.536 ns from u_output.write_index to slot_parity, meets 0.6 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup WNS at slow (sign-off)
     - +0.032 ns
     - +0.079 ns
   * - Hold WNS at fast, func (sign-off)
     - -0.019 ns, 5 endpoints (inputs)
     - -0.029 ns, 1 endpoint (``read_data[11]`` to ``power_hold[11]``)
   * - Hold WNS at fast, shift (sign-off)
     - -0.059 ns (``scan_in[1]``)
     - -0.029 ns (the same endpoint)
   * - Port-register skew at slow and typical
     - 0.685 and 0.568 ns, 6 registers over
     - passes
   * - Clock-pin slew at typical
     - 222.87 ps, 3 pins
     - 234.13 ps, 3 pins
   * - Data slew at slow
     - 2.566 ns, 4 pins
     - 2.566 ns, 4 pins
   * - Insertion delay at slow (``make clock-check``)
     - 2.781 ns, misses
     - 2.613 ns, meets
   * - Skew outside offsets, slow and fast
     - 1.162 and 0.694 ns
     - 1.001 and 0.536 ns
   * - Cell area
     - 1.0136 mm2
     - 1.0164 mm2

What is left, and why
---------------------

- The one hold miss is a register-to-register path that the round's hold
  repair (margin 0.12 ns, on sign-off's extraction) left at +0.120 ns and
  that read -0.029 ns once the round's own cells were routed.
- The three typical-slew pins sit on the leaf net that the third round
  had already buffered at the centre of its loads (0.291 ns at slow
  before the fourth round, which buffered it once more at the centre). Its
  seven registers lie up to 500 um apart, so a buffer at their centre leaves
  the wire as long; they need to be split by location.
- The four data-slew pins: the round's ``repair_design``, timed on sign-off's
  extraction with a 25% margin, reported 17 slew and 35 capacitance misses
  and inserted or resized nothing, as on the flow's extraction in earlier
  runs (nets with extracted parasitics are left as they are). A driver
  upsize by hand on the routed database is the fix still to make.

Whole sign-off
--------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=10`` then ran the whole
sign-off on the same final database and views, with the pending rows above,
and renewed ``runs/signoff.csv``::

    SIGNOFF OPEN tralee_ics (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack, clocks and electrical gave the items listed above. Routing, antenna,
LVS and the kit's DRC deck (4,459 s) pass. Power is 81.66 mW on the workload
at typical (run 15: 81.7 mW) and the static drop 0.133% on VDD (1.59 mV) and
0.122% on VSS (1.46 mV). The own checks that ``make signoff`` runs after it
are given in the README with the run that made each figure.
