Run 11: the readies at the edge that enters reset, all four levels rebuilt
==========================================================================

The readies and ``pf_valid`` now pass an AND with the synchronized core
reset after their registers (commit a82772b), so they are low in the cycle
that ends at the third core edge after ``core_rst_n`` falls (Opuwo-PFE
interface, Resets and initialization). The RTL change rebuilds every level
from synthesis on. Run 11 is ``make signoff`` from a clean clone of
a82772b, with an empty build folder and an empty HOME, on a machine whose
build cache was empty; the lanes ran again on later commits where the ECO and
fix scripts failed on the new layout, as below.

The testbench
-------------

The run ``reset_core`` now requires the readies low in the cycle that ends at
the third core edge after ``core_rst_n`` falls. On the RTL before the change
it failed with "readies fell 3 cycles after core_rst_n, expected within 2";
on the changed RTL all twelve runs passed in the simulator that sign-off
uses, and the random-start runs of ``make signoff`` (three seeds, twelve runs
each) passed.

The flow
--------

``make signoff`` started at 19:51 UTC. Its first attempt stopped at revision
B's model tests, because the new machine had no pytest (the README lists it);
with pytest installed the second attempt at 20:02 took the flow's stages from
the first by their hashes. The flow reached the final GDS in 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure (flow reports, ``build/opuwo_pfe``)
     - run 11
   * - setup WNS after placement, ideal clocks
     - +65.4 ps (fill broadcast, cycle 1)
   * - hold cells inserted by the tree stage
     - 5,799
   * - memory clock lead after the tree, flow estimate, FF / SS mean
     - 22.8 / 56.4 ps
   * - setup WNS at global route, before and after repair
     - -149.6 / -141.1 ps (stream address and filter epoch paths)
   * - overflow in the update after repair, at its end
     - 524, 0
   * - router's repair after detailed routing, setup / hold (its own extraction)
     - +4.5 / +8.2 ps
   * - router and antenna violations
     - 0, 0
   * - spare groups (second grid over control logic), cells, area
     - 151 (30), 1,812, 187.1 um\ :sup:`2` (1.57%)
   * - largest distance from a cell to the nearest group
     - 9.13 um
   * - congestion forecast ahead of routing
     - 1,008 crowded areas, 6,509 violations

The 1.07 GHz revision A
-----------------------

SIGNOFF PASS for ``opuwo_pfe``, 27 checks (the clone has no lock beside it,
so the lock check is not applicable), in 50 minutes at four threads:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - run 10r
     - run 11
   * - setup SS / hold FF
     - +30.5 / +5.4 ps
     - +12.7 / +7.0 ps
   * - endpoints under 34 ps of setup slack
     - 2
     - 104
   * - power at the workload
     - 105.08 mW
     - 105.27 mW
   * - IR drop, VDD / VSS
     - 2.35 / 1.39%
     - 2.23 / 1.36%
   * - standard cells, spares aside
     - 86,670
     - 86,736
   * - hold cells after routing
     - 4,749
     - 5,871 (pending)
   * - memory clock lead, FF / SS, sign-off parasitics
     - 42.9 / 72.3 ps
     - 46.3 / 79.0 ps
   * - SLVT share, placed / final
     - 23.1% / 19.9%
     - 22.3% / 17.0%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The worst setup path runs from ``u_stride.c3_use_read`` to
``u_stride.c4_quintuple[7]`` (+12.7 ps), and the worst hold path between two
write-buffer slots of the stream table (+7.0 ps). The scan shift simulation
and the unknown-start run passed on the final netlist, and the block targets
passed with the hold cells pending.

The 1.07 GHz revision B
-----------------------

The lane's ``make fix-check-cases`` failed at first: its bad netlist changed
the cell of ``u_regs._0841_`` from AND2 to OR2, a name that held only for the
earlier netlist, so the copy stayed equal to the final netlist. The check now
runs the fix on the final netlist and gives the gate of the inverted ``CTRL``
write enable that its report names the dual function (commit fa242ca; here
``u_regs._0825_``, OR2 made AND2). It then stopped the fix on both bad
inputs: "the CTRL write enable is 1 in 0 of 2048 states" and "no net carries
the CTRL write enable". The rest of the lane ran by hand at that commit with
the lane's own recipe.

The fix found the nets by function (``build/opuwo_pfe_b/fix/plan.txt``): the
``CTRL`` write enable and its inverse (``u_regs._0687_``,
``u_regs._0686_``), the address decode of 0x000 (``u_regs._0663_``), write
data bit 3 (``_08376_``), the running core reset and the inverted register
access on the buffered nets nearest the group (``net10401``, ``net5985``),
and the clock leaf ``clknet_leaf_104__07483_``. Its simulation found the four
patched functions equal over 2,048 states. It used nine spares, seven in
group 81 beside the register port and one each in groups 52 and 82 beside the
degree table's adjustment registers, and rerouted 22 nets with no router
violation.

SIGNOFF PASS for ``opuwo_pfe_b``, 28 checks: the frozen check found 0 changes
on base layers, ports, pins, pin order and outline, with cells added,
removed, resized and moved 0 and 28 nets rerouted by sign-off's count;
setup +12.7 ps and hold +7.0 ps, 105.28 mW, 30 of 30 and 20 of 20 mutants of
the patched RTL caught, and the targets, the scan shift simulation and the
unknown-start run passed on its final netlist.

The 1.11 GHz revision A
-----------------------

At 900.9 ps the frozen database missed setup by 21.3 ps at 138 endpoints
(TNS -1,164.8 ps by the router's timer; sign-off read -21.0 ps at 99
endpoints), against -3.1 ps at two endpoints in run 10r. The worst paths are
the fill broadcast into the scanner lanes' region compare: a register of
``u_scan.fill_word`` or of the region table, a buffer with about 20 loads,
and a ripple of about 24 AO/OA gates, the launching register's clock about
58 ps later than the capturing one's. The ECO rounds took six tries on this
layout, each a whole ``make eco`` from the frozen database, since a change to
the rounds' scripts makes every round again:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - try
     - rounds' scripts
     - result, sign-off's setup at 1.11 GHz after each round
   * - 1
     - commit a82772b: sizes and threshold swaps, then buffers and clones
     - round 1 stopped: a larger buffer put 10.6 um from its place, over
       the bound of 5 um
   * - 2
     - d87e84f: cells taken more than 4 um away get their cell and place
       back; a third round
     - -7.5 ps after round 1 (10 endpoints); round 2's repair took back
       every step and changed nothing, and the try was stopped
   * - 3
     - 0404f99: a path step of threshold swaps and larger cells after the
       repair
     - -6.9, -6.1, -6.2 ps (10, 8 and 5 endpoints)
   * - 4
     - 4ba341c: the path step before the repair, on the sign-off
       parasitics that the round read
     - -3.9, -3.8, -3.8 ps (12, 7 and 4 endpoints), all on one path of
       lane 1 whose cells stayed LVT
   * - 5
     - 07dbce2 and b13967f: the LVT cells on sign-off's paths under target
       get their SLVT twins first
     - -4.8, -0.2, +0.3 ps (10, 2 and 0 endpoints); ``make eco-checks``
       failed: rebuffer13673 moved 5.184 um from its frozen place over the
       three rounds
   * - 6
     - 1c69151: the 4 um restore also against the frozen database
     - -4.8, -0.2, +0.3 ps (10, 2 and 0 endpoints); ``make eco-checks``
       passes

The router's own estimate after each round's rerouting differed from
sign-off by several ps either way (try 3, round 1: -4.9 estimated, -6.9
signed off; try 4, round 1: -8.3 estimated, -3.9 signed off), so only
sign-off's runs between the rounds judge them.

Try 6 is the 1.11 GHz revision of run 11:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (``round_N/round.txt``, sign-off's slack run after each)
     - round 1
     - round 2
     - round 3
   * - input: setup WNS by the router's timer, ends under 0
     - -21.3 ps, 138
     - -7.8 ps, 19
     - -6.8 ps, 10
   * - LVT cells on sign-off's failing paths given SLVT twins
     - 19
     - 35
     - 10
   * - changes kept by the path step
     - 260
     - 10
     - 6
   * - cells given back their input cell and place (over 4 um)
     - 7
     - 3
     - 4
   * - cells resized, added, moved
     - 254, 0, 78
     - 41, 0, 5
     - 10, 0, 0
   * - largest move from the frozen database
     - 3.942 um
     - 3.942 um
     - 3.942 um
   * - nets routed again
     - 418
     - 16
     - 0
   * - sign-off setup at 900.9 ps, endpoints under 0
     - -4.8 ps, 10
     - -0.2 ps, 2
     - +0.3 ps, 0
   * - equivalence with the frozen netlist
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT

``make eco-checks`` passed: 304 instances touched (0.343% of the frozen
ones, against 4%), the largest move 3.942 um (``remap30111``), 0 clock cells
changed, SLVT 17.2% of the final cells (15,214 of 88,548), the 1,812 spares
as placed, the monitor corner clear in the DEF and the GDS, and the SLVT and
round-equivalence checks failing on their bad cases.

SIGNOFF PASS for ``opuwo_pfe_1g11``, 28 checks, at commit 1c69151: setup
+0.3 ps (``u_region_table.gen_region[12].active_limit[2]`` to lane 7's
``compare_hit[12]``, 450 endpoints under 34 ps) and hold +6.4 ps at the fast
corner, 107.30 mW, IR drop 2.31% VDD and 1.41% VSS; the frozen check found 0
changes to logic, ports, pins, pin order, outline and clock tree, with 304
cells resized, 83 moved and 2,148 nets rerouted by sign-off's count; 30 of 30
and 20 of 20 mutants caught. The targets passed with the hold cells (5,871)
pending and the memory clock lead at 46.2 / 78.8 ps, and the scan shift and
unknown-start runs passed on its final netlist. The lane was stopped after
this level, since revision B of it was made and signed off beside it.

SIGNOFF PASS for ``opuwo_pfe_1g11_b``, 28 checks: the fix took the same nine
spares as at 1.07 GHz and rerouted 22 nets by its own count; the frozen check
found 0 changes on base layers, ports, pins, pin order and outline, with cells
added, removed, resized and moved 0 and 27 nets rerouted by sign-off's count;
setup +0.3 ps and hold +6.4 ps, 107.30 mW, 30 of 30 and 20 of 20
mutants caught, and the targets, the scan shift and the unknown-start runs
passed on its final netlist. The views of all four levels were written and
checked by ``make views``'s rules, one level's target at a time as its layout
was done, the keep-out check passing on each level's DEF, GDS and LEF.
``make release`` was not run on this build.
