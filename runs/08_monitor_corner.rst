Run 08: the monitor corner left open
====================================

The northeast corner, 30 x 30 um, and a 72 nm clearance around it are left
without any shape of the block on M1 to M7 and V1 to V7, for the NIC's
process and thermal monitor (specification, Floorplan, Monitor corner). The
layout is rebuilt from the floorplan on; the RTL and synthesis are unchanged
but for the core clock's setup uncertainty, now 3% of the period (28.04 ps
in place of 28 ps). Run 08 proper is ``make signoff`` in a clean clone of
commit "Flow: worst static drop in a box, from sign-off's instance voltages"
with an empty build folder and an empty HOME; runs 08a to 08e are the
working runs that led to it.

Working runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - change
     - result
   * - 08a
     - routing obstructions on M1 to M7 and V1 to V6 over the corner and its
       clearance, rows cut back, grid cut back by the grid generator, tracker
       row moved 0.096 um west to clear the corner
     - global routing failed (GRT-0232): the incremental update after repair
       started from 2,576 overflowing edges, and the full reroute left 18;
       the congestion report's first entries lay in the gcell column at the
       tracker row's east end (x 206.3 to 206.9 um, y 140 to 154 um), on
       tracker nets
   * - 08b
     - tracker row 10.8 um further west, leaving a corridor without rows
     - placement check failed: two end caps of the rows in the gap above
       the last column channel lay under that channel's blockage
   * - 08c
     - column channel blockages end at the filter banks' top
     - routed, 0 router violations; update after repair from 201 edges;
       router's routed setup +11.9 ps
   * - 08d
     - each M8 strap drawn to its net's easternmost M7 or M9 strap
     - sign-off slack, electrical and ir: hold in shift mode at FF -0.3 ps
       on ``hit_valid`` into the tracker; register hold 2.6 to 4.8 ps on the
       next paths; drop 2.31% VDD, 1.57% VSS
   * - 08e
     - shift-mode budgets on the data ports in the flow constraints, hold
       kept to 8 ps after routing
     - sign-off slack and electrical pass: setup +26.0 ps, hold +6.2 ps

The cause of 08a: the placer puts most of the tracker's logic (3,156 of its
5,155 cells) in the east band, and 421 nets join a tracker bank to a cell east
of the row. In release 1.0 those nets could turn north through the corner and
run west over the banks on M5 to M7. With the corner closed and the row
ending 24 nm from its clearance, they all had to enter the space over the
banks through the one gcell column at the row's end, whose M6 capacity is 9
tracks a gcell. The corridor gives them 10.8 um of width on every layer.

The hold miss of 08d is a port path: in shift mode the ports are timed on the
scan clock, whose mean arrival at the registers lies about 40 ps later than
the core clock's (clock mux and scan clock buffers), while the flow
constraints gave the functional ports only the functional relation, so hold
repair never saw the shift-mode case.

Routes that left the corner
---------------------------

In release 1.0 (rebuilt from commit 433d3d0 in a scratch checkout; same
routed figures as run 06: update after repair from 45 edges, routed setup
+20.0 ps and hold +5.1 ps in the router's reading), 180 nets had wires in
the corner: 125 of the tracker's and 55 others, with their segments mostly on M5 (506), M6 (318) and M4
(232). In run 08 those nets run:

.. list-table::
   :header-rows: 1

   * - where
     - nets
   * - up the corridor between the tracker row and the corner
       (x 197.9 to 206.7 um, y 139.4 to 181.4 um)
     - 85
   * - along the band under the corner, east of the corridor
     - 8
   * - elsewhere, south of the tracker row
     - 65
   * - renamed by repair (their buffers got other names)
     - 22

The corridor carries wires of 1,513 nets in all, most of them passing along
it on M6 over the banks.

Sign-off
--------

``make signoff`` in the clean clone took 3 h 11 min on 8 threads, sharing
the machine with other runs for part of it. The 1.07 GHz
layout is byte for byte that of run 08e (same routed DEF hash). Its whole
sign-off ended:

.. code-block:: text

   SIGNOFF PASS opuwo_pfe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   starting utilization 62.8%
   PASS: 32 macros, 940 pins, keep-out clear
   PASS: 12 channels within their density bound
   standard cells 84333, SLVT 18466 (21.9%), utilization 68.1%
   PASS: the corner and its 72 nm clearance are empty on M1 to M7 and V1 to V7 (DEF, GDS)
   PASS scan shift of build/opuwo_pfe/final/opuwo_pfe.v
   PASS unknown start of build/opuwo_pfe/final/opuwo_pfe.v

The 1.07 GHz revision, release 1.0 (runs 05 and 06) against run 08:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 08
   * - register setup WNS / TNS, func, SS
     - +32.7 ps / 0
     - +26.0 ps / 0
   * - hold, func and shift, FF
     - +5.8 ps
     - +6.2 ps
   * - setup endpoints under 34 ps, func, SS
     - 3
     - 3
   * - hold cells, after the tree / after routing
     - 6,388 / 6,998
     - 6,162 / 6,270
   * - global routing overflow: at the start of the update after repair /
       at its end
     - 45 / 0
     - 207 / 0
   * - router violations, deck markers judged
     - 0, 0
     - 0, 0
   * - wire length
     - 1.008 m
     - 1.054 m
   * - static IR drop VDD / VSS
     - 1.86 / 1.43%
     - 2.30 / 1.54%
   * - SLVT share, placed / final cells
     - 21.3% / 18.3%
     - 21.9% / 19.6%
   * - cells (final, fill and taps aside), cell area
     - 90,238, 13,080 um\ :sup:`2`
     - 91,865, 13,154 um\ :sup:`2`
   * - power at the workload
     - 197.0 mW
     - 198.4 mW
   * - memory clock lead, slow / fast (mean)
     - 27.1 / 9.1 ps
     - 40.1 / 15.9 ps

Synthesis gives 69,917 cells against 70,183 with the setup uncertainty of
28.04 ps. The wire grew by 4.6%; where it grew was not measured. The
corridor left the scanner's northwest box 10.8 um narrower
(region density 63% from 59%).

The worst drop, 2.30% on VDD, lies at the east edge of the east band
(233.8, 86.1 um), far from the corner; the worst on VSS, 1.54%, is at the
east edge just south of the corner. Next to the cut straps (from
``python3 flow/drop_near.py build/signoff/full/ir X1 Y1 X2 Y2``):

.. list-table::
   :header-rows: 1

   * - area
     - VDD
     - VSS
   * - tracker row's east end and the corridor (x 185 to 206.7, y 130 to
       183.6 um)
     - 1.23%
     - 1.12%
   * - band south of the corner (x 206.7 to 236.7, y 140 to 153.5 um)
     - 1.87%
     - 1.54%
   * - whole block
     - 2.30% (0.70 points under the limit)
     - 1.54% (1.46 points under)

Worst paths (``build/signoff/full_paths.txt``):

.. code-block:: text

   setup, func, SS
      26.0 ps  u_stride.proposal_valid[1] -> u_filter.gen_bank[1].u_bank.u_macro
               largest delays (ps): AO32x1_SL 91, AO21x1_SL 84, INVx2_SL 84
      29.0 ps  u_scan.gen_lane[1].u_lane.pointer_index[2] -> u_filter.duplicate[1]
               largest delays (ps): OR2x2_SL 80, SDFHx1_SL 74, OR5x2_SL 56
      31.4 ps  u_scan.gen_lane[1].u_lane.pointer_index[2] -> u_filter.duplicate[3]
   hold, func and shift, FF
       6.2 ps  u_filter.gen_bank[6].u_control.q_region[2]
               -> u_scan.gen_lane[3].u_lane.compare_line[24]
   setup, shift, SS
     858.1 ps  mgmt_rst_n -> u_mgmt_reset_sync.stage1

The worst setup paths now are the stride unit's proposal into a filter
bank's address and the scanner's pointer index into the filter's duplicate
compare, both crossing from the west half to the filter columns; the stride
adder of release 1.0 is no longer among them. The worst hold path is a
register hop from a filter bank's control into a scanner lane.

The 1.11 GHz revision
---------------------

``make eco`` ran the rounds of ``eco/rounds.tcl`` on the run 08 database. At
900.9 ps the frozen database misses setup at three endpoints by 15.2 ps in
all, in the reading of the rounds' timer on sign-off's parasitics:

.. code-block:: text

   u_filter.gen_bank[1].u_bank.u_macro/addr_in[3]   -7.69 ps
   u_filter.duplicate[1]/D                          -5.09 ps
   u_filter.duplicate[3]/D                          -2.47 ps

(sign-off: -7.62 ps, 3 of 28,821 endpoints). Round 1 (sizes and threshold
swaps) changed four cells of those cones:

.. code-block:: text

   resized u_filter._08147_  OA222x2_ASAP7_75t_L  OA222x2_ASAP7_75t_SL  moved 0 um
   resized u_filter._08150_  AND4x2_ASAP7_75t_L   AND4x2_ASAP7_75t_SL   moved 0 um
   resized load_slew25472    BUFx3_ASAP7_75t_SL   BUFx12f_ASAP7_75t_SL  moved 1.026 um
   resized remap28009        AO21x1_ASAP7_75t_SL  AO21x2_ASAP7_75t_SL   moved 0.054 um

and six nets were routed again. Round 2 (buffers and clones allowed) found no
endpoint under its target and made no edit.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - round 1
     - round 2
   * - setup WNS, func, SS (sign-off)
     - -7.6 ps
     - +4.4 ps
     - +4.4 ps
   * - setup TNS, func, SS (rounds' timer)
     - -15.2 ps (3 endpoints)
     - 0
     - 0
   * - hold, func and shift, FF (sign-off)
     - +6.2 ps
     - +6.2 ps
     - +6.2 ps
   * - instances touched, round / all rounds
     -
     - 4 / 4
     - 0 / 4
   * - largest move
     -
     - 1.026 um
     - 0 um
   * - SLVT share of the final cells
     - 19.6% (18,029 of 91,865)
     - 19.6% (18,031)
     - 19.6% (18,031)
   * - equivalence with the frozen routed netlist
     -
     - EQUIVALENT
     - EQUIVALENT

The 4 touched instances are 0.004% of the frozen database's 91,897, against
the disturbance check's 4% (3,675) and the sign-off goal of 3,610.

Sign-off of the 1.11 GHz revision
---------------------------------

.. code-block:: text

   SIGNOFF PASS opuwo_pfe_1g11: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   instances_frozen 91897, instances_touched 4, largest_move_um 1.026,
   grid unchanged, macros, pins and 1,269 clock cells unchanged
   PASS: the corner and its 72 nm clearance are empty on M1 to M7 and V1 to V7 (DEF, GDS)
   PASS scan shift of build/opuwo_pfe_1g11/final/opuwo_pfe.v
   PASS unknown start of build/opuwo_pfe_1g11/final/opuwo_pfe.v

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 07)
     - run 08
   * - register setup, func, SS
     - +5.2 ps
     - +4.4 ps
   * - hold, func and shift, FF
     - +5.8 ps
     - +6.2 ps
   * - setup endpoints under 34 ps, func, SS
     - 97
     - 32
   * - static IR drop VDD / VSS
     - 1.92 / 1.48%
     - 2.38 / 1.59%
   * - drop at the tracker row's east end, VDD / VSS
     -
     - 1.28 / 1.16%
   * - power at the workload
     - 202.7 mW
     - 204.2 mW

Worst paths at 900.9 ps (``build/signoff/full_1g11_paths.txt``):

.. code-block:: text

   setup, func, SS
      4.4 ps  u_scan.gen_lane[1].u_lane.pointer_index[2] -> u_filter.duplicate[1]
      6.7 ps  u_scan.gen_lane[1].u_lane.pointer_index[2] -> u_filter.duplicate[3]
     10.1 ps  u_scan.gen_lane[1].u_lane.pointer_index[2] -> u_filter.duplicate[2]
              largest delays (ps): OR2x2_SL 80, SDFHx1_SL 74, OR5x2_SL 56
   hold, func and shift, FF
      6.2 ps  u_filter.gen_bank[6].u_control.q_region[2]
              -> u_scan.gen_lane[3].u_lane.compare_line[24]

``make views`` then wrote the views of both revisions from this build and
checked them; the keep-out check passed on each revision's final DEF, GDS
and abstract. In the abstract's obstruction the two rectangles run from
(0, 0) to (236.736, 153.528) and from (0, 153.528) to (206.664, 183.6) um on
each layer. The clock-to-output delay of ``pf_valid`` is 622.6 / 459.0 /
366.6 ps late at slow, typical and fast in both revisions.

Release runs
------------

In run 08 the release bars were started on this build but stopped before
the 1.07 GHz run's timing-constraint checks, goals and record check, and the
1.11 GHz run was not started.

Run 08r repeated the whole sequence at the release commit (the last records
commit above, whose flow and sign-off configuration are those of run 08).
``make signoff`` in a clean clone with an empty build folder and an empty
HOME took 3 h 5 min on 8 threads, partly sharing the machine with function
and gate-level sign-off runs of 4 threads or fewer. Its synthesized netlist
and both revisions' final DEF are byte for byte those of run 08, its sign-off
output differs only in the order of the checks and in time stamps, and it
left ``runs/signoff.csv`` unchanged. Both whole sign-offs ended as in run 08:

.. code-block:: text

   SIGNOFF PASS opuwo_pfe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS opuwo_pfe_1g11: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

``make views`` (3 min) wrote and checked both revisions' views, with the
keep-out check passing on each revision's DEF, GDS and LEF. ``make release``
then ran ``signoff run --release`` on each configuration (2 h 8 min for
both, alone on the machine), and both passed, the record check included:

.. code-block:: text

   SIGNOFF PASS opuwo_pfe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS opuwo_pfe_1g11: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

Both runs drew the same mutants as the whole sign-offs, with the same two
survivors. One holds a lane queue's read enable at 1 and no port can see it.
The other holds the core clock mux's select inverter input at 0, so test
mode clocks the core on both clocks. No run raised ``test_mode``. The
testbench run ``test_clock``, added after the release commit, catches it
(Opuwo-PFE verification, Mutants).
