Canceller interface
===================

This is what the canceller shows at its ports and registers. The block runs on two clocks: the core clock ``clk`` at 81.84 MHz and the AHB fabric clock ``hclk`` at 50 MHz, which are asynchronous to each other. Everything here is stated so that a testbench can be written from it. Numbers are decimal unless written with ``0x``. Samples and coefficients are two's complement.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 12.218 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``gnss_valid``
     - in
     - 1
     - ``clk``
     - GNSS sample strobe, one cycle in eight
   * - ``gnss_i``, ``gnss_q``
     - in
     - 10 each
     - ``clk``
     - GNSS sample d(n), valid with ``gnss_valid``
   * - ``ref_valid``
     - in
     - 1
     - ``clk``
     - reference sample strobe
   * - ``ref_i``, ``ref_q``
     - in
     - 12 each
     - ``clk``
     - transmitter baseband sample x(m)
   * - ``ref_txon``
     - in
     - 1
     - ``clk``
     - transmit-on flag of x(m)
   * - ``ref_channel``
     - in
     - 5
     - ``clk``
     - transmit channel tag of x(m), selects the coefficient profile
   * - ``clean_valid``
     - out
     - 1
     - ``clk``
     - cleaned sample strobe
   * - ``clean_i``, ``clean_q``
     - out
     - 12 each
     - ``clk``
     - cleaned sample e(n), GNSS scale with two fraction bits, saturated
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 20 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted asynchronously and released on an ``hclk`` edge
   * - ``ahb_hsel`` .. ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs (``haddr`` 13 bits, ``htrans`` 2, ``hsize`` 3, ``hwdata`` 32)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``hclk``
     - transfer done, error response
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, active high
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift clocks
     - scan chains 0 to 7 (``scan_out`` reads 0 until the chains are stitched)

Sample streams
--------------

The GNSS front end delivers one sample every 8 ``clk`` cycles with ``gnss_valid`` high for one cycle. The cycle in which ``gnss_valid`` is high starts a slot of 8 cycles. The transmitter tap delivers one reference sample per 8 cycles with ``ref_valid``. In normal use both strobes come in the same cycle, and the examples below assume this.

Every accepted GNSS sample gives exactly one cleaned sample. ``clean_valid`` is high for one cycle, exactly 32 cycles after the ``gnss_valid`` that carried d(n), and ``clean_i`` and ``clean_q`` hold e(n) in that cycle. The cleaned outputs keep their value between strobes.

Strobe spacing
~~~~~~~~~~~~~~

A GNSS strobe that comes exactly 8 cycles after the last accepted one continues the stream. Other cases:

* Late (more than 8 cycles) or missing strobe: the next strobe is accepted and starts a new slot. Its sample is not continuous with the one before, and the slip is counted. The slip is counted once, with that next strobe, however long the gap. The first strobe after a core reset is no slip.
* Early (fewer than 8 cycles after the last accepted strobe): the strobe is ignored. It gives no cleaned sample and is counted as a slip.

A sample's coefficient update (see the adaptation rules below) needs the two samples after it to be continuous. Any slip therefore drops the updates of up to two samples and never corrupts a coefficient.

Each ``ref_valid`` writes one reference word (I, Q, transmit-on, channel) into the history ring at the next sample count. The write takes place in the first cycle after the strobe in which port 0 of the ring is not read (slot phases 4 and 6 are reads, phase 0 being the ``gnss_valid`` cycle). Reference strobes must be at least 2 cycles apart. A strobe 1 cycle after another replaces the data of the first one's word, written or not. The sample count advances only once, and every read that would return the first word returns the second's data.

Alignment and history
~~~~~~~~~~~~~~~~~~~~~

At phase 4 of each slot the basis generator reads the aligned sample x(c - D), where c is the sample count of the newest reference word written so far and D is the ``ALIGN`` register. With coincident strobes, D = 0 aligns d(n) with the reference word that came with it. Ring entries that have not been written since the core reset read as zero (all fields, so transmit-on reads 0).

Datapath and arithmetic
-----------------------

The model in the repository is bit-exact to this section. ``rshift(v, s)`` is ``(v + 2**(s-1)) >> s`` for s > 0 (arithmetic shift, ties rounded up) and ``v`` for s = 0. ``sat(v, w)`` clamps v to the w-bit two's complement range.

Basis
~~~~~

For each aligned sample x = xi + j·xq (12-bit parts):

* p2 = xi² + xq² (24-bit unsigned)
* b1 = 16·x
* t3 = x·p2, b3 = sat(rshift(t3, S3), 16) on each part
* p4 = (p2·p2) >> 23 (24-bit unsigned, plain truncation)
* t5 = x·p4, b5 = sat(rshift(t5, S5), 16) on each part

The tap window holds, for L lanes, 4L linear taps b1(n - t), 2L third-order taps b3(n - t) and 2L fifth-order taps b5(n - t), with t counted from 0 for each order. Coefficient j = 8·lane + k (k = 0..7) belongs to linear tap j for j < 4L, to third-order tap j - 4L for j < 6L, and to fifth-order tap j - 6L otherwise. At L = 3 that is 12 linear, 6 third-order and 6 fifth-order taps. The profile of sample n is the channel tag of its aligned word, and coefficient j of profile p is word 8·p + k of the lane's coefficient memory (I in bits 15:0, Q in bits 31:16).

Filter and error
~~~~~~~~~~~~~~~~

* y(n) = sum over j of c_j·b_j(n), complex and exact (38 bits), with c_j the coefficient of profile(n) as read for sample n.
* yq = rshift(y, 17) on each part.
* e(n) = sat(4·d(n) - yq, 12) on each part, and this is the cleaned sample.

y(n) = 0 with ``ENABLE`` = 0, and for every sample in whose cycles 13 to 28 ``STATUS.CLEAR_BUSY`` is 1. The cleaned sample is then 4·d(n). A coefficient of 32,767 on a linear tap therefore subtracts about one GNSS LSB per reference LSB.

Power and step
~~~~~~~~~~~~~~

The power average P is a 32-bit accumulator A, with P = A >> 8. It is zero after a core reset. For each sample whose aligned transmit-on flag is 1, A = A - (A >> 8) + p2(n), so it follows the reference power over about 256 samples and holds its value while the transmitter is off. The average and the warm-up counts below run whatever ``ENABLE`` and ``ADAPT`` are. The step of sample n is computed from P after sample n has been added:

* E is the position of the leading one of P (P ≥ 1), M = P >> (E - 7) for E ≥ 7 and P << (7 - E) otherwise (8 bits, 128 to 255).
* R = floor(32768 / M) (128 to 256).
* step = MU·R (17-bit unsigned).
* se(n) = sat(rshift(e(n)·step, 13), 16) on each part.

Update
~~~~~~

The update of sample n is applied to the value of each coefficient read for sample n + 2:

* g = se(n)·conj(b_j(n)), complex and exact.
* delta = sat(rshift(g, E + SH), 16), where SH is ``SH1``, ``SH3`` or ``SH5`` by the order of tap j, and E is that of sample n. A total shift above 40 gives 0.
* c_j = sat(c_j + delta, 16) on each part, written back to the profile's word.

The update of sample n is dropped, and no coefficient changes, unless all of these hold:

* ``ENABLE`` and ``ADAPT`` were 1 as sample n took them (see Where requests meet), and ``STATUS.CLEAR_BUSY`` was 0 in each of its cycles 13 to 32;
* the aligned transmit-on flag of sample n is 1;
* at sample n, more than 32 samples with transmit-on have come since the last rise of the aligned flag, the sample of the rise being the first (so samples 1 to 32 after a rise are dropped), and at least 256 samples with transmit-on, sample n included, have been averaged since the core reset. The flag before the first sample after a core reset counts as 0;
* P ≥ 1;
* profile(n + 2) equals profile(n);
* samples n + 1 and n + 2 are both continuous.

The ``ENABLE`` that samples n + 1 and n + 2 take does not matter. Release 1.9 and earlier drop the updates of the last two samples that took ``ENABLE`` = ``ADAPT`` = 1 when ``ENABLE`` is cleared, so there firmware clears ``ADAPT`` first and ``ENABLE`` only once ``STATUS.DRAINED`` reads 1.

The order of a coefficient read for sample n + 3 and the write of sample n's update is fixed: the read always returns the updated value.

Alignment change
~~~~~~~~~~~~~~~~

From Release 1.7 on, a write of ``ALIGN`` restarts the warm-up as a rise of the aligned transmit-on flag does, so that no update is formed while the tap window still holds samples aligned by the old D. Release 1.6 leaves this out, and there firmware must keep ``ADAPT`` at 0 from before the write of ``ALIGN`` until 4L + 1 slots after its OKAY.

The core takes a register write in one ``clk`` cycle, and the register holds the new value from the next cycle on. We say that the write reaches the core in that cycle. Sample n takes D in phase 2 of its slot, so a write that reaches the core in phase 0 or 1 of a slot is used by that slot's sample, and one that reaches it in phases 2 to 7 is used from the next slot's sample on.

The warm-up count of sample n is taken 13 cycles after its ``gnss_valid``, in phase 5 of the next slot when the stream is continuous. A write of ``ALIGN`` is held until the first warm-up count taken in a later cycle, and that sample then counts as the sample of a rise. If its transmit-on flag is 1, its update and the updates of the next 31 samples with transmit-on are dropped, and ``STATUS.WARM`` reads 0 from that count until the 33rd sample with transmit-on, counted from it, has been counted. If its flag is 0, the count is 0 anyway and the write has no further effect. For a continuous stream and a write that reaches the core in phase p of the slot of sample m:

.. list-table::
   :header-rows: 1

   * - phase p
     - first sample with the new D
     - sample counted as the rise
     - first sample whose update can be applied
   * - 0 or 1
     - m
     - m - 1
     - m + 31
   * - 2, 3 or 4
     - m + 1
     - m - 1
     - m + 31
   * - 5, 6 or 7
     - m + 1
     - m
     - m + 32

The last column assumes transmit-on stays 1 and every other condition of the update holds. In each row the oldest sample in the first update's window of 4L = 12 samples comes 19 or more samples after the first sample with the new D, so the window holds only samples aligned by the new D. Other cases:

* A write of the value that ``ALIGN`` already holds counts the same way.
* Several writes before one count restart the warm-up once.
* A write that ends with ERROR, during the clear that follows a core reset, changes nothing.
* When the sample counted as the rise is also a real rise of the flag, it is sample 1 after the rise either way.
* ``COMMAND.CLEAR`` neither takes nor drops a held write, and the count runs during a clear as it always does.
* A core reset drops a held write. A request that ``hresetn`` drops before it reaches the core is no write.
* ``ENABLE`` and ``ADAPT`` do not matter. Firmware that clears ``ADAPT``, writes ``ALIGN`` and sets ``ADAPT`` again gets the same hold-off, however short the gap.

Delay search
~~~~~~~~~~~~

A search is started by writing 1 to ``COMMAND.SEARCH_START``. It runs 64 passes; pass p covers lags 32p to 32p + 31. A search shift register holds, for 32 positions, the sign of I, the sign of Q and the transmit-on flag of ring words. In every slot it reads x(c - 32p) at phase 6 and shifts it into position 0, so position i holds x(c - 32p - i). The sign of a value is +1 for values ≥ 0 and -1 otherwise.

Each pass first shifts for 31 slots without accumulating. From the 32nd slot on, in each slot in which all 32 transmit-on flags are 1, correlator i adds sgn(d(n))·conj(sgn(x(c - 32p - i))) to its complex accumulator: real part sI·rI + sQ·rQ and imaginary part sQ·rI - sI·rQ. A pass ends once N samples have been accumulated, N being ``SEARCH_LENGTH`` (0 counts as 1). N is read at each accumulated sample, so a write during a search changes the pass that runs. Its 32 magnitudes |I| + |Q| are compared, in order of i, with the peak so far, and a magnitude strictly greater replaces the peak and its lag 32p + i. Ties therefore keep the lower lag. The next pass then starts its fill.

After pass 63 the search sets ``SEARCH_RESULT.VALID``, the peak lag and magnitude, and ``IRQ_STATUS.SEARCH_DONE``. It sets them in cycle 50 after the GNSS strobe of the last accumulated sample of pass 63, when ``SEARCH_BUSY`` falls, and ``SEARCH_DONE`` in cycle 51. A ``SEARCH_ABORT`` or ``SEARCH_START`` that reaches the core in cycle 48 or earlier comes first. Every start clears ``VALID``, ``LAG`` and the peak, and a start while a search runs restarts it from pass 0. While a search runs, and after an abort, ``LAG`` and ``SEARCH_PEAK`` show the peak so far with ``VALID`` = 0. ``COMMAND.SEARCH_ABORT`` stops it at once with ``VALID`` = 0 and no interrupt. A search whose transmitter stays off never ends, and firmware aborts it.

AHB slave
---------

The slave decodes 13 address bits. A transfer is accepted in an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` all high. IDLE and BUSY transfers complete at once with OKAY. Every accepted transfer inserts wait states, at most 16, while it crosses to the core and back, and ends with OKAY or with the two-cycle AHB ERROR response. Write data is taken in the data phase.

A transfer ends with ERROR when:

* ``ahb_hsize`` is not 2 (word) or ``ahb_haddr[1:0]`` is not 0;
* the address is in no register or coefficient window, or names a lane at or above ``LANES``;
* it is a coefficient access, or a write of ``COMMAND.CLEAR``, while ``ADAPT`` is 1, ``STATUS.DRAINED`` is 0 or a clear runs;
* the core is in reset, or the clear that follows a core reset has not finished (every access then ends with ERROR).

Writes to read-only registers and read-only fields are ignored and end with OKAY.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x1CA00100 + LANES
     - [3:0] lane count
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ENABLE, [1] ADAPT
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] SEARCH_START, [1] SEARCH_ABORT, [2] CLEAR
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] CLEAR_BUSY, [1] SEARCH_BUSY, [2] DRAINED, [3] WARM
   * - 0x010
     - ``ALIGN``
     - RW
     - 0
     - [10:0] D
   * - 0x014
     - ``BASIS_SCALE``
     - RW
     - 0x00001313
     - [4:0] S3, [12:8] S5
   * - 0x018
     - ``STEP``
     - RW
     - 0x00000020
     - [7:0] MU, [12:8] SH1, [20:16] SH3, [28:24] SH5
   * - 0x01C
     - ``SEARCH_LENGTH``
     - RW
     - 1024
     - [15:0] N
   * - 0x020
     - ``SEARCH_RESULT``
     - RO
     - 0
     - [10:0] LAG, [31] VALID
   * - 0x024
     - ``SEARCH_PEAK``
     - RO
     - 0
     - [18:0] peak magnitude
   * - 0x028
     - ``POWER``
     - RO
     - 0
     - [23:0] P
   * - 0x02C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] SEARCH_DONE, [1] CLEAR_DONE, [2] SLIP, [3] OUTPUT_SAT, [4] COEF_SAT
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits
   * - 0x034
     - ``SLIP_COUNT``
     - RO
     - 0
     - [15:0] slips, saturating
   * - 0x038
     - ``SAT_COUNT``
     - RO
     - 0
     - [15:0] cleaned samples that saturated, saturating
   * - 0x1000
     - coefficients
     - RW
     - 0
     - lane = haddr[11:10], word = haddr[9:2]

``STATUS.DRAINED`` is 0 in cycles 14 to 45 of every sample that took ``ENABLE`` = ``ADAPT`` = 1, whether or not its update is applied and whether or not more strobes come, and 1 otherwise. ``STATUS.WARM`` is 1 when the warm-up conditions of the update rules hold for the newest sample. It is 0 while the newest sample's aligned transmit-on flag is 0. ``ahb_irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, within 5 ``hclk`` cycles of the change in the core. ``OUTPUT_SAT`` is set when either part of a cleaned sample saturates, ``COEF_SAT`` when an applied update saturates a coefficient.

Coefficient clear
~~~~~~~~~~~~~~~~~

After every core reset, and after ``COMMAND.CLEAR``, a clear writes zero to all 256 words of every lane (256 cycles). ``STATUS.CLEAR_BUSY`` is 1 meanwhile, and ``IRQ_STATUS.CLEAR_DONE`` is set at the end.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - firmware coefficient write and the port-1 read of the same word
     - The write is held while port 1 reads that word, so it lands in a later cycle. A sample whose read of the word starts after the write's OKAY uses the new value. A sample whose read ended before the write's address phase uses the old one. A sample in between uses one of the two, never a mix of halves.
   * - coefficient access or ``COMMAND.CLEAR`` while adapting or clearing
     - ERROR, nothing changes.
   * - firmware coefficient read while the filter runs
     - Allowed with ``ADAPT`` = 0; port 0 reads while port 1 reads.
   * - ``ALIGN``, ``BASIS_SCALE``, ``STEP``, ``CONTROL`` written while running
     - ``CONTROL`` and ``BASIS_SCALE`` are taken whole in cycle 12 of each sample, which is phase 4 of the next slot, so a write that reaches the core in phases 0 to 3 of the slot of sample m is used from sample m - 1 on, and one that reaches it in phases 4 to 7 from sample m on. ``STEP`` is taken by each coefficient's update, so in the slot in which it lands each coefficient may use either value. ``ALIGN`` is taken as the section Alignment change says, and its write holds the updates off for 32 samples with transmit-on.
   * - ``SEARCH_START`` while a search runs
     - The search restarts from pass 0.
   * - ``SEARCH_ABORT`` with no search running
     - No effect.
   * - ``SEARCH_START`` and ``SEARCH_ABORT`` in one write
     - They act as ``SEARCH_ABORT`` alone.
   * - channel tag changes between samples
     - Each sample uses its own profile. An update is applied only where the profile two samples on is the same.
   * - transmit-on low
     - The filter still runs on the window. Updates of those samples are dropped, the power average holds, and the search does not accumulate while any of its 32 flags is low.
   * - GNSS strobe early, late or missing
     - As in strobe spacing above.
   * - cleaned sample or coefficient out of range
     - Saturated, counted and flagged as above.
   * - IRQ_STATUS write-1-to-clear and a new event in the same cycle
     - The event wins, and the bit stays set.

Resets
------

``rst_n`` resets the core. It asserts at once and is released through a two-stage synchronizer. ``hresetn`` resets the AHB front end directly. Each side also takes the other side's reset through a two-stage synchronizer of its own, and uses it as a synchronous clear of its end of the bridge. Both resets must be held low for at least 160 ns (8 ``hclk`` cycles, 13 ``clk`` cycles).

.. list-table::
   :header-rows: 1

   * - reset
     - core (clk)
     - AHB side (hclk)
   * - ``rst_n`` alone
     - Everything returns to its reset value, the ring reads as empty, and the clear runs after release. No strobe is accepted while it is low, nor in the first 3 cycles after it rises. A strobe in the 4th cycle is accepted, the first cycle being the one whose rising ``clk`` edge first samples ``rst_n`` high.
     - A transfer waiting for the core ends with ERROR. Every transfer ends with ERROR until the core is out of reset and its clear has finished. The first transfer after that completes normally.
   * - ``hresetn`` alone
     - Cancellation, search, registers and coefficients carry on. A request that the core has already taken completes whole, and its response is dropped. A request still crossing is dropped. No register or coefficient changes without a request.
     - The slave returns to idle at once. An address phase in the first ``hclk`` cycle after ``hresetn`` rises is accepted.
   * - both
     - As ``rst_n`` alone.
     - As ``hresetn`` alone, then as ``rst_n`` alone.

While ``hresetn`` is low the slave drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_irq`` low, and accepts nothing.
