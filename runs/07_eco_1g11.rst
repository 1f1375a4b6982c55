Run 07: the 1.11 GHz revision by timing ECO rounds
==================================================

``make signoff`` in a clean clone of commit "The 1.11 GHz revision: ECO
rounds on the signed-off database, its sign-off, make release" rebuilt the
1.07 GHz database (the same routed DEF as runs 05 and 06, SIGNOFF PASS
again), then ran ``make eco`` on it and signed off the result with
``signoff/opuwo_pfe_1g11.toml``. The ECO took 27 minutes, nearly all of it in
three sign-off timing runs (``--only slack``) of 10 minutes, on the frozen
database and after each round.

At 900.9 ps the frozen database misses setup at two endpoints by 1.2 ps in
all, in sign-off's reading:

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.001016 ns, u_stride.c4_line[6]/QN to
                u_stride.proposal_index[18]/D; 2 of 28821 endpoints miss,
                by 0.001218 ns in all

The router's timing on the same parasitics took three endpoints into round 1:
the stride unit's degree-times-stride adder of cycle 4 (``proposal_index[18]``,
-1.22 ps) and two address inputs of tracker bank 5 (-0.32 and -0.09 ps),
which sit farthest from the initialization sequencer.

Round 1 (sizes and threshold swaps only) swapped three cells of those cones
to SLVT and gave a hold buffer on the tracker address path a smaller size:

.. code-block:: text

   resized u_stride._12020_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_SL
   resized rebuffer18247    INVx3_ASAP7_75t_L  INVx3_ASAP7_75t_SL
   resized remap24089       INVx1_ASAP7_75t_L  INVx1_ASAP7_75t_SL
   resized hold35443        BUFx4_ASAP7_75t_L  BUFx2_ASAP7_75t_L

No cell moved, and two nets were routed again. Round 2 (buffers and clones
allowed) found no endpoint under its target and made no edit.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - round 1
     - round 2
   * - setup WNS, func, SS
     - -1.0 ps
     - +5.2 ps
     - +5.2 ps
   * - setup TNS, func, SS
     - -1.2 ps (2 endpoints)
     - 0
     - 0
   * - hold, func and shift, FF
     - +5.8 ps
     - +5.8 ps
     - +5.8 ps
   * - instances touched, round / all rounds
     -
     - 4 / 4
     - 0 / 4
   * - largest move
     -
     - 0 um
     - 0 um
   * - SLVT share
     - 18.3% (16,512 of 90,238)
     - 18.3% (16,515)
     - 18.3% (16,515)
   * - equivalence with the frozen routed netlist
     -
     - EQUIVALENT
     - EQUIVALENT

The 4 touched instances are 0.004% of the 90,270 of the frozen database
against the budget of 4% (3,610). The small change follows from the margin
that the 1.07 GHz flow kept: it repaired setup with 34 ps beyond its own
period, so only a few paths fell short at 900.9 ps.

Sign-off of the 1.11 GHz revision
---------------------------------

The first whole run with ``signoff/opuwo_pfe_1g11.toml`` stopped at power:

.. code-block:: text

   FAIL  power  period/core_clk: the workload test=workload runs core_clk at
                0.934 ns, and the mode func signs it off at 0.9009 ns
   ERROR ir     the workload's power is not known

The testbench takes its core period from ``+period_ns``, so the configuration
now names the workload run as ``test=workload +period_ns=0.9009``. That run
was stopped, and the whole sign-off was run again on the same layout with
``--record`` (commit "Sign-off of the 1.11 GHz revision: run the workload at
its own period"). Because the ECO's timing runs read the configuration, the
hand-off views and the netlist simulations of that layout were made with the
frozen database's ECO hash held as it was (``make -o``), so that the rounds
were not run again for a change that does not reach the layout.

The whole run (32 minutes) ended:

.. code-block:: text

   SIGNOFF PASS opuwo_pfe_1g11: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The frozen check held logic, ports, pins, pin order, outline and clock tree to
the 1.07 GHz database, and the goals held the period to 0.9009 ns and the
instances touched to 3,610 (4 counted). The netlist simulations of the final
netlist (scan shift of all 16 chains, unknown start) and the views check of
both revisions passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.07 GHz (run 06)
     - 1.11 GHz (run 07)
   * - register setup, func, SS
     - +32.7 ps
     - +5.2 ps
   * - hold, func and shift, FF
     - +5.8 ps
     - +5.8 ps
   * - static IR drop VDD / VSS
     - 1.86 / 1.43%
     - 1.92 / 1.48%
   * - power at the workload
     - 197.0 mW
     - 202.7 mW
   * - setup endpoints under 34 ps, func, SS
     - 3
     - 97

Worst paths at 900.9 ps:

.. code-block:: text

   setup, func, SS
      5.2 ps  u_init.done -> u_track.gen_bank[5].u_bank.u_macro
              largest delays (ps): AO332x2_L 70, AO21x1_L 64, BUFx2_SL 56
      5.2 ps  u_scan.fill_word[3] -> u_scan.gen_lane[0].u_lane.compare_hit[8]
              largest delays (ps): SDFHx4_SL 58, OA332x1_L 52, OA332x1_L 46
     10.2 ps  u_scan.fill_word[4] -> u_scan.gen_lane[0].u_lane.compare_hit[2]
   hold, func and shift, FF
      5.8 ps  u_region_table.gen_region[10].gen_word[2].stored[27]
              -> u_region_table.gen_region[11].active_limit[30]
   setup, shift, SS
    844.3 ps  mgmt_rst_n -> u_mgmt_reset_sync.stage1

The worst paths are the tracker bank address from the initialization
sequencer and the fill broadcast into the first lane's region compare, both
met with 5 ps in hand. Round 1 raised the stride adder from -1.2 ps to more
than 10 ps.

Release runs
------------

``signoff run signoff/opuwo_pfe.toml --release`` on the 1.07 GHz layout
(run 06r, in the working checkout) and ``signoff run
signoff/opuwo_pfe_1g11.toml --release`` on the 1.11 GHz layout (in the clone
of this run) both passed, each in 32 minutes:

.. code-block:: text

   SIGNOFF PASS opuwo_pfe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS opuwo_pfe_1g11: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

