Opuwo-PFE integration notes
===========================

The NIC carries two instances of ``opuwo_pfe``, one for each host port. Each
instance is a hard block whose supply pins are the M8 and M9 straps of its mesh and
whose signal pins lie on M4 to M7. The ports, their timing and the registers are
given in the interface specification (Opuwo-PFE interface).

Clocks and resets
-----------------

``core_clk`` is the host fabric clock, 1.07 GHz, or 1.11 GHz for the faster
revision. ``mgmt_clk`` is 250 MHz and asynchronous to it. ``scan_clk`` runs
only in test. ``test_mode`` must be static while any clock runs, because the
clock muxes at the domain roots are not glitch free.

``core_rst_n`` and ``mgmt_rst_n`` may be asserted and released at any time,
each for at least four cycles of its own clock. After ``core_rst_n`` rises
the block initializes its tables and raises its readies at most 262 core
cycles later.

Test and clock gating
~~~~~~~~~~~~~~~~~~~~~

``scan_en`` is also the test enable of every clock gate in the block, so it
must be held at 0 whenever the block works. At 1 every gate is open, and the
write-buffer slots and the memories are clocked on every edge whatever their
enables, which overwrites their contents. A scan shift, or any cycle with
``scan_en`` at 1, therefore leaves the memories and the buffers undefined.
After test the NIC must assert ``core_rst_n`` and ``mgmt_rst_n`` with
``test_mode`` and ``scan_en`` at 0, and wait for the readies, before any
traffic. The core reset reinitializes the tables and returns every register
to its reset value, so the configuration must then be written again.

The memories and the write buffers are clocked only in the cycles that the
traffic needs, so the block's supply current follows the traffic. The
workload power in Power below is that of the testbench's sustained workload.
An idle block draws less, and the step between idle and full traffic has not
been measured. The top level's grid and decoupling must allow for that step
at the block's pins.

Revision B
----------

Revision B of each clock revision adds ``CTRL.degree_hold`` and differs from
revision A only in the metal and via layers (Opuwo-PFE interface, Revisions).
Its pins, outline, abstract outline and base layers are those of revision A,
and it has views of its own (Hand-off views). The new register is built from a
spare scan flip-flop but stays off the scan chains, with its scan enable tied
low, so it loads its functional input on every test clock. Scan patterns for
revision B must model it as a non-scan register, and patterns made for
revision A may mismatch at bit 3 of the register port's read data and at the
degree table's two adjustment registers. The block ships no ATPG patterns of
its own. Software tells the revisions apart by writing ``CTRL`` bit 3 and
reading it back.

Credits
-------

The block's credit count resets to 0 with ``core_rst_n`` and it counts
``pf_credit`` only while ``pf_credit_ready`` is high. The fetch engine's
credit state for this port must therefore follow these rules:

* It shares the block's core reset, so that neither side keeps credits that
  the other has cleared.
* After a reset it returns its whole pool for this port, one credit a cycle,
  and it starts only once it has seen ``pf_credit_ready`` high. Credits
  returned earlier are lost, because the block and the engine synchronize
  the reset apart.
* It never returns more credits than the pool that it granted.
  ``CREDIT_LIMIT`` bounds the count, and a credit above it is dropped and
  counted in ``CREDIT_DROP``.

Register port
-------------

The master of the register port must hold ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` while ``cfg_req`` is high. The master must keep ``cfg_req``
low while ``mgmt_rst_n`` is low and until the second ``mgmt_clk`` edge after
it rises, a master that shares the reset included. A four-phase request
raised earlier is never acknowledged. After a
management reset the block waits for ``cfg_req`` to be low before it takes a
request, so a request that is held across the reset is not served until the
master lowers and raises ``cfg_req`` again.

Regions are programmed by writing the four staged words of the region and
then ``REGION_CTRL`` with enable 1. Software should read ``REGION_CTRL`` back:
a set refused bit means that a core reset cleared some staged word after it
was written, and the four words must be written again.

Inputs
------

``fill_tuser`` gives the stream index of the request that fetched the line
(the stream field of ``pf_data`` for a prefetched line). Bits 63 to 42 of
``desc_data`` and ``hit_data`` are reserved and ignored. Every input is
registered at the block's edge and may be driven straight from a register of
the neighbouring block within the input budgets of the interface
specification.

Port timing and pin sides
-------------------------

Every port is timed against the clock of its side, with the share of the
period that the neighbouring block may use outside. The budgets hold for both
revisions, at 934.6 ps and at 900.9 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside, input
     - outside, output
   * - ``desc_*``, ``fill_*``
     - west
     - ``core_clk``
     - 40%
     - 50%
   * - ``pf_*``, ``hit_*``
     - east
     - ``core_clk``
     - 45%
     - 50%
   * - ``cfg_*``
     - south
     - ``mgmt_clk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - south
     - ``scan_clk`` in test, the chain's clock in function
     - 40%
     - 50%

The budgets refer to the mean arrival of the clock tree at the block's
registers, and the minimum delay outside is 0 on every port. Inputs are
driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF.
The resets are bounded to 900 ps to their synchronizers' first stages.

Power
-----

``VDD`` and ``VSS`` are the M8 and M9 straps of the block's mesh, 1.6 um wide
at a pitch of 10.8 um, and the top level connects to them on either layer.
The static drop limit of 3% of the supply is the block's own share, from its
M9 pins to its cells. The 1.07 GHz revision uses 2.30% on ``VDD`` and 1.54% on
``VSS`` at its workload power of 198.4 mW (run 08), and the 1.11 GHz revision
2.38% and 1.59% at 204.2 mW (run 08). Beside the monitor corner, where the M5 to M7 straps stop, the
worst cells of the 1.07 GHz revision drop 1.87% and 1.54% (at the east edge
just south of the corner) and 1.23% and 1.12% at the tracker row's east end. The NIC's top level carries its own
drop from its bumps to the block's pins on top of it, so the top's budget
must leave this share to the block.

Monitor corner
--------------

The northeast corner of the block, 30 x 30 um from x = 206.736 um and
y = 153.6 um to the die's edges, is left open for the NIC's process and
thermal monitor. In both revisions it holds no shape of the block on M1 to M7
or on the vias V1 to V7: no cells, taps, macros, pins, signal wires, rails or
straps. A clearance of 72 nm around it to the west and south is kept empty as
well, so the monitor's own shapes may reach the corner's edge on every layer.
The clearance is the widest spacing of the kit's rules on M1 to M7 and V1 to
V7, between wide M4 to M7 shapes; the specification's floorplan section
gives the derivation. The project's keep-out check reads the routed DEF, the
GDS (every layer from M1 to M7 and V1 to V7) and the abstract of each
revision and fails on any shape in the corner or its clearance.

The abstract obstructs M1 to M7 (and the threshold implant layers) over the
whole block except the corner and its clearance, as two rectangles: from
(0, 0) to (236.736, 153.528) and from (0, 153.528) to (206.664, 183.6). The
monitor's cells and wires on M1 to M7 go inside the open area.

The block's M8 and M9 mesh runs on over the corner, and the monitor takes its
supply from it through V7 vias of its own, from its M7 up to the block's M8
straps (V7 cuts keep 45 nm from each other, and the block draws no V7 in the
corner). Over the corner lie these straps, each 1.6 um wide:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD
     - VSS
   * - M8, along x, from the west up to x = 234.232 um (VDD) and 231.76 um
       (VSS)
     - centred at y = 160.76 and 171.56 um
     - centred at y = 155.36, 166.16 and 176.96 um
   * - M9, along y, up to y = 181.449 um
     - centred at x = 214.76 and 225.56 um
     - centred at x = 209.36, 220.16 and 230.96 um

The M9 straps are the block's supply pins, so the top level reaches them as
everywhere else. The monitor's own draw adds to the block's drop on the M8
and M9 straps it uses; the block's drop figures below leave it out.

The monitor's signals reach it past the block's north edge (x from 206.736 um
to 236.736 um) and east edge (y from 153.6 um to 183.6 um). Neither stretch
holds a pin of the block: the block has no pins on its north edge, and its
east pins end at y = 151.6 um. The top level routes to the monitor on M1 to
M7 from outside the block across those two edges, since the abstract obstructs
those layers everywhere else, or over the block on M8 and M9 between the
supply straps.

Hand-off views
--------------

The block is delivered as a hard macro in two clock revisions, each as
revision A and revision B. ``make views`` writes the views of each from its
final routed database, the 1.07 GHz revision into ``build/opuwo_pfe/views/``,
the 1.11 GHz revision, made by the timing ECO rounds, into
``build/opuwo_pfe_1g11/views/``, and their revisions B into
``build/opuwo_pfe_b/views/`` and ``build/opuwo_pfe_1g11_b/views/``. The four
folders hold the same files. Their functional constraints differ only in the core clock period, 934.6
ps and 900.9 ps. Every file is named after the design, and a file that depends
on the corner or the mode ends in its name.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``opuwo_pfe.gds``
     - the final layout, with the kit's cell and memory layouts merged in
   * - ``opuwo_pfe.lef``
     - the abstract: outline, pins and obstructions
   * - ``opuwo_pfe_slow.lib``, ``opuwo_pfe_typical.lib``, ``opuwo_pfe_fast.lib``
     - the timing view of each corner, one cell ``opuwo_pfe`` in the library
       ``opuwo_pfe_slow`` (and so on), in ps and fF
   * - ``opuwo_pfe.v``
     - the flat routed netlist, fill and tap cells included, without supply
       connections
   * - ``opuwo_pfe_slow.spef``, ``opuwo_pfe_typical.spef``, ``opuwo_pfe_fast.spef``
     - the extracted parasitics of every net, coupling capacitances included
   * - ``opuwo_pfe_func.sdc``, ``opuwo_pfe_shift.sdc``
     - the constraints of each mode, as applied to the routed block

Abstract
~~~~~~~~

The abstract is a block of 236.736 um by 183.6 um. Its 938 signal pins lie on
M4 to M7 at the edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - the host side, ``desc_*`` and ``fill_*``
     - 655
   * - east
     - the fetch engine side, ``pf_*`` and ``hit_*``
     - 165
   * - south
     - clocks, resets, the register port, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
     - 118

The north edge has no pins. ``VDD`` and ``VSS`` are the block's M8 and M9
mesh, one port each, and the top level can connect to either layer. The straps
are 1.6 um wide, horizontal on M8 and vertical on M9. The straps of each net
are 10.8 um apart, and the two nets alternate. Obstructions cover the block
on M1 to M7 and on the threshold-voltage layers except the monitor corner and
its clearance (see Monitor corner), so the top level routes nothing across
the rest of the block below M8. M8 and M9 have no obstruction, because the
block's signal routing ends on M7 and those layers hold only the supply pins.
A top-level wire across the block on M8 or M9 must keep its spacing to them.

Timing views
~~~~~~~~~~~~

Each timing view models the functional mode, with ``scan_en`` and
``test_mode`` at 0. It gives the setup and hold checks of the inputs and the
clock-to-output delays of the outputs against ``core_clk`` or ``mgmt_clk``.
For both clocks it also gives the clock tree paths, the minimum period and the
pulse width limits. The resets have setup checks only, because they have no
hold relation to the clocks. ``scan_clk``, ``scan_en``, ``test_mode`` and the
inputs that the block never reads have no arcs. The unread inputs are the
reserved bits of ``desc_data`` and ``hit_data`` and the byte offsets of
``fill_tdata`` and ``cfg_addr``.

The slow, typical and fast views are timed with the kit's SS, TT and FF cell
libraries. The memories have a single view, which is used at every corner. The
kit has one set of extraction rules, so the three SPEF files hold the same
extraction. Each corner is written in a session that loads that corner alone,
to keep the delays of other corners out of its view. The views are written
from the functional constraints without their driving cell, so every arc
starts at an ideal edge on the block's pin and the top level adds the delay of
its own driver.

The checks of each view (setup, hold, pulse width and period) include the
block's on-chip-variation derates, 5% on cells and wires and 10% on the
memories. The delays (clock to output and the clock tree paths) include no
derate. The top level must derate the delays of the ``opuwo_pfe`` cell as it
derates any other cell delay, and must apply no check derate
(``set_timing_derate -cell_check``) to it. No port path passes a memory, so
the memories' larger derate does not reach the delays. The header comment of
each Liberty file states the same.

The clock-to-output delay of ``pf_valid`` in the views of the 1.07 GHz
revision (layout of run 08), at a clock slew of 0 ps and a load of 5 fF:

.. list-table::
   :header-rows: 1

   * - corner
     - late (ps)
     - early (ps)
   * - slow
     - 622.6
     - 596.1
   * - typical
     - 459.0
     - 440.1
   * - fast
     - 366.6
     - 352.0

The bounds of the register port crossings lie inside the block and are not
part of the views. A path through a port with little margin at the top level
should be timed flat with the netlist, the SPEF and the constraints. Input hold
in particular relies on the delay of the outside driver.

Constraints
~~~~~~~~~~~

``opuwo_pfe_func.sdc`` and ``opuwo_pfe_shift.sdc`` hold the constraints of the
block's two modes as signed off. They are written from the routed block after
its parasitics are read. Each port budget refers to the clock pin of the
register whose clock arrives nearest the mean of its tree (``-reference_pin``),
so the budgets follow the routed clock tree. The inputs' driving cell is
written without the name of its library, so each file reads at every corner.

Checks
~~~~~~

``make views`` ends with a check of each views folder and stops on any fault.

.. list-table::
   :header-rows: 1

   * - view
     - checked
   * - abstract
     - every signal pin on the edge of its group, ``VDD`` and ``VSS`` with
       pins on M8 and M9, no obstruction on M8 or M9, each of M1 to M7
       obstructed over the whole block but the monitor corner and its
       clearance, and no obstruction on any layer nor pin on M1 to M7 inside
       them (the keep-out check)
   * - netlist
     - the ports and their directions as in the abstract
   * - timing views
     - every port with the abstract's direction, a clock-to-output arc on
       every output, a setup check on every input that the netlist reads
       (except ``scan_clk``, ``scan_en`` and ``test_mode``), the revision's
       core period and the derate statement in the header, and every output
       faster at the fast corner than at the slow one
   * - parasitics
     - each file names the design and ends after its last net
   * - layout
     - the GDS holds the cell ``opuwo_pfe``, and no shape on M1 to M7 or V1
       to V7 in the monitor corner and its clearance (the keep-out check,
       which reads the final DEF, the GDS and the abstract)
   * - constraints
     - the functional file gives ``core_clk`` the revision's period, both files
       refer their budgets to the tree, and both read back without a warning
       into a fresh session on the routed database

``make views-check-cases`` runs the check on a small set of clean views and on
one bad file for each fault. It passes only if each bad file fails for its own
reason. The SPEF files are checked at their header and end only, and the GDS
is not compared with the abstract.
