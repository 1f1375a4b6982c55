Opuwo-PFE interface
===================

Opuwo-PFE takes one fault descriptor and one returned 64-byte line in every
core cycle. Descriptors train stride detectors that propose the next lines of a
stream. Returned lines are scanned for words that point into programmed
far-memory regions. Both kinds of candidate pass a recent-issue filter and
per-lane queues, and at most one prefetch a cycle leaves to the remote fetch
engine, within the credits that the engine grants. Demand hits reported by the
host move each stream's prefetch degree up or down.

This document gives everything that is seen at the ports and registers, down to
the cycle, so that the block can be verified from it and from the reference
model that follows it.

Revisions
---------

Each of the block's two clock revisions, 1.07 GHz and 1.11 GHz, comes as
revision A and revision B. Revision B adds one register bit,
``CTRL.degree_hold``, and is made from revision A's layout by a change in the
metal and via layers alone. Everything else in this document holds for both;
where the two differ, the text names the revision.

Conventions
-----------

Line addresses are 42 bits wide and name 64-byte lines of a 48-bit byte
address space (byte address bits 47 to 6). Line arithmetic wraps modulo
2\ :sup:`42`.

Cycles are core clock cycles. A transfer is accepted at the rising edge at
which its valid and ready are both high. That edge is called edge 0, and cycle
*n* is the clock period that ends with edge *n*. A result "at the end of cycle
*n*" is visible from cycle *n* + 1 on. A value "at the start of cycle *n*" is
the value that a register holds during that cycle, before the edge that ends
it. An output that is registered in cycle *n* is on the port during cycle
*n* + 1, where the receiver samples it at edge *n* + 1.

Ports
-----

Every input and output of the block is registered at the block's edge. The
readies and ``pf_valid`` pass one gate after their register, which takes them
low with the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.07 GHz (1.11 GHz in the ECO revision)
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for both clock domains
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs
   * - ``desc_valid``
     - in
     - 1
     - core
     - fault descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - fault descriptor ready
   * - ``desc_data``
     - in
     - 128
     - core
     - fault descriptor
   * - ``fill_tvalid``
     - in
     - 1
     - core
     - returned line valid (AXI4-Stream)
   * - ``fill_tready``
     - out
     - 1
     - core
     - returned line ready
   * - ``fill_tdata``
     - in
     - 512
     - core
     - returned line, word *i* in bits 64\ *i* + 63 to 64\ *i*
   * - ``fill_tuser``
     - in
     - 11
     - core
     - stream index of the request that fetched the line
   * - ``pf_valid``
     - out
     - 1
     - core
     - prefetch request valid, one cycle for each request
   * - ``pf_data``
     - out
     - 96
     - core
     - prefetch request
   * - ``pf_credit``
     - in
     - 1
     - core
     - returns one credit in each cycle that it is high
   * - ``pf_credit_ready``
     - out
     - 1
     - core
     - high while the block counts returned credits
   * - ``hit_valid``
     - in
     - 1
     - core
     - demand hit valid
   * - ``hit_ready``
     - out
     - 1
     - core
     - demand hit ready
   * - ``hit_data``
     - in
     - 64
     - core
     - demand hit report
   * - ``cfg_req``
     - in
     - 1
     - mgmt
     - register request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - mgmt
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - mgmt
     - byte address, bits 1 and 0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - mgmt
     - register acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - mgmt
     - read data, valid while ``cfg_ack`` is high

Field layouts
-------------

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address of the fault
   * - 63:42
     - reserved
     - ignored
   * - 127:64
     - key
     - stream key, for example a hash of the faulting instruction and queue

.. list-table:: ``fill_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 10:0
     - stream
     - stream index given to the pointer candidates of the line

.. list-table:: ``hit_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address that a demand access found in the host cache
   * - 63:42
     - reserved
     - ignored

.. list-table:: ``pf_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 41:0
     - line
     - line address to prefetch
   * - 52:42
     - stream
     - stream index of the candidate
   * - 53
     - source
     - 0 for a stride proposal, 1 for a pointer candidate
   * - 58:54
     - region
     - region that the pointer matched, 0 for a stride proposal
   * - 60:59
     - epoch
     - filter epoch in which the line was recorded
   * - 63:61
     - lane
     - filter bank and lane queue that carried the request
   * - 95:64
     - sequence
     - number of prefetches issued before this one since the core reset,
       modulo 2\ :sup:`32`

Hash functions
--------------

The stream index of a descriptor folds its 64-bit key into 11 bits:

``stream = key[10:0] ^ key[21:11] ^ key[32:22] ^ key[43:33] ^ key[54:44] ^ {2'b00, key[63:55]}``

The stream table bank is ``stream[2:0]`` and its row ``stream[10:3]``.
Different keys with the same index share one entry, because the table keeps no
stream tags.

The filter and the tracker place a line address the same way:

``index = line[10:0] ^ line[21:11] ^ line[32:22] ^ {2'b00, line[41:33]}``

The bank is ``index[2:0]`` and the row ``index[10:3]``. The filter keeps the
29-bit partial tag ``line[39:11]``. Lines that differ by *k* (1 to 7) fall on
distinct banks unless a multiple of 2,048 lies between them. There two
proposals of one descriptor can share a bank, and the crossbar drops the later
slot.

Handshakes and throughput
-------------------------

``desc_ready``, ``fill_tready``, ``hit_ready`` and ``pf_credit_ready`` are
equal. They are low while the core is in reset and during the
table initialization that follows it, and high at all other times. They never
fall because of traffic, bank conflicts or full queues, so the block accepts a
descriptor, a line and a demand hit in every cycle. A valid input that is
offered while its ready is low is not accepted and has no effect.

``pf_valid`` is high for exactly one cycle for each prefetch request. It has
no ready. The fetch engine grants the right to send one request by returning a
credit: ``pf_credit`` high in a cycle in which ``pf_credit_ready`` is high
returns one credit. ``pf_credit`` is ignored while ``pf_credit_ready`` is low.

Stride detection
----------------

Stream table entry
~~~~~~~~~~~~~~~~~~

Each of the 2,048 streams has one 64-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 41:0
     - last
     - line of the stream's newest descriptor
   * - 57:42
     - stride
     - signed stride in lines
   * - 59:58
     - confidence
     - 0 to 3
   * - 62:60
     - degree
     - lines proposed at a time, 1 to 4
   * - 63
     - valid
     - the entry has seen a descriptor

The initialization after a core reset writes every entry with valid 0, degree
1 and every other field 0.

Update of an entry
~~~~~~~~~~~~~~~~~~

Each accepted descriptor with line *L* updates its stream's entry *E*. The
pending degree adjustment *d* of the stream (0 if none, see below) is merged
first. ``MAX`` is the value of ``MAX_DEGREE``.

1. ``degree' = min(max(E.degree + d, 1), MAX)``.
2. If ``E.valid`` is 0, the entry becomes valid with last *L*, stride 0,
   confidence 0 and ``degree'``. Nothing is proposed.
3. Otherwise ``diff = L - E.last``, modulo 2\ :sup:`42` and read as a signed
   number.
4. If ``diff`` is 0, only the degree changes to ``degree'``. Nothing is
   proposed.
5. The descriptor is in sequence when ``E.stride`` is not 0 and ``diff`` equals
   *k* times ``E.stride`` for some *k* from 1 to ``degree' + 1``. Then the
   confidence rises by one (saturating at 3), the stride stays, last becomes
   *L* and the degree becomes ``degree'``.
6. Otherwise the confidence becomes 0, the stride becomes ``diff`` if it lies
   from -32,768 to 32,767 and 0 if not, last becomes *L* and the degree
   becomes ``degree'``. Nothing is proposed.

A descriptor in sequence proposes lines when ``CTRL.stride_en`` is 1. If *k* is
1, ``E.confidence`` is at least 1 and ``degree'`` equals ``E.degree``, the
stream was already confirmed and its earlier descriptors proposed the nearer
lines, so it proposes only its new farthest line, ``L + degree' * stride``, in
slot 0. In every other case in sequence it proposes ``L + i * stride`` for *i*
from 1 to ``degree'``, in slots 0 to ``degree' - 1``. The slot order sets the
priority at the crossbar.

The rule for *k* above 1 keeps a stream in sequence when its prefetches were
useful and the host skipped the faults on the lines that they brought. For
example, with stride 1 and degree 4, faults on lines 100, 101 and 102 propose
103 to 106 at line 102. The next fault on 107 is five strides on, so it is in
sequence and proposes 108 to 111.

Timing of the update
~~~~~~~~~~~~~~~~~~~~

A descriptor accepted at edge 0 reads its bank in cycle 1, addressed by its
stream alone. In cycle 3 it takes its entry from the newest of these sources,
in this order:

1. the descriptor accepted one cycle before it, if it has the same stream,
   as that descriptor updated it;
2. the descriptor accepted two cycles before it, likewise;
3. the descriptor accepted three cycles before it, likewise;
4. the entry for its row in its bank's write buffer at the start of cycle 1;
5. the bank's read data.

The updated entry enters the bank's write buffer at the end of cycle 4 and the
proposals enter the crossbar in cycle 5. A source that is tracked in the first
three places is used even when its own write-back was dropped.

Stream table write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream table bank has a write buffer of four entries. In every cycle in
which no descriptor in its cycle 1 reads the bank, the oldest entry is written
to the bank and leaves the buffer. A write-back then enters the buffer: if an
entry for the same row is there, it is replaced in place; otherwise the entry
is added as the newest if fewer than four entries remain; otherwise the
write-back is dropped and ``STREAM_WB_DROP`` counts it. The stream then
retrains from its older entry.

Pending degree adjustments
~~~~~~~~~~~~~~~~~~~~~~~~~~

Degree adjustments from the usefulness tracker (+1 or -1 for a stream) wait in
a table of eight entries, each holding a stream and a signed sum from -4 to +4.
At the end of every cycle the table changes in this order:

1. A descriptor in its cycle 2 removes its stream's entry, if there is one, and
   carries the sum into its update in cycle 3 as *d*.
2. Each adjustment of the cycle, the tracker's lookup result first and its
   record result second, is added to its stream's entry (saturating at -4 and
   +4). A stream without an entry gets a new entry as the newest. When all
   eight entries are in use, the oldest is dropped first and
   ``DEGREE_ADJ_DROP`` counts it, so that finished streams never block live
   ones.

A stream with no further descriptors keeps its entry until it is pushed out.

In revision B, step 2 takes no adjustment in a cycle that starts with
``CTRL.degree_hold`` at 1. The tracker's lookup and record results of that
cycle still count in ``TRACK_USEFUL`` and ``TRACK_UNUSED``, and the tracker
writes its entries as before, but no entry is added to, made or pushed out, so
``DEGREE_ADJ_DROP`` does not count either. Entries already in the table stay,
and descriptors take them in step 1 as before, so a stream's degree can still
change by the sum that was pending when the bit was set. Host software sets
the bit while it measures prefetch usefulness, and clears it to let the
degrees follow the tracker again. Software tells revision B from revision A by
writing the bit, with bits 2 to 0 as they were, and reading it back.

Content scanning
----------------

A line accepted at edge 0 is compared in cycle 1, word by word in eight lanes,
against the active region table of that cycle. Word *w* of lane *i* is a
pointer candidate when ``CTRL.pointer_en`` is 1, ``w[63:48]`` is 0, and some
active region *r* has ``base_r <= w[47:6] < limit_r`` (unsigned). The
candidate carries line ``w[47:6]``, the lowest such *r* as its region, the
line's ``fill_tuser`` as its stream, and source 1. It enters the crossbar in
cycle 3. A region whose base is not below its limit matches nothing.

The pointer candidates of a line accepted at edge *e* meet the stride
proposals of the descriptor accepted at edge *e* - 2 at the crossbar.

Recent-issue filter
-------------------

Filter entry
~~~~~~~~~~~~

The filter has 2,048 entries in eight banks of 256 rows. Each 32-bit entry has
valid (bit 31), epoch (bits 30 and 29) and tag (bits 28 to 0). The
initialization after a core reset writes every entry with 0.

A candidate matches a filter entry when the entry is valid, the tags are
equal, and the entry's epoch is the current epoch or the one before it. An
older entry counts as empty, so a line that was issued long ago can be
prefetched again. The epoch is two bits wide, so an entry four epochs old
looks current again. That alias and the partial tag can only suppress a
prefetch, never issue a wrong one.

Epochs
~~~~~~

The epoch starts at 0 after the table initialization. A cycle counter advances
in every cycle after that. The counter is 0 in the first cycle in which the
readies are high. When ``FILTER_WINDOW`` is not 0 and the counter
has reached ``FILTER_WINDOW - 1``, the counter returns to 0 and the epoch
advances by one at the end of that cycle. A write to ``FILTER_WINDOW`` sets
both the counter and the epoch to 0. With ``FILTER_WINDOW`` at 0 the epoch
never advances.

Crossbar (stage X)
~~~~~~~~~~~~~~~~~~

In stage X (descriptor cycle 5, fill cycle 3) there are up to twelve
candidates, in this order of priority: stride slots 0 to 3, then pointer
lanes 0 to 7. Each bank serves one of them:

1. When the bank's filter write buffer holds two entries at the start of the
   cycle and no stride candidate maps to the bank, the oldest buffered write
   takes the bank, and every pointer candidate on the bank is dropped.
2. Otherwise the first candidate on the bank in priority order takes the bank
   for a lookup of its row, and every other candidate on the bank is dropped.
3. A bank that no candidate maps to writes its oldest buffered entry, if it
   has one.

``FILTER_CONFLICT_DROP`` counts every candidate dropped here.

Lookup (stage F)
~~~~~~~~~~~~~~~~

In the next cycle (stage F) the candidate is compared with the newest value of
its row, taken in this order:

1. the candidate of the same bank in stage Q in this cycle, if it is recorded
   in this cycle and has the same row;
2. the bank's write buffer entry for the row, at the start of the cycle;
3. the bank's read data.

A match drops the candidate and ``FILTER_DUPLICATE`` counts it. A candidate
that does not match goes on to stage Q.

Record and enqueue (stage Q)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In stage Q the candidate goes to the lane queue of its filter bank:

1. If that queue holds 64 entries at the start of the cycle, the candidate is
   dropped and ``QUEUE_FULL_DROP`` counts it.
2. Otherwise, if its tag cannot be recorded, the candidate is dropped and
   ``FILTER_RECORD_DROP`` counts it. The tag can be recorded when, after this
   cycle's write to the bank, the bank's write buffer holds an entry for the
   same row, which is replaced, or fewer than two entries.
3. Otherwise the candidate is written into the queue, and the entry (valid,
   the current epoch, its tag) into the write buffer, both at the end of the
   cycle.

Everything that is recorded is therefore issued later, and everything that is
issued was recorded.

Issue
-----

Each lane queue holds 64 candidates in order. In stage R (descriptor cycle 8,
fill cycle 6) the arbiter looks at the queues that hold at least one entry at
the start of the cycle. When ``CTRL.issue_en`` is 1 and the credit count at the
start of the cycle is above 0, it grants the first such queue at or after its
round-robin pointer, in lane order 0 to 7 with wrap-around. The grant takes
the queue's oldest entry and one credit at the end of the cycle, and moves the
pointer to the lane after the granted one. The round-robin pointer is 0 after
a core reset.

The granted entry is registered in stage A, so ``pf_valid`` is high in stage P
(descriptor cycle 10, fill cycle 8). The latency from the accepting edge to
the edge at which the fetch engine samples the request is 10 cycles for a
descriptor and 8 for a line, without contention. The bounds are 11 and 12.

Credits
~~~~~~~

The credit count is 0 after a core reset. A credit returned at edge *e* is
added at edge *e* + 1. In each cycle the count first loses the credit of a
grant, then gains a returned credit if the result is below
``CREDIT_LIMIT``. A credit that would take the count above ``CREDIT_LIMIT``
is dropped and ``CREDIT_DROP`` counts it.

Usefulness tracking
-------------------

Tracker entry
~~~~~~~~~~~~~

The tracker has 2,048 entries in eight banks of 256 rows, placed like the
filter. Each 64-bit entry holds valid (bit 63), stream (bits 52 to 42) and
line (bits 41 to 0). The other bits are 0. The initialization after a core
reset writes every entry with 0.

Records and lookups
~~~~~~~~~~~~~~~~~~~

Every issued prefetch is offered to the tracker in its stage P. It enters a
record queue of four entries at the end of that cycle, unless the queue holds
four entries at the start of the cycle, in which case ``TRACK_RECORD_DROP``
counts it.

A demand hit accepted at edge 0 looks up its row in cycle 1. In every cycle
each tracker bank serves one of these, in this order:

1. the lookup of a demand hit accepted at the edge before;
2. the record at the head of the record queue, if its bank is this bank and
   the queue holds it at the start of the cycle; it then leaves the queue;
3. the oldest entry of the bank's write buffer, which is written to the bank.

A record whose bank is taken by a lookup waits at the head of the queue. In
the cycle after a lookup or record read, the row's newest value is the bank's
write buffer entry for the row at the start of that cycle, or else the read
data.

* A lookup whose row holds a valid entry with the same line is a useful
  prefetch: ``TRACK_USEFUL`` counts it, the entry's stream gets an adjustment
  of +1, and an entry of 0 is written for the row.
* A record whose row holds a valid entry overwrites a prefetch that was never
  used: ``TRACK_UNUSED`` counts it and the old entry's stream gets an
  adjustment of -1. The new entry (valid, stream, line) is written for the row
  in either case.

These writes enter the bank's write buffer of two entries at the end of the
cycle, under the same rule as the filter's: an entry for the same row that
remains after this cycle's write to the bank is replaced, otherwise the write is added if fewer than two entries remain after
this cycle's write to the bank, otherwise it is dropped and
``TRACK_WB_DROP`` counts it. The adjustments go to the pending degree table at
the end of the same cycle.

Registers
---------

Registers are 32 bits wide and are reached through the register port. Bits
that the table does not name read 0 and ignore writes. Addresses that the map
does not name read 0 and ignore writes. Every register returns to its reset
value at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 40 20

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``stride_en``, bit 1 ``pointer_en``, bit 2 ``issue_en``,
       bit 3 ``degree_hold`` (revision B only; revision A reads 0 and ignores
       the write)
     - 0x7
   * - 0x004
     - ``MAX_DEGREE``
     - RW
     - bits 2:0. A write stores bits 2:0 of the data, 0 as 1 and 5 to 7 as 4.
     - 4
   * - 0x008
     - ``FILTER_WINDOW``
     - RW
     - bits 23:0, cycles per filter epoch, 0 stops the epoch
     - 0x010000
   * - 0x00C
     - ``CREDIT_LIMIT``
     - RW
     - bits 7:0, most credits held
     - 0xFF
   * - 0x010
     - ``STATUS``
     - RO
     - bits 7:0 credit count, bits 9:8 epoch
     - 0
   * - 0x014
     - ``ID``
     - RO
     - bits 7:0 ``NUM_REGIONS``, bits 31:8 0x504645
     -
   * - 0x040 + 4\ *n*
     - counter *n*
     - RO
     - 32-bit event count, wraps
     - 0
   * - 0x200 + 0x20\ *r*
     - ``REGION_BASE_LO``
     - RW
     - base line bits 31:0 of region *r*
     - 0
   * - 0x204 + 0x20\ *r*
     - ``REGION_BASE_HI``
     - RW
     - bits 9:0, base line bits 41:32
     - 0
   * - 0x208 + 0x20\ *r*
     - ``REGION_LIMIT_LO``
     - RW
     - limit line bits 31:0
     - 0
   * - 0x20C + 0x20\ *r*
     - ``REGION_LIMIT_HI``
     - RW
     - bits 9:0, limit line bits 41:32
     - 0
   * - 0x210 + 0x20\ *r*
     - ``REGION_CTRL``
     - RW
     - write: bit 0 enable; read: bit 0 active, bit 1 refused, bits 7:4
       written flags of the four words above, in address order
     - 0

A write to ``CTRL`` or ``MAX_DEGREE`` reaches the transfers already in the
pipeline in different cycles: ``pointer_en`` is sampled in a line's cycle 1,
``stride_en`` and ``MAX_DEGREE`` in a descriptor's cycle 3, ``issue_en``
in stage R, and ``degree_hold`` (revision B) in the tracker's cycle after a
lookup or record read, whose adjustments go to the pending degree table at its
end. Software that needs an exact boundary changes them while no
transfer is in flight.

Region registers exist for *r* from 0 to ``NUM_REGIONS - 1``. The base and
limit words are staged: a write sets the staged word and its written flag, and
a read returns the staged word. Nothing that a lane compares changes until
``REGION_CTRL`` is written:

* A write with enable 1, when all four written flags are set, copies the
  staged base and limit into the active region, makes it active and clears
  refused.
* A write with enable 1 while a flag is clear is refused: the active region
  keeps its values and state, and refused is set.
* A write with enable 0 makes the region inactive and clears refused.

The written flags are cleared only by a core reset. A lane therefore never
compares against half of an update, and a region that a core reset cleared in
the middle of its programming cannot be enabled until all its words are
written again.

.. list-table:: Event counters
   :header-rows: 1
   :widths: 8 10 30 52

   * - *n*
     - address
     - name
     - counts
   * - 0
     - 0x040
     - ``DESC_ACCEPTED``
     - descriptors accepted
   * - 1
     - 0x044
     - ``FILL_ACCEPTED``
     - lines accepted
   * - 2
     - 0x048
     - ``HIT_ACCEPTED``
     - demand hits accepted
   * - 3
     - 0x04C
     - ``PF_ISSUED``
     - prefetch requests issued
   * - 4
     - 0x050
     - ``STRIDE_PROPOSED``
     - stride proposals
   * - 5
     - 0x054
     - ``POINTER_FOUND``
     - pointer candidates
   * - 6
     - 0x058
     - ``FILTER_DUPLICATE``
     - candidates that matched the filter
   * - 7
     - 0x05C
     - ``FILTER_CONFLICT_DROP``
     - candidates that lost their filter bank
   * - 8
     - 0x060
     - ``FILTER_RECORD_DROP``
     - candidates whose tag could not be recorded
   * - 9
     - 0x064
     - ``QUEUE_FULL_DROP``
     - candidates that found their lane queue full
   * - 10
     - 0x068
     - ``STREAM_WB_DROP``
     - stream table write-backs dropped
   * - 11
     - 0x06C
     - ``DEGREE_ADJ_DROP``
     - degree adjustments pushed out of the pending table
   * - 12
     - 0x070
     - ``TRACK_USEFUL``
     - demand hits on a recorded prefetch
   * - 13
     - 0x074
     - ``TRACK_UNUSED``
     - recorded prefetches overwritten unused
   * - 14
     - 0x078
     - ``TRACK_RECORD_DROP``
     - issued prefetches not recorded, queue full
   * - 15
     - 0x07C
     - ``TRACK_WB_DROP``
     - tracker writes dropped, write buffer full
   * - 16
     - 0x080
     - ``CREDIT_DROP``
     - credits above ``CREDIT_LIMIT``

A counter counts every event of its cycle, so ``FILTER_CONFLICT_DROP`` can
grow by up to eleven in one cycle. A read made in cycle *c* includes the
events of every cycle up to *c* - 4 and may miss those of cycles *c* - 3 to
*c* - 1. Reads of an idle block are exact.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The master holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. The block
raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid for a
read. The master then lowers ``cfg_req``, and the block lowers ``cfg_ack``.
The master must keep its address and data stable while ``cfg_req`` is high
and must not raise ``cfg_req`` again before ``cfg_ack`` is low.

The request, address and data cross into the core domain, where the access is
made in one core cycle: the first cycle in which the synchronized request is
seen, the core is out of reset and the table initialization has ended. A write
takes effect at the end of that cycle, and a read returns the value at the
start of it. A request that arrives during a core reset or the initialization
after it waits and is then served. Reads have no side effects and every write
stores the same state when repeated.

Resets and initialization
-------------------------

Each reset is asynchronous at its port, synchronized into its own domain by
two flip-flops, and applied synchronously. The logic behind a reset is in
reset from the second edge after the reset port falls until the second edge
after it rises.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - clears every core register: pipelines, queues, write buffers, the
       pending degree table, the credit count, the region table with its
       written flags, the control registers and counters, and the core side
       of the register port. Then writes every row of the 24 single-port
       banks (stream table, filter and tracker) in 256 cycles, with the
       readies low. The readies rise at most 262 cycles after
       ``core_rst_n`` rises.
   * - ``mgmt_rst_n``
     - 4 ``mgmt_clk`` cycles
     - clears the request and handshake state of the management side and
       ``cfg_ack``. A request that is high at the second ``mgmt_clk`` edge
       after ``mgmt_rst_n`` rises, when the logic leaves reset, is not
       taken until ``cfg_req`` has been low, whether it was held through
       the reset or raised after the port rose. A request raised after
       that edge is taken. Core traffic goes on undisturbed.
   * - both
     - 4 cycles of each clock
     - both of the above

A request that the core had already served when a management reset arrived
completes there once, and the master must raise it again to see an
acknowledge. The core lowers its acknowledge within three core cycles of the
request falling, well inside the minimum length of a management reset, so
the management side starts again with the acknowledge low. A request that a core reset interrupts is served after the
initialization, which may repeat a write that the core had already made and
is harmless, since the reset cleared that write's effect. A request whose
``cfg_ack`` has risen is complete and is not served again.

In ``test_mode`` both domains run on ``scan_clk`` and the resets behave as
above.
