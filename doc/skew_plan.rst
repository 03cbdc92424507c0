Tralee-ICS skew plan
====================

The core tree starts at the clock mux that selects ``scan_clk`` in test mode.
The mux drives the seven mute clock gates (``sg13g2_slgcp_1``) and one branch
buffer (``sg13g2_buf_8``) that takes the free registers. The fan-out buffer
that the RTL draws behind the mux is removed with the other synthesis buffers
at the floorplan, and the branch buffer takes its place, so the mux drives
eight loads. Below each gate, the clock tree stage moves the registers onto
a branch buffer of their own, and the macros onto another, and leaves the
synthesized clock gates on the gate's output. The tree builder then builds each branch and each
gate output as a tree of its own, and the stage delays every branch that
arrives early to the latest one with delay cells at its root. The ring tree
is built the same way from its own mux and has no offsets.

An offset is the mean arrival of a group's clock pins, less the mean arrival
of all ``core_clk`` flip-flops at the same corner. Each arrival is taken
midway between its early and late value, with the 5% derates of the
functional constraints. Tree stages roughly halve their delay from the slow to
the fast corner, so every offset is planned for each corner.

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
     - The 512x64 read path keeps about 1.0 ns for wire and skew with no
       offset. An early offset of up to -0.6 ns (slow) and -0.3 ns (fast)
       is held back until routed timing shows that the read path needs it.
   * - history, power and error macros
     - ``u_history_*.macro`` ``u_power.macro`` ``u_error.macro``
     - 0.00
     - 0.00
     - The 256-word read paths keep about 2.3 ns with no offset.
   * - coefficient and power read registers
     - ``bank_data[*]`` ``u_normalization.read_data[*]``
     - 0.00
     - 0.00
     - They capture the read paths above, so an offset here would only move
       the margin between the read and the following lane stage.
   * - partition-sum accumulators
     - ``estimate_i[*]`` ``estimate_q[*]``
     - 0.00
     - 0.00
     - The partition sum is a one-cycle loop, which gains nothing from skew.
   * - gate-enable registers
     - ``datapath_clock_enable`` ``output_clock_enable``
     - 0.00
     - 0.00
     - The enable path into a first-level gate has the period less the
       latency from the gate to the leaves, at least 5.7 ns with the
       uncertainty, so a balanced arrival is enough.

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

No routed database of the block has been checked yet. Enter the achieved
offsets of each group at both corners here from the output of
``make clock-check`` on the final database.
