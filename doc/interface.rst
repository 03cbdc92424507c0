Tralee-ICS interface
====================

Tralee-ICS takes the transmit spectra of four antennas, one 64-point bin at a
time, and returns the leakage estimate of four receive antennas for the same
bin. When the error spectra come back from the receive path, it adapts its
coefficients. This document gives everything that can be seen at the ports
and in the ring registers, and is complete enough to verify the block from.
The arithmetic that produces the estimate is in the specification (Tralee-ICS
block specification, sections "Arithmetic" and "Ordering rule").

Every data port uses a valid/ready handshake. A transfer takes place at a
rising edge of its clock at which both valid and ready are high. A source
must hold valid and its data until the transfer. Ready can change in any
cycle and does not depend on valid in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 115.2 MHz (8.680 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer on ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 20 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, released through a synchronizer on ``ring_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 25 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for both clock domains and opens every clock gate.
       Low in functional operation
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Shift enable for every scan chain. Low in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``scan_clk``
     - Scan chain inputs. Chain 0 holds the ring domain, chains 1 to 7 the core
       domain
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``scan_clk``
     - Scan chain outputs
   * - ``tx_valid``
     - in
     - 1
     - ``core_clk``
     - Transmit bin offered
   * - ``tx_first``
     - in
     - 1
     - ``core_clk``
     - The offered transmit bin is bin 0 of a block
   * - ``tx_data[95:0]``
     - in
     - 96
     - ``core_clk``
     - Transmit spectra X of antennas 0 to 3 for one bin
   * - ``tx_ready``
     - out
     - 1
     - ``core_clk``
     - The block accepts a transmit bin
   * - ``err_valid``
     - in
     - 1
     - ``core_clk``
     - Error bin offered
   * - ``err_first``
     - in
     - 1
     - ``core_clk``
     - The offered error bin is bin 0 of an error block
   * - ``err_data[95:0]``
     - in
     - 96
     - ``core_clk``
     - Error spectra E of receive antennas 0 to 3 for one bin
   * - ``err_ready``
     - out
     - 1
     - ``core_clk``
     - The block accepts an error bin
   * - ``est_valid``
     - out
     - 1
     - ``core_clk``
     - Leakage estimate offered
   * - ``est_first``
     - out
     - 1
     - ``core_clk``
     - The offered estimate is bin 0 of a block
   * - ``est_data[127:0]``
     - out
     - 128
     - ``core_clk``
     - Leakage estimate Y of receive antennas 0 to 3 for one bin
   * - ``est_ready``
     - in
     - 1
     - ``core_clk``
     - The IFFT accepts the estimate
   * - ``mute``
     - in
     - 1
     - ``core_clk``
     - Repeater muted: stop accepting bins and stop the datapath clocks
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring flit offered by the previous node
   * - ``ring_in_data[31:0]``
     - in
     - 32
     - ``ring_clk``
     - Ring flit
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - The block accepts a ring flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring flit offered to the next node
   * - ``ring_out_data[31:0]``
     - out
     - 32
     - ``ring_clk``
     - Ring flit
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - The next node accepts the flit

Data words
----------

All samples are two's complement. Antenna ``a`` occupies its own field, with
antenna 0 in the low bits and I below Q in each field.

.. list-table::
   :header-rows: 1

   * - Word
     - Antenna field
     - I
     - Q
   * - ``tx_data``, ``err_data``
     - ``[24a+23:24a]``
     - ``[24a+11:24a]``, 12 bits
     - ``[24a+23:24a+12]``, 12 bits
   * - ``est_data``
     - ``[32a+31:32a]``
     - ``[32a+15:32a]``, 16 bits
     - ``[32a+31:32a+16]``, 16 bits

For transmit words the antenna is the transmit antenna t, for error and
estimate words it is the receive antenna r.

Normal operation
----------------

The transmit source delivers blocks of 64 bins, bin 0 marked by ``tx_first``.
Each accepted transmit bin k of block n produces exactly one estimate, for
bin k of block n, and estimates leave in the order of the transmit bins. The
estimate of bin 0 carries ``est_first``. With ``est_ready`` held high, and
counting the edge that accepts the transmit bin as edge 0, ``est_valid`` is
high after edge 16 at the latest. Under continuous offer the block accepts a
bin that opens a slot every 24 cycles, never sooner, and a bin that it drops
in any cycle. The channel delivers one every 30.

The receive path returns one error block for each estimate block, in order,
and error bin 0 is marked by ``err_first``. Error block m adapts the
coefficients of every bin k in transmit block m+3. It is applied only if error
bin k of block m is accepted no later than the cycle in which transmit bin k-1
of block m+3 is accepted (for bin 0: transmit bin 63 of block m+2). This
leaves the IFFT, the receive path and the FFT about two blocks (3840 cycles at
the channel rate) from the last estimate of block m to the first error bin of
block m. An error bin accepted after its deadline is counted in
``LATE_COUNT`` and dropped. A slot whose error bin is missing at that point
skips its update and counts it in ``SKIP_COUNT``.

``err_ready`` is low while the entry of the same bin still holds an earlier
error block that waits for its slot, and while the expected error bin has not
yet opened. Error bin k of block m opens in the cycle after transmit bin k of
block m-1 is accepted, because that slot is the last one before block m+3
that compares the same 2-bit block tag. The next bin can also carry
``err_first`` and start block m+1, so while entry 0 is empty ``err_ready`` is
also low until bin 0 of block m+1 has opened. A fast receive path is held back
in this way rather than overwriting data or being taken for another error
block. ``err_ready`` is also low for up to one slot while an accepted error
bin waits to be written into the error buffer.

Transmit and error blocks are counted from 0 after each core reset. Transmit
bins inserted by the framing rule below count as transmit bins in every rule,
as if accepted just before the bin with ``tx_first`` that caused them.
``err_ready`` is low from the first inserted bin until that bin is accepted,
so no error bin is judged against an inserted bin. The estimates of the
inserted bins can leave before the bin with ``tx_first`` is accepted.

Back-pressure
-------------

The output holds two estimates. A slot starts only when there is room for its
estimate, so ``est_ready`` low for long stops ``tx_ready``, for every bin,
after at most two further bins that open slots. No estimate is lost or repeated under back-pressure,
and latency figures are only stated with ``est_ready`` high.

Framing
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Transmit bin with ``tx_first`` while bin k is expected, k from 1 to 63
       (short block)
     - ``TX_FRAMING_COUNT`` increments by one. The block inserts zero bins k to
       63 (X = 0) before it accepts the bin with ``tx_first``, so block n is
       completed with 64 slots and 64 estimates. The bin with ``tx_first`` is
       then accepted as bin 0 of block n+1
   * - Transmit bin without ``tx_first`` while bin 0 is expected (long block,
       or after a core reset)
     - The bin is accepted and dropped, with no slot and no estimate.
       ``TX_FRAMING_COUNT`` increments by one for each dropped bin, except
       while the first block since core reset is awaited
   * - Error bin with ``err_first`` while error bin k is expected, k from 1 to 63
     - ``ERR_FRAMING_COUNT`` increments by one. Bins k to 63 of the current
       error block are absent, and their slots skip their updates. The bin is
       taken as bin 0 of the next error block. If entry 0 still holds an
       earlier error block, the bin is accepted and dropped, the next error
       block has started with bin 1 expected, and it counts only as this
       framing event. If entry 0 is empty, the bin is accepted only once bin 0
       of the next error block has opened, as Normal operation states
   * - Error bin without ``err_first`` while error bin 0 is expected
     - The bin is accepted and dropped. ``ERR_FRAMING_COUNT`` increments by
       one for each dropped bin, except during the discard after core reset

Core reset
----------

``core_rst_n`` alone resets the whole core domain: block counts, counters,
coefficients, history, powers, steps and the error buffer. From the assertion
of ``core_rst_n``, ``tx_ready``, ``err_ready`` and ``est_valid`` are low, and
estimates in flight are lost. After release the block zeroes every memory word
(512 cycles) and loads the ring's settings. ``tx_ready`` stays low until both
are done, which takes at most 1024 cycles while the ring is out of reset.

Until the estimate of bin 63 of transmit block 0 has left the block, every
error bin is accepted and dropped, uncounted. The first error bin with
``err_first`` after that starts error block 0. This pairs error block m with
transmit block m provided that every error block for estimates sent before the
reset has arrived by then, which the repeater ensures by resetting its
transform chain with the canceller (see the integration notes). An error bin
accepted in the same cycle as the estimate of bin 63 of block 0 is still
discarded.

History of blocks before block 0 reads as zero, and blocks 0 to 2 have no
error block, so their slots adapt nothing and count no skip.

Ring reset
----------

``ring_rst_n`` alone resets the ring registers to their defaults and drops a
flit that was being handled. The core keeps running with its settings. Once
the ring is out of reset it sends its (default) settings to the core, which
applies them at the next block boundary. Core counters are not affected.
``ring_in_ready`` and ``ring_out_valid`` are low while ``ring_rst_n`` is low.

Mute
----

``mute`` is sampled on every rising edge of ``core_clk``. If ``mute`` is high
at edge c, no transmit or error bin is accepted at edge c+2 or later while it
stays high. The slot in flight completes and its estimate is offered as usual.
The datapath clocks then stop, and the estimate clock stops once the output
holds no estimate. Every state is kept while muted. ``STATUS.MUTED`` reads 1
once the datapath clocks and the estimate clock have stopped.

If ``mute`` is low at edge c, the clocks restart and the ports may accept
again from edge c+3 on, and not before. Block and bin counting continue where they stopped.

The ring registers remain fully usable while muted, including reads of the
core counters.

Register ring
-------------

The configuration ring passes 32-bit flits from node to node. Each flit is

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:30]``
     - kind
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - ``[29:24]``
     - hop
     - Number of nodes still to pass for a request
   * - ``[23:16]``
     - address
     - Register address
   * - ``[15:0]``
     - data
     - Write data, or read data in a response

A request with a hop count other than zero is passed on with the hop count
less one. A request with hop count zero is for this block: it is executed and
replaced by its response, with the same address, hop count zero, and the
register's value as data (for a write, the flit's write data unchanged). Responses are
passed on unchanged. The block handles one flit at a time, so flits leave in
the order in which they arrived, at the earliest one ``ring_clk`` cycle after
their acceptance. A read or write that needs the core takes at most 20
``ring_clk`` cycles from its acceptance to its response. While ``core_rst_n`` is low such a read is answered at
once with zero, and a settings write is answered at once and sent to the core
after its reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Register
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - R
     - 0x7A1C
     - Block identity
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0 ``ADAPT``: adaptation enabled. Bits 4:1 ``HOLD_RX0`` to
       ``HOLD_RX3`` (ECO 1): adaptation of receive antenna 0 to 3 held.
       Other bits read 0
   * - 0x02
     - ``MU``
     - RW
     - 0x1000
     - Step size mu = MU / 2^16
   * - 0x03
     - ``BETA``
     - RW
     - 0x0004
     - Power smoothing shift, bits 2:0. Other bits read 0
   * - 0x04
     - ``DELTA``
     - RW
     - 0x0100
     - Regularization delta, in units of one transmit sample LSB squared
   * - 0x05
     - ``APPLIED_BLOCK``
     - R
     - 0
     - Low 16 bits of the transmit block number from which the current
       settings apply
   * - 0x06
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``READY``: the core is out of reset, initialized and has its
       settings. Bit 1 ``MUTED``: reads 1 once the datapath clocks and
       the estimate clock have stopped
   * - 0x07
     - ``BLOCK_COUNT``
     - R
     - 0
     - Low 16 bits of the block of the latest slot started
   * - 0x08
     - ``TX_FRAMING_COUNT``
     - R
     - 0
     - Transmit framing events
   * - 0x09
     - ``ERR_FRAMING_COUNT``
     - R
     - 0
     - Error framing events
   * - 0x0A
     - ``SKIP_COUNT``
     - R
     - 0
     - Slots of block 3 and later whose error bin was missing
   * - 0x0B
     - ``LATE_COUNT``
     - R
     - 0
     - Error bins accepted after their deadline and dropped
   * - 0x0C
     - ``COEF_SAT_COUNT``
     - R
     - 0
     - Slots in which an update saturated a coefficient
   * - 0x0D
     - ``EST_SAT_COUNT``
     - R
     - 0
     - Estimates in which a component saturated

Reads of any other address return 0, and writes to them or to read-only
registers change nothing but are answered. Counters are 16 bits, saturate at
0xFFFF and are cleared by core reset only. ``LATE_COUNT`` and
``ERR_FRAMING_COUNT`` count a bin when it is accepted. Registers 0x05 to 0x0D are kept in
the core; each read of one of them takes a fresh snapshot of all of them.

Settings
--------

``CONTROL``, ``MU``, ``BETA`` and ``DELTA`` are the settings. A write is
answered once the core has captured the new settings, not when they apply.
The core applies captured settings together, at the slot of the next bin 0,
and writes that block's number into ``APPLIED_BLOCK``. Settings captured
before the first slot after a core reset apply from block 0. To know the
block from which a written value applies, poll ``APPLIED_BLOCK`` until it
changes. A setting applies to the whole block: the update gate (``ADAPT``),
the hold bits (``HOLD_RX0`` to ``HOLD_RX3``), the smoothing shift
(``BETA``) and the step computation (``MU``, ``DELTA``).

Adaptation hold (ECO 1)
-----------------------

While bit r+1 of ``CONTROL`` (``HOLD_RX``\ r) applies to block n, the update
of every slot of block n leaves the coefficients of receive antenna r
unchanged, for both partitions and every transmit antenna. The other
receive antennas adapt as before, and every estimate uses the coefficients
as they stand, held or not. With all four bits clear the block behaves as
it did before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Hold bit written while block n is in progress
     - The write is answered once the core has captured it. It applies from
       the next bin 0 slot, block n+1 at the earliest, together with every
       other setting, and ``APPLIED_BLOCK`` gives that block. Block n
       finishes with the bits that applied to it
   * - Hold bits set with ``ADAPT`` clear
     - No antenna adapts, as without the bits. The bits are kept and take
       effect in the first block in which ``ADAPT`` applies set
   * - All four hold bits set with ``ADAPT`` set
     - No coefficient changes. Slots still retire their error entries and
       count missing error bins in ``SKIP_COUNT``
   * - ``COEF_SAT_COUNT`` in a slot with some antennas held
     - Counts the slot only if a coefficient of an antenna that is not held
       saturated. A held coefficient is not computed, so it never saturates
   * - ``SKIP_COUNT`` in a held slot
     - Counts a missing error bin as before, whatever the hold bits
   * - Coefficient memory of a held antenna
     - Sees the estimate reads of every slot, and no update read or write of
       a held slot. In the slot of bin 0 of the first held block it can
       still be written once per pending word, with the update of bin 63 of
       the block before, which was not held
   * - Ring reset
     - The bits read 0 again, and the ring sends its default settings to
       the core, which captures them within about 40 ``core_clk`` cycles of
       the release. They apply from the first bin 0 slot after that, so
       every antenna adapts again from then on. Settings that the core
       captured before the reset still apply at the next bin 0 slot, even
       when the reset dropped the answer to their write, so
       ``APPLIED_BLOCK`` can change twice. The defaults apply from the
       first bin 0 slot after the core captures them. Settings captured
       before the reset that are still pending apply at the next bin 0
       slot, which can come first, so the first change of
       ``APPLIED_BLOCK`` after the release need not give the defaults'
       block
   * - Core reset
     - The core forgets its captured bits, and the ring sends its current
       settings, hold bits included, after the reset. They apply from block
       0, like every setting captured before the first slot
