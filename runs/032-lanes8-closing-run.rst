Closing run of the derivative's first pass
==========================================

``make signoff`` ran on a fresh clone of commit ``a7f5857`` with an empty build folder,
in 9,491 s (158 minutes), with the 5-lane flow at 8 threads and the derivative's at 7. It
rebuilt release 1.2's layout and the ECO's, and the derivative's layout, signed off all
three configurations and ran the own checks of each.

Both 5-lane final DEFs are byte for byte those of run 026, and the derivative's is
byte for byte run 031's:

.. code-block:: text

   f8937edabd361d20f185ff7d351cb326  build/flow/final.def       (run 026: the same)
   a5397d534b31c21a397b5c18b4602b18  build/eco/flow/final.def   (run 026: the same)
   53d74ed47431a013f48a84f4086963ec  build/lanes8/flow/final.def (run 031: the same)

The verdicts::

   SIGNOFF PASS xent_shard: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xent_shard-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN xent_shard-lanes8 (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked copy beside it, so ``lock`` had nothing to compare there.
``signoff lock`` in the working checkout passes. The derivative's figures equal run
031's (setup +55.1 ps, hold +6.9 ps, 61.48 mW, 103,640 cells, 52,107 um2).

Of the 27 steps, 26 passed and one failed, as listed in ``signoff/pending``:

.. code-block:: text

   layout-final       pass   395 s      eco-signoff        pass  1828 s
   signoff            pass  1712 s      eco-layout-checks  pass   398 s
   floorplan-final    pass    33 s      eco-scan-shift     pass     8 s
   layout-checks      pass   398 s      eco-xprop          pass     3 s
   scan-shift         pass     6 s      eco-equivalence    pass    36 s
   xprop              pass     2 s      eco-idle-power     pass   177 s
   equivalence-final  pass    30 s      handoff            pass   285 s
   idle-power         pass   184 s      lanes8-bench       pass    90 s
   gate-compare       pass    55 s      lanes8-layout-final pass   476 s
   eco-bench          pass    38 s      lanes8-signoff     pass  2221 s
   eco-layout         pass    95 s      lanes8-floorplan   FAIL    63 s
                                        lanes8-layout-checks pass   585 s
                                        lanes8-scan-shift  pass     9 s
                                        lanes8-xprop       pass     3 s
                                        lanes8-equivalence-final pass   115 s
                                        lanes8-idle-power  pass   245 s

``lanes8-floorplan`` fails on its chains line only (``chains FAIL 20 chains, longest
1086 flops``), on the placed and on the final layout. Every other item of it passed.

CI
--

``.ci/run`` on a fresh clone of commit ``897b17a`` with an empty home folder took 1,236 s
and failed 3 of 14 steps: the derivative's layout stopped at once, because under
``make -j 2`` the stock flow built its floorplan before its own synthesis database, and
its ``--early`` and equivalence steps then had no layout. Commit ``a7f5857`` runs the
derivative's layout in the background instead; run alone that way in the same clone,
it took 480 s beside the 5-lane routing, which took 347 s in the failed run. CI with
the fix was not timed end to end in this session. From its parts (``--early`` on the
derivative took 255 s in its sign-off folder, its equivalence 112 to 115 s) it comes to
about 29 minutes.
