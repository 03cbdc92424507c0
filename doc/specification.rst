Tralee-ICS block specification
==============================

Tralee-ICS is the four-by-four frequency-domain feedback canceller of an
on-frequency repeater. It sits between the overlap-save FFT and IFFT blocks
that serve four transmit and four receive antennas on a 1.4 MHz channel
(1.92 Msps complex). For every 64-point bin it multiplies two partitions of a
4x4 complex leakage matrix by the transmit spectra of the current and the
previous block, sums over partitions and sends the estimate on to the IFFT.
When the error spectra return, it adapts the matrix with an unconstrained
NLMS update, normalized per bin and per transmit antenna.

The block is implemented flat in IHP SG13G2 at 115.2 MHz (8.680 ns), with
eight single-port SRAM macros. Ports, registers and their behaviour are in the
interface document (Tralee-ICS interface). This document gives the arithmetic,
the ordering of work, the micro-architecture, and the clock, floorplan and
power plans with the sizes derived from them.

Notation
--------

n is the transmit block, k the bin (0 to 63), p the partition (0 or 1), r the
receive antenna and t the transmit antenna (0 to 3). X(n,t,k) is a transmit
sample, E(m,r,k) an error sample, W(p,r,t,k) a coefficient, P(t,k) a smoothed
power and S(t,k) a step. Complex products are formed in the usual way,
(a+jb)(c+jd) = (ac-bd) + j(ad+bc), and conj negates Q. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. sat_N clamps to
the range of an N-bit signed number.

Arithmetic
----------

Every step below is exact integer arithmetic, and the RTL and the reference
model agree on every bit.

Samples
  X and E are 12-bit signed integers. Their scale is the same, one LSB of the
  transmit FFT output.

Coefficients
  W is stored as 32-bit signed I and Q, with the value w = W / 2^30. The
  estimate uses the upper half, Wh = W >>> 16, so w = Wh / 2^14 there.

Estimate
  For each r, the accumulator sums eight complex products over p and t:
  A(r) = sum over p, t of Wh(p,r,t,k) x X(n-p,t,k). Each product is below
  2^27 in magnitude and the sum below 2^31, so the 32-bit accumulator never
  wraps. The output is Y(r) = sat_16((A(r) + 2^13) >>> 14) for I and Q alike,
  in the same LSB as X and E. ``EST_SAT_COUNT`` counts the estimates in which
  any of the eight components was clamped.

Power
  P(t,k) is stored as a 20-bit float: a 5-bit exponent pe and a 15-bit
  mantissa pm, with the value P = pm x 2^pe / 2^16. In fixed point with 16
  fraction bits, F = pm << pe. For each slot with transmit sample x = X(n,t,k):

  - Q = (x_I^2 + x_Q^2) << 16
  - F' = F + ((Q - F) >>> beta)
  - if F' < 2^15: pe = 0, pm = F'; otherwise pe = bitlength(F') - 15 and
    pm = F' >> pe (truncated)

  F' never becomes negative. The float loses at most 2^-14 of P, so an
  increment is lost only when |Q - F| / 2^beta is below P x 2^-14. With beta
  at most 7 that is a dead zone of under 1% of P, at any level. A -30 dBFS
  bin therefore leaves the floor and reaches its power like a full-scale bin.

Step
  S = mu / (P + delta), with mu = MU / 2^16 and delta = DELTA in units of
  one LSB squared, so with D = F' + (DELTA << 16) (the new power), S = MU / D.

  - If D = 0, D is taken as 1.
  - L = bitlength(D). d is D normalized to 16 bits: D << (16 - L) if L is at
    most 16, else D >> (L - 16), truncated. d lies in [2^15, 2^16).
  - q = floor(2^31 / d), which lies in [2^15, 2^16].
  - z = MU x q. If z = 0, S is zero.
  - Otherwise lz = bitlength(z), the 8-bit mantissa sm = z >> (lz - 8) (or
    z << (8 - lz) if lz is under 8) lies in [128, 255], and the exponent is
    se = 16 + L - lz.
  - If se is above 30, S is zero. If se is below 0, se = 0 and sm = 255.

  S is stored as 12 bits, se in ``[11:7]`` and sm - 128 in ``[6:0]``, with the
  value S = sm x 2^(-7-se). se = 31 encodes zero. After reset every power
  word is zero, so P is zero. The all-zero step field would read as 1.0, but
  it is never used: blocks 0 to 2 write every step before block 3 first reads
  one.

  The reciprocal q is exact. The RTL forms it from a table seed and a Newton
  step, followed by one correction step that compares d x q with 2^31, so
  that no rounding of the seed reaches the result.

Gains
  For each partition p and transmit antenna t of the update in the slot of
  bin k of block n, with x = X(n-3-p,t,k) and the step S(t,k) as stored before
  the slot:

  - G_I = (sm x x_I + 8) >>> 4
  - G_Q = (-(sm x x_Q) + 8) >>> 4
  - ge = se

  G is 16-bit signed. If S is zero, G is zero.

Update
  For each p, r and t, with e = E(n-3,r,k): U = G(p,t) x e, a complex
  product whose components lie below 2^28 in magnitude. The coefficient
  becomes

  W' = sat_32(W + U x 2^(27-ge))

  for I and Q alike, where for ge above 27 the product is shifted right
  arithmetically by ge - 27. The exact sum is clamped, so an increment of any
  size saturates cleanly. ``COEF_SAT_COUNT`` counts the slots in which any
  component was clamped. This gives w' = w + S x e x conj(x), the NLMS
  update of the plan.

Ordering rule
-------------

Each transmit bin, received or inserted by the framing rule, opens one slot.
In the slot of bin k of block n, in this order:

1. The estimate of bin k uses the coefficients as they stood before the slot.
2. If n is 3 or more, the coefficients of bin k are updated with error block
   n-3, using the step S(t,k) as stored before the slot, provided that
   ``ADAPT`` is set for block n and error bin k of block n-3 was accepted on
   time. If the bin is missing, the update is skipped and ``SKIP_COUNT``
   increments, with ``ADAPT`` set or not. The coefficients W(p,r,t,k) of a
   receive antenna r whose hold bit ``HOLD_RX``\ r is set for block n are left
   as they are, for both partitions and every t (ECO 1).
3. P(t,k) is smoothed with X(n,t,k) using ``BETA`` of block n, and S(t,k) is
   formed with ``MU`` and ``DELTA`` of block n and stored.

Error block m is applied in block m+3 because error block m can only return
once the IFFT has the whole estimate block m, and the round trip through the
IFFT, the subtraction at the sample rate (32 new samples at 60 cycles) and
the FFT takes well over one block. The deadline of error bin k of block m is
the cycle in which transmit bin k-1 of block m+3 is accepted (bin 63 of block
m+2 for k = 0). An error bin accepted in that cycle or earlier is written into
the error buffer at the start of the next slot, and its words are fetched in
slot k-1, ahead of slot k. An error bin accepted later is counted as late and
dropped. The slot of bin k of block m+3 retires the error entry of bin k of
block m whether it applied it or not, so a late bin never blocks the next
block. No error bin of block m reaches its entry before the slot of bin k of
block m-1 has started (``err_ready`` is held low until then), so the 2-bit
block tag never aliases.

Settings apply as the interface document states, at a bin 0 slot. The
reference model takes the block from which each setting applies from
``APPLIED_BLOCK``, so it follows this rule regardless of port timing.

Adaptation hold (ECO 1)
-----------------------

ECO 1 adds four hold bits to ``CONTROL``, one for each receive antenna, so
that you can freeze the coefficients of one receive path while the others
keep adapting, for example while that path is being calibrated. The bits are
settings and travel with ``ADAPT``:

1. The ring node keeps them beside ``ADAPT`` and sends them in the settings
   request words, which are loaded when the request rises and held until the
   handshake is idle again.
2. The core end captures them with the other settings, in the first cycle of
   the synchronized request.
3. The sequencer applies them with the other settings at the slot of bin 0
   and keeps them as ``applied_hold`` until the next bin 0 that applies
   settings. Since settings apply only at a slot start, ``applied_hold`` is
   constant for the whole of every slot, and the sequencer needs no other
   copy.

In a slot, the hold of receive antenna r removes the update of bank r
and nothing else:

- A lane issues an update group only if the slot applies updates and the
  group's bank is not held. A held group leaves the lane's pipeline empty,
  so it writes nothing back and cannot saturate.
- A bank port skips the update reads and the direct write-backs of a held
  bank, exactly as in a slot without updates. Its pending write-backs, which
  only a lane result fills, still drain in the first windows of the next
  slot.

Two consequences follow. ``COEF_SAT_COUNT`` counts a slot only if a
coefficient that was updated saturated, so a held antenna never adds to it.
The bank of a held antenna sees its estimate reads as usual and no update
read or write of the held slot. In the slot of bin 0 of the first held
block, though, it can still take the pending write-back of bin 63 of the
block before, whose update was not held. ``SKIP_COUNT`` does not depend on
the hold bits.

The hold logic touches no macro pin. The bank-port gate lies in front of the
enable and write registers of each macro, whose outputs reach the macro pins
with no logic between them, and the lane gate lies in front of the first
pipeline register. The bits were first built as ECO 1 on the frozen block
(Tralee-ICS ECO 1 plan). The block is now laid out with them from the RTL.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - input stage
     - Registers the transmit bin, applies the framing rule, inserts zero
       bins, writes history and holds X(n) for the lanes
   * - error stage
     - Registers the error bin, judges its deadline, tags it with its block
       number modulo 4, writes it into the error buffer at the start of the
       next slot, keeps the valid and tag bits of each bin's entry
   * - bin sequencer
     - Slot engine with a static schedule per ``LANES``: memory addresses,
       write enables, lane operand selects, block and bin counts, skip
       counting and memory initialization after core reset
   * - lanes (``LANES`` of them)
     - Pipelined complex multiply of a 16-bit by a 12-bit operand, then
       accumulate for the estimate or shift, add and saturate for the update
   * - normalization unit
     - Power smoothing read-modify-write, the step reciprocal, and the eight
       gains G(p,t) of the next slot
   * - output stage
     - Rounds and saturates the estimate, two-entry buffer to ``est_*``
   * - register ring
     - Ring node on ``ring_clk`` with the settings registers, and the core end
       of the settings and snapshot handshake on the free branch of
       ``core_clk``
   * - wrappers
     - Clock muxes, fan-out stage, mute clock gates, reset synchronizers and
       the SRAM wrappers

``LANES`` is a parameter from 3 to 5. The block sustains one bin every 24
cycles at every value. The built design has 3 lanes, the value whose first
synthesis comes nearest the planned 32,000 cells:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Logic cells (buffers and ties aside)
     - Flip-flops
   * - 3
     - 42,444
     - 5,879
   * - 4
     - 45,260
     - 5,885

Both counts come from the flow's first synthesis at the slow corner, before
scan insertion (``make synth``), on the same RTL. The pipeline stages added
after the first placement bring the built design to 44,261 logic cells and
6,348 flip-flops. Every value is above the plan's estimate, because
each lane holds four 16 by 12 multipliers and about 740 pipeline flip-flops,
and the kit has no full-adder cell.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 28 6 18 12 12

   * - Memory
     - Macro
     - Count
     - Word
     - Address
     - Accesses per slot
   * - coefficients, one bank per r
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - I ``[31:0]``, Q ``[63:32]``
     - {p, k, t}
     - 16 reads, 8 writes
   * - transmit history, antennas 0-1 and 2-3
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 2
     - two antennas of 12-bit I and Q
     - {n mod 4, k}
     - 1 write, 3 reads
   * - power and step
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - pe, pm ``[19:0]``, S ``[31:20]``
     - {k, t}
     - 4 reads, 4 writes
   * - error buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - 12-bit I and Q ``[23:0]``
     - {k, r}
     - 4 reads, up to 4 writes

History holds four blocks. In slot k of block n the lanes read X(n-1,k+1) for
partition 1 of the next bin, and the normalization unit reads X(n-3,k+1) and
X(n-4,k+1) for the next slot's gains. X(n,k) is written in slot k, after
X(n-4,k) was read in slot k-1. The valid and tag bits of the error buffer
are kept in registers, one set per bin, so the error stage can judge an entry
without a read.

Every macro has A_DLY tied high, as its datasheet asks, and A_BM tied high,
since every write is a whole word. The BIST port is tied off. Read data is
registered in the cycle after the access, in registers placed along the
macro's pin edge.

After a core reset the sequencer writes zero into every word of every macro
(512 cycles, the banks and the 256-word macros in parallel) with
``tx_ready`` and ``err_ready`` low.

Bin schedule
------------

A slot is 24 cycles, six windows of four cycles. A lane group is four
consecutive multiplies for one pair of partition and receive antenna, over
t = 0 to 3. Each slot has 16 groups: four estimate groups for partition 0 of
bin k, four for partition 1 of bin k+1, and eight update groups for bin k.
Each coefficient bank serves one group of its receive antenna per window, a
read group or the write-back of an update group. The estimate reads of a bin
precede its update write-backs.

With 4 or 5 lanes the slot's work fits in its 24 cycles and lane r serves
bank r. The fifth lane takes the partition-0 update of bank 3 and the
partition-1 update of bank 2. With 3 lanes every bank is busy 24 of 24 cycles, so slots overlap: a
slot's last write-backs fall in the first windows of the next slot, from a
pending-write register per bank, and a new slot starts 24 cycles or more
after the last one, once the tail has drained. The write-backs of bin k never
meet a read of bin k, since bin k is next read in slot k-1 of the next block.

The schedule tables for ``LANES`` = 3, 4 and 5 are generated by one script,
which also checks bank, lane and order conflicts at every slot spacing from
24 to 31 cycles and after an idle gap, and fails on any conflict.

Latency, with 4 lanes, in cycles from the transmit accept: slot start and
coefficient address, SRAM access, read register, operand select, multiply,
complex combine, accumulate of the four partition-0 products, saturate and
output register, 11 cycles in all. With 3 lanes the last partition-0 group
ends four cycles later (15). The bound is 16 cycles at every ``LANES`` value.
The estimate accumulators start at 2^13, so the output stage only shifts and
clamps.

The partition sum is one accumulator per receive antenna. Partition 1 of bin
k+1 (from X(n-1), already in history) is accumulated in slot k, and partition
0 completes it once X(n,k+1) arrives. This accumulate is a one-cycle loop,
and pipelining cannot remove it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 8.680 ns
     - repeater clock generator, 60 times the sample rate
     - datapath, memories, the core end of the ring handshake
   * - ``ring_clk``
     - 50 ns
     - chip configuration ring, asynchronous to ``core_clk``
     - register ring
   * - ``scan_clk``
     - 40 ns
     - test controller
     - both domains, in shift mode only

The core tree is: clock mux (``test_mode`` selects ``scan_clk``), a fan-out
buffer stage (IHP allows a fanout of 8 on clocks), then the mute clock gates
(sg13g2_slgcp_1) at the first gated level, one per group: each lane, the
normalization unit with its macro, history and error stage with their
macros, the sequencer with the input stage and the coefficient banks, and the
output stage. The mute controller, the reset synchronizers, the ring handshake
core end and the gate-enable registers stay on the free branch. Fine-grain
gates from synthesis sit below the mute gates. Every gate passes the clock
while ``test_mode`` or ``scan_en`` is high. The insertion delay of the core
tree, counting mux, fan-out stage and gate, is at most 2.7 ns.

``mute`` is sampled by a free-branch register at normal leaf latency, since
it is a port register. Only the gate-enable registers behind it are early.
Every gate but the output stage's closes when the slot in flight has ended,
and the output stage's closes once its buffer is empty, so back-pressure on
``est_ready`` keeps only that group running while muted.

The two modes are ``func`` (``test_mode`` and ``scan_en`` held at 0) and
``shift`` (both held at 1, both domains on ``scan_clk``). Every flip-flop is
a scan flip-flop. Chains are stitched by location, each within one domain,
and none ends on the first stage of a synchronizer.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner (1.08 V, 125 C)
   * - 512x64 read to register
     - 8.68 - 0.26 uncertainty - 6.50 x 1.05 access with derate - 0.33
       scan-flop setup - 0.2 clock-path derate = 1.0 ns for wire and skew
   * - 256-word read to register
     - the same with 5.26 ns access, about 2.3 ns
   * - macro input hold
     - A_DIN and A_ADDR hold is 0.85 to 1.06 ns at the slow corner and 0.34
       to 0.41 ns at the fast one, so hold into the macros binds at the slow
       corner and is repaired there
   * - partition-sum loop
     - 32-bit accumulate of a 28-bit product in one cycle, 8.4 ns
   * - mute gate enable
     - launched on the free branch, captured at a first-level gate, about one
       period less the early branch latency
   * - ports against ``core_clk``
     - ``tx_*`` and ``mute`` 3.5 ns, ``err_*`` 3.9 ns, ``est_*`` 4.3 ns,
       both directions, from the mean clock arrival at the port registers
   * - ``ring_*``
     - 20 ns against ``ring_clk``
   * - scan ports
     - 20 ns against ``scan_clk`` in ``shift``

Uncertainty is 260 ps for setup and 50 ps for hold on ``core_clk``, 1.0 ns
and 50 ps on ``ring_clk``. Derates are 5% early and late on cells and nets.
Setup is met at the slow corner, hold at the slow and the fast corner
(1.32 V, -40 C).

Floorplan
---------

The eight macros take 0.841 mm2: 512x64 is 784.48 x 191.34 um, 256x48 is
596.48 x 118.78 um, and 256x32 is 416.64 x 118.78 um. The outline is a
rectangle of 1.4:1, wide side east-west, sized from the synthesized netlist
for a starting utilization of 53%, and fixed at RTL freeze.

The outline was frozen from the netlist of the RTL at freeze (three lanes),
and the flow now takes it from ``frozen_die``. The figures are those that the
floorplan stage printed for that netlist, after the synthesis buffers are
removed and before scan cells, ties and repair buffers are added. The error
stage's change after freeze (deadlines judged a cycle ahead) raised the
standard-cell area entering placement to 0.7869 mm2 and the starting
utilization to 53.4% (run 13).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area entering placement
     - 0.7757 mm2 (775,665 um2)
   * - Macro area
     - 0.8411 mm2 (841,086 um2)
   * - Core
     - 2072.64 x 1470.42 um (3.0477 mm2)
   * - Die
     - 2091.84 x 1493.10 um (3.1233 mm2)
   * - Aspect ratio
     - 1.401:1, wide side east-west
   * - Starting utilization
     - 53.0%

The block has three lanes. Every lane is wired to all four coefficient
banks, because a lane's operand select takes the bank from its pipeline, and
every bank port takes write-backs from every lane. In a slot, though, each
lane reads mainly one bank, and bank 3 is the one bank that all three lanes
share.

.. list-table:: Read groups per slot, from the schedule for three lanes
   :header-rows: 1

   * - Lane
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0
     - 4 (both estimates, both updates)
     - 0
     - 0
     - 1 (update, partition 1)
   * - 1
     - 0
     - 4
     - 0
     - 2 (both estimates)
   * - 2
     - 0
     - 0
     - 4
     - 1 (update, partition 0)

Each update group writes its results back to the bank that it read. The
lanes are placed by the timing-driven placer, which puts them in the east
half of the block, between the banks. Lane 1 lies east of the middle macro
row, between banks 1 and 3, which it reads for six of its groups, and next to
the output stage. Lane 0 lies above banks 0 and 1, and lane 2 east of the
power macro, below bank 3, the bank that every lane shares.

::

              north: mute, ring_*, clocks, resets, test
      +----------------------------------------------------------+
      | [ bank 2, pins south ]      [ bank 3, pins south ]       |
      |   normalization                                          |
      | [ hist 1 ] [ pwr ]                   lane 2              |
      | input  error                         lane 1       output |  east: est_*
      | [ hist 0 ] [ err ]                                       |
      |                 lane 0         bank ports                |
      | [ bank 0, pins north ]      [ bank 1, pins north ]       |
      +----------------------------------------------------------+
      west: tx_*, err_*

Every macro keeps its pin edge horizontal (R0 or MX), facing the logic that
reads it, and the coefficient banks are flush with the north and south core
edges. The read and write-data registers of each bank are placed along its
pin edge, at the x of their pin, because the 512x64 read leaves only 1.0 ns
for wire and skew. Soft blockages keep the channels at macro corners clear of
logic.

Fencing each lane beside the bank that feeds it most was tried at global
placement and is not used. Lanes 0 and 2 were fenced in the west bands
between their bank and the middle macro row, and lane 1 at the east end of
the middle band, as exclusive regions that held each lane's registers and
the gates that reach only them. Both placement trials started from run
10's grid database. Setup WNS and TNS are the slow-corner figures that the placement
stage prints. The lane paths and the wirelength come from the placed
databases, with placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS
     - Setup TNS
     - Worst path inside a lane (lanes 0, 1, 2)
     - Signal wirelength (HPWL)
   * - placer alone
     - +0.243 ns
     - 0.00 ns
     - +0.688, +0.243, +0.523 ns
     - 2.88 m
   * - lanes fenced
     - -2.253 ns
     - -122.54 ns
     - -0.877, -2.253, -1.215 ns
     - 3.59 m

The fenced run's global placement diverged and fell back to an overflow of
0.169. Cells that belong to no region, such as the buffers that
timing-driven placement adds and the ties, may not be placed inside an
exclusive fence, so those on lane nets were kept outside it, away from the
multipliers that they serve. Only the placement stage was run, so neither
layout was taken through the clock tree or routing.

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal
straps that cross the SRAM Metal4 supply pins, and TopMetal1 vertical straps
that carry the block's supply pins. TopMetal2 is left to the chip.

The static IR drop is at most 2% of the supply on each rail.
