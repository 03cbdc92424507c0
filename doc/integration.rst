Integration notes
=================

Tralee-ICS is delivered as one flat hard block for the repeater chip. You
place it between the overlap-save FFT and IFFT blocks, feed it from the
repeater clock generator and the configuration ring, and join its supply
straps from the chip's TopMetal2 grid.

Clocks and resets
-----------------

``core_clk`` must be the repeater's 115.2 MHz clock, the same clock that
times the FFT and IFFT ports, because every data port is timed against it
with the budgets below. ``ring_clk`` can have any phase. ``scan_clk`` is only
used with ``test_mode`` high.

Assert ``core_rst_n`` together with the reset of the transform chain (IFFT,
subtraction and FFT). The block pairs error block m with transmit block m
after a core reset on the assumption that every error block for estimates sent
before the reset has arrived, or been discarded upstream, by the time the
estimate of bin 63 of block 0 leaves. If the transform chain keeps running
through a canceller reset with a return time of more than about one block,
the first error blocks after the reset are taken for the wrong transmit
blocks and adapt the coefficients towards a wrong solution until the next
reset.

``ring_rst_n`` can be asserted alone. The core then falls back to the
default settings at its next block boundary.

Do not pulse ``core_rst_n`` while a status read is in flight on the ring. If
the core is reset just after it has acknowledged a read, the ring's request
is still high when the reset is released, and the core end loads its
snapshot again about four core cycles later. That load can fall within the
ring_clk period in which the ring node takes the snapshot, so the word read
can mix old and cleared counters. The testbench does not cover this case.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay outside the block
   * - ``tx_*``, ``mute``
     - west, north
     - ``core_clk``
     - 3.5 ns
   * - ``err_*``
     - west
     - ``core_clk``
     - 3.9 ns
   * - ``est_*``
     - east
     - ``core_clk``
     - 4.3 ns
   * - ``ring_*``
     - north
     - ``ring_clk``
     - 20 ns
   * - ``scan_in``, ``scan_out``
     - north
     - ``scan_clk``
     - 20 ns, shift mode only

Delays count from the mean clock arrival at the block's port registers. Each
port is driven by the equivalent of sg13g2_buf_4 and loaded with 10 fF
(20 fF on ``est_*``).

Error return time
-----------------

Error bin k of block m must be accepted no later than the cycle in which
transmit bin k-1 of block m+3 is accepted. At the channel rate of one bin
every 30 cycles that gives the IFFT, the subtraction and the FFT about 3840
cycles from the last estimate of a block to the first error bin of the same
block. Late bins are dropped and counted in ``LATE_COUNT``, and a steadily
rising ``SKIP_COUNT`` shows a receive path that is too slow.

Test
----

Hold ``test_mode`` at 0 and ``scan_en`` at 0 in functional operation. For
scan shift hold both at 1 and clock ``scan_clk``. In test mode both reset
synchronizers are bypassed, so ``core_rst_n`` and ``ring_rst_n`` act straight
from their ports and must be held high while shifting. There are eight chains:
chain 0 holds the ring domain and chains 1 to 7 the core domain.

Power
-----

The block's supply pins are TopMetal1 straps named ``VDD`` and ``VSS``.
TopMetal2 is left to the chip for its own grid, which must drop onto every
strap.
