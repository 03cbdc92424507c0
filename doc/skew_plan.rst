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
     - Run 15 gave -0.01 ns (slow) and +0.02 ns (fast). The 512x64 read
       path out of the banks kept +1.107 ns at slow and the write path
       into them +5.374 ns, so no offset is planned. Hold into them kept
       +0.117 ns at fast (run 14 missed by 0.035 ns on one address pin),
       and an earlier bank clock would cost the read path.
   * - history, power and error macros
     - ``u_history_*.macro`` ``u_power.macro`` ``u_error.macro``
     - -0.20
     - -0.05
     - The macros are leaf sinks with no gate copy ahead of them, so they
       are clocked one gate delay before the gated registers (run 15:
       -0.235 and -0.108 ns). The early clock gives their read paths
       +2.648 ns at slow, and hold into them kept +0.131 ns at fast.
   * - coefficient and power read registers
     - ``bank_data[*]`` ``u_normalization.read_data[*]``
     - 0.00
     - 0.00
     - They capture the bank read (+1.107 ns at slow in run 15) and hold
       kept +0.127 ns into them at fast, so an offset would only move margin
       between the read and the following lane stage.
   * - partition-sum accumulators
     - ``estimate_i[*]`` ``estimate_q[*]``
     - 0.00
     - 0.00
     - The partition sum is a one-cycle loop, which gains nothing from
       skew. Run 15 kept +1.243 ns of setup into them at slow and +0.091 ns
       of hold at fast.
   * - gate-enable registers
     - ``datapath_clock_enable`` ``output_clock_enable``
     - -0.25
     - -0.08
     - These free registers hang on the branch of the free registers, with
       no gate copy ahead of them (run 15: -0.261 and -0.102 ns). The
       enable paths into the mute gates kept +4.858 ns of setup at slow and
       +0.123 ns of hold at fast.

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

``make clock-check`` on run 18, the block that sign-off passed (run 16's
stages and a fifth repair round for slew and hold), with sign-off's
extracted parasitics, read the arrivals below. Every group meets its planned
offset at both corners, within 0.073 ns. Insertion delay meets its limit at
both corners (run 15: 2.781 ns at slow), and skew outside offsets meets at
the fast corner and misses at the slow one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean flip-flop arrival
     - 1.957 ns
     - 0.914 ns
   * - Insertion delay (latest pin, ``slot_parity``)
     - 2.617 ns
     - 1.302 ns
   * - Skew outside offsets
     - 1.002 ns
     - 0.536 ns
   * - Coefficient banks
     - -0.073 ns
     - -0.016 ns
   * - History, power and error macros
     - -0.226 ns
     - -0.102 ns
   * - Coefficient and power read registers
     - +0.038 ns
     - +0.042 ns
   * - Partition-sum accumulators
     - -0.028 ns
     - -0.024 ns
   * - Gate-enable registers
     - -0.253 ns
     - -0.097 ns

The fourth repair round moved ten port registers of mute gate 5's branch
(``slot_active``, ``slot_cycle[*]`` and ``expected_bin[*]``), which sign-off
read 0.43 to 0.69 ns after the mean, onto three new buffers fed from higher
up their own clock paths. None of them is in a group above. The paths that
the groups serve have these slacks on run 18, setup at slow and hold at
fast, read by the same check:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup into
     - Setup out of
     - Hold into
     - Hold out of
   * - Coefficient banks
     - +5.676 ns
     - +1.107 ns
     - +0.147 ns
     - +2.048 ns
   * - History, power and error macros
     - +6.025 ns
     - +2.645 ns
     - +0.153 ns
     - +1.421 ns
   * - Coefficient and power read registers
     - +1.107 ns
     - +2.235 ns
     - +0.153 ns
     - +0.151 ns
   * - Partition-sum accumulators
     - +1.242 ns
     - +1.599 ns
     - +0.151 ns
     - +0.151 ns
   * - Gate-enable registers
     - +4.856 ns
     - +5.170 ns
     - +0.238 ns
     - +0.219 ns

The skew has two tails. The late one sits in the last tree levels of the
branches that span the die, mute gate 5's above all. The tree builder left
some of their level-4 buffers driving leaf buffers and gate copies 500 to
1,100 um away, where another buffer of the same level stood within 13 to
290 um. The longest such net (1,122 um) clocks the transmit-data input
registers and the sequencer's registers, and run 15's latest pin
(``bank_address[1]``) hung on another of them. Run 18's (``slot_parity``)
hangs on the same branch. The early tail is the
register subtrees of the small branches (the free registers and mute gates
0, 1, 2 and 6), which the tree builder builds beside each branch's gate-copy
subtree and which came 0.10 to 0.20 ns before it already at the clock stage,
while the stage balances only whole branches.

Three attempts on the skew have missed, so it stands as a listed miss:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew at slow
     - Why it missed
   * - Run 14: tree from the latency budget (mux and trunk at the centre,
       gate copies at the leaves, branches balanced to the mean)
     - 0.999 ns (sign-off extraction)
     - both tails above
   * - Repair of run 14's routed tree (repeaters on slow tree nets, delay at
       early subtree roots)
     - 0.888 ns (flow extraction)
     - the repeaters raised insertion delay to 2.810 ns
   * - Trial 15a: each subtree below a branch balanced on its own, far loads
       moved to the nearest buffer of their tree level
     - 0.996 ns (routed, before repair)
     - no buffer of that level stands near the sequencer's registers, and the
       registers moved there came 0.80 ns after the mean

Trial 15b gave large branches trees of their own by region, which removed
the long last-level nets at the clock stage but put the regions 0.14 to
0.39 ns late, behind one more buffer level, so it was not routed. The runs
are recorded in "Trials 15a and 15b: balancing the clock tree below the
branches". What is left to try is a tree of the branches' last levels
drawn by this project (taps placed at the register clusters and wired on
Metal4 and Metal5), in place of the tree builder's.
