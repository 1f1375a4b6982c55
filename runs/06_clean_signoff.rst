Run 06: whole sign-off from a clean checkout
============================================

A clean clone of commit "Flow: keep the port buffers, repair scan outputs in
both modes, halve the M5 strap pitch" with an empty build folder ran ``make
signoff`` as one command (36 minutes on 8 threads: the flow from synthesis to
GDS in about 5 minutes, ``signoff run signoff/opuwo_pfe.toml --record`` in
31, then the project's own placement checks and the scan shift and unknown
start simulations of the final netlist). The layout is byte for byte that of
run 05 (same routed DEF hash), and the figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS opuwo_pfe: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   PASS: 32 macros, 940 pins, keep-out clear
   PASS: 12 channels within their density bound
   standard cells 81702, SLVT 17362 (21.3%), utilization 67.7%
   PASS scan shift of build/opuwo_pfe/final/opuwo_pfe.v
   PASS unknown start of build/opuwo_pfe/final/opuwo_pfe.v

The clone lay outside the project's usual place, so the lock check found no
locked limits to compare and stood as not applicable; ``signoff run
--only lock`` in the working checkout passes. The pending list holds only the
project's own row on the memory clock lead, which sign-off does not judge,
and no row of the command's, so no stale row is left.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
   * - register setup, func, SS
     - +32.7 ps
   * - hold, func and shift, FF
     - +5.8 ps
   * - setup, shift, SS
     - +844.3 ps
   * - setup endpoints under 34 ps, func, SS (design review R12)
     - 3
   * - static IR drop VDD / VSS
     - 1.86 / 1.43%
   * - router violations, deck markers judged
     - 0, 0
   * - placed cells, cell area
     - 90,238, 13,080 um\ :sup:`2`
   * - utilization (cells, taps and macros over the core)
     - 69.8%
   * - power at the workload
     - 197.0 mW (4.4 mW leakage)
   * - wire length
     - 1.008 m

Worst paths (``build/signoff/full_paths.txt``):

.. code-block:: text

   setup, func, SS
      32.7 ps  u_stride.c4_line[6] -> u_stride.proposal_index[18]
               largest delays (ps): FAx1_SL 73, FAx1_L 68, SDFHx1_SL 61
      33.5 ps  u_init.done -> u_track.gen_bank[5].u_bank.u_macro
               largest delays (ps): AO332x2_L 70, AO21x1_L 64, BUFx2_SL 55
      33.7 ps  u_init.done -> u_track.gen_bank[5].u_bank.u_macro
               largest delays (ps): AO332x2_L 70, AO21x1_L 64, BUFx2_SL 55
   hold, func, FF
       5.8 ps  u_region_table.gen_region[10].gen_word[2].stored[27]
               -> u_region_table.gen_region[11].active_limit[30]
   setup, shift, SS
     844.3 ps  mgmt_rst_n -> u_mgmt_reset_sync.stage1
   hold, shift, FF
       5.8 ps  the same scan hop as in func

The worst setup path is the stride unit's proposal adder, a chain of full
adders, and the next two end on the tracker bank that sits farthest from the
initialization sequencer. The worst hold path is a scan hop between two
registers of the region table. This database is the frozen start of the
1.11 GHz revision.
