Release 1.5
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit ``31afcb4`` with
``build/`` an empty link under ``/var/cache``, in 157 minutes, with the 5-lane flow and
the sign-off runs at 8 threads and the derivative's flow at 7. It rebuilt release 1.2's
layout, the ECO on it and the derivative's layout with its new leakage recovery stage,
ran each configuration's whole sign-off with the release bars, and ran the own checks,
the mutant proofs and both sets of hand-off views.

All three final DEFs are byte for byte those of the runs that recorded them, and so is
the derivative's routed DEF before the swap:

.. code-block:: text

   f8937edabd361d20f185ff7d351cb326  build/flow/final.def          (run 026: the same)
   a5397d534b31c21a397b5c18b4602b18  build/eco/flow/final.def      (run 026: the same)
   03cdd38b204c0e89a0a28b873bfa18b2  build/lanes8/flow/5_route.def (run 034's final DEF)
   da97d97c73433c5a7ba0ec01743c6f1f  build/lanes8/flow/final.def   (run 038: the same)

The verdicts, each with ``record`` equal to ``runs/signoff.csv`` (17 of 17 items)::

   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xent_shard-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xent_shard-lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 30 steps passed:

.. code-block:: text

   layout-final       pass   340 s      eco-idle-power     pass   153 s
   signoff            pass  1584 s      handoff            pass   249 s
   floorplan-final    pass    30 s      lanes8-bench       pass    81 s
   layout-checks      pass   355 s      lanes8-layout-final pass   508 s
   scan-shift         pass     6 s      lanes8-signoff     pass  2011 s
   xprop              pass     2 s      lanes8-floorplan   pass    72 s
   equivalence-final  pass    27 s      lanes8-layout-checks pass   556 s
   idle-power         pass   170 s      lanes8-scan-shift  pass    10 s
   gate-compare       pass    41 s      lanes8-xprop       pass     4 s
   mutant-proofs      pass   167 s      lanes8-equivalence-final pass   115 s
   eco-bench          pass    35 s      lanes8-idle-power  pass   217 s
   eco-layout         pass    85 s      lanes8-mutant-proofs pass   173 s
   eco-signoff        pass  1646 s      lanes8-handoff     pass   380 s
   eco-layout-checks  pass   355 s
   eco-scan-shift     pass     7 s
   eco-xprop          pass     2 s
   eco-equivalence    pass    35 s

The derivative's own checks:

.. code-block:: text

   swapped 6039 of 9673 SLVT cells, SLVT 3634 (3.1%), moved 0
   swap check: 6039 cells SLVT to LVT on 79 masters, 0 other differences in 4059475 lines pass
   chains       pass  20 chains, longest 1086 flops (at most 1100)
   slvt share: 3.1% (limit 32%) pass
   clk        insertion 355.2 ps (limit 380), skew 36.7 ps (limit 60)  pass   (SS)
   equivalence 6_final: exit 0 after 112 s
   idle power: 1.190 mW (limit 1.229 mW) pass
   mutant proof: EQUIVALENT, u_accumulate.rounded_value equal in all 64 cases (slowest 20 s, 112 s in all)
   mutant proof: DIFFERENT, the frontier differs with u_align_sum.leading_zeros_q = 0 (35 of 64 cases, 57 s)
   LEF build/lanes8/handoff/xent_shard.lef: pass, ... 159 link pins from 180.768 um, east of the lane band's 176.884 um (16 weight banks), 0 faults
   view checks: 13 passed, 0 failed

The 5-lane layouts gave 1.105 mW of idle power (limit 1.13 mW) and chains of 870 flops,
as in release 1.4. The leakage recovery stage took 71 s at 7 threads (from the routed DEF
to the stage's log), inside ``lanes8-layout-final``.

Not checked
-----------

The release bars read sign-off's own checks only. The project's rows in
``signoff/pending`` stay open: ``lanes8_global_route_overflow`` (139 tracks) and
``global_route_overflow`` (51 tracks). No own check failed, so all three configurations
are signed off with those rows open. The bad-input tests of the new checks
(``make lanes8-swap-check-test`` and ``make lanes8-handoff-band-test``) are not steps of
``make signoff``; they ran on run 038's build.
