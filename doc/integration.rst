Opuwo-PFE integration notes
===========================

The NIC carries two instances of ``opuwo_pfe``, one for each host port. Each
instance is a hard block whose supply pins are the M9 straps of its mesh and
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
``cfg_wdata`` while ``cfg_req`` is high, and must lower ``cfg_req`` during
its own reset. A master that shares ``mgmt_rst_n`` does so. After a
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

Power
-----

The static drop limit of 3% of the supply is the block's own share. The NIC's
top level carries its own drop from its bumps to the block's pins on top of
it, so the top's budget must leave this share to the block.

Hand-off views
--------------

The block is delivered as a hard macro. ``make views`` writes its views from
the final routed database into ``build/opuwo_pfe/views/``. Every file is named
after the design, and the files that depend on the corner end in ``_slow``,
``_typical`` or ``_fast``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``opuwo_pfe.gds``
     - the final layout, with the kit's cell and memory layouts merged in
   * - ``opuwo_pfe.lef``
     - the abstract: outline, pins and obstructions
   * - ``opuwo_pfe_slow.lib``, ``opuwo_pfe_typical.lib``, ``opuwo_pfe_fast.lib``
     - the timing view of each corner, one cell ``opuwo_pfe`` in ps and fF
   * - ``opuwo_pfe.v``
     - the flat routed netlist, fill and tap cells included, without supply
       connections
   * - ``opuwo_pfe_slow.spef``, ``opuwo_pfe_typical.spef``, ``opuwo_pfe_fast.spef``
     - the extracted parasitics of every net, coupling capacitances included
   * - ``opuwo_pfe.sdc``
     - the functional constraints that the timing views were written with

The slow, typical and fast views are timed with the kit's SS, TT and FF cell
libraries. The memories have a single view, which is used at every corner.
The kit has one set of extraction rules, so the three SPEF files hold the
same extraction, and the corner in each name pairs it with its timing view.

The signal pins lie on M4 to M7: ``desc_*`` and ``fill_*`` on the west edge,
``pf_*`` and ``hit_*`` on the east edge, and the clocks, resets, register port
and test pins on the south edge. The north edge has no pins. ``VDD`` and
``VSS`` are the M9 straps of the block's mesh, 1.6 um wide. Obstructions
cover the whole block on M1 to M8, so the top level routes nothing across the
block below M9. M9 has no obstruction, because the top level's M9 straps land
on the supply pins, and any other M9 wire over the block must keep its
spacing to them.

Each timing view models the functional mode, with ``scan_en`` and
``test_mode`` at 0. Each corner is written in a session that loads that
corner alone, to keep the delays of other corners out of its view, and from
constraints that put no driving cell on the inputs, so every arc starts at an
ideal edge on the block's pin and the top level adds the delay of its own
driver. The delays in the views are not derated: the top level must apply its
on-chip-variation derates to the ``opuwo_pfe`` cell as to any other cell. The
bounds of the register port crossings lie inside the block and are not part
of the views. A path through a port with little margin at the top level
should be timed flat with the netlist, the SPEF and the constraints, and
input hold in particular relies on the delay of the outside driver. The shift
mode has no view.
