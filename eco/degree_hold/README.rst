CTRL.degree_hold
================

Revision B of each clock revision adds bit 3 of ``CTRL``, ``degree_hold``,
which is specified in the interface specification (Revisions, Pending degree
adjustments and Registers). While the bit is 1, the adjustments of the
usefulness tracker are not taken into the pending degree table. The tracker
still counts them in ``TRACK_USEFUL`` and ``TRACK_UNUSED`` and writes its
entries as before. Revision A is the released design, and its RTL, model and
testbench are not changed. Revision B is made from revision A's routed layout
by a change in the metal and via layers alone, so its RTL change is kept as
small as the function allows.

The change is kept as patches against the released files. Each applies with
``patch -p1`` from the root of a copy of the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - patch
     - files
     - change
   * - ``rtl.patch``
     - ``rtl/pfe_regs.sv``, ``rtl/pfe_stride.sv``, ``rtl/opuwo_pfe.sv``
     - A core-domain register ``degree_hold`` in ``pfe_regs``, cleared by the
       core reset, loaded from bit 3 of a ``CTRL`` write and read back at
       bit 3. It leaves ``pfe_regs`` as a new output and enters ``pfe_stride``
       as a new input, where its complement is ANDed into the up and down
       valid inputs of the degree table.
   * - ``model.patch``
     - ``model/pfe_model.py``, ``tests/test_model.py``
     - The model stores bit 3 and skips step 2 of the pending table for a
       cycle that starts with the bit at 1. Two tests cover the reset value,
       the write and read-back, and a tracker round while held and after the
       clear.
   * - ``tb.patch``
     - ``tb/pfe_tb.sv``
     - The tracker run goes on with ``run_degree_hold``: bit 3's reset value,
       write and read-back, the bit set in traffic with adjustments pending,
       adjustments dropped while the counters go on, the clear, and a core
       reset alone. The ``reset_mgmt`` run writes bit 3 as 0 where it checks
       the unnamed ``CTRL`` bits.

The gates are placed in front of the degree table's registered adjust valid
bits, after the tracker's counters have taken their events, because gating the
tracker's outputs would stop the counts as well. The layout change is then one
flip-flop with its load and read-back logic, and one gate on each of the two
adjust valid inputs.

make applies the patches in eco/degree_hold to copies of rtl/, model/ and tb/
(``eco/revision_b.mk``), and ``fix.py`` with ``eco/metal_fix.tcl`` builds the
change from spare cells on each revision's final layout (the Opuwo-PFE
specification, Revision B).
The model patch also carries its tests, which run with ``python3 -m pytest -q
tests/test_model.py`` in the patched copy. The released test cases in
``tests/cases`` write ``CTRL`` with bit 3 at 0, so the patched model generates
them unchanged.
