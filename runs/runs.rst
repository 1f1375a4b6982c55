Opuwo-PFE runs
==============

Each row is one run of the flow on the full-size block. Slack is at the slow
corner in func mode unless the row says otherwise, and hold at the fast
corner. The records beside this table give the reports and what each run
decided. Every figure rests on the typical-only memory views, so it is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 10 10 10 10 8 14

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
   * - 01
     - first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 70,393 cells
   * - 02
     - first placement
     - placement
     - +53.2
     - 0
     - -8.7 (ideal)
     -
     -
     - 28,108
   * - 03
     - first route
     - routed, GDS, sign-off
     - +20.2
     - 0
     - -3.0 (shift)
     - 0
     - 0 router, 102 deck
     - 29,159 after the tree
   * - 04
     - closing route
     - routed, GDS, sign-off
     - +16.0 (-7.4 at an output)
     - 0
     - +5.7
     - 67 at global route
     - 0 router, 0 deck
     - 12,979 (89,300 cells)
   * - 05
     - closure layout
     - routed, GDS, sign-off of ir, slack and electrical
     - +32.7
     - 0
     - +5.8
     - 45 in the update after repair, 0 at its end
     - 0 router
     - 13,080 (90,238 cells)
   * - 05a
     - closure layout, memory clock try (not kept)
     - routed
     - +1.2 (flow)
     - 0
     - -6.2 (flow)
     - not read
     - 0 router
     -
   * - 05b
     - closure layout, run 04 constraints (hold cell count only)
     - clock tree
     - +25.7 (estimate)
     - 0
     - +10.0 (estimate)
     -
     -
     - 7,619 hold cells
   * - 06
     - clean sign-off
     - clean checkout to GDS, whole sign-off: PASS
     - +32.7
     - 0
     - +5.8
     - 45 in the update after repair, 0 at its end
     - 0 router, 0 deck
     - 13,080 (90,238 cells)
   * - 06r
     - clean sign-off (release bars, 1.07 GHz)
     - whole sign-off with --release: PASS
     - +32.7
     - 0
     - +5.8
     - as run 06
     - 0 router, 0 deck
     - as run 06
   * - 07
     - 1.11 GHz by ECO
     - clean checkout, both revisions, ECO rounds, whole sign-off of each: PASS
     - +5.2 at 900.9 ps
     - 0
     - +5.8
     - as run 06 (layout unchanged but 4 cells)
     - 0 router, 0 deck
     - 13,080 (90,238 cells)
   * - 07r
     - 1.11 GHz by ECO (release bars)
     - whole sign-off with --release: PASS
     - +5.2 at 900.9 ps
     - 0
     - +5.8
     - as run 07
     - 0 router, 0 deck
     - as run 07
   * - 08a
     - monitor corner (routing obstructions)
     - global route: failed, overflow at the tracker row's east end
     -
     -
     -
     - 2,576 in the update after repair, 18 at its end
     -
     -
   * - 08c
     - monitor corner, tracker corridor
     - routed
     - +11.9 (flow)
     - 0
     - -4.2 before repair (flow)
     - 201 in the update after repair, 0 at its end
     - 0 router
     -
   * - 08e
     - monitor corner, shift-mode port budgets, 8 ps routed hold
     - routed, GDS, sign-off of slack and electrical
     - +26.0
     - 0
     - +6.2
     - 207 in the update after repair, 0 at its end
     - 0 router
     - 13,154 (91,865 cells)
   * - 08
     - monitor corner, clean sign-off
     - clean checkout, both revisions, whole sign-off of each: PASS
     - +26.0; +4.4 at 900.9 ps
     - 0
     - +6.2
     - as run 08e
     - 0 router, 0 deck
     - 13,154 (91,865 cells)
   * - 08r
     - release 1.1: clean sign-off, views and release bars
     - clean checkout of the release commit, both revisions, whole sign-off of each and --release of each: PASS
     - +26.0; +4.4 at 900.9 ps
     - 0
     - +6.2
     - as run 08e
     - 0 router, 0 deck
     - 13,154 (91,865 cells)
   * - 09a
     - power recovery: macro and write-buffer clock gates
     - routed
     - +12.5 (flow)
     - 0
     - +8.3 after routed repair (flow)
     - 137 in the update after repair, 0 at its end
     - 0 router
     - 13,094 (91,506 cells, 10,078 hold cells)
   * - 09b
     - scan order by leaf clock net, chains read through buffers only
     - tree
     - +34.0 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - 9,504 hold cells after the tree
   * - 09c
     - scan order by leaf clock net, chains read through inverters too
     - tree
     - +22.2 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - 6,506 hold cells after the tree
   * - 09d
     - x4 clock gate on each memory branch
     - routed, GDS, whole sign-off at 1.07 GHz without --record: all but record pass, 104.99 mW
     - +8.7
     - 0
     - +5.5
     - 96 in the update after repair, 0 at its end
     - 0 router
     - 12,776 (87,180 cells, 6,010 hold cells)
   * - 09e
     - trial: leaves toured by clock latency
     - tree
     - +44.9 (flow)
     - 0
     - +10.0 (flow)
     -
     -
     - 5,832 hold cells after the tree
   * - 09r
     - release 1.2: clean make signoff of commit 1cf3d3b, both revisions
     - GDS, SIGNOFF PASS at 1.07 GHz (104.99 mW) and at 1.11 GHz (106.97 mW); release bars pass on both
     - +8.7 (+0.4 at 1.11 GHz)
     - 0
     - +5.5
     - 96 in the update after repair, 0 at its end
     - 0 router, 0 deck
     - 12,776 (87,180 cells, 6,010 hold cells)
   * - 10a
     - spare stage, 155 groups
     - routed, ``--only slack,electrical``: slew 321.9 ps on a port net
     - +7.5
     - 0
     - +7.2
     - 296 in the update after repair, 0 at its end
     - 0 router
     - 86,733 cells and 1,860 spares
   * - 10b
     - port buffers back at their ports
     - routed, ``--only slack,electrical`` pass
     - +30.5
     - 0
     - +5.4
     - 103 in the update after repair, 0 at its end
     - 0 router
     - 12,897 (86,670 cells and 1,860 spares, 4,749 hold cells)
   * - 10r
     - make signoff of four levels on the 10b flow, in the project's checkout
     - SIGNOFF PASS for opuwo_pfe (105.08 mW) and opuwo_pfe_1g11 (107.07 mW); revision B in runs/10
     - +30.5 (+4.0 at 1.11 GHz)
     - 0
     - +5.4
     - 103 in the update after repair, 0 at its end
     - 0 router, 0 deck
     - 12,897 (86,670 cells and 1,860 spares, 4,749 hold cells)
   * - 10c
     - make signoff of four levels from a clean clone of 689c83a
     - stopped: out of memory with a third sign-off run beside the lanes; opuwo_pfe and opuwo_pfe_b SIGNOFF PASS, opuwo_pfe_1g11 ended by the kernel
     - +30.5
     - 0
     - +5.4
     - 103 in the update after repair, 0 at its end
     - 0 router, 0 deck
     - 12,897 (86,670 cells and 1,860 spares, 4,749 hold cells)
   * - 11
     - make signoff of four levels from a clean clone of a82772b, the readies at the edge that enters reset; the 1.11 GHz lane again on later commits
     - SIGNOFF PASS for opuwo_pfe (105.27 mW) and opuwo_pfe_b; SIGNOFF PASS for opuwo_pfe_1g11 (107.3 mW) and opuwo_pfe_1g11_b after six tries of the ECO rounds (runs/11)
     - +12.7 (+0.3 at 1.11 GHz)
     - 0
     - +7.0
     - 524 in the update after repair, 0 at its end
     - 0 router, 0 deck
     - 12,908 (86,736 cells and 1,812 spares, 5,871 hold cells)
