Opuwo-PFE specification
=======================

Opuwo-PFE is the far-memory stride and pointer prefetch engine of the
memory-disaggregation NIC. The NIC carries one instance for each host port.
The block accepts one fault descriptor and one returned 64-byte line in every
core cycle, which at 1.11 GHz is 71 GB/s of lines, above the fill rate of a
400G port. Its behaviour at the ports and registers is given in the interface
specification (Opuwo-PFE interface). This document gives the plan that
implements it: the units, the pipeline, the clocks and resets, the floorplan
and the budgets.

The block is implemented flat as one level, ``opuwo_pfe``, on ASAP7. It is
signed off at 1.07 GHz, and the 1.11 GHz revision is made from the routed
1.07 GHz database by timing ECO rounds.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - unit
     - module
     - memories
     - planned cells
   * - descriptor input and stream hash
     - ``pfe_desc_in``
     - none
     - 3,000
   * - stride detector
     - ``pfe_stride``
     - 8 x 256x64 stream table banks
     - 9,000
   * - fill interface and content scanner
     - ``pfe_scan``, ``pfe_scan_lane``
     - none
     - 40,000 at 16 regions
   * - region table
     - ``pfe_region_table``
     - flip-flops
     - 4,000 at 16 regions
   * - crossbar and recent-issue filter
     - ``pfe_filter``
     - 8 x 256x32 filter banks
     - 9,000
   * - lane queues, arbiter and credits
     - ``pfe_issue``
     - 8 x 64x64 two-port queue banks
     - 6,000
   * - usefulness tracker
     - ``pfe_track``
     - 8 x 256x64 tracker banks
     - 7,000
   * - register port, crossing, resets, clock muxes
     - ``pfe_regs``, wrappers
     - none
     - 4,000

The plan before synthesis was about 82,000 cells with 32 macros.
``NUM_REGIONS`` (4 to 24, 16 planned) sets the size, since each of the eight
lanes has a base and a limit comparator for every region, and it was to be
set within its range to come nearest that figure. The first synthesis (run
01 in ``runs/``) gives 70,393 synthesized cells at ``NUM_REGIONS`` 24, the top
of the range, and about 89,300 cells once placed with scan, the clock tree,
hold cells and buffers. These are the block's size. The comparators map to
far fewer cells than the plan assumed, and no logic is added or removed to
reach a size.

Memories
~~~~~~~~

Every memory is a generated view of the kit behind a wrapper of the project
(``pfe_sram_256x64``, ``pfe_sram_256x32``, ``pfe_regfile_64x64``). The
simulation models are the project's own, because the kit's models OR their
writes or have wrong ports.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - use
     - macro
     - size (um)
     - count
   * - stream table, tracker
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16
   * - recent-issue filter
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
   * - lane queues
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8

All three have their pins on the left edge on M4 and obstruct M1 to M4. A
single-port bank serves one read or one write a cycle. Its read data arrives
218 ps after the clock, 240 ps with the 10% derate of a typical-only view,
and its inputs need 50 ps of setup and of hold at every corner. Figures that
rest on these views are estimates.

Pipeline
--------

Edge 0 accepts a transfer at the port, and cycle *n* ends with edge *n*.
Every port input and output is registered at the edge of the block. The
readies and ``pf_valid`` pass one gate after their register, which takes them
low with the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - descriptor
     - line
   * - 0
     - input register
     - input register, 512 data bits and the user field
   * - 1
     - stream hash, stream table read, stream compare with the three
       descriptors ahead, write-buffer lookup
     - every lane compares its word with every region
   * - 2
     - read data and bank select, pending degree lookup
     - candidate: line, lowest region, filter index
   * - 3
     - source select and update, a one-cycle loop
     - crossbar (stage X)
   * - 4
     - proposals, write-back into the write buffer, filter index
     - filter read and tag compare (F)
   * - 5
     - crossbar (stage X)
     - lane queue write and tag record (Q)
   * - 6
     - filter read and tag compare (F)
     - arbiter and lane queue read (R)
   * - 7
     - lane queue write and tag record (Q)
     - output register (A)
   * - 8
     - arbiter and lane queue read (R)
     - prefetch at the port (P)
   * - 9
     - output register (A)
     -
   * - 10
     - prefetch at the port (P)
     -

The crossbar takes the proposals of one descriptor and the pointer candidates
of the line accepted two cycles after it. Without contention a descriptor's
first prefetch is sampled 10 cycles after it was accepted and a line's 8
cycles after, against bounds of 11 and 12. The fill path's four spare cycles
can take a second compare stage if placed timing needs it.

The stream's newest entry can be in a descriptor ahead that has not written
back, in the bank's write buffer, or in the bank. Every descriptor reads its
bank in cycle 1 with the hash alone on the address, so no compare sits on the
macro's address path. A write buffer drains only in a cycle in which no
descriptor reads its bank, and the input never stalls: a write-back that finds
the buffer full is dropped and counted, and that stream retrains.

Timing risks
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - path
     - risk
     - answer
   * - stride update, cycle 3
     - source select, in-sequence test, confidence and degree in one cycle
     - a loop fed only from registers; the 42-bit differences and the
       stride multiples are formed in cycle 2
   * - stream table read, cycle 2
     - 240 ps read and an 8-to-1 select across a 170 um row
     - early SRAM clock, select placed at the row's centre
   * - stream table address, cycle 1
     - hash into the macro pins with the early SRAM clock
     - hash alone on the address, about 256 ps less than a compare and
       select
   * - fill broadcast, cycle 1
     - 512 bits to 8 lanes, each reading 2 x 16 x 42 region bits
     - lanes in two columns around the region table
   * - crossbar, stage X
     - 12 candidates onto 8 banks over about 100 um
     - filter index registered a cycle earlier, one arbiter a bank
   * - lane queue read, stage R
     - arbiter into the register file read address
     - grant formed from registered occupancy and credit

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 22 25 20

   * - clock
     - period (ps)
     - uncertainty setup / hold (ps)
     - domain
     - modes
   * - ``core_clk``
     - 934.6
     - 28 / 8
     - everything but the register port
     - func
   * - ``mgmt_clk``
     - 4,000
     - 120 / 8
     - management side of the register port
     - func
   * - ``scan_clk``
     - 10,000
     - 300 / 8
     - both domains through the clock muxes
     - shift

Setup uncertainty is 3% of each period, and the constraints derive it from
the period: 28.04 ps on the core clock at 934.6 ps. It never falls under the
specification's floor of 28 ps, which binds in the 1.11 GHz revision: 3% of
900.9 ps is 27.03 ps, so its constraints keep 28 ps, 3.1% of that period. In mode ``func`` ``test_mode`` and ``scan_en`` are 0, and in mode
``shift`` both are 1. A clock mux behind a wrapper at the root of each domain
selects ``scan_clk`` when ``test_mode`` is 1. Every clock gate is an ICG cell
behind a wrapper with its test enable on ``scan_en``.

The register port is the only crossing. Its request and acknowledge cross
through two-flip-flop synchronizers, and the held address, write data and read
data are qualified by them. Each reset port is synchronized into its domain
and applied synchronously, since the library's scan flops have no
asynchronous reset. The resets and their minimum lengths are in the interface
specification.

The SRAM clock pins hang on an early branch of the core tree, about 50 ps
ahead of the register leaves at the slow corner. That gives the read paths
50 ps and eases the macros' 50 ps hold. At the fast corner the lead shrinks
to about 27 ps, so the macro inputs need hold cells (see Budgets).

The lead is measured on the final layout with sign-off's parasitics, as the
mean register clock latency less the mean latency at the 40 memory clock
pins, and ``make signoff`` holds it to 27 ps at the fast corner and 50 ps at
the slow one. Release 1.2 reads 38.6 ps and 67.0 ps (15.0 to 60.0 ps and
33.7 to 99.9 ps over the pins). The flow's estimate after the tree reads
15.0 ps and 44.9 ps for the same tree, because on the routed layout the
memory pins see the clock 15 ps earlier at the fast corner and the registers
9 ps later.

Clock gating
~~~~~~~~~~~~

At the testbench's workload the block drew 198.4 mW at 1.07 GHz in release
1.1, and most of it was clock (run 09). Each macro's view charges its clock pin 1.35 pJ on
each edge, with or without an access, which is 2.88 mW a pin at 1.07 GHz and
115 mW for the 40 pins. The registers' clock pins and the tree draw another
20 mW. The clock is therefore gated wherever a group of registers or a macro
is idle most cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - group
     - gates
     - enable
     - registers or pins
   * - each macro's clock, in its wrapper
     - 32
     - the bank's chip enable; a lane queue's read or write enable
     - 40 clock pins
   * - each stream table write-buffer slot
     - 32
     - a drain of the bank's buffer, or a write-back landing in the slot
     - 72 each (row and entry)
   * - each tracker write-buffer slot
     - 16
     - a drain, or a record landing in the slot
     - the slot's row and entry
   * - region table words and active sets (unchanged)
     - 120
     - a register write to the word, a region's activation
     - 32 or 50 each

Every gate is the project's clock-gate wrapper around an ICG cell, with its
test enable on ``scan_en``, so that shift clocks every register and macro. In
capture the gates follow their enables, as in function. A gated register loads
its next value without a hold path, so the load multiplexer that held it goes.
The valid bits of the buffers stay ungated, since their reset must act in any
cycle, and the region table's gates open while the core reset is asserted, so
that its synchronous clear reaches them. A lane queue has one gate for both
ports, opened by either enable.

A gate costs about the area of one scan register and, while its clock runs,
the clock-pin power of one register, and half of that while it is closed, so
it breaks even at about two registers that load in half the cycles. Its
enable logic and the tree below it cost more, so the smallest group given a
gate is 8 registers that load in at most half the cycles. The registers of
the register port and the counters are left ungated in this revision, since
they draw under 1 mW (run 09), as are the pipeline registers, which load in
most cycles at the workload, and the filter's write buffers.

A macro's gate takes the place of the tap buffer of its memory clock branch,
so the branch is still two cells from a tree net to the pins: the gate beside
the tap and the buffer at the channel's mouth. The macro's enable must now
reach the gate before the gate's clock edge, which comes the mouth buffer's
and the wire's delay ahead of the pins, instead of 50 ps of setup before the
pins. The enables come from registered selects through a few gates, so that
this early setup holds at the slow corner with the setup uncertainty. A macro does nothing on a clock edge without an enable, and its
read port holds, so the gate does not change the function.

A register gate is placed by the flow at the centroid of the registers it
drives, and the tree builder balances the gated branches with the free ones.
Every gate's enable path is timed at the slow corner with the setup
uncertainty, in the flow and at sign-off. The enables of the macros' reads
follow the pipeline: each descriptor reads one stream table bank in cycle 1,
each line reads the filter banks that its candidates hash to, the tracker
reads a bank for a lookup or a record, and a lane queue reads only when its
lane wins the arbiter. No macro is enabled in a cycle whose traffic does not
need it, but one hot stream reads its stream table bank in every cycle, and a
line full of pointers reads every filter bank.

With the gates the block draws 105.0 mW at the workload at 1.07 GHz (run
09r). The memories' views charge 28.6 mW of it, against 115.5 mW without
the gates, and the configuration's fixed estimate for the macros stays at
38.4 mW, since it does not follow the activity. The 200 gates clock 7,328
registers and the 40 memory clock pins.

Floorplan
---------

Data flows from west to east. Lines and descriptors enter on the west edge,
prefetches leave and demand hits enter on the east edge, and the register
port, clocks, resets and test pins are on the south edge, east of the stream
table. The outline is a rectangle 1.3 times as wide as it is high, frozen at
236.736 x 183.6 um (see Outline). The 30 x 30 um corner at the northeast, for
the NIC's process and thermal monitor, holds no shape of the block on M1 to
M7 (see Monitor corner).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - region
     - contents
   * - south edge, from the west corner
     - stream table, 8 banks in one row of 4 mirrored pairs, each pair's
       pins facing a shared channel
   * - north edge, ending 10.8 um west of the monitor corner's clearance
     - tracker, 8 banks in one row of 4 mirrored pairs
   * - west, between the rows, and the northwest corner
     - fill input registers and the 8 scanner lanes, about 90 um wide, with
       the region table between the lanes
   * - centre, flush under the tracker row
     - the 8 filter banks, each above its lane queue, in 4 mirrored pairs of
       columns about 70 um tall, with the crossbar on their west side
   * - centre, between those columns and the stream table
     - descriptor pipeline, cycles 1 to 4, in a band of about 27 um
   * - east
     - arbiter, credits, prefetch and hit registers
   * - south edge, east
     - register port, synchronizers, clock muxes

Macros stand flush with the core edge or in mirrored pairs with a shared
channel. A channel under 14 um wide gets a hard placement blockage, since
its rows would get no taps. Each channel's width is checked against the
channel-density bound of "Channel Routing" (J. Cong, section on the channel
routing problem): a channel needs as many tracks as nets cross its busiest
column, on the layers that run along it.

Monitor corner
~~~~~~~~~~~~~~

The monitor is drawn into the corner at the NIC's top level, and its own
shapes reach the corner's edge on every layer up to M7. The block therefore
keeps every shape on M1 to M7 and on the vias V1 to V7 out of the corner and
a clearance around it. The clearance is the widest spacing that the kit's
rules ask between two shapes on those layers: 72 nm between wide shapes on M4
to M7 (the technology LEF's spacing tables, for a width over 24 nm on M4 and
M5 and over 32 nm on M6 and M7). The other rules are narrower: 40 nm tip to
tip on M4 to M7, 45 nm between V6 or V7 cuts, 31 nm on M1 to M3 and 30 nm
between V1 to V3 cuts in the design rule deck. The open area is thus the
corner grown by 72 nm to the west and south, from x = 206.664 um and
y = 153.528 um to the die's edges.

The floorplan builds no rows in the open area, puts a hard placement blockage
over it, and sets routing obstructions on M1 to M7 and V1 to V6 over it, which
global and detailed routing, every repair, the hold fix and the ECO rounds
keep out of. The grid generator cuts the rails and the M5, M6 and M7 straps
back at the obstructions, so no V7 lands in the corner. The M8 and M9 mesh
runs on over the corner as before, each M8 strap drawn to its net's
easternmost M7 or M9 strap as if the corner were not cut, and the monitor
takes its supply from it through vias of its own.

In release 1.0, 180 nets had wires in the corner, 125 of them the tracker's,
mostly on M5 and M6. The placer puts most of the tracker's logic in the east
band, and 421 nets join a tracker bank to a cell east of the row. With the
corner closed and the row ending beside it, they could turn north only in the
gcell column at the row's east end, and global routing failed (run 08). The
tracker row now ends 10.8 um further west, leaving a corridor without rows
beside the corner, up which those nets turn north and then run west over the
banks on M6. The
column channels' placement blockages now end at the filter banks' top, since
the rows in the gap above the last channel run on east under that corridor.

Signals use M1 to M7, and M8 and M9 carry power. The grid has rails on M1
and M2, vertical M5 straps that also pick up the macros' M4 supply pins, and
an M8 and M9 mesh whose top straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails, 0.018 um
   * - M5
     - 0.12 um every 5.4 um in the core, every 2.09 um over the memories
   * - M6
     - 0.288 um every 10.8 um in the core, every 2.7 um over the memories
   * - M7
     - 0.544 um every 21.6 um in the core, a pair every 8.36 um over the memories
   * - M8, M9
     - 1.6 um every 10.8 um

The core's M5 pitch is set by the cells beside a macro halo, which cuts the
core straps: a rail meets a via stack to M5 at most one pitch away, and each
single stack of V2 to V4 carries the current of that stretch of row. At
10.8 um the pocket between the tracker row and the first filter column
dropped 4.46% (run 04); at 5.4 um the worst tile drops 1.86% (run 05).

Spare cells
-----------

The rows carry groups of spare cells, so that a fix found after the base
layers have gone to masks can be made in the metal and via layers alone. A
group is 12 cells side by side in one row, 85 sites (4.59 x 0.27 um,
1.24 um\ :sup:`2`). Every input of every cell is tied low by the group's own
tie cell, and every output is left open.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use in a fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register, the block's scan flip-flop (output ``QN`` only)
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2-to-1 multiplexer, with an inverter on its select, since the kit
       has no multiplexer cell
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - gates and enables
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - gates and enables
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - an AND-OR term, such as a set term of a register
   * - ``OA21x2_ASAP7_75t_L``
     - 1
     - an OR-AND term, such as a clear term of a register
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inversions, the multiplexer's select
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - a buffer, or a delay on a short hold path
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - the group's tie, and a constant 0 for a fix

Every cell is LVT, the flavour of most of the block, and every one is already
used in the block. A threshold swap changes the implant masks, which belong to
the base, so a fix takes the spares as they are. The tie stands near the
middle of the group, and the group's tie net spans less than 4.6 um.

The instances are named ``spare_g<NNN>_<function>_<k>`` (``spare_g017_nand2_1``,
``spare_g017_sdfh_0``), the tie ``spare_g<NNN>_tielo`` and its net
``spare_g<NNN>_tie0``. Groups are numbered over the grid points from south to
north and, within a line of points, from west to east.

Number and places
~~~~~~~~~~~~~~~~~

The spares take about 1.5% of the standard-cell area, 192 um\ :sup:`2` of
the 12,800 um\ :sup:`2` after routing, which is about 155 groups. Their
places come from two grids of points over the core, at a pitch of 12.96 um
(48 rows) in the flow's settings:

* the first grid covers the whole core;
* the second is the first moved half a pitch in x and y, and is used only in
  the tiles (one pitch square around each of its points) where at least half
  of the cell area after global placement belongs to the control logic of the
  register port (``u_regs``), the tracker (``u_track``), the stride unit
  (``u_stride``, without its bank wrappers and write-buffer slots under
  ``u_stride.gen_bank``) and the arbiter (``u_issue``).

The control logic holds the registers' fields, the state of the pipelines,
the counters and the arbitration, where a late fix is most likely, so those
tiles get twice the groups. The stride unit's write-buffer slots and the
scanner lanes are wide, regular data paths and have the first grid only.

Each point takes the free stretch of one row nearest to it, within half a
pitch each way. A site is free unless a tap, a macro with its halo, a
placement blockage or an earlier group covers it. Points over the macros, the
blocked channels, the monitor corner and the corridor beside the tracker row
find no row and get no group. The stage runs after global placement and the
scan stitch, ahead of the clock-gate moves, the port buffers and repair, so
legalization moves aside the cells that global placement had put on those
sites.

A development run of the spare stage gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - development run
   * - groups
     - 155 (121 on the first grid, 34 on the second)
   * - cells
     - 1,860
   * - area
     - 192.1 um\ :sup:`2`, 1.63% of the cells after global placement
       (11,805 um\ :sup:`2`), 1.50% after routing (12,771 um\ :sup:`2`)
   * - largest distance from a cell's centre to the nearest group's centre
     - 9.16 um, placed and routed
   * - second and third nearest group, from any cell
     - within 16.1 um and 20.3 um

Within 20.3 um of any cell there are therefore at least three groups: three
flip-flops, six each of NAND2, NOR2 and inverters, and three each of AO21,
OA21, AO22 and buffers. A fix of one register with a few gates of next-state
or enable logic fits in the nearest group, and one of up to three registers
and about two dozen gates in the three nearest.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop has ``D``, ``SI``, ``SE`` and ``CLK`` tied low. A fix that
uses it connects ``CLK`` in metal to the leaf clock net that the new register
needs, a gated leaf where the register is to be gated. A tied flip-flop is not
a sink of the tree, so it takes no part in balancing, draws no clock power and
needs no hold cell. The leaf that a fix joins gains one clock pin after the
tree was balanced, and the fix's own timing covers that. A spare flip-flop is
on no scan chain, and one that a fix uses stays off the chains unless the fix
also stitches it in metal.

Protection
~~~~~~~~~~

Every spare is fixed in place and marked dont_touch, and so is every tie net.
Timing and electrical repair, the tie-fanout repair (which, as the flow calls
it, leaves the loads of a fixed tie together), the tree builder, the hold repair, the router's repair
after detailed routing and the timing ECO rounds therefore leave the spares
as they are. An ECO round marks the cells outside its cones dont_touch while
it repairs and then clears only the marks that it set, so the spares keep
theirs. In the development run the tree builder took the dont_touch spare
flip-flops without complaint, and the spares left routing with the cells,
places and nets that placement gave them. ``make eco-checks`` holds the
spares of the 1.11 GHz revision to those of the frozen database.

``checks/spares.py`` reads a DEF and holds the spares to the palette and the
group count, each spare fixed, every input on its group's tie net driven only
by the group's tie cell, and every output open. It runs on the placed layout,
and on the routed layout against the placed one (``--frozen``), where every
spare must keep its cell, place and orientation. After a fix, the spares that
it used are named with ``--used``: they are exempt from the tie and open-output
rules but must keep their cells and places against the frozen layout. Its
bad cases are in ``tests/cases/spares``.

Budgets
-------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area (um\ :sup:`2`)
   * - 16 x ``fakeram_256x64`` (16.72 x 42.0)
     - 11,236
   * - 8 x ``fakeram7_256x32`` (8.36 x 42.0)
     - 2,809
   * - 8 x ``fakeregfile_64x64`` (8.36 x 28.0)
     - 1,873
   * - macros
     - 15,917
   * - standard cells, estimate before synthesis
     - 11,000
   * - core at 63% utilization
     - 42,730, about 236 x 181 um

The outline froze at the first synthesis (run 01): its cells and macros over
63% utilization and an aspect of 1.3 gave a core of 232.416 x 179.28 um inside
a 2.16 um margin, a die of 236.736 x 183.6 um. The flow's settings give that
die as fixed figures, so that a change in synthesis cannot move it, and the
floorplan check holds the measured starting utilization between 62% and 64%
(62.8% in run 08). The stream table row is 8 x 16.72 = 134 um of macros and
the tracker row the same, so each leaves about 100 um of the core's width for
channels and, in the north, the 30 um corner and the tracker's corridor.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 1.07 GHz (ps)
     - 1.11 GHz (ps)
   * - period
     - 934.6
     - 900.9
   * - setup uncertainty
     - 28
     - 28
   * - SRAM address path (period, less 50 early clock, 50 setup, uncertainty)
     - 807
     - 773
   * - input budget inside the block, descriptors and lines (60%)
     - 561
     - 541
   * - input budget inside the block, hits and credits (55%)
     - 514
     - 495
   * - output budget inside the block (50%)
     - 467
     - 450

The 5% derates come on top of these figures. The 1.07 GHz flow repairs setup
with 34 ps of extra margin, the difference of the two periods, in the flow
only, and every pipelining decision is judged at 900.9 ps.

Vt mix and the ECO
~~~~~~~~~~~~~~~~~~

SLVT cells may be at most 32% of the cells in both revisions. The ECO may
change or add at most 4% of the instances, so it can raise the SLVT share by
at most 4 points, and the 1.07 GHz revision may use up to about 27%.

The 1.11 GHz revision
~~~~~~~~~~~~~~~~~~~~~

The 1.11 GHz revision is made from the routed 1.07 GHz database by timing ECO
rounds. The RTL, constraints and flow scripts of the 1.07 GHz revision are not
changed, so ``make final`` still rebuilds that database, and ``make eco``
reads it and writes ``build/opuwo_pfe_1g11/final``. The func constraints are
``constraints/func.sdc`` with the core period set to 900.9 ps, generated into
the build folder by make, with the same port percentages, 28 ps setup and 8 ps
hold uncertainty and 5% derates. Shift mode keeps ``constraints/shift.sdc``.
The revision is signed off with ``signoff/opuwo_pfe_1g11.toml``, which
includes the same limits and holds logic, ports, pins, pin order, outline and
clock tree to the frozen database.

Each round reads the database of the round before and that database's sign-off
parasitics. It takes the endpoints whose slack is under the round's target and
may change only cells in their fan-in cones. The clock nets, every cell on them
and the registers keep their cells, because a register of another size moves
its clock pin and with it the wire of the clock tree. A larger cell that
finds no room at its place is put where there is room, so every cell of the
round's input that lies more than 4 um from its place gets its old cell and
place back, and the other changes are legalized again until none does. Only
new and changed cells are legalized, nets whose pins changed or moved are
routed again, and the rows are filled once more. Each round's netlist must be proved equivalent
to the frozen routed netlist, with registers paired by name, before the next
round starts. Round 1 uses sizes and threshold swaps, round 2 adds buffers
and clones, and round 3 takes the ends that round 2 leaves with the same moves
and changes nothing where none is left. Before the repair, on the sign-off
parasitics that it read, each round gives every LVT cell on the paths that
sign-off's report of the round before found under target its SLVT twin, then
walks the worst path of every end under target by the router's timer and
keeps each SLVT swap of an LVT cell, and each larger cell of the same
threshold, that raises the worst or the total negative slack. No change may
lower hold at the fast corner below 0. Each adds hold cells only where an
endpoint misses hold.

An instance is a component of the frozen routed database other than a fill or
tap cell, so the 32 macros count (91,897 in run 08, 90,270 in release 1.0). An instance is touched
when a round adds it, removes it or gives it another cell (another size or
threshold voltage). A cell that only moves is held to the 5 um bound.

.. list-table::
   :header-rows: 1

   * - rule
     - limit
     - checked by
   * - changes
     - sizes, threshold swaps, buffers and clones; macros, pins, clock trees
       and power grid unchanged
     - ``[frozen]`` in sign-off, ``checks/eco_disturbance.py``
   * - instances touched over all rounds
     - at most 4% of the frozen instances, fill and tap cells aside (3,675
       of run 08's 91,897), as a share of the frozen database's own count in
       both checks
     - ``checks/eco_disturbance.py``, a sign-off goal
   * - distance of a moved cell from its frozen place
     - under 5 um
     - ``checks/eco_disturbance.py``, each round
   * - SLVT share after the final round
     - at most 32% of the standard cells
     - ``checks/vt_utilization.py``
   * - logic
     - each round equivalent to the frozen routed netlist
     - ``make eco``

Hold cells
~~~~~~~~~~

The macros have 2,144 data, address and enable inputs (16 x 74, 8 x 42 and
8 x 78, the queue's write mask being tied). With one or two hold cells each
that is 2,100 to 4,300 cells, counted in the cell budget and placed at the
channel mouths.

The layouts put in more, and elsewhere. Release 1.2 has 6,010 hold cells
after routing (6,270 in release 1.1) and 5,860 after the tree. After the
tree their chains end on scan inputs (796 endpoints, 764 of them on hops
between clock-tree leaves), register data inputs (1,055 endpoints) and macro
inputs (104 cells), and 3,124 of the cells stand in chains of two or more.
Between two leaves, and most of all between two gated branches, the derate
of the branches below their common point leaves a scan hop or a short data
path less than the tree stage's 10 ps margin. The flow therefore orders
every scan chain by leaf clock net after the tree, which took the count
after the tree from 9,878 to 5,860. Of the data inputs, 225 are the stream
table's write-buffer slots, which shift into each other from different
gates. The macro inputs need few cells, since the memory branch leads the
registers by 38.6 ps at the fast corner on the routed layout. The count is
held to the 4,300 of the plan in ``make signoff`` and stays a pending item
while it is over.

Test
----

Full scan with 16 chains, stitched by placement after global placement. Each
chain stays within one clock domain and none ends on a synchronizer's first
stage. The scan ports stand in the RTL with their outputs tied low until the
chains are stitched. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so that shift paths get hold repair and registers behind
clock gates stay timed, and the sign-off modes hold them by case analysis.

Revision B
----------

Revision B of each clock revision adds ``CTRL.degree_hold`` (the interface
specification, Registers and Pending degree adjustments) after the base
layers of revision A are frozen. It is made in the metal and via layers alone,
from spare cells of the base (Spare cells), so the masks of the base layers
serve both revisions. The RTL, model and testbench changes are patches in
``eco/degree_hold`` that make applies to copies of the released files, which
stay as they are. The patched RTL is synthesized with revision A's script, and
that netlist is the reference of the equivalence check.

The RTL change is a register in the register port, written and read with the
other ``CTRL`` bits and cleared by a core reset, and an AND of its inverse
into each of the two adjustment valids at the input of the pending degree
table. The tracker, its counters and the table itself are unchanged. In the
layout this takes nine spare cells, seven from the group nearest the register
port's ``CTRL`` and read data registers and one from the group nearest each
of the two adjustment registers:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - function
     - spare cells
     - connection
   * - register
     - SDFHx1
     - clock from the leaf of the other ``CTRL`` registers, ``QN`` the
       inverted bit; scan input and enable stay tied low
   * - next state
     - AO22 as a multiplexer, OA21 as an AND
     - the ``CTRL`` write enable and its inverse select write data bit 3 or
       the bit itself, and the core reset clears it
   * - read data
     - two inverters, NOR2, AO21
     - bit 3 of the register port's read data register also loads the bit
       at every access to address 0x000, as it loads the other ``CTRL`` bits
   * - adjustment gates
     - AO21 and OA21, each with one input left tied low
     - between each adjustment valid and its register in the degree table

The nets that the new cells join are found by their function, not by name:
the fix simulates the routed netlist of revision A from random register states
in functional mode (``scan_en`` and ``test_mode`` low) and takes, of the nets
that equal the needed function of registers or its inverse, the one whose
driver lies nearest to the spare group. The same simulation checks the
patched next-state, read and adjustment functions before the layout is
touched. The fix then moves the pins in the database, takes the wires off
every net that gained or lost a pin, and routes those nets again with the
router's incremental global and detailed routing. No cell is added, removed,
moved or resized, fill included, and the script stops if any is.

The new register stays out of the scan chains. Joining a chain in metal would
put its inverted output into the middle of a chain, whose patterns and hold
repair were fixed with the base, for one register whose value a functional
reset sets. Each revision B has its own sign-off configuration with the same
limits, the patched RTL and testbench, the base layers, ports, pins, pin order
and outline frozen to revision A's final layout, and goals of no cell added,
removed or resized.
