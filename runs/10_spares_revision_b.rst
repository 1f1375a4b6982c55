Run 10: spare cells and revision B
==================================

Release 1.2 carries no spare cells, so a fix after base-layer tapeout would
need a new base for both revisions. Run 10 puts spare groups into the base of
the 1.07 GHz revision, makes the 1.11 GHz revision again from it by the
timing ECO rounds, and then makes revision B of each (``CTRL.degree_hold``)
in the metal and via layers alone from those spares. The working runs were
10a (spares alone) and 10b (spares and port buffers at their ports); 10r is
``make signoff`` of all four levels on the 10b flow in the project's own
checkout, not from a clean one.

The spare plan
--------------

The stage ``flow/spares.tcl`` runs after global placement
(``build/opuwo_pfe/spares.txt`` of run 10b, and ``checks/spares.py`` on the
final layout):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - run 10b
   * - groups (first grid, second grid over control logic)
     - 155 (121, 34)
   * - cells, 12 a group
     - 1,860
   * - area
     - 192.1 um\ :sup:`2`
   * - share of the standard-cell area after global placement
     - 1.63% of 11,805 um\ :sup:`2`
   * - largest distance from a cell to the nearest group's centre
     - 9.16 um

Every spare kept its cell, place and tie through the tree, hold repair,
routing, the routed repair and the two ECO rounds of the 1.11 GHz revision:
``checks/spares.py`` passed on the routed layout against the placed one, and
on the 1.11 GHz revision's final layout against the frozen one. Tie-fanout
repair left the 155 tie nets whole, and the tree builder took the dont_touch
spare flip-flops without complaint.

Port buffers
------------

Run 10a (spares alone) failed the electrical check on one pin::

    fail slew/func/SS: 1 pins over; worst rebuffer18936/A 0.3219 ns (at most 0.32)

``rebuffer18936`` is the buffer of ``desc_data[2]``, which timing-driven
global placement had put beside its loads, 208 um from the port on the west
edge. The flow keeps each port buffer and its port net dont_touch, so no
repair could mend that net; in release 1.2 it read 267.5 ps. Five port
buffers stood 186 to 208 um from their ports (``desc_data[2]``, ``[4]``,
``[6]``, ``[7]`` and ``scan_in[15]``) and 27 more 20 to 95 um. The place stage
now moves every port buffer that stands more than 20 um from its port back to
the port before legalization, and repair buffers the net beyond it. Run 10b
passed ``slack`` and ``electrical`` with setup +30.5 ps and hold +5.4 ps
(``signoff run --only slack,electrical``).

The two revisions rebuilt
-------------------------

Run 10r, ``make signoff`` on the 10b flow: SIGNOFF PASS for ``opuwo_pfe``
(28 checks) and ``opuwo_pfe_1g11`` (29 checks), against release 1.2's run
09r:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - 1.07 GHz, 09r
     - 1.07 GHz, 10r
     - 1.11 GHz, 09r
     - 1.11 GHz, 10r
   * - setup, SS (ps)
     - +8.7
     - +30.5
     - +0.4
     - +4.0
   * - hold, FF (ps)
     - +5.5
     - +5.4
     -
     - +5.4
   * - endpoints under 34 ps of setup
     - 21
     - 2
     -
     - 69
   * - standard cells, spares aside
     - 87,180
     - 86,670
     -
     - 86,678
   * - spare cells (area)
     - none
     - 1,860 (192.1 um\ :sup:`2`)
     - none
     - 1,860 (192.1 um\ :sup:`2`)
   * - hold cells after routing
     - 6,010
     - 4,749
     - 6,010
     - 4,749 (none added by the rounds)
   * - power at the workload (mW)
     - 104.99
     - 105.08
     - 106.97
     - 107.07
   * - IR drop, VDD / VSS
     - 2.21 / 1.39%
     - 2.35 / 1.39%
     - 2.28 / 1.44%
     - 2.43 / 1.43%
   * - overflow left by the repair at global route
     - 96
     - 103
     -
     -
   * - router DRC markers, sign-off DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 1,045,877
     - 1,059,484
     -
     - 1,059,462
   * - SLVT share
     -
     - 19.9%
     - 20.0%
     - 19.9%
   * - memory clock lead, FF / SS (ps)
     - 38.6 / 67.0
     - 42.9 / 72.3
     -
     - 42.9 / 72.3

The hold cells fell from 6,010 to 4,749 (4,710 after the tree, against
5,860), still over the plan's 4,300 and pending; where the spares and the
port buffers moved the saving was not traced. The timing ECO took the
1.11 GHz revision from -3.1 ps (two endpoints, the worst from ``u_init.done``
to an address pin of a tracker bank through two hold buffers) in two rounds:
round 1 resized 3 instances (-6.8 to -0.1 ps estimated), round 2 resized 25,
added 8 and moved 9, the largest move 3.08 um; 36 instances touched, 0.041%
of the frozen ones, both rounds equivalent to the frozen netlist, and the
spares unchanged. The setup margin at 1.07 GHz rose from +8.7 to +30.5 ps,
with the spares and the port buffers at their ports; the 1.11 GHz revision
ends at +4.0 ps with 69 endpoints under 34 ps.

Revision B
----------

Both fixes took the same nine spares and rerouted the same 22 nets, since the
1.11 GHz revision's rounds left the register port and the degree table as
they were (``build/opuwo_pfe_b/fix/fix.txt`` and
``build/opuwo_pfe_1g11_b/fix/fix.txt``). The nets were found by function
(``fix/plan.txt``): the ``CTRL`` write enable and its inverse
(``u_regs._0694_``, ``u_regs._0695_``), the address decode of 0x000
(``u_regs._0674_``), write data bit 3, the running core reset and the inverted
register access on the buffered nets nearest the group, and the clock from
the leaf ``clknet_leaf_92__07483_`` of the ``CTRL`` registers. The fix's
simulation found the four patched functions equal over 2,048 states, and the
metal change took 5 s of detailed routing and left no router marker. ``make
fix-check-cases`` stopped the fix on states without leaning ("the CTRL write
enable is 1 in 0 of 2048 states") and on a netlist whose write-enable gate
was made an OR ("no net carries the CTRL write enable"); it ran by hand in
this run, since the lane's recipe was read before the target was added.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - spare
     - cell
     - place (um)
     - function
   * - ``spare_g085_sdfh_0``
     - SDFHx1
     - 77.652, 92.610
     - the ``degree_hold`` register, on the ``CTRL`` registers' leaf
   * - ``spare_g085_ao22_0``
     - AO22x1
     - 79.002, 92.610
     - next state: write data bit 3 or the bit, by the write enable
   * - ``spare_g085_oa21_0``
     - OA21x2
     - 81.270, 92.610
     - next state AND the running core reset
   * - ``spare_g085_inv_0``
     - INVx1
     - 81.648, 92.610
     - the bit, from the register's ``QN``
   * - ``spare_g085_inv_1``
     - INVx1
     - 81.810, 92.610
     - the inverted address decode
   * - ``spare_g085_nor2_0``
     - NOR2x1
     - 80.298, 92.610
     - an access to address 0x000
   * - ``spare_g085_ao21_0``
     - AO21x1
     - 80.946, 92.610
     - read data bit 3 OR the bit at that access
   * - ``spare_g120_ao21_0``
     - AO21x1
     - 96.282, 125.010
     - the up adjustment AND NOT the bit
   * - ``spare_g093_oa21_0``
     - OA21x2
     - 96.606, 99.090
     - the down adjustment AND NOT the bit

Rerouted nets: the three groups' tie nets lost pins (``spare_g085_tie0``,
``spare_g093_tie0``, ``spare_g120_tie0``), the nine new nets
``degree_hold_*``, the three register inputs that moved (``_10857_``,
``_10863_``, ``u_regs.u_core._1889_``), the six source nets that gained a
load, and the clock leaf.

Sign-off of ``opuwo_pfe_b``: SIGNOFF PASS, 29 checks. The frozen check's
lines::

    frozen base_layers pass 0 changes
    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes

with cells added, removed, resized and moved 0 and nets rerouted 22; ``equiv``
against the synthesized patched RTL, ``rtl`` against the patched RTL, the
patched bench and ``gatesim`` passed; 30 of 30 mutants of the patched RTL and
20 of 20 in control logic were caught. The scan shift simulation and the
unknown-start run passed on its final netlist. Slack at the changed endpoints
(func mode, ps; setup and hold at each corner), revision A to revision B:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - endpoint
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``adjust_valid[0]``, 1.07 GHz
     - 119.5 to 96.7
     - 191.9 to 122.4
     - 381.3 to 367.0
     - 105.0 to 60.7
   * - ``adjust_valid[1]``, 1.07 GHz
     - 158.3 to 129.8
     - 168.7 to 116.5
     - 421.2 to 406.2
     - 103.6 to 53.4
   * - ``read_data[3]``, 1.07 GHz
     - 138.5 to 97.0
     - 89.4 to 113.9
     - 461.4 to 441.6
     - 36.7 to 42.4
   * - the new register, 1.07 GHz
     - 358.9
     - 166.8
     - 592.6
     - 74.8
   * - ``adjust_valid[0]``, 1.11 GHz
     - 85.9 to 63.1
     - 191.8 to 122.3
     - 347.7 to 333.3
     - 105.0 to 60.8
   * - ``adjust_valid[1]``, 1.11 GHz
     - 124.6 to 96.1
     - 168.7 to 116.3
     - 387.6 to 372.5
     - 103.6 to 53.3
   * - ``read_data[3]``, 1.11 GHz
     - 138.5 to 97.0
     - 89.5 to 113.7
     - 461.4 to 441.6
     - 36.7 to 42.3
   * - the new register, 1.11 GHz
     - 325.3
     - 166.7
     - 559.0
     - 74.7

The block's worst slack at 1.07 GHz moved from +30.5 to +30.3 ps (setup,
SS) and from +5.4 to +5.4 ps (hold, FF); power from 105.08 to 105.09 mW; wire
length by 113 um.

Sign-off of ``opuwo_pfe_1g11_b``: SIGNOFF PASS, 29 checks, with the same
frozen lines (0 changes on base layers, ports, pins, pin order and outline),
cells added, removed and resized 0, 23 nets rerouted by sign-off's count,
setup +4.0 ps and hold +5.4 ps, 107.08 mW, 30 of 30 and 20 of 20 mutants
caught, and the scan shift and unknown-start runs passing. ``make signoff``
of the four levels took 3 h 59 min.

Run 10c: the clean run, stopped by the machine's memory
-------------------------------------------------------

Run 10c was ``make signoff`` in a clean clone of commit 689c83a, with an
empty build folder and an empty HOME. The flow reached the final GDS 11
minutes in, the random-start runs, the project's checks and the synthesis of
the patched RTL passed, and the two lanes started 16 minutes in. The views
and the release run of each level were started beside the lanes as soon as
their inputs existed. Two hours in, with three sign-off runs side by side
(both lanes and the release run of ``opuwo_pfe``), the machine ran out of
memory and the kernel ended the sign-off run of ``opuwo_pfe_1g11``, whose
main process held 9.6 GB. Its lane stopped there, and ``make signoff``
failed when the other lane ended, after 3 h 20 min.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - level
     - run 10c
   * - ``opuwo_pfe``
     - SIGNOFF PASS, 27 checks (the clone has no lock beside it, so the lock
       check is not applicable); targets PASS with the hold cells pending;
       scan shift and unknown start pass. Release run PASS, 28 checks with
       the record.
   * - ``opuwo_pfe_b``
     - SIGNOFF PASS, 28 checks; the fix's own checks, the targets, scan
       shift and unknown start pass. Release run PASS, 29 checks with the
       record.
   * - ``opuwo_pfe_1g11``
     - both ECO rounds EQUIVALENT, ``make eco-checks`` passes (36 instances
       touched, largest move 3.08 um, SLVT 19.9%, spares unchanged); the
       sign-off run was ended by the kernel.
   * - ``opuwo_pfe_1g11_b``
     - not made.

The views of ``opuwo_pfe``, ``opuwo_pfe_1g11`` and ``opuwo_pfe_b`` were
written and checked by ``make views``'s rules. The final DEF and netlist of
``opuwo_pfe``, ``opuwo_pfe_b`` and ``opuwo_pfe_1g11`` equal run 10r's, and
their GDS files equal run 10r's apart from the dates in their headers; the
figures, the worst paths and the targets of the two levels signed off equal
run 10r's.

One sign-off run alone used 16.5 GB of the machine's 47 GB (the release run
of ``opuwo_pfe_b``, sampled every 10 s), and a single process of it 9.1 GB.
The two lanes of ``make signoff`` thus leave room for no third run, so
``make views`` and ``make release`` run after ``make signoff`` ends, and
nothing else beside it. The three steps then take about 6 h 40 min in all:
``make signoff`` about 4 h, ``make views`` about 10 min and ``make release``
about 2 h 30 min.

The pictures in the README and ``doc/images`` were redrawn from run 10c's
layouts of ``opuwo_pfe``. The router's forecast ahead of global routing
counts 6,378 detailed routing violations in 999 crowded areas (5,473 in 972
in run 09), most of them again in the band between the stream row and the
foot of the filter and queue columns (x 120 to 200, y 40 to 80). The spares
picture drawn from run 10c's ``opuwo_pfe_b`` equals run 10r's byte for byte.

After run 10c the ``degree_hold`` test of revision B's testbench gained a
management reset alone with the bit set (Opuwo-PFE verification, Revision
B). The patched runs passed in both simulators on the patched RTL, outside
``make signoff``; runs 10r and 10c signed off revision B without that check.
``.ci/run`` passed on a clean clone of that commit with an empty HOME
(32 min).
