Eight-lane derivative: first full pass
======================================

The derivative's layout was built from commit ``897b17a``'s inputs (``make
lanes8-final``, 7 threads, 8 minutes from synthesis to GDS) on the floorplan of trial D in
run 030: the 5-lane block's floorplan, power grid, clock and repair scripts, the link
pins east of the lane band, and the outline of 675 rows by 5,064 sites. Its whole
sign-off (``signoff run signoff/xent_shard_lanes8.toml -j 4``, 66 minutes) then ran on
that build, and the project's own checks after it.

Sign-off
--------

Every check passed but ``record``, since ``runs/signoff.csv`` has no row for the
derivative yet. That row is open in ``signoff/pending``, so the same run gives SIGNOFF
OPEN now. From the report::

    PASS  bench        16 of 16 items passed, 890 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  slack        36 of 36 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 2462 s
    PASS  routing      6 of 6 items passed, 2545 s
    PASS  clocks       16 of 16 items passed, 2735 s
    PASS  gatesim      24 of 24 items passed, 3343 s
    PASS  drc          3 of 3 items passed, 3921 s
    PASS  mutants      2 of 2 items passed, 4013 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xent_shard-lanes8: run once with --record, and commit it
    figures: ... die_area_um2=52107 core_area_um2=49837 cell_area_um2=17220 ... power_mw=61.476 period_ns=0.952 setup_slack_ns=0.055146 hold_slack_ns=0.006902 ...
    SIGNOFF FAIL xent_shard-lanes8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit or plan
     - Run 031
   * - setup, func, SS
     - at least 0
     - +55.1 ps, in the merge unit's exp2 (``z_pipe[0]`` to ``w_pipe[1]``)
   * - hold, func, FF
     - at least 0
     - +6.9 ps, a scan link in the merge unit
   * - setup and hold, shift
     - at least 0
     - +438 ps at SS, +6.9 ps at FF
   * - port skew at SS, TT, FF
     - at most 47.6 ps
     - 15.5, 16.1, 16.8 ps
   * - power on the workload at TT
     - about 64 mW (plan)
     - 61.48 mW
   * - static IR drop, VDD and VSS
     - at most 2%, about 1.1% and 0.6% (plan)
     - 1.196%, 0.555%
   * - DRC, LVS, routing
     - clean
     - clean, 0 opens and 0 shorts of 122,598 nets
   * - synthesized cells
     - at most 198,000
     - 103,640 (sign-off's count, buffers and ties aside)
   * - die
     - 1.5:1
     - 279.57 x 186.38 um, 52,107 um2
   * - coverage, mutants
     - 90%, 90%; 85%, 70%
     - 99.2%, 98.6%; 30 of 30, 20 of 20

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - Command
     - Result
   * - scan shift through every chain
     - ``make step-lanes8-scan-shift``
     - pass, 20 chains (18 of 1,086 flops, 1,077 and the ring's 73)
   * - four-state check after reset
     - ``make step-lanes8-xprop``
     - pass on the RTL and the synthesized netlist
   * - clock insertion and skew, extracted
     - ``make step-lanes8-layout-checks``
     - ``clk`` 355.7 ps and 36.5 ps at SS, 265.2 and 34.6 at TT, 213.9 and 35.1 at FF
       (limits 380 and 60); ``ring_clk`` 103.9 ps and 1.1 ps at SS
   * - SLVT share
     - the same
     - 11.4% (at most 32%)
   * - bit-slice, each of 8 lanes
     - the same
     - 100% of 1,068 registers within 2 um in every lane
   * - floorplan and scan targets
     - ``make step-lanes8-floorplan``
     - start 63.0%, outline, die, macros, keep-outs, pins and layers pass on the placed
       and the final layout; chains FAIL (longest 1,086 flops, at most 1,000)
   * - idle logic power at TT
     - ``make step-lanes8-idle-power``
     - 1.261 mW (the 5-lane block's limit 9.17 mW)
   * - final netlist against the derivative's RTL
     - ``make step-lanes8-equivalence-final``
     - EQUIVALENT, 112 s

The clock insertion delay at SS is 355.7 ps against the plan's estimate of about 345 ps,
with 24 ps left to the limit. The memories are among the latest sinks, as planned.

Open
----

- Global routing ends with 357 tracks of overflow on 351 edges (121 on top-level nets
  between the lanes and the logit buffer, 192 in the lanes, 140 of them in the
  accumulators), against a target of none. Detailed routing ends with no violation.
- The scan chains hold up to 1,086 flops, over the floorplan check's 1,000, because the
  derivative keeps the 5-lane block's 20 scan ports.
- The sign-off record is not written: the derivative's figures join
  ``runs/signoff.csv`` in its closure.

The layout holds 111,069 cells besides fill and taps, and 4,516 more named as hold
repair. The run's picture is ``doc/lanes8.png`` (``make lanes8-image``).
