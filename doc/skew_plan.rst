Tralee-ICS skew plan
====================

The core tree is distributed by region. The clock mux that selects
``scan_clk`` in test mode stays beside the ``core_clk`` port on the north
edge. A trunk inverter beside it drives a clock spine that runs down the
block east of the middle macros, and the spine's branches carry the ungated
clock to the 16 regions. In each region a copy of the mute gate stands for
every enable found there, and the registers of the free class hang on the
branch directly. Below each gate, branch buffers start small local trees,
which the tree builder makes and which stay inside their region. Every local
tree is then delayed at its root to a common target arrival. Only the
macros are planned early.

The same structure carries ``scan_clk`` in shift mode, because the mux sits
above the trunk. The ring tree is built apart, from its own mux, and has no
offsets. It is much shorter than the core tree, and scan chain 0 holds the
ring registers, so in shift mode the ring tree takes ``scan_clk`` through
delay cells ahead of its mux's test input. The clock tree stage adds them
until the ring registers' mean ``scan_clk`` arrival is within 50 ps of the
core registers' at slow, which keeps chain 0's end register near the mean of
the registers on port paths (run 21 missed sign-off's port skew bar without
them: 1.288 ns against 1.2 ns). ``ring_clk`` does not pass them.

Regions
-------

The clock tree stage finds the regions from the placed sinks, which are the
register and macro clock pins and the synthesized gate copies below the mux.
It cuts their bounding box into four equal columns and four rows. The rows
end at the two rows of middle macros (history, power and error), which block
Metal1 to Metal4 so that no vertical wire crosses them:

.. list-table::
   :header-rows: 1

   * - Row
     - From (um)
     - To (um)
     - Contents
   * - 0
     - bottom of the sinks
     - bottom of the lower macro row
     - lanes 0 and 1, banks 0 and 1
   * - 1
     - bottom of the lower macro row
     - midway between the macro rows
     - lower macro row and the cells above it
   * - 2
     - midway between the macro rows
     - top of the upper macro row
     - cells below the upper macro row, and that row
   * - 3
     - top of the upper macro row
     - top of the sinks
     - lanes 2 and 3, banks 2 and 3

On this floorplan the columns are 513 um wide and the rows are 260 to 290 um
tall, so a region's local trees never need to cross a macro row. A sink
belongs to the region that holds its clock pin.

Spine
-----

The trunk drives the two vertical levels, which stand on a spine 250 um east
of the middle macros, where no macro blocks a vertical wire. From the spine,
the horizontal level runs on Metal5, which crosses the macros, to a point
midway between two column centres, and its inverter drives the gates and the
free branch buffers of both regions there. Every stage is an
``sg13g2_inv_16``, which takes about half the delay of an ``sg13g2_buf_16``,
and the four stages from the trunk to the gates keep the clock's sense. The
spine's branches to the left half are longer than those to the right half,
and the balancing below takes up the difference.

The spine's position and depth were judged at global route (trials 19g to
19k in "Trials 19a to 19k: a clock distribution by region"). At 25 um from
the macros, run 19 routed the spine's first net 1.9 times its length and the
trunk 1.5 times, through the congested band beside the macros' pins, and the
mean arrival rose 0.32 ns after routing. At 250 um, and with the spine's root
and the tap stage removed, the mean arrival on global routes was 0.25 ns
earlier.

In run 18 the tree builder's branch nets that spanned the middle macros were
routed 1.5 to 4.8 times their length around them, and those detours made
most of the growth in skew from the clock stage to the routed block (see
"Clock routes against the estimate" below). With the spine, only the
horizontal levels pass over macros, on the layer that is free there.

Mute gates and local trees
--------------------------

Six of the seven mute gates share ``datapath_clock_enable`` and the seventh
takes ``output_clock_enable``. A region gets one gate for each enable that
its sinks are under. The original gates are used first, then copies
(``clock_mute_gate_*``) on the same enable and test-enable nets. Each gate stands at its region's centre.

Each gate, and the spine's branch itself for the free class, drives branch
buffers (``sg13g2_buf_8``) beside the gate, one for each kind of sink:

* synthesized gate copies, which sit a gate delay ahead of their registers
  (kind A),
* registers with no gate copy ahead of them (kind B),
* each macro on its own (kind M), because the tree builder hangs a macro
  near the root of a shared tree, which put the banks 0.38 ns early in
  trial 19a.

The synthesized gates are copied first, as before, until each copy drives at
most six registers within 60 um. The tree builder then builds a tree on each
branch buffer's net, with clusters of at most eight sinks within 100 um, and
a buffer that is left driving more than eight loads has them halved by
location behind buffers of its own.

Balancing
---------

After the trees are built, the stage measures the mean slow-corner arrival
at the register and macro clock pins below each branch buffer, through the
gate copies. The target of a register branch is the arrival that 90% of the
sinks reach, weighted by the branches' sink counts. A macro's branch goes to
the median register arrival plus the macro's planned offset. A branch more
than 50 ps ahead of its goal gets delay cells ahead of its branch buffer,
chosen by the gap left, at most six on one branch, so the branch buffer
always drives the wire to its tree. In run 19, with the delay cells behind
the branch buffer, the latest pin hung on a branch whose ``sg13g2_buf_2``
drove 245 um of wire. The largest
local trees set the target, and the few sinks above it are left alone rather
than delaying every other branch.

Besides the corrections below, the repair rounds after routing change the
tree in three ways that are not balanced again: a clock buffer left with
more than eight loads has them split behind new buffers, a leaf net with
more than 0.18 ns of slew at slow gets a buffer at its far loads, and a port
register clocked more than 0.5 ns after the mean is fed from higher up its
own clock path. Each moves
the pins it touches by 0.1 to 0.2 ns, which ``make clock-check`` on the
final block measures.

The fourth round brings each macro back to its planned offset, since
routing can move a macro's clock off its plan although the clock stage had
balanced it. On sign-off's extraction of the third round, a macro more than
0.08 ns late (midway arrival less the mean flip-flop arrival) loses delay
cells from its branch, chosen by their measured delays, and one more than
0.08 ns early gets an ``sg13g2_buf_2`` (``sg13g2_buf_4`` beyond 0.2 ns)
ahead of its branch buffer.

The fourth and the fifth round treat the planned register groups by clock
leaf, at both corners, since routing can move a whole leaf off the plan
while the clock stage had it on plan. Each round measures every planned
register pin on sign-off's extraction of the round before:

- A leaf whose planned pins average more than 0.10 ns early at either
  corner gets an ``sg13g2_buf_2`` ahead of its driver (``sg13g2_buf_4``
  beyond 0.13 ns at slow), unless that would put a register of the leaf
  more than 0.10 ns late.
- Where a leaf's latest planned pin is more than 0.08 ns late at either
  corner, its planned pins (behind a gate copy, the gate copy's clock pin)
  are fed from a clock net two or more buffer levels higher up their own
  path, through new ``sg13g2_buf_16`` taps of at most eight pins each,
  grouped by location. The net is the one whose predicted worst error at
  both corners is smallest, where a new buffer there is taken to skip the
  delay from that net's loads to the leaf driver's input, and only where
  that is at least 0.03 ns better than the present error. A net takes no
  more taps than keep it at eight loads.

The fifth round's changes are timed on placement estimates of the nets they
touch, and ``make clock-check`` judges the result.

Clock wires are estimated at 0.44 ohm/um and 0.189 fF/um, which run 18's
extraction gave every routed clock layer at the slow corner. The platform's
clock value (2.5 ohm/um) is nearly six times that.

Enables and hold
----------------

The gates are clocked at the spine's branches, about 1.2 ns at slow (0.5 ns
at fast) ahead of the registers, so the enable paths from ``datapath_clock_enable``
and ``output_clock_enable`` lose that time against a full period and gain
it on hold. They kept +3.94 ns of setup at slow at the clock stage of a trial
of this structure, so the gate-enable registers need no early offset, and
they are balanced like the free registers around them. The enable nets reach every gate across the die and are buffered
by timing repair. Every gate copy latches its enable on the same clock edge
as the others, so all gates of one enable open and close in the same cycle,
exactly as the single gate did, when ``mute`` is asserted or released in
mid-traffic.

The spine is ungated, so it runs while the repeater is muted. Its wire
(about 10 mm, 1.75 pF), its 15 inverters and the gates' clock pins come to
about 4 pF, or about 0.7 mW at 115.2 MHz, which would add about 1.3% of full
load to run 18's muted power (1.1%). ``make mute-power-check`` measures it
on the final netlist against the 15% limit.

The spine's nets carry the largest clock currents, about 3.7 mA peak on a
level-2 net that drives about 1 mm of wire. They are routed at minimum width,
because the routing stage takes the tree builder's non-default rules off
every clock net (antenna repair stops on a clock net that keeps its rule).
No check in the flow or in sign-off judges current density on signal wires,
so this is not checked.

The ring tree is not judged by ``make clock-check``. Its paths to and from
``core_clk`` are bounded by maximum delays that ignore clock latency, so its
skew and insertion delay do not enter them.

Latency budget
--------------

Insertion delay is limited to 2.7 ns at the routed block. The plan gives the
clock stage 2.35 ns to the latest pin and routing the other 0.35 ns, which
is what global routes added to trial 19k's clock stage estimate at the
latest pin plus run 19's growth from global routes to extracted wires. The
table gives each stage from the ``core_clk`` port to a register behind a gate
copy, at the slow corner with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Planned (ns)
   * - Port wire and clock mux
     - ``sg13g2_mux2_2``
     - 0.30
   * - Trunk to the spine, with its wire
     - ``sg13g2_inv_16``
     - 0.25
   * - Two vertical levels
     - ``sg13g2_inv_16``
     - 0.25
   * - Horizontal level to the regions
     - ``sg13g2_inv_16``
     - 0.20
   * - Mute gate
     - ``sg13g2_slgcp_1``
     - 0.25
   * - Branch buffer
     - ``sg13g2_buf_8``
     - 0.17
   * - Local tree, two levels and a group buffer
     - ``sg13g2_buf_16``, ``sg13g2_buf_8``
     - 0.55
   * - Synthesized gate copy, at most six registers
     - ``sg13g2_slgcp_1``
     - 0.23
   * - Spread inside and between local trees
     -
     - 0.15
   * - Total to the latest pin at the clock stage
     -
     - 2.35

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
     - -0.30
     - -0.15
     - An early bank clock launches the 512x64 read earlier, and that path
       kept only +1.107 ns at slow in run 18. It also eases hold into the
       banks, which binds at slow (0.85 to 1.06 ns of Liberty hold on
       ``A_DIN`` and ``A_ADDR``). It costs setup on the write paths into
       the banks (+5.676 ns in run 18) and hold on the read data at fast,
       which has the 1.9 ns access time.
   * - history, power and error macros
     - ``u_history_*.macro`` ``u_power.macro`` ``u_error.macro``
     - -0.20
     - -0.10
     - The same as for the banks, on 256-word read paths that kept
       +2.645 ns at slow in run 18 with the macros 0.23 ns early. Each macro
       has a branch of its own, which the balancing delays to its offset.
   * - coefficient and power read registers
     - ``bank_data[*]`` ``u_normalization.read_data[*]``
     - 0.00
     - 0.00
     - They capture the bank read (+1.107 ns at slow in run 18), and an
       offset would only move margin between the read and the following
       lane stage.
   * - partition-sum accumulators
     - ``estimate_i[*]`` ``estimate_q[*]``
     - 0.00
     - 0.00
     - The partition sum is a one-cycle loop, which gains nothing from
       skew. Run 18 kept +1.242 ns of setup into them at slow and +0.151 ns
       of hold at fast.
   * - gate-enable registers
     - ``datapath_clock_enable`` ``output_clock_enable``
     - 0.00
     - 0.00
     - They sit on free branches that are balanced like the rest. The gates
       they feed are clocked at the spine's branches, about 1.2 ns ahead,
       which still
       leaves the enable paths nearly 4 ns of setup at slow and adds to
       their hold.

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
       counting mux, spine, gates and local trees
   * - Skew outside scheduled offsets
     - 0.6 ns
     - Spread of the midway arrivals of all ``core_clk`` clock pins, each less
       its group's planned offset
   * - Offset error
     - 0.15 ns
     - Midway arrival of every clock pin of a planned group, macro or
       register, less the mean flip-flop arrival and the group's planned
       offset

``make clock-check`` reads the final database, with the parasitics that
sign-off extracted when they are newer than the database.
``make clock-check-cts`` reads the clock stage's database on the stage's own
estimate. Both judge each clock pin of every group in the table of planned
offsets on its own, at both corners, so a single pin more than 0.15 ns off
its plan fails the check even when its group's mean meets the plan. Pins in
no group are held by the skew limit alone.

For each group and corner the check prints the number of pins judged and
the number over the limit, the group's mean offset, and its worst pin with
the pin's midway arrival, its plan and its error. Up to ten pins over the
limit follow by name. Every judged pin, with the cell that drives its clock
net, is listed in ``offsets_slow.txt`` and ``offsets_fast.txt`` in the
check's output folder. When you change an offset in the clock tree script,
change it in the table above in the same commit.

``make clock-check-fault`` shows the check rejecting two bad inputs. In the
first, the skew plan's slow offset for the coefficient banks is moved by
0.2 ns. In the second, the clock pin of ``estimate_i[0]`` is put behind an
``sg13g2_dlygate4sd2_1`` in a copy of the database. That moves the one pin
about 0.3 ns later at slow (about 0.13 ns at fast) and the group's mean by
about 2 ps. The check must report exactly one accumulator pin over the
limit at slow, name ``estimate_i[0]`` as the worst, and keep the group's
mean within 0.15 ns. It runs on the final block as part of
``make check-faults``, where the copy is newer than sign-off's parasitics
and is therefore extracted by the check itself. To run it on the clock
stage's database, set ``CLOCK_FAULT_DB`` to that database and leave
``CLOCK_FAULT_SPEF_DIR`` empty.

Routed arrivals
---------------

``make clock-check`` on the final block of run 33, with sign-off's
extraction, read the arrivals below. Every limit holds at both corners.
Each group row gives its mean offset from the mean flip-flop arrival and,
in parentheses, the error of its worst pin against its plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean flip-flop arrival
     - 2.062 ns
     - 0.938 ns
   * - Insertion delay (latest pin)
     - 2.411 ns (``gain_q[6]``)
     - 1.121 ns (``gain_q[6]``)
   * - Skew outside offsets
     - 0.395 ns
     - 0.223 ns
   * - Coefficient banks
     - -0.339 ns (-0.058 ns, ``u_bank_2``)
     - -0.150 ns (+0.026 ns, ``u_bank_0``)
   * - History, power and error macros
     - -0.175 ns (+0.080 ns, ``u_history_1``)
     - -0.063 ns (+0.049 ns, ``u_error``)
   * - Coefficient and power read registers (288 pins)
     - -0.021 ns (-0.081 ns, ``bank_data[107]``)
     - -0.009 ns (-0.043 ns, ``bank_data[239]``)
   * - Partition-sum accumulators (192 pins)
     - -0.042 ns (-0.099 ns, ``estimate_q[23]``)
     - -0.027 ns (-0.062 ns, ``estimate_i[46]``)
   * - Gate-enable registers
     - -0.050 ns (-0.075 ns, ``output_clock_enable``)
     - -0.035 ns (-0.062 ns, ``output_clock_enable``)

The sixteen read registers on the left half of spine row 2, up to 0.157 ns
late at slow on sign-off's extraction of the third round, are fed by two
taps of the fourth round and end between -0.026 and -0.010 ns at slow and between
-0.004 and +0.011 ns at fast.

Clock routes against the estimate
---------------------------------

``make clock-routes`` compares the clock stage's estimate of every
``core_clk`` net with its routed wires and the flow's extraction. On run 18
the spread grew 0.468 ns from the clock stage to the routed block. Putting
one class of nets back to its estimated delays ranks the causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Share of the growth
   * - Tree nets with pins on both sides of a middle macro, routed 1.5 to
       4.8 times their length around it (28 nets over 300 um)
     - about 0.43 ns
   * - Clock stage's wire values (Metal5 resistance read as zero, vias left
       out, no slow-corner scale)
     - about 0.04 ns
   * - Branch nets
     - about -0.03 ns
   * - Coupling and layer choice on leaf and gate-copy nets
     - under 0.025 ns

Extraction gave 0.436 to 0.441 ohm/um on every routed clock layer from
Metal2 to Metal5, so layer choice barely matters for resistance, and length
does. The spine above is the answer to the first cause, and the clock stage's
wire values to the second. On run 20's regional tree the same comparison
found no clock net with pins on both sides of a macro routed over 1.5 times
its length, and the spread grew 0.092 ns, mostly on the spine's horizontal
wires.

Earlier structures
------------------

Three attempts with one tree per mute gate, each gate's branch spanning the
die, missed the skew limit at slow. They are recorded in "Runs 11 to 13:
clock tree from the centre", "Run 14: gate copies of six, repair in two
rounds" and "Trials 15a and 15b: balancing the clock tree below the
branches".

.. list-table::
   :header-rows: 1

   * - Attempt
     - Skew at slow
     - Why it missed
   * - Run 14: tree from the latency budget (mux and trunk at the centre,
       gate copies at the leaves, branches balanced to the mean)
     - 0.999 ns (sign-off extraction)
     - last-level nets 500 to 1,100 um long, detoured around the middle
       macros, and early register subtrees
   * - Repair of run 14's routed tree (repeaters on slow tree nets, delay at
       early subtree roots)
     - 0.888 ns (flow extraction)
     - the repeaters raised insertion delay to 2.810 ns
   * - Trial 15a: each subtree below a branch balanced on its own, far loads
       moved to the nearest buffer of their tree level
     - 0.996 ns (routed, before repair)
     - no buffer of that level stood near the sequencer's registers
