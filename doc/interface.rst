PAE interface
=============

This document gives everything that is seen at the ports and registers of
the phase averaging engine, at both levels. The arithmetic and the state
sequence behind them are in the PAE specification, sections Partition
arithmetic, Top arithmetic and Sequencing.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core
     - Core clock and active-low reset, asserted asynchronously
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - fabric
     - Fabric clock and active-low reset, released synchronously to ``hclk``
   * - ``smpN_valid``
     - in
     - 1
     - core
     - Sample pair N is valid (N = 0 to 3)
   * - ``smpN_first``, ``smpN_last``
     - in
     - 1, 1
     - core
     - First and last sample of a ping
   * - ``smpN_data``
     - in
     - 48
     - core
     - Upper I, upper Q, lower I, lower Q from bit 47 down, 12-bit two's
       complement each
   * - ``smpN_ready``
     - out
     - 1
     - core
     - Pair N takes a sample at a rising edge where valid and ready are high
   * - ``res_valid``, ``res_last``
     - out
     - 1, 1
     - core
     - A result beat is valid, and it is the beat of cell 1,023
   * - ``res_data``
     - out
     - 128
     - core
     - Result word of pair p in bits ``32p + 31`` to ``32p``
   * - ``res_ready``
     - in
     - 1
     - core
     - The beat is taken at a rising edge where valid and ready are high
   * - ``ahb_*``
     - in, out
     - see below
     - fabric
     - AHB-Lite slave
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - Scan shift enable and test mode, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - both
     - Bits 4p to 4p + 3 belong to partition p, 16 to 18 are the top's
       chains on ``clk`` and 19 its chain on ``hclk``

The AHB-Lite inputs are ``ahb_hsel``, ``ahb_haddr`` (12), ``ahb_htrans``
(2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hburst`` (3), ``ahb_hprot``
(4), ``ahb_hmastlock``, ``ahb_hwdata`` (32) and ``ahb_hready``. The
outputs are ``ahb_hrdata`` (32), ``ahb_hreadyout`` and ``ahb_hresp``.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are accepted and not
used.

Streams
~~~~~~~

Each sample stream and the result stream transfer at a rising edge of
``clk`` where valid and ready are both high. A stream source may raise
valid at any time and hold or change it freely while ready is low. The
engine drives ready from a register, so ready can fall one cycle after the
condition that stops the stream.

Each pair takes one sample per cycle while it accumulates, and
``smpN_ready`` then stays high. It is low while the partition clears,
while the engine is disabled, and from the end of a window until its dump
has been requested.

A dump sends 1,024 beats, one per cell in cell order. With ``res_ready``
held high the beats come every 4 / ``ATAN_UNITS`` cycles. When
``res_ready`` is low, the engine holds the beat and stops asking the
partitions for more cells once its result buffer is committed. No beat is
lost or repeated. When ``res_ready`` rises, the held beats leave one per
cycle, the requests resume at the next slot of their cadence, and the beat
of each request follows it 25 cycles later (``ATAN_UNITS`` = 1).

Registers
---------

The AHB-Lite slave answers every transfer with no wait states. Only 32-bit
aligned accesses are served. A transfer with ``ahb_hsize`` other than 2, an
unaligned address, an unmapped address, or one of the refusals below takes
the two-cycle ERROR response and changes nothing. Reads of write-only
registers return 0. Writes to read-only registers are ignored with an OKAY
response.

Every decision, and every read, sees the register state after all earlier
transfers, including a write whose data phase is in progress in the same
cycle. A read directly after a write to the same register returns the new
value, a status read directly after a commit shows the pair busy, and a
second commit directly after the first is refused.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5041_4531
     - Engine identifier
   * - 0x004
     - CAPS
     - RO
     - see fields
     - [2:0] ``ATAN_UNITS``, [15:8] pairs (4), [31:16] cells (1,024)
   * - 0x008
     - CTRL
     - RW
     - 0x0000_0100
     - [0] ENABLE, [12:8] WIN_PINGS (1 to 16), [19:16] WIN_SCALE
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] CORE_READY, [1] CFG_BUSY, [5:2] PAIR_BUSY, [6] MBIST_BUSY,
       [7] MBIST_DONE, [8] MBIST_FAIL
   * - 0x010
     - MBIST_CTRL
     - WO
     -
     - [0] START
   * - 0x014
     - MBIST_FAILS
     - RO
     - 0x0000_0000
     - Bit 4p + m is macro m of partition p, m = 0 even low, 1 even high,
       2 odd low, 3 odd high
   * - 0x018
     - MBIST_CYCLES
     - RO
     - 0x0000_0000
     - [15:0] core cycles of the last MBIST run, counted from the START's
       arrival in the core, any wait for idle partitions included, to done,
       including the clear of the banks that follows the test, saturating
       at 65,535
   * - 0x01C
     - DISCARDS
     - RO
     - 0x0000_0000
     - [8p + 7:8p] discarded samples of pair p, saturating at 255
   * - 0x020
     - FLAGS
     - RO
     - 0x0000_0000
     - [4p] taken, [4p + 1] underrun, [4p + 2] overrun, [4p + 3] sequence
       error, of pair p
   * - 0x100 + 0x20p
     - RANGE_START
     - RW
     - 0
     - Shadow R0 of pair p
   * - 0x104 + 0x20p
     - RANGE_STEP
     - RW
     - 0
     - Shadow DR of pair p
   * - 0x108 + 0x20p
     - PHASE_START
     - RW
     - 0
     - Shadow P0 of pair p
   * - 0x10C + 0x20p
     - PHASE_STEP
     - RW
     - 0
     - Shadow DP of pair p
   * - 0x110 + 0x20p
     - PHASE_CHANGE
     - RW
     - 0
     - Shadow DDP of pair p
   * - 0x114 + 0x20p
     - COMMIT
     - WO
     -
     - [0] LOAD the shadow set, [7:4] clear the taken, underrun, overrun
       and sequence error flags

A CTRL write stores WIN_PINGS clamped to 1 to 16 (0 is stored as 1, 17 to
31 as 16) and starts a configuration transfer to the core. A CTRL write
while CFG_BUSY is set is refused. CORE_READY is high when the core is out
of reset, has cleared its banks, is not in MBIST and has finished its
refresh. CORE_READY stays high while the banks clear after a disable. It
reaches the fabric through a synchronizer, so it falls two or three
``hclk`` cycles after ``rst_n`` is asserted. During the refresh after a
core reset, CFG_BUSY and the PAIR_BUSY bit of each pair that the refresh
sends are set.

A COMMIT write is refused while the pair is busy (PAIR_BUSY) or the core is
not ready. The refusal is decided in the address phase, so it does not
depend on the written data. Otherwise, with LOAD set, the shadow set is
copied into the pair's hold register, and the set, with any clear bits,
starts to cross. A write with only clear bits sends only the clear. A write
of 0 does nothing. PAIR_BUSY stays set until the core has taken the
transfer. The core applies the clear bits first, then writes the five words
and pulses ``coef_commit``. FLAGS shows a clear within two ``hclk``
cycles after PAIR_BUSY clears. A commit accepted before CORE_READY falls
after a START is applied like any other.

A START write to MBIST_CTRL is refused while the core is not ready, while
MBIST_BUSY is set, or while CTRL.ENABLE is 1. The refusal is decided in the
address phase, so a write of 0 is refused too. Otherwise MBIST_BUSY is set
at once, MBIST_DONE and MBIST_FAIL clear, and the run starts. At the end
MBIST_FAILS and MBIST_CYCLES are updated, MBIST_FAIL is set to the OR of
MBIST_FAILS, MBIST_DONE is set and MBIST_BUSY clears. A CTRL write during a
run, or while an accepted START waits for the partitions to go idle, is
served as usual, and ENABLE takes effect when the run has ended.

A core reset during a run ends it and leaves MBIST_DONE at 0. MBIST_BUSY
then clears when the refresh begins, after the core has cleared its banks.
A core reset as a run ends leaves MBIST_DONE at 0 or reports the whole
run's results. A fabric reset during a run loses its results, and
MBIST_DONE stays 0.

The status bits reach the fabric through synchronizers that ``hresetn``
resets, so CORE_READY reads 0 for two ``hclk`` cycles after ``hresetn``
rises, and a commit in those cycles is refused.

A hresetn reset returns every register to its reset value. The core keeps
what it has received, so CTRL then reads its reset value while the core
keeps its own configuration. A START accepted then drops the open windows,
runs, and the streams reopen after the run.

Partition ports
---------------

Every partition port except ``clk`` and ``rst_n`` is registered next to its
pin inside the partition. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and reset from the top's reset tree, synchronized again
       inside
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_data``
     - in
     - 1, 1, 1, 48
     - Sample stream, as at the top
   * - ``smp_ready``
     - out
     - 1
     - Sample stream ready
   * - ``coef_wr``, ``coef_addr``, ``coef_data``
     - in
     - 1, 3, 32
     - Write a staging register (addresses 0 to 4: R0, DR, P0, DP, DDP) or
       clear flags (address 7, mask in bits 3:0)
   * - ``coef_commit``
     - in
     - 1
     - Copy the staging registers into the pending set
   * - ``coef_taken``, ``coef_underrun``, ``coef_overrun``
     - out
     - 1, 1, 1
     - Sticky flags
   * - ``win_en``
     - in
     - 1
     - Engine enable
   * - ``win_arm``
     - in
     - 1
     - Open the first window at the next ping, a one-cycle pulse to all
       four in Held
   * - ``win_skip``
     - in
     - 1
     - Return from Held to Sync to wait for the next ping boundary, a
       one-cycle pulse
   * - ``win_pings``, ``win_scale``
     - in
     - 5, 4
     - Window length (1 to 16) and scale, sampled when a window opens
   * - ``win_held``, ``win_done``
     - out
     - 1, 1
     - In Held, and window complete with every update written
   * - ``win_seqerr``
     - out
     - 1
     - Sticky, a ping start arrived while a ping was open
   * - ``win_discards``
     - out
     - 8
     - Discarded samples since the core reset, saturating
   * - ``part_idle``
     - out
     - 1
     - In Idle with every memory enable low
   * - ``dmp_req``
     - in
     - 1
     - Read and clear the next cell
   * - ``dmp_valid``, ``dmp_data``
     - out
     - 1, 64
     - The cell, a fixed number of cycles after its request
   * - ``bist_en``
     - in
     - 1
     - MBIST owns the macros
   * - ``bist_op``
     - in
     - 4
     - [0] write, [1] read, [2] swap (0: write on port B and read on port
       A), [3] neighbour (the read address is ``bist_addr ^ 1``)
   * - ``bist_addr``
     - in
     - 9
     - Word address
   * - ``bist_data``
     - in
     - 3
     - [0] write value, [1] expected read value, [2] checkerboard
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail bit of each macro, cleared when ``bist_en`` rises
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan

The MBIST word for address ``a``, value ``v`` and checkerboard ``b`` is all
``v`` when ``b`` is 0. When ``b`` is 1 it is ``0x5555_5555`` if ``a[0] ^ v``
is 0 and ``0xAAAA_AAAA`` otherwise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several updates of one cell in flight
     - Applied in sample order. A read issued while up to three earlier
       updates of the same word are in flight takes the newest of them by
       forwarding, so no update is lost.
   * - Dump read against in-flight updates
     - Cannot happen. ``win_done`` rises only after every update of the
       window is written.
   * - Dump read and the clearing write of the same cell
     - The write follows the read by one cycle, so they never meet on one
       edge.
   * - ``coef_commit`` and an accepted ``smp_first`` in one cycle
     - The ping takes the older pending set, or reuses the current set if
       none is pending. The new set stays pending, and no overrun is set.
   * - A commit that replaces a pending set
     - The new set replaces it and ``coef_overrun`` is set.
   * - A flag set and cleared in one cycle
     - The flag stays set.
   * - A commit to a busy pair
     - ERROR response, nothing changes.
   * - A commit or an MBIST start while the core is not ready
     - ERROR response, nothing changes.
   * - A CTRL write while a configuration transfer crosses
     - ERROR response, nothing changes.
   * - An AHB-Lite read after a write to the same register, back to back
     - The read returns the written value.
   * - An AHB-Lite transfer in the first cycle after ``hresetn`` rises
     - Served normally.
   * - An AHB-Lite transfer in the first cycle after ``rst_n`` rises
     - Served. A commit then is refused until CORE_READY is set.
   * - A sample in the first cycle after ``rst_n`` rises
     - Not taken, because ``smpN_ready`` stays low until the clear and the
       refresh are done. The samples taken in the sync that follows are
       discarded and counted.
   * - A ping start without a preceding last sample
     - Starts a new ping. The open ping is not counted, its samples stay
       accumulated, and the sequence error flag is set.
   * - A sample between a last sample and the next ping start
     - Discarded and counted.
   * - Result backpressure during a dump
     - The dump pauses, no beat is lost, and the engine keeps
       ``smpN_ready`` low until the last cell has been requested.
   * - Streams fewer than 64 samples apart after a reset or an enable
     - All four pairs start on the same ping, also when the stall point
       falls between the streams' ping boundaries, and also after a disable
       or a core reset during the sync.
   * - A configuration change while windows are open
     - Takes effect at the next window that opens for all four pairs.
   * - ENABLE cleared during accumulation
     - The open window is dropped and the banks are cleared.
   * - ENABLE cleared during a dump
     - The dump completes, then the banks are cleared.
   * - ENABLE cleared when some partitions are in Done and others are not
     - The partitions in Done are dumped without sending results, then
       every partition clears its banks.
   * - Core reset in mid-dump
     - ``res_valid`` falls at once and the dump is lost.
