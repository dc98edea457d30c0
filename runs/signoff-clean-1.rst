Release sign-off: one make signoff from a clean clone
=====================================================

``make signoff THREADS=4`` ran from a fresh clone of commit ``3005883`` in a
folder of its own, with an empty ``build/``. It synthesized both levels, laid
out the lane and the top, ran the B0 ECO on both, ran the four sign-off
configurations and every own check, and wrote the hand-off views. It started
at 06:21 and ended at 11:03, with two other layout and sign-off jobs
sharing the machine. The lane's and the top's final DEFs are byte for
byte those of run 20 (``closure-top-2.rst``), which CI had rebuilt the same way.

The clone lies outside the project's own checkout, so the command found no
locked limits to compare and reported ``lock`` as not applicable. The limits
are the same files, and ``lock`` passes in the checkout.

Sign-off runs
-------------

==================  ==============================================  ============================================
configuration       verdict                                         open or failed
==================  ==============================================  ============================================
``trsv_lane``       SIGNOFF PASS, 28 checks                          --
``neap_trsv``       SIGNOFF OPEN, 25 checks passed                   placement (tool), slack, clocks, electrical
``trsv_lane_b0``    SIGNOFF PASS, 29 checks                          --
``neap_trsv_b0``    SIGNOFF OPEN, 26 checks passed                   placement (tool), slack, clocks, electrical
==================  ==============================================  ============================================

The top's open checks are its pending rows::

    OPEN  placement    3 of 4 items passed, 45 s
            error legal: check_placement gave no verdict; see build/signoff/neap_trsv/placement/legal.log
    OPEN  electrical   7 of 13 items passed, 744 s
            fail slew/func/SS: 21 pins over; worst load_slew123238/A 0.411 ns (at most 0.16), port_band_buffer44796/Y 0.4049 ns (at most 0.16)
    OPEN  slack        41 of 42 items passed, 745 s
            fail setup/func/SS: -0.033738 ns (at least 0), mrb_in_data[257] to u_passthrough.data_stage1[257]$_DFF_P_/D; 133 of 23726 endpoints miss, by 1.011 ns in all
    OPEN  clocks       15 of 16 items passed, 2837 s
            fail port_skew/func/SS/clk: 0.045349 ns (at most 0.045), u_passthrough.data_stage1[192]$_DFF_P_/CLK at 0.6274, mean 0.6728; 19 of 3511 port registers over
    SIGNOFF OPEN neap_trsv (not signed off): 25 passed; open: placement, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Figures of the top: power 518.22 mW, hold +4.0 ps, mutants and coverage as in
``signoff-top-6.rst``, DRC 0 on the windows that the deck ran.

Own checks
----------

``make signoff`` ended with ``signoff: failed: check-targets check-clock-slew
flat-timing flat-timing-b0``; every other step passed.

=========================  ====================================================
check                      result
=========================  ====================================================
``check-targets``          lane 6 of 6; top 5 of 6, ``pass_stage_one`` -35.0 ps
``check-reset``            19 of 19
``check-floorplan``        41 of 41
``check-clock-slew``       9 of 10: 41 of 12,111 top clock pins over 70 ps,
                           worst 88.4 ps at ``sram_clock_feed_8/A``
``flat-timing`` (A0)       SS 10 of 12: setup -40.3 ps (174 ends), lane
                           ``scan_out`` -16.7 ps; skew 88.8 ps; FF 12 of 12
``flat-timing-b0``         SS 10 of 12: setup -93.1 ps (177 ends), lane
                           ``scan_out`` -46.1 ps; skew 88.7 ps; FF 12 of 12
``equiv-b0-a0-*``          both levels EQUIVALENT
``check-scan``             lane 10 of 10, top 42 of 42
``check-b0``               9 of 9 at each level (0.149% and 0.364% added)
``handoff``                both revisions and levels written
=========================  ====================================================

The failing own checks are rows of ``signoff/pending`` except the B0 flat
setup (-93.1 ps) and ``scan_out`` (-46.1 ps), which have no row of their own;
they follow from the A0 top's setup miss on the same tree, which B0 keeps.

Mutants that survive: lane 1, 12 and 16 of the whole draw and 105 of the
control draw; top 8, 16, 18 and 30, and 103 and 106. Both levels pass their
bars (lane 27 of 30 and 19 of 20, top 26 of 30 and 18 of 20).

Outcome
-------

The chain of ``make signoff`` runs from a clean clone. The lane is signed
off in both revisions. The top is SIGNOFF OPEN in both, on its pending rows
alone, so no release tag was made. Run 23 (``closure-top-3.rst``) found a fix
for the top's setup, which is on branch ``eco-trim``. A whole A0 run of the top
with it, made in a worktree of that branch on the ECO stage of run 20, read
setup +9.2 ps, 10 slew pins and the same port skew, with ``levels`` and
``record`` failing only because that worktree borrowed the lane's sign-off
folder; its B0 was built but its sign-off run did not finish.
