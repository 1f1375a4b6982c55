Run 03: first clock tree, route and whole sign-off
==================================================

The first layout through the clock tree, routing and GDS (``make final``,
RTL of commit "RTL of every unit, pipelined to the interface
specification", flow of commit "Clock trees, routing, GDS and the sign-off
targets") was signed off with ``signoff run signoff/opuwo_pfe.toml``. The
run was stopped after the ``ir`` check, so the checks ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``antenna``, ``goals`` and ``record`` did
not report in it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - other
   * - placement, ideal clocks
     - +53.2 ps
     - 0
     - -8.7 ps
     - 80,964 cells, 18.4% SLVT
   * - clock tree, placement parasitics
     - +8.6 ps
     - 0
     - +7.5 ps
     - 9,076 hold cells
   * - global route, estimate
     - -72.7 ps
     - -1,403 ps
     - -27.0 ps
     - no overflow
   * - detailed route
     -
     -
     -
     - 0 router violations, 0 antenna violations
   * - sign-off, extracted, func
     - +20.2 ps (SS)
     -
     - +11.5 ps
     - 91,493 cells, 18.8% SLVT
   * - sign-off, extracted, shift
     - +4,317 ps
     -
     - -3.0 ps (FF)
     -

Clock tree: ``core_clk`` reaches its registers at 414 ps (383 to 450) at
the slow corner and 257 ps (238 to 272) at the fast one. The memory branch
leads the registers by 47.6 ps at the slow corner, as planned, but only
14.4 ps (-17.7 to 37.6) at the fast one, because the wire from the mouth of
each channel to the macro clock pin does not shrink with the corner. Hold
repair then took 9,076 cells, against the 2,100 to 4,300 of the plan
(design review R11).

The checks that failed, each now in signoff/pending:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
   FAIL  crossings    6 of 8 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00301 ns (at least 0), u_regs.u_core.read_data[15]$_DFF_P_/QN
           to u_regs.u_mgmt.cfg_rdata[15]$_DFFE_PP_/D; 2 of 28819 endpoints miss
   FAIL  drc          3 of 6 items passed
           fail rule/M6.W.2: 87 of 'Max. vertical width of M6 : 640nm'
           fail rule/V0.M1.AUX.3: 1 at (92.42, 126.50)
           fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8863 % (at most 3), 41.2 mV at u_issue.gen_lane[3].u_queue.u_macro
           fail drop/VSS: 5.3007 % (at most 3), 37.1 mV at u_issue.gen_lane[6].u_queue.u_macro

Diagnosis and the fixes that followed:

* ``structure``: 94 unread inputs, all reserved bits of ``desc_data`` and
  ``hit_data``, the byte offset of ``cfg_addr`` and the byte offsets of the
  eight fill words. They are listed as allowed with that reason.
* ``crossings``: synthesis built the behavioural clock mux as an OA222 whose
  consensus term passes ``scan_clk`` with ``test_mode`` at 0. The mux is now
  an inverter and an AO22 of the kit, instantiated in the wrapper.
* ``electrical``: a scan hop with a slew of 386 ps, which no repair after
  the tree saw, and 553 ports without a buffer. Both go to the flow.
* ``slack``: hold in shift mode at the fast corner, repaired on placement
  parasitics with a 5 ps margin that extraction took away.
* ``drc``: the via stacks from the M5 straps to the M8 straps.
* ``ir``: the lane queue columns reach the M8 and M9 mesh only through the
  straps above the filter banks.

The ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``routing``, ``lvs``,
``power``, ``macros``, ``grid`` and ``placement`` checks passed in this
run. Of 31,231 setup endpoints at func and the slow corner, 6 had less than
34 ps of slack, against the 4% of instances (about 3,660) that the ECO may
touch (design review R12). All figures rest on the typical-only memory
views, so they are estimates.
