Tralee-ICS skew plan
====================

The core tree starts at the clock mux that selects ``scan_clk`` in test mode.
The mux stays beside the ``core_clk`` port, on the north edge, and drives one
trunk buffer (``sg13g2_buf_16``) beside it. The trunk carries the clock to
the centre of all ``core_clk`` sinks, where one spoke buffer for each of the
seven mute gates, and one for the free registers, drives the way out. Each
mute gate (``sg13g2_slgcp_1``) stands at the centre of its own sinks and
drives the root of its own tree, so neither the mux nor a gate drives a long
wire. The free registers hang on a branch buffer (``sg13g2_buf_8``) at their
centre, with a tree of their own.

Synthesis gives one gate to each enable, and a gate with a few hundred
registers would otherwise sit above a subtree and be clocked about 1.3 ns
before its registers, time that its enable loses. The clock tree stage
therefore copies every synthesized gate until each copy drives at most six
registers within 60 um, and places each copy among its registers. Eight
registers on one copy, as in run 13, gave clock-pin slews over the 150 ps
that sign-off allows at the typical corner. The copies are sinks of
their mute gate's tree, like the registers, so every synthesized gate is
clocked one gate delay ahead of its registers.

After the trees are built, a branch whose mean arrival is more than 60 ps
early is delayed at its root with delay cells, toward the mean arrival of
all ``core_clk`` sinks. The deepest branch sets no target, and a branch that
arrives late is left alone. The ring tree is built the same way from its own
mux and has no offsets.

Latency budget
--------------

Insertion delay is limited to 2.7 ns at the routed block. In run 9 the mean
arrival rose 0.3 ns from the clock stage's estimate (2.26 ns) to the routed
block (2.55 ns), so the structure is planned for 2.4 ns at the clock stage.
The table gives each stage from the ``core_clk`` port to the latest leaf, a
register behind a synthesized gate, at the slow corner with the 5% late
derate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Planned (ns)
   * - Port wire to the mux
     - (SDC driving cell)
     - 0.05
   * - Clock mux
     - ``sg13g2_mux2_2``
     - 0.22
   * - Trunk to the centre, with its wire
     - ``sg13g2_buf_16``
     - 0.40
   * - Spoke to the mute gate, with its wire
     - ``sg13g2_buf_16``
     - 0.30
   * - Mute gate
     - ``sg13g2_slgcp_1``
     - 0.35
   * - Tree of the mute gate, three levels
     - ``sg13g2_buf_16``
     - 0.65
   * - Synthesized gate copy, at most six registers
     - ``sg13g2_slgcp_1``
     - 0.35
   * - Spread inside and between trees
     -
     - 0.08
   * - Total
     -
     - 2.40

Run 9 against the budget
------------------------

Run 9 had a different structure: the mux drove a tree of its own ahead of
the mute gates, every gated net was split into a register branch, a macro
branch and its synthesized gates, and every branch was padded with delay
cells to the deepest one. Its routed tree was read from the block that
sign-off ran on, with sign-off's slow-corner parasitics. The latest pin
(``u_normalization.smoother.retained_1[3]``) arrived at 3.111 ns, and the
6,228 ``core_clk`` pins had a mean arrival of 2.679 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest pin (ns)
     - Mean over all pins (ns)
   * - Port wire
     - 0.141
     - 0.141
   * - Clock mux
     - 0.274
     - 0.274
   * - Tree on the mux output
     - 0.446
     - 0.482
   * - Mute gate
     - 0.309
     - 0.327
   * - Tree on the mute gate output
     - 0.339
     - 0.386
   * - Branch buffer
     - 0.120
     - 0.050
   * - Synthesized gate
     - 0.000
     - 0.115
   * - Delay cells
     - 0.276
     - 0.382
   * - Tree below the branch
     - 1.207
     - 0.522
   * - Total
     - 3.111
     - 2.679

Of the 3.111 ns, 0.650 ns is wire. The mux drove ten loads, so the tree
builder put two levels of buffers ahead of every mute gate. The 265 delay
cells on ``core_clk`` paths added 0.38 ns to the mean pin. The latest pin's
branch, 798 pins, spread from 2.51 to 3.11 ns inside its own tree, and after
routing the branch means ranged from 2.35 to 2.90 ns where the clock stage had
balanced them within 60 ps.

Planned offsets
---------------

The table below is read by ``make clock-check``. Sinks are instance names of
the netlist without escape characters and without the suffix that synthesis
gives registers (``$_DFF_P_`` and the like), where ``*`` matches any text. A
clock pin belongs to the first group that matches it, and a pin in no group is
planned at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 30 9 9 30

   * - Group
     - Sinks
     - Slow (ns)
     - Fast (ns)
     - Justified by
   * - coefficient banks
     - ``u_bank_*.macro``
     - 0.00
     - 0.00
     - Run 14 gave +0.03 ns (slow) and +0.05 ns (fast). The 512x64 read
       path out of the banks kept +1.024 ns at slow and the write path
       into them +6.018 ns, so no offset is planned. Hold into them missed
       by 0.035 ns at fast on one address pin (run 13: +0.010 ns), which
       the repair stage has to take, not the clock: an earlier bank clock
       would cost the read path.
   * - history, power and error macros
     - ``u_history_*.macro`` ``u_power.macro`` ``u_error.macro``
     - -0.20
     - -0.05
     - The macros are leaf sinks with no gate copy ahead of them, so they
       are clocked one gate delay before the gated registers (run 14:
       -0.212 and -0.101 ns). The early clock gives their read paths
       +2.543 ns at slow, and hold into them kept +0.062 ns at fast.
   * - coefficient and power read registers
     - ``bank_data[*]`` ``u_normalization.read_data[*]``
     - 0.00
     - 0.00
     - They capture the bank read (+1.024 ns at slow in run 14) and hold
       kept +0.093 ns into them at fast, so an offset would only move margin
       between the read and the following lane stage.
   * - partition-sum accumulators
     - ``estimate_i[*]`` ``estimate_q[*]``
     - 0.00
     - 0.00
     - The partition sum is a one-cycle loop, which gains nothing from
       skew. Run 14 kept +1.257 ns of setup into them at slow and +0.071 ns
       of hold at fast.
   * - gate-enable registers
     - ``datapath_clock_enable`` ``output_clock_enable``
     - -0.25
     - -0.08
     - These free registers hang on the branch of the free registers, with
       no gate copy ahead of them (run 14: -0.260 and -0.111 ns). The
       enable paths into the mute gates kept +4.673 ns of setup at slow and
       +0.144 ns of hold at fast.

Limits
------

Every limit holds at the slow and the fast corner on the routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured as
   * - Insertion delay
     - 2.7 ns
     - Latest late arrival at any ``core_clk`` register or macro clock pin,
       counting mux, fan-out stage and gates
   * - Skew outside scheduled offsets
     - 0.6 ns
     - Spread of the midway arrivals of all ``core_clk`` clock pins, each less
       its group's planned offset
   * - Offset error
     - 0.15 ns
     - Achieved offset of each group less its planned offset

``make clock-check`` reads the final database, with the parasitics that
sign-off extracted when they are newer than the database. It prints each
group's planned and achieved offset at both corners. When you change an offset
in the clock tree script, change it in the table above in the same commit.

Routed arrivals
---------------

``make clock-check`` on run 14's final database (commit 147f10f's flow),
with sign-off's extracted parasitics, read the arrivals below. Every group
meets its planned offset at both corners, within 0.06 ns, and insertion
delay meets its limit at both corners. Skew outside offsets meets at the fast
corner and misses at the slow one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean flip-flop arrival
     - 1.900 ns
     - 0.889 ns
   * - Insertion delay (latest pin, ``init_address[4]``)
     - 2.600 ns
     - 1.294 ns
   * - Skew outside offsets
     - 0.999 ns
     - 0.535 ns
   * - Coefficient banks
     - +0.031 ns
     - +0.050 ns
   * - History, power and error macros
     - -0.212 ns
     - -0.101 ns
   * - Coefficient and power read registers
     - +0.052 ns
     - +0.046 ns
   * - Partition-sum accumulators
     - -0.034 ns
     - -0.033 ns
   * - Gate-enable registers
     - -0.260 ns
     - -0.111 ns

Run 13 (3.971 ns latest, 2.283 ns skew at slow) had both figures set by one
register that the grouping had put 250 um from its gate copy; run 14's
grouping (at most six registers within 60 um) removed it. The skew that is
left has two tails, read on the routed database before repair with the
flow's extraction (see the record of run 14):

- Late, up to 2.45 ns against a mean of 1.89 ns (slow corner, no derate):
  gate copies of mute gates 3 and 5 behind tree nets that routing made longer
  than the clock stage estimated; the worst reached its leaf buffers with a
  0.73 ns slew.
- Early, 236 pins from 1.47 to 1.69 ns: the registers that hang directly on
  the small branches (the free registers and mute gates 0, 1, 2 and 6), whose
  subtrees are shallow and have no gate copy ahead of them.

A repair of both tails on the routed wires (repeaters on slow tree nets and
delay at the roots of early subtrees) was tried on run 14. It cut the skew
only from 0.982 to 0.888 ns (flow extraction), while the trunk repeater
pushed insertion delay to 2.810 ns, so it is not used. Balancing the register subtrees against the gated registers
at the clock stage, and a clock wire estimate that matches the routed detours,
are the causes still to be taken.
