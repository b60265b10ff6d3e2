Phase averaging engine specification
====================================

The phase averaging engine (PAE) takes the four interferometer sample
streams of a swath sonar receiver, forms the cross-product of each upper
and lower stave sample, rotates it by a per-sample phasor, spreads it onto
a motion-stabilized grid of 1,024 range cells and accumulates it over a
window of 1 to 16 pings. At the end of a window the cells are dumped and
cleared, and shared arithmetic turns each cell into an unwrapped phase and
a coherence figure on one 128-bit result stream.

The engine is built in IHP SG13G2 at 115 MHz. It has two levels. The
partition ``pae_part`` is hardened once and placed four times as
``u_part0`` to ``u_part3`` from west to east, one for each interferometer
pair. The top ``pae_top`` holds the four instances and the shared logic.
Ports and registers are listed in the interface description (PAE interface,
all sections). This document gives the arithmetic, the sequencing, the
floorplan and the clocking that you need to build and verify the engine.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ATAN_UNITS``
     - 1 (1, 2 or 4 accepted)
     - Arctangent and coherence lanes at the top
   * - Cells
     - 1,024 per partition
     - Range cells, even cells in the even bank and odd cells in the odd bank
   * - Window
     - 1 to 16 pings
     - Pings accumulated before a dump
   * - Dump cadence
     - 4 / ``ATAN_UNITS`` cycles
     - Cycles between result beats, 4 with one lane

``ATAN_UNITS`` sits in ``pae_pkg``. It takes only 1, 2 and 4, so that each
128-bit beat takes a whole number of cycles. The dump of 4,096 cells then
takes 4,096 / ``ATAN_UNITS`` cycles. One lane is built, because the
synthesized cell counts put the engine above its planned size with any
number of lanes, and one lane is the nearest (see the run records, first
synthesis).

Partition arithmetic
--------------------

Every operation below is exact integer arithmetic. ``floor(x / 2^n)`` is an
arithmetic shift right of a two's complement value. Sums of 32-bit
generator registers wrap modulo 2^32. The reference model in ``model/``
implements these steps bit for bit, and the testbench compares the engine
against it.

Sample and cross-product
~~~~~~~~~~~~~~~~~~~~~~~~

``smp_data`` holds four 12-bit two's complement values: upper I in bits
47:36, upper Q in 35:24, lower I in 23:12 and lower Q in 11:0. The
cross-product of the upper sample and the conjugate of the lower sample,
and both powers, are

.. code-block:: text

   sr = ui*li + uq*lq          signed, 25 bits
   si = uq*li - ui*lq          signed, 25 bits
   pu = ui*ui + uq*uq          unsigned, 24 bits
   pl = li*li + lq*lq          unsigned, 24 bits

Range-offset and phase generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sample n of a ping counts from 0 at the sample that carries ``smp_first``.
Each pair has five 32-bit coefficients, loaded at the start of the ping
(see `Coefficients`_).

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Symbol
     - Format
   * - Range start
     - R0
     - Signed Q16.16 cells
   * - Range step
     - DR
     - Signed Q16.16 cells per sample
   * - Phase start
     - P0
     - Unsigned, 2^32 is one turn
   * - Phase step
     - DP
     - Unsigned, 2^32 is one turn
   * - Phase step change
     - DDP
     - Unsigned, 2^32 is one turn

The generators work by accumulation, so no multiplier is needed:

.. code-block:: text

   pos(0) = R0                 pos(n+1) = pos(n) + DR
   ph(0)  = P0                 ph(n+1)  = ph(n) + st(n)
   st(0)  = DP                 st(n+1)  = st(n) + DDP

so that ``ph(n) = P0 + n*DP + n*(n-1)/2*DDP`` modulo 2^32. The cell index
is ``k = pos[31:16]`` read as a signed 16-bit value, and the fraction is
``f = pos[15:10]``, an unsigned 6-bit value.

Phasor table and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

The phasor is read with the top ten phase bits, ``a = ph[31:22]``. The
table holds one quarter wave of 256 unsigned 11-bit entries,

.. code-block:: text

   T[i] = round(2047 * cos(2*pi*(i + 0.5) / 1024)),   i = 0 .. 255

and the quadrant ``q = a[9:8]`` and index ``i = a[7:0]`` give the signed
12-bit cosine ``c`` and sine ``s``:

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - T[i]
     - T[255 - i]
   * - 1
     - -T[255 - i]
     - T[i]
   * - 2
     - -T[i]
     - -T[255 - i]
   * - 3
     - T[255 - i]
     - -T[i]

Table entries run from 2047 down to 6, so no entry is zero and the
half-step offset keeps every quadrant symmetric. The rotated cross-product
is

.. code-block:: text

   xr = floor((sr*c - si*s) / 2^11)     signed, 25 bits
   xi = floor((sr*s + si*c) / 2^11)     signed, 25 bits

Splat
~~~~~

Each sample makes two updates, one for cell ``k`` with weight ``w0 = 64 - f``
(1 to 64) and one for cell ``k + 1`` with weight ``w1 = f`` (0 to 63). With
``scale`` the window scale (0 to 15), an update of weight ``w`` adds

.. code-block:: text

   d_re = floor(xr*w / 2^(14 + scale))
   d_im = floor(xi*w / 2^(14 + scale))
   d_pu = floor(pu*w / 2^(18 + scale))
   d_pl = floor(pl*w / 2^(18 + scale))
   d_w  = floor(w / 8)

An update is applied only when its cell lies in 0 to 1,023. The other one
is dropped. Cells ``k`` and ``k + 1`` always fall in opposite banks, so a
sample makes at most one update in each bank. An update of weight 0 is
still issued, and it leaves the cell unchanged.

Cells and accumulation
~~~~~~~~~~~~~~~~~~~~~~

Cell ``c`` lives in the even bank when ``c[0]`` is 0 and in the odd bank
otherwise, at word address ``c[9:1]``. Each 64-bit cell holds five
saturating fields. No field straddles the two 32-bit macros of a bank.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the cell
     - Macro
     - Type
     - Saturates at
   * - re
     - 15:0
     - low word
     - signed 16
     - -32,768 and 32,767
   * - im
     - 31:16
     - low word
     - signed 16
     - -32,768 and 32,767
   * - pu
     - 43:32
     - high word
     - unsigned 12
     - 4,095
   * - pl
     - 55:44
     - high word
     - unsigned 12
     - 4,095
   * - w
     - 63:56
     - high word
     - unsigned 8
     - 255

An update replaces each field by its sum with the update's term, clamped to
the field's range. Saturating sums do not commute with each other, so the
updates of one cell are applied in sample order. The re and im fields carry
a scale of 2^-(14 + scale) and the powers 2^-(18 + scale), so the ratio
``|S| / sqrt(pu * pl)`` of a cell is 16 times its true coherence. The
weight field counts samples in units of about 1/8. Both terms of one sample
are rounded down, so a sample adds 7 or 8 counts, and the field saturates
after about 32 samples of one cell in a window.

Top arithmetic
--------------

Each dumped cell of each pair passes through one lane, which computes a
phase and a coherence, and then through the pair's unwrap unit.

Arctangent
~~~~~~~~~~

The lane runs a vectoring CORDIC of 14 iterations on 20-bit signed values
``x`` and ``y`` and a 16-bit angle ``z`` (2^16 is one turn, wrapping):

.. code-block:: text

   if re < 0:  x = -re * 4,  y = -im * 4,  z = 0x8000
   else:       x =  re * 4,  y =  im * 4,  z = 0
   for i in 0 .. 13:
     if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
     else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
   phase = z          (16 bits, read as signed, -1/2 to 1/2 turn)
   mag   = x          (at most 19 bits, never negative)

``>>>`` is an arithmetic shift right, and the angle table is
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``,
that is ``round(atan(2^-i) * 2^16 / (2*pi))``.

Coherence
~~~~~~~~~

The CORDIC returns ``mag`` of about ``4 * K * |S|`` with the gain
``K = 1.646760`` of 14 iterations. The gain correction is folded into one
constant, ``KINV = round(2^16 / K) = 39797``:

.. code-block:: text

   g    = floor(sqrt(pu * pl))            12 bits
   num  = floor(mag * KINV / 2^12)
   coh  = 0                               when the cell is empty or g = 0
        = min(1023, floor(num / g))       otherwise

``coh`` is the coherence in units of 1/1024. With the factor 16 of the cell
scales it follows ``coh = 64 * |S| / sqrt(pu * pl)`` to within the CORDIC
and rounding error, and a cell of true coherence 0.8 reads about 819. The
power terms carry four fraction bits fewer than re and im, so their floors
lose a larger share when the terms are small, and coherence then reads
high. Choose the window scale so that a typical update adds tens of counts
to pu and pl.

Range unwrapping
~~~~~~~~~~~~~~~~

Each pair's unwrap unit follows phase continuity along range over the cells
of one dump, in cell order. Its state is a 20-bit value ``u`` (2^16 is one
turn, wrapping modulo 16 turns) and a flag ``started``, both cleared at the
start of every dump. A cell is empty when its weight field is 0.

.. code-block:: text

   empty cell:          output u, state unchanged, phase not used
   first other cell:    u = sign_extend(phase), started = 1
   later other cells:   d = (phase - u[15:0]) as signed 16 bits
                        u = u + sign_extend(d)

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - Unwrapped phase ``u``, signed, 2^16 is one turn
   * - 11:2
     - Coherence ``coh``, 0 for an empty cell
   * - 1
     - Empty, the cell's weight field is 0
   * - 0
     - Saturated, one of the cell's fields equals one of its saturation
       values when it is dumped

One 128-bit beat per cell carries pair p in bits ``32p + 31`` to ``32p``.
The beat of cell 1,023 carries ``res_last``.

Sequencing
----------

Partition states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - ``smp_ready``
     - Left when
   * - Clear
     - low
     - both banks are written with zeros through port B (512 cycles)
   * - Idle
     - low
     - ``win_en`` is high
   * - Sync
     - high
     - a sample with ``smp_last`` is accepted (to Held, or to Run after
       ``win_arm``)
   * - Held
     - high
     - ``win_arm`` or ``win_skip`` is high (to Sync)
   * - Run
     - high
     - the window's last ping ends
   * - Drain
     - low
     - every update of the window is written
   * - Done
     - low
     - the 1,024th dump request has been served

After a core reset, after MBIST and after ``win_en`` falls, the partition
enters Clear. From Idle it goes to Sync when ``win_en`` is high. In Sync and
Held it accepts every sample and discards it. It leaves Sync for Held when it
accepts a sample that carries ``smp_last``, and raises ``win_held`` there.
``part_idle`` is high only in Idle, where every memory enable is low.

All four partitions leave Clear or Idle in the same cycle, and their
streams are stalled until then, so the four streams resume together from
wherever they stood. No stream is stalled again until a window ends, so the
engine keeps the offsets that the sources gave. A stream that stood just
before a ping boundary passes it at once, while a stream that had just
passed the same boundary passes the next one a ping later. The top tells the
two cases apart by time. It watches the registered copies of ``win_held``,
which lag all four by the same number of cycles, and starts a count at the
first rise. When every ``win_held`` has risen fewer than 64 cycles after the
first, all four passed the same boundary, and the top raises ``win_arm`` to
all four in one cycle, two cycles after the last ``win_held`` rose. Each
partition then returns to Sync, discards the rest of the ping under way and
enters Run when it takes that ping's last sample, so all four start their
first window on the next ping. When 64 cycles pass before every
``win_held`` has risen, the partitions that rose passed a boundary that the
others had passed before the streams resumed. The top sends them
``win_skip``, which returns them to Sync for the next boundary, and starts
a second count at the next rise. If the second count also runs
out, the top raises ``win_arm`` once all four are in Held, and the pairs may
then start on different pings.

All four pairs start on the same ping when the four streams are fewer than
64 samples apart, every ping has at least 128 samples, and the streams offer
a sample in every cycle until the first window opens. A disable or a core
reset during Sync or Held stalls all four streams in the same cycle, so the
next sync starts from the same offsets.

In Run, a sample that arrives before the first ``smp_first`` is discarded.
Every sample between ``smp_first`` and ``smp_last`` is accumulated. The
window counts pings by ``smp_last``. After the last sample of the window's
last ping, ``smp_ready`` falls. Because ``smp_ready`` is registered, one
more sample can be accepted in the next cycle. It waits in the input buffer
and is the first sample of the next window. It is handled when the next
window opens, and its ping takes the set pending then. The partition then
waits until every update of the window is written and raises ``win_done``.

A sample with ``smp_first`` while a ping is open starts a new ping. The
open ping is not counted, its samples stay accumulated, and the sticky flag
``win_seqerr`` is set. Every discarded sample is counted in
``win_discards``, which saturates at 255 and is cleared only by a core
reset.

The partition samples ``win_pings`` and ``win_scale`` when a window opens,
which is at the end of the ping under way at ``win_arm`` or at the end of a
dump, and uses them for the whole window. The top holds them from
``win_arm`` on. The top changes them only while all four partitions are out
of Run and Drain, so a new window length or scale takes effect for all four
pairs at the first window that opens after the configuration reaches the
core. A configuration that reaches the core between ``win_arm`` and the
first window takes effect at the window after it.

When ``win_en`` falls in Sync, Held, Run or Drain, the open window is
dropped. The partition stops accepting samples, lets its pipeline empty,
clears both banks and goes to Idle. In Done the dump completes first.
Samples that a partition takes after ``win_en`` falls (at most 3) are
discarded and counted, and a ping start among them takes no set.

Dump
~~~~

When all four ``win_done`` are high, the top issues ``dmp_req`` to all four
partitions in the same cycle, every 4 / ``ATAN_UNITS`` cycles, 1,024 times,
as long as its result buffer has room for every beat still in flight.
Request ``c`` reads cell ``c``, and the partition answers with ``dmp_valid``
and the cell on ``dmp_data`` a fixed number of cycles later. It writes zero
to the cell one cycle after the read, so a read and a write never meet on
one address in one cycle. After the 1,024th request the partition drops
``win_done`` and reopens in Run. When ``res_ready`` is low, requests stop
once the buffer is committed, no beat is lost, and the dump takes longer.

Coefficients
~~~~~~~~~~~~

Software writes five shadow registers for a pair and then writes the pair's
commit register. The commit copies the shadow set into the pair's hold
register in one ``hclk`` cycle and marks the pair pending. The crossing
serves pending pairs in turn. The core captures one whole set in one cycle
from the stable hold register, then writes it over the pair's coefficient
bus (``coef_wr`` with ``coef_addr`` 0 to 4) into the partition's staging
registers and pulses ``coef_commit``, which copies the staging registers
into the pending set in one cycle.

At every accepted ``smp_first`` in Run, the partition loads the pending set
into its generators and sets ``coef_taken``. If no set is pending, the
previous set is used again and ``coef_underrun`` is set. A commit that
replaces a pending set that was never taken sets ``coef_overrun``. When
``coef_commit`` and an accepted ``smp_first`` meet in one cycle, the ping
takes the older pending set (or reuses the current one), the new set stays
pending, and no overrun is flagged. The flags are sticky levels. Software
clears them through the same commit register, which the core turns into a
``coef_wr`` with ``coef_addr`` 7 and the clear mask on ``coef_data[3:0]``.
A flag that is set and cleared in one cycle stays set. Every coefficient
register is cleared by a core reset. A commit that was crossing when the
core was reset can arrive twice, because the core takes the request in
flight once its partitions are up and the refresh sends the pair again.
The second arrival sets ``coef_overrun``.

Memory BIST
~~~~~~~~~~~

MBIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) on every macro in parallel. Each of its ten operations per address
takes one cycle. It runs four times: over the checkerboard background with
writes on port B and reads on port A, then with the ports swapped, and then
twice over the solid background in the same way. The checkerboard word is
``0x5555_5555`` at even addresses and ``0xAAAA_AAAA`` at odd ones for
value 0, and the inverse for value 1. A cross-port element follows. In
pass 0, for each address ``a`` in ascending order, port B writes all ones
to ``a`` while port A reads ``a ^ 1``, which holds ones for odd ``a`` and
zeros for even ``a``. Pass 1 writes zeros on port A and reads on port B in
the same way. That is 4 x 10 x 512 + 2 x 512 = 21,504 cycles of
operations, or 22,528 operations.

The broadcast operation carries a write and a read enable, a port swap, a
neighbour flag for the cross-port element, the address, the write value,
the expected value and the background. Each partition's collar compares the
read data of each macro with the expected word two cycles later and keeps a
sticky fail bit per macro.

MBIST starts only with the engine disabled. The controller raises
``bist_en`` only after every partition has reported ``part_idle`` for at
least one cycle, and it issues no operation in the cycle before or after
``bist_en`` changes. When ``bist_en`` falls, each partition runs its clear
and returns to Idle.

Resets
~~~~~~

``rst_n`` resets the core domain. It is asserted asynchronously and
released through a two-flop synchronizer at the top, then through a
pipelined reset tree to the partitions, and each partition synchronizes it
again. ``hresetn`` resets the fabric domain. It is released synchronously
to ``hclk`` by the AHB-Lite system, so the slave uses it directly and
serves a transfer in the first cycle after its release.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - Core alone
     - Streams stop at once (``smpN_ready`` and ``res_valid`` low). The open
       window and any dump in progress are lost. The partitions clear their
       banks. The core fetches the configuration and the last committed set
       of each pair again before it opens the streams, then syncs as above.
       FLAGS and DISCARDS clear. The AHB-Lite slave keeps answering.
   * - Fabric alone
     - The register file returns to its reset values, and pending commits
       and configuration writes that have not crossed are lost. The core
       keeps its configuration and coefficients and goes on accumulating.
       The hold registers are not cleared, so a set that the core is
       capturing never changes.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Configuration, commits and MBIST starts cross from ``hclk`` to ``clk`` by a
four-phase request and acknowledge. The fabric raises a new request only
when its synchronized acknowledge is low. After every core reset the core
raises a refresh request, and the fabric queues the configuration and each
pair that has been committed since the last fabric reset. The core opens
the streams when the refresh is acknowledged. Status flags cross back as
levels through two-flop synchronizers. The discard counts cross in Gray
code, and the MBIST results are captured on the fabric side when the
synchronized done flag rises.

Pipeline and budgets
--------------------

Accumulator
~~~~~~~~~~~

Port A of each macro reads and port B writes. A read is issued at clock
edge e0. The macro's clock-to-output is 6.56 ns at the slow corner and
6.89 ns with 5% OCV, so the read data is registered in flops at the
``A_DOUT`` pins and nothing else happens in that cycle. In the next cycle
the forwarding multiplexer and the add sit beside that register, and the
sum is registered at e0 + 2. Port B writes the sum at e0 + 3.

A read returns stale data while an earlier update of the same word is still
in flight. That covers the three updates issued in the three cycles before
the read, including the one whose write meets the read on the same edge,
which the macro does not resolve. The accumulator keeps the address and
sum of these three updates and forwards the newest match. Address compares
are made one cycle ahead, so the select comes from flops. The loop from the
sum register through the multiplexer and the adder back to the sum register
is the only single-cycle loop.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Macro ``A_CLK`` to read register
     - 6.89 ns with OCV, register at the pin, about 1.3 ns left
   * - Forwarding add loop
     - one cycle, select from flops
   * - Multipliers (cross-product, rotation, splat)
     - at least two stages each
   * - Partition port to its first or last flop
     - under 3.4 ns
   * - Spine, partition to the center, about 2.2 mm
     - one registered hop, the same stage count for all four
   * - Sample input
     - 3.5 ns outside, the north wire, then a flop at the partition pin
   * - Result ports
     - registered at the port, 3.9 ns outside
   * - AHB-Lite
     - inputs straight into the decode, outputs registered,
       20 - 0.6 - 10 = 9.4 ns inside

The partition's own port budget follows from the first two rows of the
partition path: 8.695 - 0.261 - 3.4 = 5.03 ns, so partition ports are
constrained with 5.0 ns outside.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - Core
     - ``clk``
     - 8.695 ns (115 MHz)
     -
   * - Fabric
     - ``hclk``
     - 20 ns
     - asynchronous to ``clk``
   * - Scan shift
     - ``clk`` and ``hclk``
     - 40 ns
     - one clock per chain

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 8.695 ns, ``hclk`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
   * - ``shift``
     - both 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - ``clk`` 8.695 ns, ``hclk`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0

BIST enable has no case value in ``mbist``. Timing analysis drops paths
from a constant, so holding it at 1 there would leave its transitions
untimed in every mode, while in operation it changes with the core clock
running. Left free, its rise and fall are timed at 8.695 ns into every
collar register and macro pin.

``hclk`` may stop while no transfer crosses, and the core keeps running.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Setup
and hold are met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner.

Verification
------------

The self-checking testbench ``pae_tb`` drives the top through its four
sample streams, its result stream and its AHB-Lite port. It computes every
result beat from the arithmetic above and compares it with the engine's.
You choose a run with ``+test=NAME``. The design descriptions list the runs
that sign-off makes at both levels.

Workload run
~~~~~~~~~~~~

The ``workload`` run is the sustained run that gives the activity for
power. It sets windows of four pings at scale 3, syncs the four streams on
two pings of 1,024 samples and then accumulates three windows. The first,
the peak window, holds four pings of 1,280 samples. The other two hold four
pings of 1,024 samples with range steps of 1/4 to 2 cells per sample, so
that part of their updates fall outside the bank and are dropped. Every
ping of every pair has its own random coefficient set, which is committed
while the ping before it runs, and the run fails if a stream has to wait
for a commit. The data is random-phase. I and Q of each lower sample are
independent and uniform, and the upper sample is the lower one turned by a
random phase that drifts slowly over the ping, with noise added.

In the peak window the range steps of pairs 0 to 3 are 0.1875, 0.3125,
0.4375 and 0.5625 cells per sample, and each range start is drawn so that
cells ``k`` and ``k + 1`` of every sample lie in the bank. Every sample then
makes one update in each bank, so each accumulator reads both its macros
through port A and writes them through port B in every cycle. The
testbench checks this for every planned set before the run starts.

The peak span is the longest unbroken run of cycles in which all four
streams accept a sample of the peak window (valid and ready high at the
same clock edge), without its first 32 cycles, in which the first samples
travel from the ports to the macros. The run fails when the span is
shorter than 4,000 cycles (34,780 ns), or when all four streams accept peak
samples together in more than one cycle outside it. The span opens 32
cycles after the first cycle in which all four accept a sample of the first
peak ping, and closes with the last sample of the fourth peak ping, which
gives about 5,087 cycles. Sign-off takes
power in mode ``func`` over the span.

The run prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Required
   * - ``input_stall_cycles``
     - Cycles with a sample on offer and ``smpN_ready`` low inside a window
     - 0
   * - ``dump_cycles``
     - Cycles of the first dump with ``res_ready`` high
     - 4,096 / ``ATAN_UNITS``
   * - ``accum_start_ns``, ``accum_end_ns``
     - First and last accepted sample of the first window
     -
   * - ``peak_start_ns``, ``peak_end_ns``
     - First and last clock edge of the peak span
     - at least 34,780 ns apart

The run also checks that every pair ends with only the taken flag set and
that the discard counts match the samples the testbench offered before the
arm.

MBIST testing
~~~~~~~~~~~~~

The ``mbist`` run tests good macros. It brings the core up in test mode,
then runs MBIST three times at different alignments of the two clocks and
checks MBIST_FAILS, MBIST_CYCLES and STATUS after each. The first run must
take under 30,000 core cycles from START to MBIST_DONE.

The PDK's model of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` cannot fail, so the
testbench has its own model of the macro with the same pins, and both
sign-off configurations name it as the macro's simulation model. Without
faults it behaves as the PDK's model. The BIST pins take over while
``A_BIST_EN`` or ``B_BIST_EN`` is high, a read returns the word as it was
before a write on the same edge from the other port, and a port that reads
and writes in one cycle returns the written word. Faults are given as
plusargs ``+faultN=KIND,part=P,macro=M,addr=A,bit=B``, with N from 1 to 32.
Each fault acts on bit B of word A.

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect
   * - ``stuck0``, ``stuck1``
     - The bit reads as 0 or 1.
   * - ``no_rise``, ``no_fall``
     - A write cannot change the bit from 0 to 1, or from 1 to 0.
   * - ``coupling``
     - The bit is set when a write changes the same bit of word A ^ 1
       from 0 to 1.
   * - ``read_write``
     - The bit reads inverted while the other port writes in the same
       cycle. With ``port=a`` or ``port=b`` only reads on that port are
       affected.

P is a partition from 0 to 3, and M is ``even_lo``, ``even_hi``, ``odd_lo``
or ``odd_hi``, the macro order of MBIST_FAILS. Several partitions or
macros can be given, separated by ``/``, and the fault is then placed in
each named macro of each named partition. With ``mbist=R`` the fault is
present only from the R-th rise of the BIST enable to the next, so that one
simulation can run MBIST on different faults in turn. Without it the fault
is always present.

Given faults, the ``registers`` run goes on after its register checks and
runs MBIST once for each R that the faults name. While MBIST runs, STATUS
must show MBIST_BUSY with MBIST_FAIL clear, also when the run before found
a fault. After each MBIST run the testbench checks that MBIST_FAILS holds
exactly the bits of the macros with a fault in that run, that STATUS shows
MBIST_DONE and MBIST_FAIL with MBIST_BUSY clear, and that MBIST_CYCLES is
in the range of a good run. A fault that cannot be read fails the run. The register checks share the simulation
because sign-off allows twelve bench runs and all twelve are in use. They
never access the macros. The sign-off list gives these faults:

.. list-table::
   :header-rows: 1

   * - MBIST run
     - Faults
     - MBIST_FAILS
   * - 1
     - ``stuck0`` in partition 2, ``odd_hi``, word 17, bit 5
     - 0x0800
   * - 2
     - ``no_rise`` in partition 0, ``even_lo``, word 300, bit 0
     - 0x0001
   * - 3
     - ``coupling`` in partition 1, ``even_hi``, word 94, bit 31
     - 0x0020
   * - 4
     - ``read_write`` on both ports in partition 3, ``odd_lo``, word 511,
       bit 16
     - 0x4000
   * - 5
     - ``read_write`` on port A, word 5, bit 3, in ``even_lo`` and
       ``odd_lo`` of partitions 0 and 2 and in ``even_hi`` and ``odd_hi``
       of partitions 1 and 3
     - 0xA5A5
   * - 6
     - ``read_write`` on port B, word 258, bit 30, in the other eight
       macros
     - 0x5A5A

A ``read_write`` fault is found only by the cross-port element, because no
other MBIST operation reads on one port while the other writes. Runs 5 and
6 give each macro position a fault that only one port sees, so every
compare of the collar, on port A and on port B, must work for its flag to
rise. Each MBIST run of the list fails on a model without its faults.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1`` flops with four chains per partition and
four at the top (three on ``clk`` and one on ``hclk``), stitched by
location. A chain never ends on a synchronizer's first stage. Clock gates
are ``sg13g2_slgcp_1`` behind ``pae_clock_gate``, with ``test_mode`` on the
test enable. They gate the front end, each accumulator, the dump path, the
lanes and the MBIST logic. In ``test_mode`` each reset synchronizer passes
its reset input straight through, so scan controls every reset.

.. include:: floorplan.rst
