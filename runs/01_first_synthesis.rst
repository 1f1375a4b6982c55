Run 01: first synthesis and the size parameter
==============================================

The first synthesis of the whole RTL (commit "RTL of every unit, pipelined
to the interface specification") was made with ``make synth
NUM_REGIONS=N`` at the slow corner with LVT and SLVT cells and registers
kept as written, for ``NUM_REGIONS`` of 4, 16 and 24.

.. list-table::
   :header-rows: 1

   * - ``NUM_REGIONS``
     - synthesized cells
   * - 4
     - 46,459
   * - 16
     - 61,143
   * - 24
     - 70,393

The planned 82,000 cells rested on 44,000 cells for the scanner and region
table at 16 regions, and synthesis gives 28,710 at 24. The comparators are
cheaper than planned because each lane compares one 42-bit line against two
bounds per region, which maps to carry chains of about 40 cells. The size
parameter is set to 24, the top of its range and the value nearest 82,000.
No logic was added to reach the planned size. After scan, the clock tree,
hold repair and buffering the placed block holds about 83,000 cells.

Cells by unit at 24 regions (``unit_cells.txt`` of the synthesis):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - planned
   * - ``u_scan``
     - 21,792
     - 1,511
     - 40,000
   * - ``u_stride``
     - 16,745
     - 3,273
     - 9,000
   * - ``u_filter``
     - 9,723
     - 1,770
     - 9,000
   * - ``u_region_table``
     - 6,918
     - 4,176
     - 4,000
   * - ``u_track``
     - 5,252
     - 1,442
     - 7,000
   * - ``u_regs``
     - 4,581
     - 742
     - 4,000
   * - ``u_issue``
     - 1,548
     - 301
     - 6,000
   * - ``u_desc_in``
     - 237
     - 107
     - 3,000
   * - top level and wrappers
     - 3,597
     - 14
     -
   * - total
     - 70,393
     - 13,336
     - 82,000

The stride detector is larger than planned because its 32 write-buffer
entries of 72 bits are flip-flops (2,336 registers) with a row compare on
every read. The lane queues are macros, so the issue unit is small.
