Opuwo-PFE verification
======================

The block is verified at its ports by one self-checking testbench,
``tb/pfe_tb.sv``, against a cycle-accurate reference model,
``model/pfe_model.py``. Both follow the interface specification. The model
plays each test case and writes the prefetch requests that it expects, with
their cycles, and the event counters. The testbench drives the same inputs
into the block, compares every request and counter, and adds the checks that
need the register port's clock or the resets, which the model does not cover.

Test cases
----------

A case is a folder under ``tests/cases/`` that ``tests/gen_cases.py``
writes. Every file is read with ``$readmemh`` and holds one word per line.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - file
     - word
     - contents
   * - ``meta.hex``
     - 32 bits
     - word 0 the number of register writes, word 1 the number of stimulus
       cycles, word 2 the number of expected requests, word 3 the cycles to
       wait after the last stimulus cycle before the counters are read,
       word 4 the largest epoch offset in cycles that the case tolerates
   * - ``config.hex``
     - 44 bits
     - one register write, ``{cfg_addr[11:0], cfg_wdata[31:0]}``, in order
   * - ``stim.hex``
     - 720 bits
     - the inputs of one core cycle, ``{1'b0, pf_credit, hit_valid,
       hit_data, fill_tvalid, fill_tuser, fill_tdata, desc_valid,
       desc_data}``
   * - ``expect.hex``
     - 128 bits
     - one request, ``{cycle[31:0], pf_data[95:0]}``, in order
   * - ``counters.hex``
     - 32 bits
     - the 17 event counters in address order, after the case

The testbench resets the block, waits for the readies, makes the register
writes of ``config.hex`` in order and waits for each acknowledge. The model
starts from that state. Stimulus word *i* is driven during cycle *i* and
sampled at edge *i*, and a request expected in cycle *c* is sampled with
``pf_valid`` high at edge *c*. The epoch counter starts at the write of
``FILTER_WINDOW``, which is always the last write of ``config.hex`` and
comes some cycles before stimulus word 0, so a case whose
filter window is not 0 keeps every filter lookup and record out of the
cycles near an epoch boundary, and word 4 of ``meta.hex`` states the
offset that it tolerates.

Case list
---------

The cases are written with fixed seeds, so every run of the generator gives
the same files. Each case stays within 8,000 stimulus cycles, and all cases
together within 30,000. Only regions 0 to 3 are programmed, so every case
holds for the smallest ``NUM_REGIONS``. The inputs are idle in the cycles
after the last stimulus word, and the requests that leave then are expected
as well. Word 4 of ``meta.hex`` is 64 in every case.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - case
     - what it exercises
     - review finding
   * - ``workload``
     - A descriptor and a line in every cycle for 6,000 cycles. The
       descriptors come from about 200 streams, with sustained same-bank
       bursts of 5 to 16 streams, repeats of one stream one to three cycles
       apart, skipped and repeated lines, and two keys for some stream
       indices. The lines are dense with pointers into four regions. Demand
       hits fall on issued lines and on others, and credits return in about
       95% of cycles but are withheld in bursts of 20 to 200 cycles.
     - R2, R8
   * - ``latency``
     - One descriptor and one line in every 16 cycles, with ``MAX_DEGREE``
       at 1 and one pointer in each line. Every request leaves exactly 10
       cycles after its descriptor or 8 cycles after its line, with empty
       queues, free banks and credits available.
     -
   * - ``stride``
     - One stream repeated at distances of 1 to 6 cycles, on an idle bank and
       with the other cycles reading other rows of its bank. Three and four
       streams in turn on idle banks and on banks read again in the next
       cycle. Same-bank bursts of 5 to 16 streams, which drop write-backs.
       Twenty short streams whose prefetches the next stream overwrites
       unused, then a live stream whose degree rises to 4 on demand hits.
       A stream at degree 4 faulting on lines 100, 101, 102 and 107, which
       must propose 103 to 106 and then 108 to 111. A stream at degree 4
       whose four prefetches are overwritten unused, which goes on at
       degree 1.
     - R1, R2, R7, S1, S3
   * - ``filter``
     - A 128-line buffer walked by one stream and scanned through pointers,
       with epochs of 512 cycles. The first walk and scan issue their lines,
       the repeats in the same and in the next epoch issue nothing, and the
       repeats two epochs later issue again. Two lanes flooded while credits are
       withheld, then the flood proposed again after the credits return, so
       that every line dropped at a full queue is issued once. Stride
       against pointer and lane against lane conflicts, a bank looked up in
       every cycle so that records are dropped, stride slots that share a
       bank, and a region whose base equals its limit.
     - R4, R8
   * - ``pointer``
     - Words at the base and limit of each region and one line outside them,
       two overlapping regions (the lower one wins), a base above the limit
       that differs only in the upper word, a staged base that is never
       enabled, an enable refused while the ``REGION_LIMIT_HI`` flag is
       clear, words with bits 63 to 48 set, and lines above
       2\ :sup:`32` whose lower bits fall in a region.
     - S4
   * - ``tracker``
     - A stream whose degree rises to 4 on demand hits and falls to 1 as
       other streams overwrite its prefetches. One lane filled without
       credits and then issued while demand hits take its tracker bank in
       every cycle, so that records wait, the record queue overflows and
       the write buffer drops writes. ``CTRL.pointer_en`` is 0 while the
       lines carry valid pointers.
     -
   * - ``short``
     - About 400 cycles of all inputs at moderate load, played after each
       reset.
     -

Testbench runs
--------------

The testbench selects a run with ``+test=NAME`` and prints ``BENCH PASS``
as its last line only when no check has failed. Every failed check prints
the core cycle and the expected and seen values. A watchdog ends a run that
stops making progress. The core clock takes its period from ``+period_ns``,
and the register clock runs at 4 ns with a phase that drifts through the
core period. ``scan_en`` and ``scan_in`` are held at 0, and so is
``test_mode`` except in the run ``test_clock``.

Inputs are driven and outputs are sampled at the falling edge of their
clock, so the value sampled in cycle *n* is the one that the block takes or
presents at edge *n*. The register master raises ``cfg_req`` at a falling
edge of ``mgmt_clk`` and lowers it at the falling edge at which it sees
``cfg_ack``. After a management reset it waits for the second rising edge
after the release, so that its next request comes in the first cycle after
the port leaves reset.

A played case starts with both resets, writes ``config.hex`` and starts the
stimulus within the offset of ``meta.hex`` word 4 after the request of the
last write. Every request is compared in cycle and content with
``expect.hex``, the drain cycles follow, and the 17 counters are read and
compared with ``counters.hex``.

From the first core reset on, every cycle of every run is checked as
follows:

* The four readies are known and equal, and ``pf_valid`` is low while they
  are low.
* ``pf_valid`` is known. A request has known data, the number of requests
  seen since the core reset as its sequence, the lane of its line's filter
  bank, and region 0 when its source is 0.
* The credit count is rebuilt from the port. A credit returned at edge *e*
  counts from edge *e* + 1, and a request seen in cycle *c* took its credit
  in cycle *c* - 2, when the count must be above 0. Credits above
  ``CREDIT_LIMIT`` give the expected ``CREDIT_DROP``.
* ``cfg_ack`` is known, low during a management reset, rises only while
  ``cfg_req`` is high and falls only while ``cfg_req`` is low, except while
  the core is in reset or initialization.

After every core reset the readies must rise 256 to 262 edges after
``core_rst_n`` rises. The runs that drain their own traffic read the
counters and check that ``STRIDE_PROPOSED`` plus ``POINTER_FOUND`` equals
the sum of ``FILTER_DUPLICATE``, ``FILTER_CONFLICT_DROP``,
``FILTER_RECORD_DROP``, ``QUEUE_FULL_DROP`` and ``PF_ISSUED``, and that
``PF_ISSUED`` equals the requests seen.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - Plays ``workload``. Reports ``fill_lines_per_cycle`` and
       ``desc_per_cycle``, the accepted over the offered transfers in the
       longest stretch of cycles that offers both inputs in every cycle.
       Its activity gives the power estimate.
     - R2, R8
   * - ``latency``
     - Plays ``latency``. Reports ``desc_latency_cycles`` and
       ``fill_latency_cycles``, the largest count of cycles from the
       accepting edge to the edge that samples the first request of a
       descriptor or line. A stride request belongs to the newest
       descriptor of its stream that it lies one to four strides ahead of,
       and a pointer request to the newest line with its ``fill_tuser``
       that holds the pointer.
     -
   * - ``stride``, ``filter``, ``pointer``
     - Play their cases.
     - as in the case list
   * - ``tracker``
     - Plays ``tracker``. Then, on each of the eight tracker banks in turn,
       four pointers that fall on the bank are queued in its lane without
       credits and issued by four credits in consecutive cycles, so that
       four records reach the bank back to back. The third record has the
       row of the second, whose write is still the newer entry of the
       bank's write buffer while the fourth record holds the bank, and it
       must replace that entry. Demand hits on the first, third and fourth
       line of every bank must all be useful, which gives ``TRACK_USEFUL``
       24 and ``TRACK_UNUSED`` 8, with no record or write buffer drop.
     -
   * - ``reset_core``
     - Stride, pointer and hit traffic with eight credits in circulation.
       A core reset of 4 cycles comes while the block holds credits, a
       request is in flight and a credit is being returned. The readies
       must be low in the cycle that ends at the third core edge after
       ``core_rst_n`` falls, a cycle in which the logic is in reset, and
       rise 256 to 262 edges after the release, and every input
       transfers in the first cycle after they rise. The
       fetch engine offers credits while ``pf_credit_ready`` is low and
       then none, and no request may leave. The first credit after that
       gives a request four cycles later. A register write made during the
       reset completes after the initialization and holds its value, the
       other registers read their reset values, the accepted counts match
       the transfers, and the request for the third line of the stream
       shows that the first descriptor was taken. A stream of 40
       descriptors then records its 38 lines in all eight filter banks, a
       second core reset follows, and the same stream from the same line
       must issue all 38 lines again at their predicted cycles, because the
       initialization clears the filter. Plays ``short``.
     - R3, R5, S2
   * - ``reset_mgmt``
     - A stride stream whose every request is predicted to the cycle runs
       while a management reset of 4 cycles lands in each cycle of a
       register write. The written register then reads its old or new
       value, five other registers are unchanged, and a write and read
       complete. The field widths, the clamping of ``MAX_DEGREE``, the
       read-only and unnamed addresses and ``ID`` are checked. Both resets
       of 4 register clock cycles then land in each cycle of a write,
       which leaves every register at its reset value. A core reset
       between the base and limit words of a region makes its enable
       refused (``REGION_CTRL`` reads 0xC2), and no pointer into it issues
       until all four words are written again. Plays ``short``.
     - R6, S4
   * - ``region_update``
     - Every staged word of every region is written with its own value and
       read back, with all four written flags set. Lines stream in every
       cycle with one word in the old region, one in
       the new region and two in regions that mix their words. The new
       base and limit are staged and enabled, then the region is disabled.
       Every line gives exactly one request while the region is enabled,
       from the old region if the line came before the enable was
       requested and from the new one if it came after the acknowledge,
       never from a mixture, and none after the disable. Every one of the
       ``NUM_REGIONS`` regions is then enabled and disabled, and its
       ``REGION_CTRL`` reads 0xF1 and 0xF0. After a core reset, region *r*
       is written without word *r* mod 4, and its enable is refused, with
       that written flag clear, until the word is written and the region
       enables. Plays ``short``.
     -
   * - ``credits``
     - With ``CREDIT_LIMIT`` at 8, 600 descriptors of one stream come with
       no credit, so nothing issues and every lane queue fills to 64 and
       drops the rest. With issue off, 20 credits leave 8 counted and 12
       dropped. Issue on sends 8 requests in consecutive cycles, each
       single credit gives one request four cycles later, and a credit in
       every cycle drains the queues at one request a cycle, in
       round-robin lane order and oldest first. All 17 counters and the
       credit count in ``STATUS`` are checked. Plays ``short``.
     - R5, R8
   * - ``long_stream``
     - A descriptor of one stream with stride 1, a line without pointers
       and a demand hit on a line that is never issued, in every cycle for
       40,000 cycles, with a credit in every cycle. Every request is
       predicted to the cycle. ``DESC_ACCEPTED``, ``FILL_ACCEPTED`` and
       ``HIT_ACCEPTED`` must equal the transfers counted at the ports, and
       ``STRIDE_PROPOSED`` and ``PF_ISSUED`` must both be 39,998. The
       transfer counters pass through bit 15.
     -
   * - ``test_clock``
     - Both resets are asserted, ``scan_clk`` is stopped low and
       ``test_mode`` is raised while every clock is low. The resets are
       released and the core clock runs for 400 cycles, during which the
       readies, ``pf_valid`` and ``cfg_ack`` must not change. Once
       ``scan_clk`` starts, the readies must rise within 256 to 262 of its
       cycles. With ``mgmt_clk`` held high, a write and read-back of
       ``FILTER_WINDOW`` is then timed by ``scan_clk``. Both resets are
       asserted again, ``test_mode`` returns to 0, and ``short`` is played.
     -

Revision B
~~~~~~~~~~

Revision B's testbench is ``tb/pfe_tb.sv`` with ``eco/degree_hold/tb.patch``
applied, and its cases are the released ones, which the patched model
generates unchanged. Sign-off allows twelve runs and the bench has twelve, so
the ``degree_hold`` test goes on inside the ``tracker`` run, after
``run_track_replace``. It reads ``CTRL`` as 0x7 after reset and writes and
reads 0xF and 0x7. It then trains four streams, fills the pending table with
adjustments of eight streams, and sets ``degree_hold`` in traffic: a new +1
and a new -1 must count in ``TRACK_USEFUL`` and ``TRACK_UNUSED`` while
``DEGREE_ADJ_DROP`` stays 0 and the two streams keep their degrees, and the
sums pending from before the bit was set must still be merged. After the
clear the same adjustments reach the degrees and a ninth stream pushes out
the oldest entry. A core reset alone with the bit set must leave ``CTRL`` at
0x7 and the degrees following the tracker. A management reset alone with the
bit set must leave ``CTRL`` at 0xF, and a +1 after it must count in
``TRACK_USEFUL`` and leave the degree as it was. A degree is read as
``STRIDE_PROPOSED``'s step over a descriptor two lines past the stream's last
one, which is in sequence at any degree. The ``reset_mgmt`` run writes bit 3
as 0 where it checks the unnamed bits of ``CTRL``.

The patched ``tracker`` run fails on revision A at the first read of bit 3,
and all twelve runs pass on revision B in Verilator and the simulator. Seven
faults made by hand in the patched RTL (bit 3 stuck at 0 or 1, its read
missing, no core reset of the bit, the gate on only the +1 or only the -1,
and the gate on the counters instead of the table) each fail the run, and so
does an eighth that clears the bit on a management reset. The test does not
cover an adjustment made in the cycle in which the ``CTRL`` write lands.

The new register of revision B is on no scan chain (Opuwo-PFE specification,
Revision B), so the chains, their lengths and ``scan_chains.txt`` are those of
revision A, and ``make sim-scan`` runs on each revision B's final netlist
unchanged.

Gate-level runs
---------------

Two short runs check the netlist after scan stitching, in four states and
without timing. They are not runs of the testbench above. Both take the
netlist from the make variable ``GATE_NETLIST``, by default
``build/opuwo_pfe/placed.v``, so the routed netlist or the one in ``final/``
can be given instead. The cells use the kit's Verilog models and the
memories the models in ``tb/models/``. The kit has models for its RVT cells
only, so the build folder holds a copy under the L and SL names that the
netlist uses.

Scan shift
~~~~~~~~~~

``make sim-scan`` runs ``tb/scan_shift_tb.sv`` with ``test_mode`` and
``scan_en`` at 1. The chain lengths are taken from ``scan_chains.txt``, the
stitching report beside the netlist. A random bit stream, a different one
for each of the 16 chains, is driven at ``scan_in`` for the longest chain
length plus 256 shift cycles, while the core and register clocks keep
running. Both resets are held active for the first 501 shift cycles and
released after them, so the chains must shift in either state.

At ``scan_out`` of a chain of length *L*, the value sampled before shift
edge *n* must be pattern bit *n* - *L*, known, for 256 bits. The scan flop
of the library has only an inverting output, so a chain whose flops are
joined without inverters delivers the inverse of its pattern when its length
is odd. The run accepts either polarity when it holds for all 256 bits, and
reports it for every chain.

``make sim-scan-bad`` exchanges the scan inputs of two flops in a copy of
the netlist with ``tests/swap_scan_inputs.py``, and the run must fail on it.

Random start
~~~~~~~~~~~~

``make sim-random`` plays every testbench run on the RTL in the four-state
simulator, each from a random two-state start of every register and memory
word of the block, once for each of the seeds 11, 12 and 13. A random start
need not keep the RTL's invariants, so every unit checks them procedurally
at each clock edge once a reset has been seen, through a simulation-only
flag that rises at the first edge with the reset asserted. In their earlier
concurrent form the simulator failed them at the first clock edge with seed
13, before any reset, although their disable held there. All 36 runs pass,
and ``make signoff`` runs the target first. A check made false (the record
queue's count bound) fails every Verilator run at its first breach.

Unknown start
~~~~~~~~~~~~~

``make sim-xcheck`` runs ``tb/xcheck_tb.sv`` in functional mode from a start
in which every register and memory word is unknown, as design review
finding R3 asks. Both resets are held for their minimum length of 4 cycles
of their own clock. From the first core edge after ``core_rst_n`` rises,
``desc_ready``, ``fill_tready``, ``hit_ready``, ``pf_credit_ready`` and
``pf_valid`` must be known at every sampling edge, and so must ``cfg_ack``
from the release of ``mgmt_rst_n`` on. The readies must rise within 262
cycles of the release.

A write of ``MAX_DEGREE`` is then read back and ``ID`` is read. Twelve
credits are returned, and twelve descriptors of one stream with stride 1
follow in consecutive cycles. The ten requests, for the lines 3 to 12 past
the line of the first descriptor, must leave in order, with known data and
their sequence numbers.

``make sim-xcheck-bad`` uses ``tests/cut_register_reset.py`` to tie the
reset input of the gate in front of one valid register to its inactive
level, by default the second write buffer entry of filter bank 0
(``XCHECK_CUT_REGISTER``). The register then stays unknown, and the run
must fail when ``pf_valid`` becomes unknown.

Mutants
-------

The sign-off command draws mutants of the RTL and runs every testbench run
on each. In the sign-off of release 1.1 (runs 08 and 08r) the runs caught 28 of the
31 mutants drawn over all modules, and 20 of 20 in control logic. One of the
31 was proved equivalent, and two survived. The second survivor holds the
input of the core clock mux's select inverter at 0, so that in test mode
the core domain is clocked by ``core_clk`` and ``scan_clk`` together. No
run then raised ``test_mode``. The run ``test_clock`` was added for it, and
with it the same draw (``signoff run --only lock,design,bench,coverage,mutants``
on the commit that added the run) caught 29 of 31, ``test_clock`` catching
that mutant, with the same 20 of 20 in control logic.

With the clock gates of the macros and the write buffers (run 09), the same
check caught all 30 mutants of its draw, one more being proved equivalent,
and 20 of 20 in control logic.

In release 1.1's draw, the survivor that remained held the read enable of a lane queue at 1, so
the register file is read in every cycle. No port can see it: the queue's read data reaches ``pf_data`` only
in the cycle after a grant, the granted queue is read in that cycle in both
designs, from the same read pointer and the same contents, and a grant and
a write never meet on one address. The extra reads change only the power.
