Runs
====

Each run that decided something has a record in this folder. Slack is in ps,
setup at SS and hold at FF. For a synthesis run, WNS is the slack of the
layout estimate and TNS the total by ideal clocks before buffering. Area is in
um2, macros and lane blocks included.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - record
   * - first synthesis
     - ``trsv_lane``
     - synthesis
     - +9
     - -13,648
     - not timed
     -
     -
     - 13,912
     - ``synth-first.rst``
   * - first synthesis
     - ``neap_trsv``
     - synthesis
     - -69
     - -4,722
     - not timed
     -
     -
     - 75,336
     - ``synth-first.rst``
   * - first placement
     - ``trsv_lane``
     - placement
     - +30
     - 0
     - not timed
     - 44 edges over, none short
     -
     - 15,751
     - ``place-lane-1.rst``
   * - chains folded to the ports
     - ``trsv_lane``
     - placement
     - +47
     - 0
     - not timed
     - 22 edges over, none short
     -
     - 15,753
     - ``place-lane-1.rst``
   * - first placement
     - ``neap_trsv``
     - placement
     - -39
     - -2,707
     - not timed
     -
     -
     - 114,562
     - ``place-top-1.rst``
   * - crossing bounds restored
     - ``neap_trsv``
     - placement
     - -49
     - -255
     - not timed
     -
     -
     - 114,362
     - ``place-top-1.rst``
   * - lane chains folded
     - ``neap_trsv``
     - placement
     - +7
     - 0
     - not timed
     - 9,400 edges short, peak 317%
     -
     - 114,608
     - ``place-top-1.rst``
   * - rows in the spine only
     - ``neap_trsv``
     - placement
     - +31
     - 0
     - not timed
     - none short, peak 145%
     -
     - 114,190
     - ``place-top-1.rst``
   * - SRAM pins straight on tree nets
     - ``trsv_lane``
     - clock tree
     - +24
     - 0
     - +10 (repair margin)
     -
     -
     -
     - ``cts-lane-1.rst``
   * - SRAM pins behind two buffers
     - ``trsv_lane``
     - clock tree
     - +28
     - 0
     - +10 (repair margin)
     -
     -
     -
     - ``cts-lane-1.rst``
   * - first route, ring 2 abutted
     - ``trsv_lane``
     - detailed route
     - not timed
     - not timed
     - not timed
     - 33 edges over derated capacity, none short
     - 1
     -
     - ``route-lane-1.rst``
   * - final run
     - ``trsv_lane``
     - GDS and views
     - +27
     - 0
     - +8
     - 41 edges over derated capacity, none short
     - 0
     - 16,247
     - ``route-lane-1.rst``
   * - lane abstract from the routed lane
     - ``neap_trsv``
     - global route, stopped without pin access
     -
     -
     -
     -
     -
     -
     - ``route-top-1.rst``
   * - pin windows, stock repair
     - ``neap_trsv``
     - global route
     - -234
     - -66,600
     - 10.5% hold cells
     - 35,525 edges over derated capacity
     - 1,208 after round 4, stopped
     -
     - ``route-top-1.rst``
   * - bus held to M4 to M7
     - ``neap_trsv``
     - global route
     - -137
     -
     -
     - 50,038 edges over derated capacity
     -
     -
     - ``route-top-1.rst``
   * - HB cells, port clusters early
     - ``neap_trsv``
     - global route
     - -214
     - -52,326
     - 5.6% hold cells
     - 63,967 edges over derated capacity
     -
     -
     - ``cts-top-1.rst``
   * - final run, no repair at global route
     - ``neap_trsv``
     - GDS with lanes merged
     - -239
     - -31,434
     - -0.1
     - 47,152 edges over derated capacity, none short
     - 0
     - 113,801
     - ``route-top-1.rst``
   * - CI on commit ``db504e5``, RTL after the abort and AHB fixes
     - ``trsv_lane``
     - detailed route
     - +10
     - not reported
     - +8
     - not reported
     - 0
     - not reported
     - CI's own timing of ``route.odb``
   * - CI on commit ``db504e5``, RTL after the abort and AHB fixes
     - ``neap_trsv``
     - detailed route
     - -269
     - not reported
     - +3
     - not reported
     - 0
     - not reported
     - CI's own timing of ``route.odb``
   * - route round 2, setup repair at global route and routed repair
     - ``neap_trsv``
     - GDS stopped at route
     - -1.5
     - -1.5
     - +5.5
     - 47,346 edges over derated capacity
     - 0
     - not reported
     - ``route-top-2.rst``
   * - route round 4, port buffers, test port trees, scan ports per lane
     - ``neap_trsv``
     - detailed route, stopped in repair
     - -19.1 (before repair)
     - -89.5
     - -0.8 (before repair)
     - 6.2% of the die over capacity
     - 0
     - not reported
     - ``route-top-2.rst``
   * - lane with test port trees, dont_touch
     - ``trsv_lane``
     - GDS and views
     - +22.5
     - 0
     - +3.6
     - not reported
     - 0
     - not reported
     - ``signoff-lane-1.rst``
   * - route round 6, inset pass-through stages
     - ``neap_trsv``
     - GDS with lanes merged
     - +5.5
     - 0
     - +5.3
     - 3.3% of the die over capacity
     - 0
     - not reported
     - ``route-top-2.rst``, ``flat-timing-1.rst``
   * - route round 7, a buffer each output port
     - ``neap_trsv``
     - detailed route, stopped unconverged
     - --
     - --
     - --
     - 3.5% of the die over capacity
     - 386 after 13 iterations
     - --
     - ``route-top-2.rst``
   * - sign-off, whole run 4, ``--record``
     - ``trsv_lane``
     - sign-off, SIGNOFF PASS
     - +25.7
     - 0
     - +4.7
     - --
     - 0
     - 10,124 (cells)
     - ``signoff-lane-1.rst``
   * - sign-off, whole run of run 6
     - ``neap_trsv``
     - sign-off, stopped at session end
     - +5.5
     - 0
     - +5.3
     - --
     - 0
     - not reported
     - ``signoff-top-1.rst``
   * - flat timing of run 6 with the lane of ``44db761``
     - both
     - flat timing, SS and FF
     - -15.8 (flat reference)
     - -28.7
     - +0.6
     - --
     - --
     - --
     - ``flat-timing-1.rst``
   * - coverage and mutants, twelve runs
     - both
     - function checks
     - --
     - --
     - --
     - --
     - --
     - --
     - ``coverage-1.rst``, ``mutants-2.rst``
   * - route run 11, port ties and buffers, test trees in pairs, lead 30 ps, M8 and M9 at 7.2 um
     - ``neap_trsv``
     - GDS with lanes merged
     - +6.95
     - 0
     - +5.39
     - 3.4% of the die over capacity
     - 0
     - not reported
     - ``route-top-3.rst``
   * - local CI run of commit ``3053ad6``, 4 threads
     - both
     - every CI step (24 of 24)
     - +11.2 (top, CI's own timing)
     - --
     - +5.4 (top)
     - --
     - 0 (both levels)
     - --
     - ``route-top-3.rst``
   * - route run 12, ties level with their pins, BUFx12f leaves at lane pins, five routed repair rounds
     - ``neap_trsv``
     - GDS with lanes merged
     - +6.71
     - 0
     - +5.20
     - 3.5% of the die over capacity
     - 0
     - not reported
     - ``route-top-3.rst``, ``flat-timing-2.rst``
   * - sign-off, whole run of run 12, ``--record``
     - ``neap_trsv``
     - sign-off, stopped in its DRC deck and mutants
     - +8.1
     - 0
     - +5.9
     - --
     - not judged
     - not reported
     - ``signoff-top-2.rst``
   * - route run 13, pinned threads, CI's netlist, M7 at 3.6 um, twelve routed repair rounds
     - ``neap_trsv``
     - GDS with lanes merged
     - +10.24
     - 0
     - +8.24
     - 5.0% of the die over capacity
     - 0
     - not reported
     - ``route-top-4.rst``
   * - post-route ECO of run 13
     - ``neap_trsv``
     - GDS with lanes merged
     - +6.80 (sign-off +1.8)
     - 0
     - +7.52 (sign-off +6.4)
     - --
     - 0
     - not reported
     - ``route-top-4.rst``
   * - flat timing of run 13 after its ECO
     - both
     - flat timing, SS and FF
     - -55.7 (flat reference)
     - -315.5
     - -4.9 (FF), -30.3 (SS)
     - --
     - --
     - --
     - ``flat-timing-3.rst``
   * - ``make signoff`` in a clean clone of commit ``1cd397b``
     - both
     - lane SIGNOFF PASS; top to global route, then stopped
     - --
     - --
     - --
     - same global route as run 13
     - --
     - --
     - ``route-top-4.rst``
   * - sign-off, whole lane run on its rebuilt GDS
     - ``trsv_lane``
     - sign-off, SIGNOFF PASS
     - +25.7
     - 0
     - +4.7
     - --
     - 0
     - 10,124 (cells)
     - ``signoff-lane-2.rst``
   * - sign-off, whole run of run 13 after its ECO, ``--record``
     - ``neap_trsv``
     - SIGNOFF FAIL: 26 passed, levels failed (lane run beside it)
     - +1.8
     - 0
     - +6.4
     - --
     - 0 judged
     - 142,495 (die)
     - ``signoff-top-3.rst``
   * - ``make signoff`` in a clean clone of commit ``006ed12``, and local CI of that commit
     - both
     - lane SIGNOFF PASS; top SIGNOFF OPEN (28 passed; electrical, mutants open); CI 26 of 26
     - +1.8
     - 0
     - +4.1 (SS), +6.4 (FF)
     - --
     - 0 judged
     - 142,495 (die)
     - ``signoff-top-4.rst``
   * - clock-net slew and B0 net classes on the A0 layouts of commit ``006ed12``
     - both
     - measured; clock slew FAIL at both levels (lane 70.9 ps, top 99.2 ps); top 15 nets B0 cannot mend
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b0-nets-1.rst``
   * - closure runs 14 to 19: port bands, clock slew fixes, lane clock balance; run 17 kept
     - top (lane rebuilt)
     - run 17 routed with its ECO; sign-off slack and electrical pass, own clock-net check fails on 22 pins
     - +24.4
     - 0
     - +6.2 (FF), +9.3 (SS)
     - 4.0% of the die above 100% at global route
     - 0
     - 147,975 (die)
     - ``closure-top-1.rst``
   * - B0 ECO, first runs on the A0 lane and top of commit ``006ed12``
     - both
     - lane B0 routed and checked (electrical, sdc, check-b0 pass); top stopped in its first round on router violations
     - +22.4 (lane)
     - 0
     - +3.35 (lane, FF at 10 ps)
     - --
     - 0 (lane)
     - --
     - ``b0-lane-1.rst``, ``b0-top-1.rst``
   * - whole sign-off of run 17 at both levels, then ``levels``, ``power`` and ``ir`` of the top again
     - both
     - lane SIGNOFF OPEN (electrical, 1 pin); top SIGNOFF FAIL (placement tool error, clocks, sdc, levels, record)
     - +24.4
     - 0
     - +6.2 (FF), +9.3 (SS)
     - --
     - 0 judged (303 of 1,512 windows)
     - 147,975 (die)
     - ``signoff-top-5.rst``
   * - closure runs 20 to 22: scan-input false path, test trees after the tree, the lanes fed from the root (21), slew repair again and a smaller routed margin (22); run 20 kept
     - top (lane rebuilt in 20)
     - run 20 routed with its ECO; runs 21 and 22 stopped in the ECO on router shorts under the east store macros
     - -33.7 (run 20)
     - -1,011 (run 20, 133 ends)
     - +4.0 (FF), +6.8 (SS)
     - 4.8% of the die above 100% at global route (run 20)
     - 0 (run 20)
     - 147,975 (die)
     - ``closure-top-2.rst``
   * - whole sign-off of the lane of run 20
     - ``trsv_lane``
     - SIGNOFF PASS, 28 checks
     - +39.4
     - 0
     - +7.9 (FF), +9.4 (SS)
     - --
     - 0 judged (52 of 260 windows)
     - 24,275 (die)
     - ``signoff-lane-3.rst``
   * - B0 on the A0 layouts of run 20
     - both
     - lane SIGNOFF PASS (29 checks); top B0 routed clean, sign-off in ``signoff-top-6.rst``
     - +39.4 (lane), -31.8 (top)
     - 0 (lane)
     - +2.9 (lane), +2.1 (top) at 10 ps
     - --
     - 0
     - --
     - ``b0-lane-2.rst``, ``b0-top-2.rst``
   * - closure run 23: the ECO trim (SLVT swaps, drivers sized, chains laid out again) on the ECO output of run 20, twelve tries
     - top
     - tries 10 and 11 routed clean; tries 2 to 9 and 12 left shorts on M4 below the first east pin channel; on branch ``eco-trim``, whose commits are not in this repository
     - +8.9 (try 11, ``--only slack,electrical``)
     - 0
     - +4.6
     - --
     - 0 (tries 10, 11)
     - 147,975 (die)
     - ``closure-top-3.rst``
   * - register block relayout, runs 24 to 27: RTL of ``d6b11f0``, route-clean step (25 on), pass-through registers in a checkerboard (27); run 27 kept
     - top (lane rebuilt, unchanged)
     - runs 24 and 26 stopped in detailed route on shorts, run 25 lost at a machine stop; run 27 signed off in A0 and B0 (both OPEN on port skew and the placement tool row, B0 also on three outputs and three slew pins; drc still running when recorded)
     - met in sign-off (run 27); -2.8 at global route (26)
     - 0 (run 27)
     - met (run 27)
     - --
     - 369 (24), 8 (26), 0 (27)
     - 147,975 (die)
     - ``registers-reset-1.rst``
   * - run 28: the top again from the clock tree, port clusters' lead from the mean of their clock, the ECO's test-port slew step, the B0 ECO's sizing and setup recovery
     - top (lane of run 27)
     - A0 SIGNOFF OPEN on the placement ``tool:`` row alone; B0 OPEN on it and one slew pin (110.6 ps); lane A0 and B0 SIGNOFF PASS
     - +5.7 (A0), +7.3 (B0) in sign-off
     - 0
     - +4.3 (A0), +2.3 (B0)
     - --
     - 0
     - 147,975 (die)
     - ``port-skew-1.rst``
   * - run 29: the B0 ECO of ``0e610bd`` (long straight nets 35 % under the slew limit, drivers sized to ``BUFx24``) on the A0 top of run 28
     - top B0
     - SIGNOFF OPEN on the placement ``tool:`` row alone (29 passed)
     - -50.4 in the ECO's timing (``scan_out[15]``); +6.0 in sign-off
     - 0
     - +0.8 at 10 ps
     - --
     - 0
     - 147,975 (die)
     - ``b0-long-runs-1.rst``
   * - run 30: the top again from the clock tree, every clock net held under 55 ps on its estimate (drivers sized or split, feed buffers and port clusters kept off taps over it), the ECO's setup repair at 10 % of area per 1 % of period; its B0 with ends behind nets of 60 um or more padded to 15 ps of hold
     - top A0 and B0 (lane of run 27 and B0 lane of run 28, rebuilt byte for byte)
     - A0 and B0 SIGNOFF OPEN on the placement ``tool:`` row alone (28 and 29 passed); lane A0 and B0 SIGNOFF PASS; every clock pin within 70 ps
     - +20.9 (A0), +16.1 (B0) in sign-off
     - 0
     - +5.2 (A0), +0.7 (B0)
     - --
     - 0
     - 147,975 (die)
     - ``clock-slew-1.rst``
