Opuwo-PFE integration notes
===========================

The NIC carries two instances of ``opuwo_pfe``, one for each host port. Each
instance is a hard block with its own supply pins on the M8 and M9 mesh, and
every signal pin on M1 to M7. The ports, their timing and the registers are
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
