Opuwo-PFE verification
======================

The block is verified at its ports by one self-checking testbench,
``tb/pfe_tb.sv``, against a cycle-accurate reference model,
``model/pfe_model.py``. Both follow the interface specification. The model
plays each test case and writes the prefetch requests that it expects, with
their cycles, and the event counters. The testbench drives the same inputs
into the block, compares every request and counter, and adds the checks that
need the register port's clock or the resets, which the model does not cover.

Test cases
----------

A case is a folder under ``tests/cases/`` that ``tests/gen_cases.py``
writes. Every file is read with ``$readmemh`` and holds one word per line.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - file
     - word
     - contents
   * - ``meta.hex``
     - 32 bits
     - word 0 the number of register writes, word 1 the number of stimulus
       cycles, word 2 the number of expected requests, word 3 the cycles to
       wait after the last stimulus cycle before the counters are read,
       word 4 the largest epoch offset in cycles that the case tolerates
   * - ``config.hex``
     - 44 bits
     - one register write, ``{cfg_addr[11:0], cfg_wdata[31:0]}``, in order
   * - ``stim.hex``
     - 720 bits
     - the inputs of one core cycle, ``{1'b0, pf_credit, hit_valid,
       hit_data, fill_tvalid, fill_tuser, fill_tdata, desc_valid,
       desc_data}``
   * - ``expect.hex``
     - 128 bits
     - one request, ``{cycle[31:0], pf_data[95:0]}``, in order
   * - ``counters.hex``
     - 32 bits
     - the 17 event counters in address order, after the case

The testbench resets the block, waits for the readies, makes the register
writes of ``config.hex`` in order and waits for each acknowledge. The model
starts from that state. Stimulus word *i* is driven during cycle *i* and
sampled at edge *i*, and a request expected in cycle *c* is sampled with
``pf_valid`` high at edge *c*. The epoch counter starts at the write of
``FILTER_WINDOW``, which is always the last write of ``config.hex`` and
comes some cycles before stimulus word 0, so a case whose
filter window is not 0 keeps every filter lookup and record out of the
cycles near an epoch boundary, and word 4 of ``meta.hex`` states the
offset that it tolerates.
