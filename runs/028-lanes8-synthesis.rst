Eight-lane derivative: first synthesis
======================================

The derivative's copy (``make lanes8-copy``: release 1.3's RTL with ``lanes8/rtl.patch``,
``LANES = 8``) was synthesized with the 5-lane block's synthesis script and settings at
the slow corner, 8 threads (``make lanes8-synth``, 11 s). Release 1.3's copy was
synthesized the same way (``make eco-synth``) for the comparison. The counts come from
``scripts/unit_cells.py`` on each netlist. The inputs are those of commit ``5534409``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - ``LANES = 5``
     - ``LANES = 8``
     - Change
   * - lane (each)
     - 6,156 to 6,252
     - 6,230
     -
   * - lanes
     - 31,115
     - 49,840
     - +18,725
   * - merge unit
     - 25,881
     - 25,894
     - +13
   * - statistics unit
     - 14,615
     - 15,590
     - +975
   * - gradient unit
     - 5,284
     - 5,858
     - +574
   * - logit buffer
     - 2,048
     - 2,226
     - +178
   * - hidden ingress
     - 1,126
     - 1,125
     - -1
   * - weight loader
     - 741
     - 737
     - -4
   * - sequencer
     - 338
     - 332
     - -6
   * - register file and ring node
     - 532
     - 538
     - +6
   * - synchronizers
     - 12
     - 12
     -
   * - top level
     - 1,568
     - 1,506
     - -62
   * - total
     - 83,260
     - 103,658
     - +20,398

The netlist has 103,659 instances (the 19 macros among them) and 20,747 registers. Its
SLVT share is 8.5%, against 11.0% at five lanes. The plan estimated
about 102,000 cells. The count is under the 110,000 that sign-off handles in one level
on this machine, so ``patience`` was raised only from 3 to 4, for the larger design.

From ``scripts/start_utilization.tcl`` on the derivative's outline::

    start        pass  103659 instances, cells 14587 um2 and macros 16838 um2 over the core's 49370 um2: 63.7% (target 63%)

The synthesis's own timing estimate met the clock with no margin, its worst path from
the gradient unit's ``label_logit`` to ``loss_add``. That estimate has no wires, and the
placed figures in run 030 replace it.
