Run 09: power and area recovery
===============================

Release 1.1 (run 08r) burns 198.4 mW at the testbench's workload at
1.07 GHz and 204.2 mW at 1.11 GHz, and carries 6,270 hold cells. This record
splits that power by group and by unit, ranks the measures by it, and
follows the working runs of clock gating, scan order and hold margins. The
last of them, run 09d, was signed off at 1.07 GHz as a working run, without
``--record``; the 1.11 GHz revision has not been made again from it.

Where the power goes
--------------------

``flow/power_breakdown.py`` reads the per-instance table of sign-off's power
check (``power/instances.tsv``, internal, switching and leakage power of each
cell at the workload's activity, typical corner) and adds the configuration's
fixed estimate for each macro, so that its rows add up to the run's
``power_mw``; a table that does not add up is an error. The registers'
clock-pin share is estimated: the lowest tenth of a register cell's internal
power among its clocked instances, where Q scarcely toggles.

Run 08r at 1.07 GHz (``build/signoff/full`` of the release build):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - mW
     - share
     - cells
   * - memories, the views' Liberty (clock pins and inputs)
     - 115.52
     - 58.2%
     - 32
   * - memories, the configuration's fixed estimate
     - 38.40
     - 19.4%
     -
   * - clock tree buffers and clock gates
     - 7.82
     - 3.9%
     - 1,267
   * - registers' clock pins (estimated)
     - 11.84
     - 6.0%
     - 13,336
   * - registers, the rest
     - 3.19
     - 1.6%
     -
   * - combinational logic
     - 7.33
     - 3.7%
     - 59,015
   * - hold cells
     - 0.91
     - 0.5%
     - 6,270
   * - repair buffers
     - 8.95
     - 4.5%
     - 11,977
   * - leakage, all cells
     - 4.46
     - 2.2%
     -
   * - total
     - 198.43
     -
     -

By unit (mW; clock is the registers' clock pins and, for the last row, the
tree):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - unit
     - memories
     - clock
     - registers
     - logic
     - leakage
     - total
   * - ``u_issue``
     - 52.54
     - 0.38
     - 0.09
     - 0.14
     - 1.03
     - 54.19
   * - ``u_stride``
     - 35.09
     - 4.15
     - 0.68
     - 1.40
     - 1.07
     - 42.39
   * - ``u_track``
     - 35.13
     - 1.83
     - 0.32
     - 0.42
     - 1.04
     - 38.74
   * - ``u_filter``
     - 31.16
     - 2.22
     - 0.64
     - 1.10
     - 1.05
     - 36.16
   * - tree, repair, hold and top logic
     - 0
     - 7.77
     - 0
     - 11.20
     - 0.13
     - 19.10
   * - ``u_scan``
     - 0
     - 2.08
     - 1.31
     - 2.87
     - 0.10
     - 6.37
   * - ``u_regs``
     - 0
     - 0.82
     - 0.07
     - 0.04
     - 0.01
     - 0.93
   * - ``u_region_table``, ``u_desc_in``, ``u_init``
     - 0
     - 0.40
     - 0.08
     - 0.02
     - 0.02
     - 0.55

The 1.11 GHz revision's table has the same shape: 119.88 mW in the views'
Liberty, 38.40 mW of fixed estimate, 12.29 mW at the registers' clock pins
and 8.12 mW in the tree, of 204.15 mW.

Each macro's view charges its clock pins 1.35 pJ on each edge, with or
without an access, and its data pins 0.013 pJ a toggle. The 40 clock pins
therefore draw 115.2 of the 115.5 mW whatever the enables do, and a chip
enable that is asserted less often saves next to nothing unless it also
stops the macro's clock. The fixed estimate does not follow the activity at
all. At the workload the macros are enabled in 14 to 25% of the cycles (stream
table banks), 44 to 46% (filter banks), 27% (tracker banks) and 16% (lane
queues, read 7.6% and write 8.5%), from the activity of run 08r.

The measures, ranked by what they can reach:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measure
     - draw it acts on (run 08r)
     - expected saving
   * - each macro's clock gated by its enables
     - 115.2 mW at the 40 clock pins
     - about 87 mW, from the enables' duty
   * - write-buffer slots of the stream table and the tracker gated
     - 2,304 and 992 registers, about 4.5 mW with their leaves
     - about 3 mW, and their load multiplexers
   * - hold cells at their cause
     - 0.9 mW, 6,270 cells
     - under 1 mW, and up to 2,000 cells
   * - repair buffers
     - 9.0 mW, 11,977 cells
     - follows the timing margin
   * - register port and counters gated
     - under 1 mW
     - left out

Working runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - run
     - change
     - result
   * - 09a
     - a clock gate in each memory wrapper on the macro's enables, taking
       the tap buffer's place in its branch; a gate on each write-buffer
       slot of the stream table (32) and the tracker (16), the slots loading
       without a hold path; each register gate placed at the centre of its
       registers after global placement
     - synthesis 68,123 cells (69,949 in run 08), 200 clock gates; placed
       setup +77.2 ps (ideal clocks); after the tree 9,878 hold cells and a
       memory clock lead of 34.1 ps at SS and 17.1 ps at FF; routed
       91,506 cells (91,865), of them 10,078 hold cells (6,270), area
       13,094 um\ :sup:`2` (13,154); update after repair from 137
       overflowing edges (207); router's routed setup +12.5 ps, 0 router
       violations
   * - 09b
     - scan chains reordered after the tree by leaf clock net, first and
       last register of each chain kept
     - the chains were read through buffers only and most stopped at the
       first inverter pair that repair had put on a hop, so few were
       reordered: hops between leaf nets 472 before, 171 after; 9,504 hold
       cells after the tree
   * - 09c
     - as 09b, the chains read through inverters too
     - hops between leaf nets 8,055 before, 1,526 after; after the tree
       6,506 hold cells (9,878 in 09a), setup +22.2 ps at placement
       parasitics, memory clock lead 34.2 ps at SS and 17.2 ps at FF
   * - 09d
     - each memory's gate swapped to the x4 size when its branch is built
     - after the tree 5,860 hold cells, setup +23.0 ps at placement
       parasitics; memory clock lead 44.9 ps at SS (-17.7 to 75.0 over the
       40 pins) and 15.0 ps at FF (-32.4 to 44.0), against 34.2 and 17.2 ps
       with spreads of -58.7 to 150.2 and -47.9 to 73.3 ps in 09c; routed
       87,180 cells (91,865 in run 08r), 6,010 hold cells (6,270), area
       12,776 um\ :sup:`2` (13,154); update after repair from 96
       overflowing edges (207), 0 at its end; router's routed setup
       +2.3 ps, hold +8.1 ps after its repair, 0 router violations
   * - 09e
     - trial on 09d's placement: the leaves of each chain toured so that a
       hop goes to a leaf of later clock (at FF) only when none of the same
       or earlier clock, within 2 ps, is left
     - after the tree 5,832 hold cells (5,860), lead unchanged; not taken
       into the flow

The hold cells rose by 3,800 with the gates. Their chains end mostly on scan
inputs (3,634 after the tree in 09a, against 1,557 in run 08r) and register
data inputs (862, against 843). The worst hold paths after the tree show the
cause: a scan hop between two slots of one write buffer, each slot behind its
own gate, has 25 to 31 ps of clock to QN against 8 ps of uncertainty, a
library hold time of 5 to 8 ps and 30 to 40 ps of derate between the two
branches that the common path does not remove, so each such hop needs a hold
cell at the tree stage's 10 ps margin. Of the scan hops that took hold cells
after the tree in 09b, 3,337 joined registers of different leaf nets and 3 of
one. Ordering each chain by leaf clock net after the tree (09c) leaves 1,526
hops between leaves and brings the hold cells back to about release 1.1's
count after the tree. After the tree, 09d's hold cells end on scan inputs (796 endpoints, 764 of
them on hops between leaves), register data inputs (1,055, against 843 in
run 08r) and macro inputs (104 cells), and 3,124 of the 5,860 stand in chains
of two or more. The data inputs that gained are the stream table's write
buffers (225 endpoints, 1 in run 08r): each slot shifts into the one before,
and the two slots hang on different gates. Ordering the leaves by latency
(09e) gained only 28 cells, so the hops left between leaves are not the bulk.
A trial of the tree stage's hold margin at 4 ps in
place of 10 on 09b's order gave 8,765 hold cells; the margin is left at 10 ps
until the routed figures show what sign-off reads.

Sign-off of run 09d at 1.07 GHz
-------------------------------

``signoff run signoff/opuwo_pfe.toml`` on run 09d's layout (``make final``
of the commit "Flow: a stronger clock gate on each memory branch"), without
``--record``: every check passed but ``record``, whose three misses are the
figures that moved from the recorded ones (power, cell area, synthesized
cells); frozen, antenna, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 08r
     - run 09d
   * - power at the workload, 1.07 GHz
     - 198.43 mW
     - 104.99 mW
   * - of it, memories (views' Liberty and fixed estimate)
     - 153.92 mW
     - 67.04 mW
   * - of it, clock tree and gates
     - 7.82 mW
     - 5.40 mW
   * - clock gates
     - 120, in the region table
     - 200: the region table's 120, 32 on the macros' 40 clock pins, 48 on
       3,296 write-buffer registers
   * - final cells, fill and taps aside; cell area
     - 91,865; 13,154 um\ :sup:`2`
     - 87,180; 12,776 um\ :sup:`2`
   * - hold cells after routing
     - 6,270
     - 6,010
   * - memory clock lead, FF / SS (flow, after the tree)
     - 15.9 / 40.1 ps
     - 15.0 / 44.9 ps
   * - setup WNS, TNS, func, SS
     - +26.0 ps, 0
     - +8.7 ps, 0
   * - hold, FF, both modes
     - +6.2 ps
     - +5.5 ps
   * - endpoints under 34 ps, func, SS
     - 3
     - 21
   * - update after repair, overflowing edges
     - 207
     - 96
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - wire length
     - 1,054,341 um
     - 1,045,877 um
   * - IR drop, VDD / VSS
     - 2.30% / 1.54%
     - 2.21% / 1.39%

The three worst setup paths start at the hit port and at the filter's epoch
register (``flow/path_excerpt.py``)::

      8.7 ps  hit_valid -> u_track.hit_line_q[2]$_DFFE_PP_
     11.3 ps  u_filter.epoch[1]$_SDFFE_PP0P_ -> u_filter.duplicate[2]$_SDFF_PP0_
     17.3 ps  u_filter.epoch[1]$_SDFFE_PP0P_ -> u_filter.duplicate[3]$_SDFF_PP0_

The worst hold path joins two write-buffer slots of different banks through
a scan hop (5.5 ps, in both modes). The worst clock-gate enable is a stream
table bank's, from the stream hash (+63.1 ps at SS in func, from
``u_desc_in.key[12]`` to ``u_stride.gen_bank[2].u_bank.u_gate.u_icg/ENA``).

The registers' clock-pin estimate of the breakdown (2.15 mW in 09d) is not
to be read against run 08r's: with 3,300 more registers gated, the lowest
tenth of a register cell's internal power falls on gated registers, so the
split between clock pins and the rest moves. Their sum fell from 15.03 to
11.45 mW. The memories' fixed estimate of the configuration (38.40 mW) is now
more than half of what the memories draw.

Release run 09r
---------------

``make signoff`` from a clean checkout of commit 1cf3d3b ("RTL: each unit's
reset-seen flag inside its check block"), with an empty build folder and an
empty HOME, in ``/var/cache/opuwo_pfe/clean13``. The layout is run 09d's: the
synthesized netlist and the routed DEF equal 09d's file for file, since the
RTL changes after 09d touch only simulation-only checks. The random-start
runs passed (36 of 36), and ``signoff run signoff/opuwo_pfe.toml --record``
gave SIGNOFF PASS (27 passed; lock, frozen, antenna, rebuilt, levels, faults
and record not applicable). The project's checks, the keep-out check on the
final DEF and GDS, and the netlist simulations passed. The ECO rounds then
made the 1.11 GHz revision, and ``signoff run signoff/opuwo_pfe_1g11.toml
--record`` gave SIGNOFF PASS (28 passed, frozen among them), followed by its
figures, targets and netlist simulations: ``make signoff`` ended with exit
status 0 after 3 h 52 min on 8 threads. The top-level make was held from
the end of the ECO rounds until the release run below had ended (about
17 min), so that only one whole sign-off ran at a time. On that build
``make views`` wrote and checked the views of both revisions, and
``signoff run signoff/opuwo_pfe.toml --release`` passed (28 passed, record
among them), and then ``signoff run signoff/opuwo_pfe_1g11.toml --release``
with an empty HOME passed (29 passed, frozen and record among them; about
59 min on 8 threads). Release 1.2 is declared on this run. The sign-off in
that checkout found no lock beside it and reported the lock check as not
applicable; ``signoff run --only lock`` on the same testbench in the
project's own checkout passed (again after the release run).

Excerpt of the two release runs' summaries (09r, each run's last lines; the
bench check ran the testbench's cases, ``test_clock`` among them):

.. code-block:: text

   signoff 1.6d: opuwo_pfe (block, asap7)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS opuwo_pfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: opuwo_pfe_1g11 (block, asap7)
   PASS  frozen       6 of 6 items passed, 538 s
   PASS  bench        17 of 17 items passed, 576 s
   PASS  slack        36 of 36 items passed, 611 s
   PASS  power        5 of 5 items passed, 1630 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=106.97 period_ns=0.9009 setup_slack_ns=0.000418
            hold_slack_ns=0.005546 ... eco_cells_touched=4 eco_touched_fraction=4.5865e-05
   SIGNOFF PASS opuwo_pfe_1g11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 08r, 1.07 GHz
     - 09r, 1.07 GHz
     - 08r, 1.11 GHz
     - 09r, 1.11 GHz
   * - power at the workload
     - 198.43 mW
     - 104.99 mW
     - 204.15 mW
     - 106.97 mW
   * - clock gates; registers and memory clock pins behind them
     - 120; 4,032 and 0
     - 200; 7,328 and 40
     - 120; 4,032 and 0
     - 200; 7,328 and 40
   * - standard cells, fill and taps aside; cell area
     - 91,865; 13,154 um\ :sup:`2`
     - 87,180; 12,776 um\ :sup:`2`
     - 91,865; 13,154 um\ :sup:`2`
     - 87,180; 12,776 um\ :sup:`2`
   * - hold cells after routing
     - 6,270
     - 6,010
     - 6,270
     - 6,010
   * - memory clock lead, FF / SS, final layout with sign-off parasitics
     - 36.2 / 59.1 ps
     - 38.6 / 67.0 ps
     - 36.2 / 59.1 ps
     - 38.6 / 67.0 ps
   * - memory clock lead, FF / SS, flow estimate after the tree
     - 15.9 / 40.1 ps
     - 15.0 / 44.9 ps
     - (tree unchanged)
     - (tree unchanged)
   * - setup WNS, TNS, func, SS
     - +26.0 ps, 0
     - +8.7 ps, 0
     - +4.4 ps, 0
     - +0.4 ps, 0
   * - hold, FF, both modes
     - +6.2 ps
     - +5.5 ps
     - +6.2 ps
     - +5.5 ps
   * - endpoints under 34 ps, func, SS
     - 3
     - 21
     -
     -
   * - update after repair, overflowing edges at its start
     - 207
     - 96
     -
     -
   * - router and deck violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - wire length
     - 1,054,341 um
     - 1,045,877 um
     - 1,054,341 um
     - 1,045,878 um
   * - IR drop, VDD / VSS
     - 2.30% / 1.54%
     - 2.21% / 1.39%
     - 2.38% / 1.59%
     - 2.28% / 1.44%
   * - SLVT share of the final cells
     - 19.6%
     - 20.0%
     - 19.6%
     - 20.0%

The lead on the final layout comes from ``flow/block_figures.tcl`` with the
run's SS and FF parasitics. Release 1.1's figures in that column were
measured the same way on release 1.1's final database and sign-off
parasitics (``/var/cache/opuwo_pfe/clean12``), after release. The registers'
mean latency in that script equals sign-off's own figure (257.8 ps at FF,
418.3 ps at SS). The new placement moved the update after repair from 207
overflowing edges to 96, and that update ends at 0, as before. The router's
forecast ahead of global routing counts 5,473 detailed routing violations in
972 crowded areas (drawn from 09d's tree database, which equals 09r's, in
``doc/images/opuwo_pfe_congestion.png``, since redrawn from run 10c), most of them in the band between
the stream row and the foot of the filter and queue columns (x 120 to 200,
y 40 to 80), as in runs/05.

Power by group at 1.07 GHz (``build/signoff/full_power.txt``), against
run 08r's table above:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - group
     - 08r (mW)
     - 09r (mW)
     - 09r cells
   * - memories, the views' Liberty (clock pins and inputs)
     - 115.52
     - 28.64
     - 32
   * - memories, the configuration's fixed estimate
     - 38.40
     - 38.40
     -
   * - clock tree buffers and clock gates
     - 7.82
     - 5.40
     - 1,568
   * - registers, clock pins (estimated) and the rest
     - 15.03
     - 11.45
     - 13,336
   * - combinational logic
     - 7.33
     - 7.34
     - 55,663
   * - hold cells
     - 0.91
     - 1.01
     - 6,010
   * - repair buffers
     - 8.95
     - 8.31
     - 10,603
   * - leakage, all cells
     - 4.46
     - 4.45
     -
   * - total
     - 198.43
     - 104.99
     -

By unit at 1.07 GHz (mW, run 09r; clock is the registers' clock pins and the
unit's gates, and for the row without a unit the tree):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - unit
     - memories
     - clock
     - registers
     - logic
     - leakage
     - total
   * - ``u_filter``
     - 18.42
     - 0.31
     - 2.57
     - 1.07
     - 1.05
     - 23.42
   * - ``u_stride``
     - 16.49
     - 0.68
     - 1.68
     - 1.57
     - 1.06
     - 21.48
   * - ``u_track``
     - 18.35
     - 0.32
     - 0.78
     - 0.40
     - 1.04
     - 20.89
   * - tree, repair, hold and top logic
     - 0
     - 5.22
     - 0
     - 10.25
     - 0.11
     - 15.58
   * - ``u_issue``
     - 13.78
     - 0.08
     - 0.40
     - 0.14
     - 1.03
     - 15.43
   * - ``u_scan``
     - 0
     - 0.64
     - 2.78
     - 3.16
     - 0.12
     - 6.70
   * - ``u_regs``
     - 0
     - 0.12
     - 0.76
     - 0.04
     - 0.01
     - 0.93
   * - ``u_region_table``, ``u_desc_in``, ``u_init``
     - 0
     - 0.19
     - 0.32
     - 0.02
     - 0.03
     - 0.56

The three worst setup paths, the worst hold path and the worst clock-gate
enable at 1.07 GHz are those of run 09d above: +8.7, +11.3 and +17.3 ps from
the hit port and the filter's epoch register, 5.5 ps of hold on a scan hop
between two write-buffer slots, and +63.1 ps into a stream table bank's gate
enable from ``u_desc_in.key[12]`` (read from sign-off's slack table
``timing/func/SS/sta.tsv``, the lowest slack at an ``ENA`` pin; the next is
a filter bank's gate at +69.3 ps).

The ECO rounds of ``make eco`` on 09r's routed database, each timed with
the sign-off parasitics of the database before it (1.11 GHz, func, SS for
setup and FF for hold):

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 14 14 12 12

   * - round
     - setup WNS in / out (ps)
     - TNS in / out (ps)
     - hold in / out (ps)
     - touched in the round / in all
     - largest move (um)
     - SLVT share after
     - equivalence
   * - frozen
     - -22.3
     - -55.7 (6 endpoints)
     - +5.5
     -
     -
     - 20.0% (17,457)
     -
   * - 1 (sizes, threshold swaps)
     - -22.6 / +0.4
     - -55.8 / 0
     - +5.5 / +5.5
     - 4 / 4
     - 0
     - 20.0% (17,460)
     - EQUIVALENT
   * - 2 (adds buffers and clones)
     - +0.1 / +0.4
     - 0 / 0
     - +5.5 / +5.5
     - 0 / 4
     - 0
     - 20.0%
     - EQUIVALENT

The round's own figures (in) are read from the sign-off reports it starts
from, and the out figures are the sign-off slack run on its result.
``checks/eco_disturbance.py``: 4 of 87,212 frozen instances touched
(0.005%), largest move 0 um, grid, macros, pins and the 1,538 clock cells
unchanged. The keep-out check passed on the revision's DEF and GDS.

Open
----

* The hold cells (6,010 after routing against the plan's 4,300) stay a
  pending item: scan hops between leaves and the stream table's slots,
  which shift into each other from different gates, take most of them.
* The flow's estimate of the memory clock lead after the tree reads 12 ps
  (FF) and 5 ps (SS) less than the final layout does, so it is not used for
  the target.
* The macros' fixed estimate of the configuration (38.40 mW) is more than a
  third of the block's power and does not follow the activity.
