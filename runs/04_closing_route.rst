Run 04: layout items closed, second whole sign-off, RTL freeze
==============================================================

The layout of commit "Close layout items: port buffers, grid, memory clock
taps, hold margins, views" was built from an empty build folder (``make
route``, then ``make final``) and signed off with ``signoff run
signoff/opuwo_pfe.toml --record`` in 29 minutes. The RTL is that of commit
"Build the clock muxes from kit cells".

Changes against run 03: a buffer at every port; M6 and M7 straps and an M8
and M9 mesh at 10.8 um, with straps centred on every memory bank; detailed
routing from M2 up; a buffer beside each memory clock tap and one at each
channel mouth; hold repaired with a 10 ps margin after the tree and again
with 5 ps on extracted parasitics after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - register setup, func, SS
     - +20.2 ps
     - +16.0 ps
   * - output setup, func, SS
     -
     - -7.4 ps (``scan_out[13]``)
   * - hold, func, FF
     - +11.5 ps
     - +5.7 ps
   * - hold, shift, FF
     - -3.0 ps
     - met
   * - hold cells
     - 9,076
     - 5,154
   * - register clock spread, slow / fast
     - 67 / 33 ps
     - 25 / 17 ps
   * - memory clock lead, slow / fast (mean)
     - 47.6 / 14.4 ps
     - 38.7 / 14.8 ps
   * - deck DRC markers (beyond stock blocks)
     - 102
     - 0
   * - router violations
     - 0
     - 0
   * - static IR drop VDD / VSS
     - 5.89 / 5.30%
     - 4.46 / 3.02%
   * - ports without a buffer
     - 553
     - 33
   * - placed cells, cell area
     - 91,493
     - 89,300, 12,979 um\ :sup:`2`
   * - utilization (cells, taps and macros over the core)
     -
     - 69.6%
   * - power at the workload
     -
     - 197 mW

The run ended with:

.. code-block:: text

   FAIL  electrical   port_buffers: 33 ports meet logic with no buffer or pad between
   FAIL  slack        output_setup/func/SS: -0.007423 ns, u_regs.u_counters.count[365] to scan_out[13]
   OPEN  ir           drop/VDD: 4.4589 % (at most 3), 31.2 mV at (97.281, 137.97)
                      drop/VSS: 3.0181 % (at most 3), 21.1 mV at (96.012, 137.7)
   SIGNOFF FAIL opuwo_pfe (not signed off): 22 passed; failed: structure, crossings, drc, slack, electrical; open: ir

The structure, crossings and drc checks failed only on pending rows under
which nothing fails any more, and those rows are removed. The open items
are in signoff/pending with their figures. The worst drop has moved from
the lane queues to the corner between the tracker row and the filter
columns, which the mesh reaches only from the sides. The memory branch
still leads by less than planned at the fast corner, since the wire from
each channel mouth to the macro clock pin does not shrink with the corner,
but hold is met with hold cells inside the plan's budget.

Of the setup endpoints, the flow counts 12 under 34 ps of slack, against
the 4% of instances (3,573) that the ECO may touch (design review R12).
Shift mode (design review R13) meets setup and hold at every corner with
``scan_en`` and ``test_mode`` held by case analysis.

RTL freeze
----------

The RTL is frozen at commit "Build the clock muxes from kit cells". The
die is 236.736 x 183.6 um (43,465 um\ :sup:`2`) and the core 232.416 x
179.28 um (41,668 um\ :sup:`2`), with 15,917 um\ :sup:`2` of macros. From
here an RTL change needs a reason from a report, a review or a failing
test.
