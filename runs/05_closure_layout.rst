Run 05: the three failing classes closed at their causes
========================================================

The layout of commit "Flow: keep the port buffers, repair scan outputs in
both modes, halve the M5 strap pitch" was built with ``make route`` and
``make final`` from the synthesis of run 04, and judged with ``signoff run
signoff/opuwo_pfe.toml --only ir,slack,electrical`` (12 minutes). The RTL is
unchanged since the freeze. A second layout (run 05a) tried once to bring
the memory clock lead back, and is not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - register setup, func, SS
     - +16.0 ps
     - +32.7 ps
   * - output setup, func, SS
     - -7.4 ps (``scan_out[13]``)
     - met
   * - hold, func and shift, FF
     - +5.7 ps
     - +5.8 ps
   * - static IR drop VDD / VSS
     - 4.46 / 3.02%
     - 1.86 / 1.43%
   * - ports without a buffer
     - 33 (34 by the flow's own check)
     - 0
   * - setup endpoints under 34 ps, func, SS
     - 12 (flow estimate)
     - 3 (sign-off timer)
   * - hold cells, after the tree / after routing
     - 5,041 / 5,154
     - 6,388 / 6,998
   * - memory clock lead, slow / fast (mean)
     - 38.7 / 14.8 ps
     - 27.1 / 9.1 ps

Static drop
-----------

In run 04 the worst cells stood in a pocket about 10 x 16 um (x 89 to 99,
y 122 to 138) bounded by the tracker row's halo above and the first filter
column's halo to the east. The core grid's M5 straps stand 10.8 um apart,
and the one at x 99.85 falls inside the filter column's halo, so every cell
of the pocket reached M5 only through the strap at x 89.05. The segment
currents of the drop analysis show the path: up to 0.14 mA through the single
V2 to V4 via stack where a 0.018 um rail meets that strap (about 46 ohms of
cuts), 0.52 mA up the 0.12 um strap into the M6 strap at y 133.1, then
east on M6 to the M7 strap at x 97.8 and up to the M8 straps at y 128.4
and 139.2. The pocket also holds the clock buffers at the mouths of the
tracker channels, so its current density is among the highest of the core.

The core M5 straps now stand 5.4 um apart, so each rail meets a via stack
to M5 every 5.4 um and no cell next to a cut strap is more than one pitch
from the next one. Worst drop by 20 um tile (in %), the rows around the
pocket and the east band:

.. code-block:: text

   VDD, run 04     x    0     20    40    60    80   100  ...  200   220
        y 120         1.35  1.26  1.00  1.19  4.46     .  ...  2.82  2.26
        y 100         1.56  1.49  1.30  1.35  1.64  0.37  ...  2.05  2.12
        y  80         1.50  1.15  1.03  1.55  2.92  1.09  ...  1.88  1.87
   VDD, run 05
        y 120         1.01  0.81  0.61  0.77  1.13     .  ...  1.81  1.86
        y 100         1.17  0.95  0.62  0.79  1.06  0.37  ...  1.82  1.86
        y  80         1.16  0.79  0.62  1.07  1.25  1.09  ...  1.76  1.83

The worst VDD drop is now 1.86% (13.0 mV) in the east band beside the lane
queues, and the worst VSS drop 1.43% (10.0 mV) at the south edge of the
filter columns. Both rails keep more than a third of the 3% limit in hand.
M5 carries twice the supply straps, which by the strap widths and spacings
takes about 6% of its tracks.

Port buffers and scan outputs
-----------------------------

Timing repair removes buffers that it finds of no use, and the port buffers
were among them (34 ports of run 04, all on the register port but one).
The flow now marks each port buffer and its port net dont_touch right after
inserting them. The flow's own result check fails on a port that meets any
cell but a buffer (case ``unbuffered_port``), and finds none in this layout.

The chains' end flops drive ``scan_out`` in func mode within 50% of the
core period, but the flow constraints held the scan ports to the scan clock
only, so no repair saw ``count[365]`` to ``scan_out[13]`` at the core clock.
The flow constraints now add the functional budgets to the scan ports with
``-add_delay``, as the func mode of sign-off has them.

Congestion
----------

The router's forecast (``check_routability``, drawn in
``doc/images/opuwo_pfe_congestion.png``, ``make congestion-picture``) puts
the crowded places in three areas: the 22 um band between the stream table
row and the foot of the filter and queue columns, where every column channel
opens (x 120 to 175), the last stream table pair and its channel next to the
register and scan pins of the south edge, and the west edge where the fill
bus fans out from its pins (y 60 to 80). Violations in 20 um tiles:

.. code-block:: text

    y \ x     0    20    40    60    80   100   120   140   160   180   200   220
       80    89    33    41    25   140    17     2     7     3     2    36    16
       60   283   211    60    76   240    78   101   334   392    86    37    32
       40    40    71    24    22    88    58    85   153   367    51    34    86
        0     .     .     .     1     .     7     5     5   150    28    33    18

Placement is now routability driven. The first global route wrote no
congestion report, which it does only when overflow is left, and the flow
gives the router no leave to end with overflow. The incremental update after
the limit repair reported 67 overflowing edges in run 04 and 45 in run 05
("Incremental routing of 0 nets left an overflow of 45"), which it rerouted
before the guides were written. The forecast counts 5,046 detailed routing
violations against 4,337 for run 04; the M5 straps doubled and the
placement changed in the same run, so their effects are not separated.
Detailed routing finished with no marker. The cause in the band is the
floorplan: the column channels are closed at the top by the tracker row, so
all their pins leave downward into one band. That is left as it is, since
the outline and the macro plan are frozen and the router finishes clean.

Memory clock lead (run 05a)
---------------------------

Per clock pin, the branches to the tracker banks above the filter columns
lose most: their mouth buffers can stand only beside the columns, 45 to
94 um of wire from the clock pin at the far end of each macro, and that wire
with 25 fF of pin gives 37 to 77 ps at both corners. The tap picking took
the nearest tap within 80 um even when it missed its target by tens of ps.
Run 05a picked taps anywhere on the tree unless a near one came within 6 ps,
and drove the branches with BUFx12 tap buffers:

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 05a
   * - memory clock lead, slow (mean, range)
     - 27.1 ps (-38.6 to 61.8)
     - 41.5 ps (-1.8 to 76.8)
   * - memory clock lead, fast (mean, range)
     - 9.1 ps (-45.2 to 42.1)
     - 14.0 ps (-17.0 to 41.4)
   * - register clock spread, slow
     - 21.8 ps
     - 30.9 ps
   * - hold cells, after the tree / after routing
     - 6,388 / 6,998
     - 6,150 / 6,308
   * - routed setup / hold (flow extraction)
     - +20.0 / +5.1 ps
     - +1.2 / -6.2 ps

The stronger tap buffers load the tree's nets and spread the registers'
clocks, which cost more setup and hold than the lead gained, so run 05a is
not kept and the lead stays in signoff/pending. The hold cells end mostly on
scan inputs (about 1,780 chains) and register data inputs (about 900); the
memory inputs take few. A layout with the constraints of run 04 (no
functional budgets on the scan ports) put in 7,619 hold cells after the
tree, so the count moves by some 1,500 with the placement alone.

Worst paths
-----------

From the sign-off timer (``flow/path_excerpt.py`` on the run's timing
reports):

.. code-block:: text

   setup, func, SS
      32.7 ps  u_stride.c4_line[6] -> u_stride.proposal_index[18]
               largest delays (ps): FAx1_SL 73, FAx1_L 68, SDFHx1_SL 61
      33.5 ps  u_init.done -> u_track.gen_bank[5].u_bank.u_macro
               largest delays (ps): AO332x2_L 70, AO21x1_L 64, BUFx2_SL 55
      33.7 ps  u_init.done -> u_track.gen_bank[5].u_bank.u_macro
   hold, func and shift, FF
       5.8 ps  u_region_table.gen_region[10].gen_word[2].stored[27]
               -> u_region_table.gen_region[11].active_limit[30] (a scan hop)
   setup, shift, SS
     844.3 ps  mgmt_rst_n -> u_mgmt_reset_sync.stage1

Not run here: the rest of sign-off, which the next run (06) makes whole
from a clean checkout.
