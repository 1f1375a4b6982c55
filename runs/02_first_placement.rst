Run 02: first placement
=======================

The first placement of the full-size block (``make place``, RTL of commit
"RTL of every unit, pipelined to the interface specification", flow of
commit "Constraints by mode and the flow through placement") was timed at
the slow corner with ideal clocks, scan flops swapped and stitched, the
clock gates in, 5% derates (10% on the memories) and 28 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 232.63 x 179.28 um, 62.9% starting utilization
   * - placed utilization
     - 67.4%
   * - standard cells
     - 80,964, 18.4% SLVT
   * - setup WNS, TNS
     - +53.2 ps, 0
   * - hold WNS (ideal clocks)
     - -8.7 ps
   * - scan chains
     - 15 on core_clk of 880 or 881 flops, 1 on mgmt_clk of 127

The paths that the plan named as risks were reported by group at 934.6 ps:

.. list-table::
   :header-rows: 1

   * - group
     - slack (ps)
     - worst path
   * - stride loop, descriptor cycle 3
     - +83.9
     - ``u_stride.c4_line`` to ``proposal_index``
   * - stream table read, cycle 2
     - +293.8
     - bank read data to ``c3_read_entry``
   * - fill broadcast, fill cycle 1
     - +71.5
     - ``u_scan.fill_word`` to ``gen_lane[4].u_lane.compare_hit``
   * - crossbar, stage X
     - +125.6
     - ``proposal_index`` to the filter's drop count
   * - lane queue read, stage R
     - +464.6
     - queue read data to ``pf_data``
   * - stream table address, cycle 1 (design review R10)
     - +242.6, and +208.9 at 900.9 ps
     - ``u_desc_in.key`` to the bank ``addr_in``

No group missed, so no RTL path needed pipelining for 1.07 GHz, and the
figures at 900.9 ps leave the ECO revision room. The region densities at
the floorplan (design review R9) were 59% for the scanner band, 89% for the
crossbar strip west of the filter columns, 67% for the descriptor band,
68% for the issue region and 29% for the control corner. The crossbar
strip is the densest, so it was kept to the west edge of the filter
columns, where the candidates arrive.

A trial global route of this placement found no overflow (24.6% use, the
busiest tile at 124% at (212, 91) um) and WNS +33.8 ps.
