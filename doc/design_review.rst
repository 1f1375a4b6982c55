Opuwo-PFE design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults that they could show with
a failing case. A second read of the plan and the requirements added the
cases S1 to S4. Each fault below was fixed in the plan or the interface
specification before the RTL was written, and each has a test case, a run
of the testbench or a layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Streams A, B, C, D in turn, one a cycle on their own banks: the second
       A skips its read, the idle bank drains the first A's buffered entry,
       and the second A updates from stale data.
     - high
     - Every descriptor reads its bank. The buffer entry is copied into the
       pipeline in cycle 1, the three descriptors ahead are tracked by
       stream compare, and a buffer drains only in a cycle with no read of
       its bank.
     - case ``stride``: one stream at distances 1 to 6, three and four
       streams in turn, idle and busy banks
   * - R2
     - Five or more streams on one bank, one a cycle: the buffer never
       drains and a stall halves throughput; a ready that depends on the
       bank needs 285 ps within a 65 ps budget.
     - high
     - No stall for a bank conflict. A write-back that finds a full buffer
       is dropped and counted. The readies come from a register and fall only in
       reset and initialization.
     - case ``workload`` with same-bank bursts of 5 to 16 streams,
       ``desc_per_cycle``, and ``STREAM_WB_DROP`` read back in ``stride``
   * - R3
     - After a core reset the first line reads an unknown filter tag, so
       ``pf_valid`` goes unknown, and a stream's first descriptor reads a
       random stride.
     - high
     - All 24 single-port banks are written in 256 cycles after a core
       reset, with the readies low.
     - run ``reset_core`` (four-state checks of the control outputs and a
       transfer in the first cycle after the readies rise)
   * - R4
     - A buffer scanned twice: the first pass writes tags that nothing
       overwrites, so the second pass never prefetches again.
     - high
     - A 2-bit epoch in every filter entry advances every programmable
       window. An entry older than the previous epoch counts as empty.
     - case ``filter``: a repeat within one window issues nothing, after
       two windows it issues again
   * - R5
     - ``core_rst_n`` pulses while the block holds 16 credits and the fetch
       engine is not reset: the credits are lost for good, or the engine
       gets twice its slots.
     - high
     - The count resets to 0, ``pf_credit`` is ignored in reset, and the
       fetch engine's credit state shares the core reset (integration
       notes).
     - run ``reset_core``: a core reset with credits held, in flight and
       being returned
   * - R6
     - A management reset clears the held request while the core has
       already seen it, so the core writes a torn address and data.
     - high
     - The hold registers take no reset and load only with a new request.
       A management reset clears the handshake state, which then waits for
       the acknowledge and the request to be low.
     - run ``reset_mgmt``: a management reset in each cycle of a transfer,
       both resets together
   * - R7
     - Finished streams leave "lower degree" entries that nothing merges,
       the pending table fills for good and every later adjustment is lost.
     - high
     - When the table is full, the oldest adjustment is dropped and
       counted.
     - case ``stride``: many short streams, then a live stream whose degree
       rises on demand hits
   * - R8
     - At full load a filter bank is looked up in 80% of cycles, so a
       one-entry buffer records few misses. A miss is recorded even when its
       full queue drops it, so the line is never issued.
     - medium
     - Two-entry write buffer that takes the bank ahead of a pointer lookup
       when full; a tag is recorded only for a candidate that its queue
       accepts; a miss that cannot be recorded is dropped; a confirmed
       stream proposes only its new farthest line.
     - case ``filter``: credits withheld and returned; case ``workload``:
       requests compared one by one with the model
   * - R9
     - With the tracker row ending at the keep-out, a full-height scanner
       on the west edge gets 36 um of width, 118% of its area.
     - medium
     - The scanner takes the band between the two rows, about 90 um wide,
       and the northwest corner. The filter and queue columns sit under the
       tracker row.
     - floorplan run: cell density of each region before the outline
       freezes
   * - R10
     - The cycle-1 path from the input register through the hash, the
       in-flight compare and a read or drain select to the macro address is
       817 ps against 807 ps.
     - medium
     - The address is the hash alone, which takes about 256 ps out of the
       path.
     - placed timing at the slow corner, this path at 934.6 and 900.9 ps
   * - R11
     - At the fast corner the early SRAM clock leads by 27 ps, so hold at
       the macro inputs is about zero.
     - medium
     - One or two hold cells for each of the 2,144 macro inputs are
       budgeted and placed at the channel mouths.
     - hold at the fast corner after the clock tree, with the hold cells
       counted in the run records
   * - R12
     - Starting at 20% SLVT wastes 8 points of the 32% cap, while every
       endpoint within 34 ps fails at 1.11 GHz.
     - medium
     - The 1.07 GHz flow repairs with 34 ps of extra margin in the flow
       only and may use up to 27% SLVT. Pipelining is judged at 900.9 ps.
     - the count of endpoints under 34 ps of slack at RTL freeze, against
       the 4% budget
   * - R13
     - With ``scan_en`` held at 1 in the flow's shift timing, an ICG passes
       no edge, so registers behind clock gates are untimed and their hold
       is never repaired.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The
       sign-off modes set them by case analysis.
     - the shift mode of the first full sign-off run
   * - S1
     - Stride 1, degree 4: faults on 100, 101, 102 prefetch 103 to 106, the
       host hits them and faults next on 107. A difference of five strides
       loses confidence, and lines 108 to 110 are never proposed.
     - high
     - A difference of 2 to degree + 1 strides is in sequence and proposes
       all degree lines. The farthest-line rule applies only after a
       difference of exactly one stride.
     - case ``stride``
   * - S2
     - The fetch engine leaves reset two cycles before the block and
       returns its pool at once. The block ignores those credits, so a pool
       of two never issues a prefetch.
     - high
     - The output ``pf_credit_ready`` rises when the block counts
       credits. The fetch engine returns its pool only after it rises.
     - run ``reset_core``: a fetch engine that leaves reset first
   * - S3
     - A stream at degree 1 has a prefetch overwritten unused and drops to
       degree 0. It then proposes nothing, so no hit can raise it, and
       every stream that hashes to that entry inherits degree 0.
     - high
     - The degree is held between 1 and ``MAX_DEGREE`` when adjustments are
       merged, and initialized to 1.
     - case ``stride``
   * - S4
     - A core reset between a region's base and limit writes clears the
       new base, and the next control write enables the region with base 0.
     - high
     - A written flag for each staged word, cleared only by a core reset.
       A control write enables the region only when all four are set, and
       the refusal is readable.
     - run ``reset_mgmt`` and case ``pointer``

Clock gating
------------

The clock gating of the memories and of the write buffers (Opuwo-PFE
specification, Clock gating) was reviewed as a plan by a reader who had no
part in it and read only the interface specification and the plan. The plan
was corrected where the table says so before the RTL changed. The layout
covers were read on run 09r, the release 1.2 sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - finding
     - severity
     - answer
     - covered by
   * - G1
     - Gates that stay closed during a core reset keep old values in the
       registers behind them.
     - high
     - The region table's gates open while the reset is asserted, as
       before. The write-buffer slots hold no state that the reset must
       clear, because their valid bits are ungated and cleared.
     - runs ``reset_core`` and ``reset_mgmt``; the four-state netlist
       simulation after reset (``make sim-xcheck``)
   * - G2
     - The macro enables come from the stream and line hashes, not from
       registered selects alone, and must reach the gate ahead of the
       memory branch's early clock.
     - high
     - The enables' paths are timed at the slow corner with the setup
       uncertainty in the flow and at sign-off, as every clock gate's.
     - the sign-off timing check of both revisions (run 09r); the worst
       gate enable is a stream table bank's, from the stream hash
   * - G3
     - The ECO rounds may not touch cells on clock nets, so an enable's
       slack can only be mended in its logic.
     - medium
     - The 1.07 GHz flow closes the gates' enables with the 34 ps margin
       of the faster revision, as every other path.
     - the ECO rounds' disturbance check and the 1.11 GHz sign-off
       (run 09r)
   * - G4
     - A gate in the memory branch changes its delay differently at each
       corner and may lose the lead over the registers.
     - medium
     - The gate takes the tap buffer's place, and the flow picks each
       branch's tap from the measured delays at both corners.
     - the lead at both corners on the final layout, held to the plan in
       ``make signoff`` (38.6 ps at FF and 67.0 ps at SS, run 09r); 104 hold
       cells at the macro inputs after the tree (run 09d)
   * - G5
     - In capture the gates follow their enables, and capture is not a
       sign-off mode.
     - medium
     - The plan says so. Capture is timed as function is, since both run
       the same paths with ``scan_en`` at 0.
     - the mode ``func`` of sign-off; no capture run is made
   * - G6
     - The claim that a macro does nothing without an enable rests on the
       project's models, and one gate serves both ports of a lane queue.
     - medium
     - The models follow the views' function. The lane queue's gate opens
       on either enable.
     - the testbench runs with the memory models, the equivalence check of
       the netlist with the RTL
   * - G7
     - 1.35 pJ an edge gives 1.44 mW a pin, not 2.88, unless both edges
       count.
     - low
     - The view charges 1.35 pJ on each edge; the plan now says so.
     - the power breakdown of run 09
   * - G8
     - Under some traffic a macro is enabled in every cycle, and the
       workload is not named.
     - medium
     - The plan names the testbench's workload and the traffic that enables
       a bank in every cycle.
     - the power check's workload run
   * - G9
     - The rule of 8 registers does not follow from the gate's cost, and
       the groups left ungated are not named.
     - low
     - The plan gives the break-even and the margin, and names the groups
       left ungated.
     - a count of gates and gated registers in the run record
   * - G10
     - Gated branches add skew at the fast corner where neighbouring
       registers already need hold cells.
     - medium
     - Hold cells are counted after the tree and after routing, by endpoint.
     - the hold cells after routing, held to 4,300 in ``make signoff``:
       6,010 in run 09r, over the plan and listed as pending
   * - G11
     - The plan does not say how the three clocks are related or how the
       test enables are constrained.
     - low
     - The clocks are exclusive at the muxes, and sign-off's modes hold
       ``scan_en`` and ``test_mode`` by case analysis.
     - the sign-off checks ``clocks`` and ``constrained``
   * - G12
     - Integration is not told that ``scan_en`` must be 0 for the gated
       registers to hold, that memories are undefined after scan, or that
       the supply current now follows the traffic.
     - low
     - The integration notes give all three.
     - Opuwo-PFE integration notes, Test and clock gating

Spare cells and revision B
--------------------------

The spare-cell plan and the revision B change (Opuwo-PFE specification, Spare
cells and Revision B, and the interface specification, Registers) were
reviewed by a reader who had no part in them, before the fix was made on a
layout. The reader had the plan, the interface text and the RTL patch, and no
scripts or runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - V1
     - Random register states almost never make the ``CTRL`` write enable
       or the address decode 1, so a constant net, even a spare's tie net,
       would match them.
     - high
     - The states lean towards the register port's access and address 0,
       each function must take both values in at least 8 of the 2,048
       states or the fix stops, and spare nets are never taken.
     - the fix's plan report and the ``equiv`` check of both revision B
       levels
   * - V2
     - Scan patterns of revision A expect captures that the new register,
       off the chains, changes on revision B.
     - high
     - The block ships no ATPG patterns; the integration notes say that
       revision B's patterns must model the new register as a non-scan cell.
     - Opuwo-PFE integration notes, Revision B; the scan shift simulation
       of each revision B
   * - V3
     - The gates in front of the degree table's adjustment registers and
       the new register's long output net may break setup or the slew limit,
       and revision B can add no buffer.
     - medium
     - Each revision B is timed and checked at both corners like its base;
       the groups keep a spare buffer for a repeater.
     - the ``slack`` and ``electrical`` checks of both revision B levels
   * - V4
     - The read path from the new register to read data bit 3 is two gates
       between two clock leaves and may miss hold.
     - medium
     - As V3, with the group's buffer held for a delay.
     - the fast-corner hold of both revision B levels
   * - V5
     - The fix takes nine cells, not eight, from two groups, and assumes the
       registers it feeds store their bits true.
     - medium
     - The plan counts nine cells from three groups; the polarity is taken
       from the netlist's own functions and proved.
     - the fix's simulation of the patched functions, and ``equiv``
   * - V6
     - The new register has a spare's name, so pairing by name fails.
     - medium
     - Sign-off's equivalence pairs renamed registers; the unused spare
       flip-flops drive nothing.
     - ``equiv`` of both revision B levels
   * - V7
     - Write data bit 3 crosses from the management clock to the new
       register, perhaps outside the crossing's constraints.
     - medium
     - The constraints bound every path between the two clocks by clock,
       and the crossing entry names the source registers, which now include
       this path.
     - the ``crossings`` and ``exceptions`` checks of both revision B levels
   * - V8
     - The largest distance from a cell to a group equals an undisturbed
       grid's and may be measured to grid points.
     - medium
     - The check measures from each group's centre in the DEF to each
       cell's centre.
     - ``checks/spares.py`` on the placed and routed layouts
   * - V9
     - Nothing shows that the timing ECO rounds leave the spares alone, and
       the spares add to the ECO's instance count.
     - medium
     - The spare check runs on the 1.11 GHz revision against the frozen
       layout; spares count as instances in the 4% budget and as cells in
       the SLVT share.
     - ``make eco-checks``
   * - V10
     - The bit does not hold degrees while pending sums remain, the
       counters are not per stream, and software cannot tell the revisions
       apart.
     - low
     - The interface text says that pending sums still merge and gives the
       write-and-read-back probe.
     - the testbench's ``degree_hold`` checks in the tracker run of
       revision B
   * - V11
     - Tied spare flip-flops may be reported as unclocked, and the added
       clock sink may fail a frozen clock tree.
     - low
     - Revision B freezes base layers, ports, pins, pin order and outline,
       not the clock tree.
     - the ``clocks``, ``constrained`` and ``frozen`` checks of all four
       levels
