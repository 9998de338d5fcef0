bipred_eval interface
=====================

bipred_eval evaluates bi-prediction candidate pairs for one wavefront row of
a VVC encoder. This document specifies what is seen at its ports and in its
ring registers, fully enough to verify the block from it. The arithmetic
follows ITU-T H.266 *Versatile Video Coding*, and the section on arithmetic
below names the clauses by title.

All numbers are decimal unless written as 0x... Bit fields are given as
``[msb:lsb]``. Samples are 10 bits. Motion vectors are in 1/16 luma sample.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz from release 2.0 (1.0 GHz up to release 1.3)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz at most, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``win_valid``, ``win_ready``
     - in, out
     - 1, 1
     - clk
     - window write link
   * - ``win_addr``
     - in
     - 10
     - clk
     - window word address
   * - ``win_data``
     - in
     - 120
     - clk
     - twelve window samples
   * - ``cand_valid``, ``cand_ready``
     - in, out
     - 1, 1
     - clk
     - candidate descriptor link
   * - ``cand_data``
     - in
     - 64
     - clk
     - descriptor
   * - ``orig_valid``, ``orig_ready``
     - in, out
     - 1, 1
     - clk
     - original block link
   * - ``orig_data``
     - in
     - 160
     - clk
     - one 4x4 block of original samples
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - clk
     - ranked result link
   * - ``res_data``
     - out
     - 64
     - clk
     - result beat
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - register ring input
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk (0 to 14), ring_clk (15)
     - scan chains

Every link uses the valid/ready rule. A beat is transferred on a rising
``clk`` edge at which valid and ready are both high. A sender holds valid and
data stable until the beat is transferred. bipred_eval never lowers
``res_valid`` or changes ``res_data`` before the beat is taken, except by a
core reset. Ready may depend on anything, and it is driven from a register.

Candidate descriptors
---------------------

A coding unit (CU) is described by one header, up to four L0 vector
descriptors, up to four L1 vector descriptors and one pairwise descriptor,
sent in this order. The kind is in ``cand_data[63:62]``. Unused bits are
zero.

.. list-table:: Header, kind 0
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - ``l0_words``, window words the CU writes into list L0 (0 to 512)
   * - [19:10]
     - ``l1_words``, window words the CU writes into list L1 (0 to 512)
   * - [26:20]
     - ``col_x``, window column of the collocated block's left sample (0 to 95)
   * - [32:27]
     - ``col_y``, window row of the collocated block's top sample (0 to 63)

.. list-table:: L0 vector (kind 1) and L1 vector (kind 2)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ``mv_x``, signed horizontal vector
   * - [31:16]
     - ``mv_y``, signed vertical vector
   * - [47:32]
     - ``rate``, unsigned rate term of the vector

.. list-table:: Pairwise descriptor, kind 3
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - ``merge_rate``, rate of the pairwise candidate
   * - [31:16]
     - ``amvp_rate``, rate of refinement pairs when the pairwise candidate wins
   * - [33:32]
     - ``l0_first``, index of the first L0 vector to average
   * - [35:34]
     - ``l0_second``, index of the second L0 vector to average
   * - [37:36]
     - ``l1_first``
   * - [39:38]
     - ``l1_second``

Vectors of a list are numbered 0 to 3 in the order received. A header opens
a CU. A vector descriptor after the fourth of its list is dropped and counted
in ``DESCRIPTOR_DROPS`` only. A pairwise descriptor closes the CU. The
sender keeps this order. A stream that breaks it (a vector before a header,
two headers, a missing pairwise descriptor) is outside this specification.
The block holds the descriptors of two CUs, the one being evaluated and the
next, and further descriptors wait in the link while both are held.

Window writes
-------------

Each list has a window of 96 columns by 64 rows of reference samples. A
window word holds twelve samples of one row. The address is
``win_addr = {list, row[5:0], word[2:0]}`` and the sample of window column
``12 * word + k`` is ``win_data[10k+9:10k]``.

The window holds the reference picture around the collocated block: 40
columns to its left and 40 to its right, 24 rows above it and 24 below it.
Picture column ``c`` is stored in window column ``c mod 96``, and picture row
``r`` in window row ``r mod 64``. When the CU moves, only the words that hold
new columns or rows are written. A word that holds both old columns that are
still inside the new window and new columns must carry both, so that the
whole word equals the picture at the new window's positions.

A CU's header is sent before its window words, and all of its L0 words
before its L1 words. After reset each list accepts exactly the number of
words that the first CU's header gives. From then on, a list accepts exactly
``l0_words`` (or ``l1_words``) of the next CU once the current CU has
released it, and then refuses writes until that CU in turn releases it. A CU
releases L0 after its last L0 prediction block, and L1 after its last
refinement block (or after its last L1 block when it has no refinement). A
write to a list that refuses writes waits in the link (``win_ready`` low),
and the words behind it wait too, so words sent out of order cost time but
never data.

Original blocks
---------------

A CU's original 16x16 block is sent as sixteen 4x4 blocks in raster order
(block ``b`` covers rows ``4 * (b / 4)`` to ``+3`` and columns
``4 * (b mod 4)`` to ``+3``). Sample (row ``r``, column ``c``) of a 4x4
block is ``orig_data[10(4r+c)+9:10(4r+c)]``. The block holds two CUs. The
sixteen beats of CU ``n`` are accepted once the evaluation of CU ``n - 2``
is complete. CUs are counted from the last core reset, and the descriptors,
window words and original blocks of one CU belong together by this count.

Results
-------

Every CU gives exactly three result beats, rank 0 (best) first.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
   * - [23:0]
     - ``cost`` of the pair
   * - [28:24]
     - ``pair``, index of the pair (see below)
   * - [33:29]
     - ``base``, index of the first-phase winner, the same in all three beats
       (0 when the CU has no winner)
   * - [35:34]
     - ``rank``, 0, 1 or 2
   * - [36]
     - ``valid``, the beat carries a pair
   * - [44:37]
     - ``cu``, CU count modulo 256
   * - [63:45]
     - zero

A beat with ``valid`` low has zero ``cost`` and ``pair``. Beats of a CU
leave in rank order, and CUs leave in order.

Pairs and ranking
-----------------

Pair indices within a CU:

.. list-table::
   :header-rows: 1

   * - index
     - pair
     - rate
   * - ``4 i + j`` (0 to 15)
     - L0 vector ``i`` with L1 vector ``j``
     - ``rate(L0 i) + rate(L1 j)``
   * - 16
     - pairwise candidate
     - ``merge_rate``
   * - ``17 + k`` (17 to 24)
     - refinement neighbour ``k``
     - see below

A vector is *inside* the window when its whole 23 x 23 reference footprint
is. With ``ix = mv_x >> 4`` and ``iy = mv_y >> 4`` (arithmetic shift), this
holds when ``-37 <= ix <= 36`` and ``-21 <= iy <= 20``. A received vector
descriptor whose vector is outside is counted in ``VECTORS_OUTSIDE``. It
keeps its index, and it can still be one of the two vectors of a pairwise
average.

The first phase costs pair ``4 i + j`` for every received L0 vector ``i`` and
L1 vector ``j`` that are both inside, and the pairwise pair when the
pairwise average of both lists is defined and inside. The pairwise average of
a list is defined when both of its indices name received vectors of that
list. It is the first vector when the two indices are equal, and otherwise
``avg = (a + b + 1 - s) >> 1`` for each component, with ``s = 1`` when
``a + b >= 0`` and ``s = 0`` otherwise. This is the rounding process for
motion vectors with a right shift of 1 that H.266 uses in the derivation of
the pairwise average merging candidate. The pairwise pair is costed as its
own pair with its own rate even when its vectors equal another pair's.

The cost of a pair is ``rate + sum of SATD`` over its sixteen 4x4 blocks (see
arithmetic). The pairs are ranked by cost, and equal costs by the lower pair
index. The *winner* is the best ranked first-phase pair.

When refinement is enabled (``CONTROL.refine``) and there is a winner, the
second phase costs up to eight refinement pairs. Each keeps the winner's L0
vector and takes the winner's L1 vector plus the offset ``(dx, dy)`` of
neighbour ``k``:

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (dx, dy)
     - (-4,-4)
     - (0,-4)
     - (4,-4)
     - (-4,0)
     - (4,0)
     - (-4,4)
     - (0,4)
     - (4,4)

A neighbour is skipped when its L1 vector is outside, or when its vector pair
equals a pair costed in the first phase: some received L0 vector equal to the
winner's L0 vector together with some received inside L1 vector equal to the
neighbour, or the pairwise pair when it was costed and its two averages equal
the winner's L0 vector and the neighbour. The rate of a refinement pair is
``rate(L0 i) + rate(L1 j)`` when the winner is pair ``4 i + j``, and
``amvp_rate`` when the winner is the pairwise pair. Refinement pairs are
ranked together with the first-phase pairs, and the three best of all are
sent.

A pair whose cost exceeds ``COST_LIMIT`` is never ranked. A CU with no
ranked pair sends three beats with ``valid`` low, and a CU with no winner has
no refinement.

The block may stop costing a pair as soon as its running cost exceeds the
third-best cost ranked so far in its CU, or ``COST_LIMIT``. Costs only grow,
so results do not depend on when this happens.

Arithmetic
----------

Prediction samples follow the luma sample interpolation filtering process of
H.266 (fractional sample interpolation) for a bit depth of 10, with the
8-tap filter coefficients of its table of luma interpolation filter
coefficients for the 16 phases (``hpelIfIdx`` 0). With ``fx = mv_x & 15``,
``fy = mv_y & 15``, ``shift1 = 2`` and ``shift2 = 6``, each of the 16 x 16
samples is

* ``h[y] = (sum over t of f[fx][t] * ref[y][x + t - 3]) >> shift1`` for the
  eight rows ``y`` from ``-3`` to ``+4`` around the sample, and
* ``p = (sum over t of f[fy][t] * h[t - 3]) >> shift2``,

with ``ref[y][x]`` read at window column ``(col_x + ix + x) mod 96`` and
window row ``(col_y + iy + y) mod 64`` for block sample ``(x, y)``. This single
two-stage form gives exactly the results of the standard's four cases
(integer, horizontal only, vertical only, both), because phase 0 is
``64, 0, 0, ...`` centred and the shifts compose without loss. ``p`` lies in
-16,880 to 33,247. Prediction blocks are stored as ``p - 8192``.

The bi-average follows the default weighted sample prediction process of
H.266 with equal weights: ``b = clip(0, 1023, (p0 + p1 + 16) >> 5)``, which
on stored samples is ``(a0 + a1 + 16400) >> 5``.

The 4x4 SATD of residual ``d = o - b`` (original minus bi-average) is
``(sum of |H d H| + 1) >> 1``, with ``H`` the 4 x 4 Hadamard matrix of
entries +1 and -1. The DC coefficient is not scaled. The SATD is below 2^15,
and a pair's cost fits 24 bits.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. bipred_eval contains one node.
Each byte on ``ring_in`` leaves on ``ring_out`` one ``ring_clk`` cycle later,
changed only as described here. A packet is six bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: bit 7 = 1, bit 6 = write, bit 5 = done, bits [4:0] = hops
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

Outside a packet a byte with bit 7 clear is idle, and the node sends 0x00
for it. A header arriving with done set passes unchanged. A header with done
clear and hops not zero leaves with hops decreased by one. A header with
done clear and hops zero addresses this node. The node sends it with done
set, and for a read it replaces bytes 2 to 5 with the register's value. For a
write, the register takes bytes 2 to 5 when byte 5 arrives. A read of an
unmapped or write-only address returns zero, and a write to a read-only or
unmapped address is ignored. The byte after byte 5 may be the next header.

.. list-table:: Registers (32 bits)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0x42500200 + LANES
     - bits [7:0]: lane count; bits [15:8]: revision (0x01 in releases
       1.0 to 1.2, 0x02 from release 1.3); bits [31:16]: 0x4250
   * - 0x01
     - ``COST_LIMIT``
     - RW
     - 0x00FFFFFF
     - bits [23:0]: pairs costing more are not ranked
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x00000001, bit 31 as in "Limits pending"
     - bit 0 ``refine``: refinement enabled; bit 31 ``LIMITS_PENDING``
       (read-only): the core has not yet taken a written limit
   * - 0x03
     - ``SNAPSHOT``
     - WO
     -
     - a write copies the status counters into their registers
   * - 0x10
     - ``CU_COUNT``
     - RO
     - 0
     - CUs whose results have been queued
   * - 0x11
     - ``PAIRS_COMPLETED``
     - RO
     - 0
     - costed pairs that ran over all sixteen blocks
   * - 0x12
     - ``PAIRS_KILLED``
     - RO
     - 0
     - pairs stopped early
   * - 0x13
     - ``VECTORS_OUTSIDE``
     - RO
     - 0
     - vector descriptors whose footprint leaves the window
   * - 0x14
     - ``DESCRIPTOR_DROPS``
     - RO
     - 0
     - vector descriptors dropped as a fifth vector of a list
   * - 0x15
     - ``REFINE_WINS``
     - RO
     - 0
     - CUs counted in ``CU_COUNT`` whose rank 0 beat is valid and carries a
       refinement pair (index 17 to 24)

Unused bits read as zero. ``COST_LIMIT`` and ``CONTROL`` are per-picture
limits. With ``clk`` at least as fast as ``ring_clk``, the core takes a
copy of both within 16 ``clk`` cycles of the ``ring_clk`` edge on which byte
5 of the write arrives. Each CU uses the copy held when its header is
accepted. A header is accepted when the core takes it from the link buffer
into its table of two CUs. That happens on the ``clk`` edge after its
transfer if the table has room, the core holds its limits and the previous
CU's descriptors have been prepared (14 cycles after its pairwise
descriptor), and otherwise as soon as all three hold. The table has room once
the CU two before it has ended its evaluation.

Limits pending
~~~~~~~~~~~~~~

``CONTROL.LIMITS_PENDING`` (bit 31) lets software poll for its limits
instead of waiting a fixed time. A write to ``CONTROL`` sets bit 0 and
ignores bit 31. The bit is the ring's view of the transfer that carries both
limits to the core:

* It is set on the ``ring_clk`` edge that brings byte 5 of a write to
  ``COST_LIMIT`` or ``CONTROL``.
* The ring starts the transfer on that edge, unless the previous transfer's
  handshake has not ended yet. The write then waits, with the bit set, and its
  transfer starts on the first edge after the handshake ends on which no
  write to this node is due. A write is due from the edge that brings its
  header (any write addressed to this node) until its byte 5.
* The core takes its copy and acknowledges. The acknowledge reaches the ring
  through a two-flop synchronizer, and the bit clears on the next edge,
  together with the ring's request, unless another write waits.
* A read returns the bit as it stands before the edge that brings byte 2 of
  the read packet.

At the clock rates of normal operation the handshake of one write ends
before the next write can arrive, so a write waits only where ``clk`` runs
slower than that. No fetch starts while a write is due, so at the normal
rates no write waits behind the fetch either, and the bit clears three edges
after the write's byte 5 wherever it falls.

A read that returns 0 therefore means that the core holds a copy with every
write to ``COST_LIMIT`` and ``CONTROL`` whose byte 5 arrived before the
read's byte 2 (since the last ring reset), and every header that the core
accepts after it is evaluated with those values.

When ``clk`` runs at least five times as fast as ``ring_clk`` (1.2 GHz or
1.0 GHz and 100 MHz in normal operation), the acknowledge of a transfer that starts on
edge E reaches the ring after edge E+2, and the bit clears on edge E+3. Reads
then return:

.. list-table::
   :header-rows: 1

   * - case
     - ``LIMITS_PENDING``
   * - a read whose byte 2 arrives on the first, second or third edge after
       byte 5 of a write (the earliest read after a write has its byte 2 on
       the third)
     - 1
   * - a read whose byte 2 arrives on the fourth edge after byte 5 of the last
       write, or later
     - 0
   * - writes back to back (the second write's byte 5 six edges after the
       first's)
     - each write starts its transfer at once, since the handshake has ended,
       and reads after the second write return as after a single write
   * - a write while the core reset holds the core
     - as after a single write, because the core's half of the handshake runs
       during a core reset and takes the copy
   * - reads in the first edges after a core reset ends
     - 1 while the core's fetch of a fresh copy is in transfer, 0 before and
       after it (see below)
   * - the first read after a ring reset ends
     - 0, unless a write or a core fetch has started a transfer since
   * - a read after a ring reset, with no write since
     - 0, although ``COST_LIMIT`` and ``CONTROL`` read their reset values and
       the core still holds the copy that it took before the reset

The fetch after a core reset is a transfer like a write's. The core raises it
one ``clk`` cycle after it leaves reset (two to three ``clk`` cycles after
``rst_n`` rises), it passes a two-flop synchronizer in the ring on edges R1
and R2, and the ring starts the transfer on R3, unless a write to this node is
due, which then carries it. With ``clk`` at least five times as fast as
``ring_clk``, the bit is set after R3, R4 and R5, so reads whose byte 2
arrives on R4, R5 or R6 return 1. The core holds its first header until the
fetched copy is loaded. A second core reset that comes before the ring has
started the first reset's fetch may be served by the same transfer, and the
bit then reads as after a single fetch.

After a ring reset, a 0 promises nothing about the limits that the core holds.
The ring's registers are back at their reset values while the core keeps its
copy, so software must write both limits again after a ring reset and poll
the bit before it sends the next CU. A write whose transfer had not started
when the ring reset acts is lost, and one whose transfer had started is taken
by the core.

After power-up, and after every core reset, the core's fetch sets the bit for
three edges, so a read of ``CONTROL`` in the first edges after the resets end
can return 0x80000001. A 0 read before the fetch reaches the ring does not
mean that the core is ready: the core still holds its first header until the
fetched copy is loaded.

The status counters count in the core and wrap at 2^32. Reads return the
values of the last snapshot, which are consistent with each other: all six
are copied from the core in one ``clk`` cycle. With ``clk`` at least as fast
as ``ring_clk``, the copy is complete 8 ``ring_clk`` cycles after byte 5 of
the ``SNAPSHOT`` write arrives. Whether
``PAIRS_COMPLETED`` and ``PAIRS_KILLED`` split a pair one way or the other
depends on timing. Their sum counts every costed pair (first-phase pairs
with both vectors inside, the pairwise pair when costed, and refinement pairs
not skipped), including pairs over ``COST_LIMIT``. That sum, and
``CU_COUNT``, ``VECTORS_OUTSIDE``, ``DESCRIPTOR_DROPS`` and ``REFINE_WINS``,
do not depend on timing.

Resets
------

Both resets are asynchronous inputs. Each is synchronized by two flip-flops
in its own domain, on both edges, and acts two to three cycles of its clock
after the port changes. A reset must be held low for at least four cycles of
its clock.

Core reset alone (``rst_n`` low, ``ring_rst_n`` high):

* ``win_ready``, ``cand_ready`` and ``orig_ready`` are low and ``res_valid``
  is low, and no beat is accepted or sent. A result beat waiting at the port
  is dropped.
* Every CU in flight is discarded: held descriptors, window words, original
  blocks and results. The CU count returns to zero, and both window lists
  wait for the first header's counts, as after power-up.
* The status counters return to zero.
* The ring keeps running and keeps its registers. After the reset ends, the
  core takes a fresh copy of ``COST_LIMIT`` and ``CONTROL`` from the ring,
  and holds the first header until it has. ``LIMITS_PENDING`` is set while that
  copy is in transfer ("Limits pending"). Every link can accept a beat in
  the first cycle after the reset ends, and up to two descriptors wait in the
  link buffer meanwhile.
* The window contents are undefined after a core reset, so the first CU must
  write every word that it reads, as after power-up.

``rst_n`` is the reset of the encoder's core clock domain, which the link
partners share, so after a core reset every link starts again at a CU
boundary with CU 0.

Ring reset alone (``ring_rst_n`` low, ``rst_n`` high):

* ``ring_out`` carries 0x00, and bytes on ``ring_in`` are ignored.
* ``COST_LIMIT`` and ``CONTROL`` return to their reset values in the ring,
  the snapshot registers to zero, and ``LIMITS_PENDING`` to 0. The core
  keeps the copy of the limits that it holds, and evaluation goes on.
* A core reset during a ring reset leaves the core waiting for the ring's
  copy of the limits until the ring reset ends. The ring starts that
  transfer once its synchronized acknowledge is low, and ``LIMITS_PENDING``
  is set while it runs.
* A ring reset treats the core's fetch as a write. A fetch whose transfer
  had started when the ring reset acts gives the core the ring's limits of
  before the reset. One whose transfer had not started waits for the ring
  reset to end and gives the core the reset values.

``ring_clk`` may stop while the core holds its limits. The core evaluates
with its copy meanwhile, and after a core reset during the stop it holds the
first header until ``ring_clk`` runs again and the fetch completes.

The first byte after a ring reset ends may be a header.

A ``SNAPSHOT`` whose copy meets a core reset returns all six status counters
either as they were before the reset or as zero, and one that meets a ring
reset returns zero until the next ``SNAPSHOT``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - window list
     - a link write and the current CU's reads of that list
     - the write waits until the CU releases the list, and only the next
       CU's count is then accepted
   * - prediction macro
     - an interpolator write and an evaluator read
     - the write goes first, and every evaluator read waits one cycle
   * - original macro
     - a link write and an evaluator read
     - the read goes first, and the write waits in the link
   * - prediction slot
     - a new block and pairs that still read the old one
     - a slot is written again only after every pair that names it has
       completed, stopped early or been skipped
   * - result link
     - a new CU's results and beats still waiting at the port
     - the new CU waits, and so does the evaluation of the CU after it
   * - limits
     - a limit write and a header
     - the header is evaluated with the copy held when it is accepted
   * - limit transfer
     - a limit write and a transfer whose handshake has not ended
     - the write waits with ``LIMITS_PENDING`` set, and its transfer starts
       on the first edge after the handshake ends on which no write to this
       node is due
   * - limit transfer
     - the core's fetch after a core reset and a write to this node that is
       due
     - the fetch waits, and the write's transfer carries it
   * - ``CONTROL``
     - a read of ``CONTROL`` and a limit transfer in flight
     - the read returns ``LIMITS_PENDING`` = 1 ("Limits pending")
