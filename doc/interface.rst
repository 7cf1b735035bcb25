.. ============================================================================
.. interface.rst
.. Ports, operations, registers and error rules of Tamarack-XLU
.. ============================================================================

=====================================
Tamarack-XLU interface specification
=====================================

1 Overview
==========

Tamarack-XLU accepts one wave of 64 lanes of 32 bits in every cycle of the
core clock ``clk`` (1,125 MHz). An operation arrives on ``op_`` at least two
cycles ahead of its operand beat on ``opnd_``. The beat is either permuted by
the network or combined by the scan tree, and the result wave leaves on
``res_``. A reduction returns a 32-bit value on ``red_``. Configuration and
status are held behind a 32-bit APB port on ``pclk`` (100 MHz), which is
asynchronous to ``clk``.

Lane *i* of a 2,048-bit wave occupies bits ``32*i+31`` to ``32*i``. Bit *i*
of a 64-bit mask belongs to lane *i*. All times in this document are counted
in ``clk`` cycles unless ``pclk`` is named. A cycle is named by the rising
edge that ends it, and a transfer "in cycle *c*" is sampled at that edge.

The number of register-file entries per lane is ``ENTRIES``, set to 4 in this
release and readable in the ``PARAM`` register.

2 Ports
=======

2.1 Port list
-------------

The ports of ``xlu_top`` are listed in Table 2.1. Every input is sampled on
the rising edge of its clock, and every output is driven from a register
clocked by it.

.. table:: Table 2.1 Ports of xlu_top

   ==================  =====  ======  =====  ===================================================
   Port                Dir    Width   Clock  Function
   ==================  =====  ======  =====  ===================================================
   ``clk``             in     1              core clock, 889 ps
   ``rst_n``           in     1              core reset, active low, asserted at any time  
   ``pclk``            in     1              APB clock, 10 ns
   ``presetn``         in     1              APB reset, active low, asserted at any time  
   ``op_valid``        in     1       clk    an operation is present
   ``op_tag``          in     4       clk    sequence tag of the operation
   ``op_code``         in     6       clk    family and variant (Table 3.1)
   ``op_imm``          in     8       clk    immediate k, or quad pattern
   ``op_kscalar``      in     1       clk    1 takes k from ``op_scalar``
   ``op_init``         in     1       clk    1 combines an initial value (section 3.4)
   ``op_source``       in     4       clk    source entry (read ports A and B)
   ``op_load_en``      in     1       clk    1 writes the beat into ``op_load_entry``
   ``op_load_entry``   in     4       clk    entry written through W0
   ``op_merge``        in     4       clk    merge entry (read port C)
   ``op_save_en``      in     1       clk    1 writes the result into ``op_save_entry``
   ``op_save_entry``   in     4       clk    entry written through W1
   ``op_mask``         in     64      clk    execution mask
   ``op_scalar``       in     32      clk    scalar operand
   ``opnd_valid``      in     1       clk    an operand beat is present
   ``opnd_tag``        in     4       clk    sequence tag of the beat
   ``opnd_data``       in     2048    clk    operand wave
   ``res_valid``       out    1       clk    a result wave is present
   ``res_tag``         out    4       clk    tag of the operation that made it
   ``res_data``        out    2048    clk    result wave
   ``res_mask``        out    64      clk    execution mask of that operation
   ``red_valid``       out    1       clk    a reduction value is present
   ``red_tag``         out    4       clk    tag of the reduction
   ``red_data``        out    32      clk    reduction value
   ``apb_psel``        in     1       pclk   APB select
   ``apb_penable``     in     1       pclk   APB enable
   ``apb_pwrite``      in     1       pclk   APB write
   ``apb_paddr``       in     12      pclk   APB byte address
   ``apb_pwdata``      in     32      pclk   APB write data
   ``apb_prdata``      out    32      pclk   APB read data
   ``apb_pready``      out    1       pclk   APB ready
   ``apb_pslverr``     out    1       pclk   APB error
   ``scan_en``         in     1              scan shift enable, 0 in function
   ``test_mode``       in     1              test mode, 0 in function
   ``scan_in``         in     17             scan chain inputs
   ``scan_out``        out    17             scan chain outputs
   ==================  =====  ======  =====  ===================================================

``scan_en`` and ``test_mode`` must be held at 0 in function. Scan chains 0 to
15 shift on ``clk`` and chain 16 shifts on ``pclk``. In shift mode both clocks
run at 10 ns with ``scan_en`` and ``test_mode`` at 1.

2.2 Timing budgets
------------------

The budgets at the ports are given in Table 2.2. They count from the mean
clock arrival at the unit's registers.

.. table:: Table 2.2 Port budgets in function

   ==========================  ==========================  =========================
   Ports                       Budget                      Neighbour
   ==========================  ==========================  =========================
   ``opnd_*``                  input 315 ps after ``clk``  operand collectors
   ``op_*``                    input 400 ps after ``clk``  scheduler
   ``res_*``                   output 355 ps before edge   writeback arbiter
   ``red_*``                   output 485 ps before edge   scalar unit
   ``apb_*``                   4.0 ns in and out           APB bridge
   ``scan_in``, ``scan_out``   100 ps in and out           compute unit's scan chain
   ==========================  ==========================  =========================

The scan ports carry no data in function. Their budget leaves time for the
compute unit's own chain flop, and it counts from ``clk`` for chains 0 to 15
and from ``pclk`` for chain 16. In shift mode they take 4.0 ns in and out at
10 ns.

3 Operations
============

3.1 Operation codes
-------------------

``op_code[5:3]`` selects the family and ``op_code[2:0]`` the variant, as
given in Table 3.1. Every code not listed is undefined (section 5).

.. table:: Table 3.1 Operation codes

   ============  =========  ==================  =============================================
   op_code[5:3]  Family     op_code[2:0]        Result
   ============  =========  ==================  =============================================
   0             permute    0 XOR shuffle       lane i = in[i xor k[5:0]]
   0             permute    1 shift up          lane i = in[i - k] for i >= k, else 0
   0             permute    2 shift down        lane i = in[i + k] for i + k <= 63, else 0
   0             permute    3 rotate            lane i = in[(i + k) mod 64]
   0             permute    4 broadcast         lane i = in[k[5:0]]
   0             permute    5 quad permute      lane i = in[4*(i/4) + p[i mod 4]]
   1             inclusive  combiner (3.3)      lane i = combine of active lanes 0 to i
   2             exclusive  combiner (3.3)      lane i = combine of active lanes 0 to i-1
   3             reduction  combiner (3.3)      ``red_data`` = combine of all active lanes
   ============  =========  ==================  =============================================

``in`` is the source wave, read from entry ``op_source`` (section 4). The
shift amount, rotation and lane number k is ``op_scalar`` when ``op_kscalar``
is 1 and ``op_imm`` otherwise, taken as an unsigned number. Rotate uses k mod
64, and a shift by 64 or more gives 0 in every lane. XOR shuffle and broadcast
use k[5:0]. The quad pattern is always ``op_imm``, with p[j] =
``op_imm[2*j+1:2*j]``, and ``op_kscalar`` is then ignored.

3.2 Masking and merge
---------------------

For a permute or a scan, result lane *i* is the computed value when
``op_mask[i]`` is 1, and lane *i* of the merge entry ``op_merge`` when it is
0. ``res_mask`` repeats ``op_mask``. For a scan or a reduction an inactive
lane contributes the combiner's identity. A wave whose mask is all zero still
gives a result (a permute or scan) or a value (a reduction).

3.3 Combiners
-------------

The combiners of Table 3.2 serve the scans and the reduction. All of them are
commutative and associative, so the order of combination does not change a
result.

.. table:: Table 3.2 Combiners

   ============  =========================  ============
   op_code[2:0]  Combiner                   Identity
   ============  =========================  ============
   0             INT32 add, wrapping        0x00000000
   1             signed minimum             0x7FFFFFFF
   2             signed maximum             0x80000000
   3             unsigned minimum           0xFFFFFFFF
   4             unsigned maximum           0x00000000
   5             FP32 minimum               0x7F800000
   6             FP32 maximum               0xFF800000
   7             undefined                  none
   ============  =========================  ============

The FP32 combiners follow minimum and maximum of IEEE 754-2019. A NaN (exponent
0xFF and a nonzero fraction) on either input gives the canonical quiet NaN
0x7FC00000, and -0 orders below +0. Other values order by their numeric value,
infinities included. Denormals are ordered as numbers and are not flushed. Every
FP32 scan lane and reduction value whose combined lanes include a NaN is the
canonical NaN, also when it holds a single active lane.

3.4 Initial values
------------------

When ``op_init`` is 1, a scan combines lane *i* of the merge entry into active
result lane *i* (result = merge[i] combined with the prefix), and a reduction
combines ``op_scalar`` into its total. When ``op_init`` is 0 both use the
identity. ``op_init`` has no effect on a permute.

3.5 Latency and throughput
--------------------------

Latency counts from the cycle of the operand beat on ``opnd_`` to the cycle in
which the result is valid on its port, without contention. The latencies are
given in Table 3.3. One operation can start in every cycle, so the unit
sustains one wave of 2,048 bits per cycle.

.. table:: Table 3.3 Latency

   ==============================  ========  ============
   Family                          Latency   Port
   ==============================  ========  ============
   permute                         8         ``res_``
   inclusive and exclusive scan    16        ``res_``
   reduction                       11        ``red_``
   ==============================  ========  ============

A reduction gives no result wave and writes no result into an entry. W0
acts for it as for every family.

4 Register file
===============

4.1 Ports and cycles
--------------------

Each lane holds ``ENTRIES`` entries of 32 bits, with two write ports and three
read ports. Their use is given in Table 4.1, with the cycle counted from the
operation's beat (cycle 0).

.. table:: Table 4.1 Register-file ports

   ======  ==================  ==========================  ================================
   Port    Entry               Cycle                       Use
   ======  ==================  ==========================  ================================
   W0      ``op_load_entry``   1                           beat into the entry, every lane
   A       ``op_source``       1                           source wave of a permute
   B       ``op_source``       1                           source wave of a scan or reduction
   C       ``op_merge``        6 (permute), 14 (scan)      merge and initial values
   W1      ``op_save_entry``   8 (permute), 16 (scan)      result into the entry, active lanes
   ======  ==================  ==========================  ================================

A write in cycle *c* takes effect at the end of cycle *c*. A read in cycle *c*
returns the entry as written at the end of cycle *c*, so a read in the cycle
of a write returns the written value. When W0 and W1 write one lane of one
entry in the same cycle, W0 (the younger operation) wins. W1 writes the value
that the result register holds in its cycle, which is the cycle in which the
result is on ``res_``. W0 writes only when ``op_load_en`` is 1, and W1 only
when ``op_save_en`` is 1 and the result is delivered. Register-file contents
are not reset.

To use the beat itself as the source, an operation sets ``op_load_en`` and
names the same entry in ``op_load_entry`` and ``op_source``.

4.2 Ordering window
-------------------

There is no interlock. Read port C returns the merge entry as written up to
its read cycle, including writes by younger operations through W0 and by any
operation through W1. An operation whose beat comes *d* cycles after the beat
of an older operation writes through W0 in the older operation's cycle
*d* + 1. The scheduler must therefore keep every entry that an operation
merges from free of W0 writes by the operations whose beats follow within 5
cycles (permute) or 13 cycles (scan), and free of W1 writes due before its C
read. It must also not let a younger operation write an entry that an older
operation will write through W1 later, because the later write stands. The
unit gives the results stated in section 4.1 when these rules are broken.

5 Pairing and errors
====================

5.1 Tags
--------

The scheduler gives consecutive operations consecutive tags modulo 16, and
gives each beat the tag of its operation. For two tags a and b, b is newer
than a when (b - a) mod 16 lies between 1 and 8, and a is then older than b.
Note that at a distance of exactly 8 each tag is newer than the other. The
check for late operations in section 5.2 asks whether a tag is newer, and
step 1 of section 5.3 asks whether it is older.

The unit keeps the tag of the last beat that it saw. After a core reset, and
while ``CTRL.ENABLE`` is 0 in the core, it has seen none, and every operation
counts as newer until the next beat.

5.2 Operations
--------------

An operation on ``op_`` is queued unless one of these holds:

* eight operations are queued at the start of its cycle (overflow);
* its tag is not newer than the last beat seen, or than a beat in the same
  cycle (late operation: its beat has passed);
* ``CTRL.ENABLE`` is 0 in the core, or the core is in reset (the operation is
  ignored and no status is set).

An operation dropped by both of the first two rules sets ``OVERFLOW`` and
``LATE_OP``. A dropped operation sets neither ``BAD_CODE`` nor ``BAD_ENTRY``.

An operation with an undefined code, or one that names an entry of
``ENTRIES`` or more in a field that it uses, is queued as a null operation.
The fields used are ``op_source`` always, ``op_load_entry`` when
``op_load_en`` is 1, ``op_merge`` for a permute or scan, and
``op_save_entry`` when ``op_save_en`` is 1 for a permute or scan. An
undefined code is checked with the fields of its family in ``op_code[5:3]``,
and with ``op_source``, and ``op_load_entry`` when ``op_load_en`` is 1, for
families 4 to 7. A null operation consumes its beat, writes no entry and gives
no result.

5.3 Beats
---------

A beat with tag T is handled against the queue as it stands at the start of
its cycle:

1. Queued operations at the head that are older than T have lost their beats.
   All of them are removed.
2. If the next operation has tag T, it is removed with the beat. It executes
   when it was the head of the queue (step 1 removed nothing) and was decoded.
   Otherwise both are discarded, with ``UNDECODED``.
3. If no queued operation has tag T, the beat is discarded.

The operation at the head is decoded when it was in the queue at the start of
the previous cycle and at most one operation ahead of it left the queue in
that cycle. An operation sent two or more cycles before its beat is therefore
decoded, except the next one after a beat whose step 1 removed operations,
which is discarded as undecoded if its beat follows at once. Operations leave
the queue in tag order as long as the scheduler keeps its tags consecutive.
Beats are ignored, with no status, while ``CTRL.ENABLE`` is 0 in the core or
the core is in reset. While ``CTRL.ENABLE`` is 0 in the core the queue is also
emptied, as after ``rst_n``. Operations already paired with their beats
complete and deliver their results.

5.4 Results due in one cycle
----------------------------

A permute whose beat comes 8 cycles after the beat of a scan is due on
``res_`` in the same cycle as the scan. The scan's result is delivered. The
permute's result and its W1 write are dropped.

5.5 Status
----------

Each error sets one sticky bit of ``STATUS``, listed in Table 5.1. The bits
are held as levels in the ``clk`` domain, so errors in consecutive cycles set
the bit as one error does.

.. table:: Table 5.1 Status bits

   ===  ====================  ==============================================
   Bit  Name                  Set by
   ===  ====================  ==============================================
   0    ``OVERFLOW``          an operation with eight queued
   1    ``LATE_OP``           an operation whose beat has passed
   2    ``UNDECODED``         a beat that met its operation undecoded
   3    ``ORPHAN_BEAT``       a beat with no queued operation of its tag
   4    ``MISSING_BEAT``      a queued operation removed in step 1
   5    ``BAD_CODE``          an operation with an undefined code
   6    ``BAD_ENTRY``         an operation naming an entry of ENTRIES or more
   7    ``CONFLICT``          a permute result dropped under section 5.4
   ===  ====================  ==============================================

An operation with an undefined code and an entry out of range sets both bits
5 and 6.

6 Configuration registers
=========================

6.1 Register map
----------------

The APB registers are listed in Table 6.1. Accesses are 32-bit at word
addresses. An access to another address, or a write to a read-only register,
completes with ``apb_pslverr`` at 1 and changes nothing.

.. table:: Table 6.1 Register map

   =======  ==========  ======  ============  =======================================================
   Address  Name        Access  Reset         Fields
   =======  ==========  ======  ============  =======================================================
   0x000    ``ID``      RO      0x584C5501    [31:0] identification
   0x004    ``CTRL``    RW      0x00000001    [0] ``ENABLE``: at 1 the core accepts operations, at 0 it
                                              ignores operations and beats and empties its queue
                                              (sections 5.1 to 5.3)
   0x008    ``STATUS``  RW1C    0x00000000    [7:0] status bits of Table 5.1
   0x00C    ``SYNC``    RO      0x00000000    [0] ``BUSY``: a transfer to the core is open
   0x010    ``PARAM``   RO      ENTRIES       [3:0] entries per lane
   =======  ==========  ======  ============  =======================================================

Bits outside the listed fields read 0, and writes to them are ignored. Every
access takes no wait state, so ``apb_pready`` is 1 in each access phase while
the APB logic is out of reset.

6.2 Transfers to the core
-------------------------

The core holds its own copy of ``CTRL``. A write to ``CTRL``, or a write with
a one in ``STATUS[7:0]``, opens a request and acknowledge transfer that
carries the whole of ``CTRL`` and the bits to clear into the core.
``SYNC.BUSY`` is 1 from the write until the transfer has closed. Writes made
while a transfer is open are carried by the next one, and clear bits
accumulate until then. A clear does not remove an error that sets the same
bit in the same cycle.

With ``clk`` at 889 ps, and apart from writes that wait for the resend after
a reset (section 7.1), the core takes the transfer that carries a write within
two ``pclk`` cycles of the write, or within seven when a transfer was open at
the write. ``SYNC.BUSY`` reads 0 in access phases that end eight or more
``pclk`` cycles after the last write, or 13 or more when a transfer was open
at that write.

``STATUS`` reads the core's bits through a two-stage synchronizer. A read
shows every bit set at least four ``pclk`` cycles before the edge that ends
its access phase. An error sets its bit at the ``clk`` edge that samples it,
and ``CONFLICT`` at the edge that begins the cycle in which both results are
due. Once ``SYNC.BUSY`` reads 0 after a clear, ``STATUS`` reflects the clear.

7 Resets
========

7.1 Reset effects
-----------------

Each reset may be asserted at any time. The logic of each domain enters reset
at the third edge of its clock after the fall and leaves it as section 7.2
gives. The effect of each reset alone is given in Table 7.1.

.. table:: Table 7.1 Effect of each reset alone

   ===========  ================================================================
   Reset        Effect
   ===========  ================================================================
   ``rst_n``    Empties the queue, drops every operation still in flight when the
                reset takes effect, clears ``STATUS`` in the core, returns the
                core's ``CTRL`` copy to its reset value and forgets the last beat
                tag. Results due before then are delivered. The APB registers keep
                their values, and an open transfer is abandoned with the clears
                that it carries. After both resets have ended, ``CTRL`` is sent
                again.
   ``presetn``  Returns ``CTRL`` to its reset value and abandons an open
                transfer and its pending clears, unless the core took that
                transfer before the reset took effect in it. The core keeps
                running with its copy of ``CTRL`` and its status bits. After
                both resets have ended, ``CTRL`` is sent again, so the core's
                copy ends equal to the APB register.
   ===========  ================================================================

The resend opens at E5 of ``pclk``, with E1 counted as in section 7.2 from
the rise of the reset, or of the later one when both were low, and the core
takes it within two ``pclk`` cycles. Until then the core's copy of ``CTRL``
keeps its reset value after ``rst_n``, or its old value after ``presetn``
alone, and ``SYNC.BUSY`` reads 1.

A ``STATUS`` write made while ``rst_n`` alone is low, or after it rises and
before the resend opens, completes normally. Its clear is kept and carried by
the resend, and it acts on the bits set when the core takes the resend. A
clear sampled at the first ``pclk`` edge after ``rst_n`` falls can open a
transfer that the reset then abandons, and the reset itself clears
``STATUS`` in the core.

Register-file contents survive either reset, except that an entry named by a
W0 or W1 write of an operation in flight when ``rst_n`` falls is undefined
afterwards.

7.2 Minimum length and first transfer
-------------------------------------

Each reset must be held low for at least 40 ns, with both clocks running.

After a reset rises, E1 is the first rising edge of the named clock at least
100 ps after the rise. An edge less than 100 ps after the reset rises may
count as E1.

Operations and beats sampled at E4 of ``clk`` after ``rst_n`` rises, or
earlier, are ignored, and those sampled at E5 and later are accepted.
``res_valid`` and ``red_valid`` are 0 from 4 ``clk`` cycles after ``rst_n``
falls until an accepted operation delivers a result.

After ``presetn`` rises, ``apb_pready`` is 0 in access phases sampled up to
E4 of ``pclk`` and 1 from E5 on. While ``rst_n`` alone is low the APB port
keeps working.
