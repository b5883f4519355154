TXG transmit gather engine
==========================

The TXG engine is the line-granular transmit gather engine of a 400 GbE NIC,
built in ASAP7. These documents describe it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - document
     - content
   * - `Interface and registers <interface.html>`_
     - ports, registers and behaviour of ``txg_top``, the reference for the
       testbench and the model
   * - `Partitions and their pins <partitions.html>`_
     - pins of the request partition and the reassembly slice
   * - `Block plan <plan.html>`_
     - units, parameters, floorplan, clocking, budgets, scan and the 1.0 GHz
       revision
   * - `Integration notes <integration.html>`_
     - revisions, instantiation, clocks and resets, pins, power, port
       timing, scan, hand-off views and known misses, for the chip
   * - `Design review <design_review.html>`_
     - findings of the plan's review, their fixes and the tests that cover
       them
   * - `Verification <verification.html>`_
     - the testbench, its runs and checks, coverage and the surviving mutants
   * - `Release 1.0 <release_1.0.html>`_
     - what release 1.0 delivers, the verdict of each configuration and the
       items still open
