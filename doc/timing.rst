Timing
======

NEAP-TRSV runs on two clocks. The core clock ``clk`` times the lanes, the
dispatcher, the crossbar, the solution store, the streams and the memory return
bus. The AHB-Lite clock ``hclk`` times the register block. The two clocks are
asynchronous, and every signal that passes between them goes through a
synchronizer or is held data qualified by one. The constraints are
``constraints/neap_trsv.sdc`` for the top and ``constraints/trsv_lane.sdc`` for
the lane. Both are written in ps and fF.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 900 ps (1.11 GHz)
     - 10,000 ps
     - lanes and every top unit but the registers
   * - ``hclk``
     - ``hclk``
     - 2,500 ps (400 MHz)
     - 10,000 ps
     - AHB-Lite registers

Cycle budget
------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with RVT flops. A
``clk`` cycle leaves about 0.67 ns of logic between two scan flops, which is
the figure that the RTL is pipelined for.

.. list-table:: One ``clk`` cycle at SS
   :header-rows: 1

   * - item
     - ps
   * - period
     - 900
   * - setup uncertainty
     - 30
   * - clock to QN of ``SDFHx1_ASAP7_75t_R`` at a typical load
     - 110
   * - setup of ``SDFHx1_ASAP7_75t_R``
     - 41
   * - 5% late derate on the logic and 5% early derate on the capture clock
     - about 50
   * - left for logic and wires
     - about 670

The clock to QN figure is 74 ps into 1 fF with a sharp clock edge and grows to
about 110 ps at the loads and clock slew of a placed design. The SRAM macros
give read data 218 ps after the clock at their typical view, and 240 ps once
derated by 10%, which is why their read data is registered at the macro with no
logic ahead of the register.

Uncertainty, derates and limits
-------------------------------

Every clock gets 30 ps of setup uncertainty and 5 ps of hold uncertainty in
both modes. Cell and net delays are derated by 5% early and late. The SRAM
macros have a typical view only, so their cell delays are derated by 10% early
and late. The hardened lane has a view for each corner and takes the common 5%
at the top.

Signal nets may have a transition of at most 160 ps and clock nets of at most
70 ps. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF. Set ``SDC_NO_DRIVERS=1`` when you write the lane's timing views, because
the abstract would otherwise count the clock driver into every arc.

Modes
-----

One constraint file serves both modes of a level. The file reads the mode from
the Tcl variable ``SIGNOFF_MODE``, then from the environment variables
``SIGNOFF_MODE`` and ``SDC_MODE``, and takes ``func`` when none is set.
Sign-off sets ``SIGNOFF_MODE`` for each ``[[mode]]``. Synthesis and the layout
flow use ``func`` unless you set ``SDC_MODE``.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``, ``test_mode``
     - clocks
     - port budgets
   * - ``func``
     - 0 by case analysis
     - 900 ps and 2,500 ps
     - as in the tables below
   * - ``shift``
     - 1 by case analysis
     - both 10,000 ps
     - half the period on every port

Note that in ``shift`` the functional paths through the D inputs of the scan
flops are cut by case analysis once the chains exist, so only the chains and
the enable trees are timed there.

Top port budgets
----------------

Port budgets are external delays counted from the mean clock arrival at the
registers of the clock. The constraints take that reference from
``at_mean_arrival``, which gives the plain clock before clock tree synthesis
and a reference register near the mean after it. Every minimum delay is 0.

In the top alone, ``at_mean_arrival`` sees only the top's own registers,
because a lane is a timing view whose registers lie behind its clock pin. Flat
timing reads the lanes' netlists and takes the mean over both levels, 54,660
lane registers against 10,367 of the top. The two references agree only if the
lanes' registers sit at the same mean arrival as the top's. The tree builder
balances a lane's clock pin against the latest lane register
(``max_clock_tree_path`` of the view), 30 ps behind the mean at SS, so the
lanes' registers came 37 to 48 ps early and flat timing missed on the top's
port paths. The clock tree hook therefore delays each lane's clock pin until
the lanes' mean, which the lane's views give beside the Liberty files, meets
the top's (*Floorplan*, Clock tree). The port budgets then count from the
mean arrival of the whole ``clk`` domain in both runs, and the reference
register of the top lies within a few picoseconds of it.

.. list-table:: Port budgets of ``neap_trsv`` in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``mat0_*`` to ``mat3_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``rhs_*``, ``sol_*``
     - ``clk``
     - 405 ps
     - 405 ps
   * - ``mrb_in_*``, ``mrb_out_*``
     - ``clk``
     - 495 ps
     - 495 ps
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
   * - ``rst_n``, ``hresetn``
     - none
     - bounded to one period of the clock that each resets (900 ps and
       2,500 ps)
     -

The scan ports keep half a period outside the block in ``func`` too, as the
limits require of every port. Run 17 was built with a tenth of the period on
them in ``func``, which sign-off's constraint check rejects, and that budget
was taken back (``runs/signoff-top-5.rst``). At half a period, the wires from
the die edge over a lane to its scan pins, behind the port band's buffer,
missed by up to 57 ps in runs 15 and 16 (``runs/closure-top-1.rst``). Since
run 20 no setup is timed from the scan inputs in ``func`` (see Timing
exceptions), and the scan outputs keep their half-period budget: flat timing of
run 20 reads -16.7 ps on the worst of them at SS.

Chains 0 to 38 hold ``clk`` registers and chain 39 holds the ``hclk``
registers, so the scan ports are constrained on the clock of their chain before
the chains are stitched.

Lane port budgets
-----------------

Every lane port but the test pins is registered at the lane edge, and the
lane's pins face the spine. Each one is driven by, or drives, a register of the
top in the spine a short distance away. The lane budgets give the top's share of
that path and leave the rest to the lane.

The lane has all of its ports in the 100 um at the inner end of its spine
edge. In the top these stretches lie in the middle of the spine (x from 154 to
380 um), which holds no macro and carries the crossbar, the dispatcher and the
stream slices, as the Floorplan guide describes under Top outline and spine. A
route from such a spine register to a lane pin is therefore at most about
100 um, which costs about 75 ps at SS with its buffers. The clock skew between
the top and the lane may reach 120 ps across the hierarchy, and half of it is
charged to each side of the boundary.

.. list-table:: Derivation of the lane budgets
   :header-rows: 1

   * - item
     - input (top register to lane pin)
     - output (lane pin to top register)
   * - clock to QN of the top register
     - 110 ps
     -
   * - route and buffers in the spine
     - 75 ps
     - 75 ps
   * - setup of the top register
     -
     - 41 ps
   * - 5% derate on the route
     - 10 ps
     - 10 ps
   * - half the skew between the levels
     - 60 ps
     - 60 ps
   * - sum
     - 255 ps
     - 186 ps
   * - budget
     - 300 ps
     - 300 ps

.. list-table:: Port budgets of ``trsv_lane``
   :header-rows: 1

   * - ports
     - input delay in ``func``
     - output delay in ``func``
     - ``shift``
   * - ``rst_n``, ``mat_*``, ``xb_*``, ``ctl_*``, ``sts_*``
     - 300 ps
     - 300 ps
     - 5,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 450 ps
     - 450 ps
     - 5,000 ps

The lane then has 570 ps from each pin to its port register, far more than the
register next to the pin needs. The spare time is kept on the lane side on
purpose, because the lane is closed first and its views fix what the top sees.
The lane's sign-off configuration holds the same figures as its port limits.

Timing exceptions
-----------------

Each exception has its reason in a comment above it in the constraints, and
sign-off checks that every one of them matches paths. No false path or clock
group covers a whole clock, so every crossing keeps a bound on its delay.

.. list-table:: Exceptions
   :header-rows: 1

   * - exception
     - level
     - reason
     - proof or test
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both
     - selects the mode: 0 in ``func``, 1 in ``shift``
     - both modes are timed at sign-off, and the scan shift simulation runs
       every chain
   * - ``set_max_delay -ignore_clock_latency`` of one period of its clock
       from ``rst_n`` (900 ps) and ``hresetn`` (2,500 ps), with
       ``set_false_path -hold``
     - top
     - both resets are asynchronous and enter reset synchronizers only, in
       both clock domains
     - sign-off's crossing check with the ``reset`` scheme, and the testbench
       runs of each reset alone in mid traffic
   * - ``set_max_delay -ignore_clock_latency`` of 900 ps between ``clk`` and
       ``hclk`` registers in both directions, with ``set_false_path -hold``
     - top
     - the clocks are asynchronous, and every crossing ends in a two-flop
       synchronizer or in held data that a synchronized request or toggle
       qualifies
     - sign-off's crossing check (``synchroniser`` and ``qualified`` schemes),
       and the argument below
   * - ``set_false_path -setup -from`` every ``scan_in`` bit, in ``func`` only
     - top
     - a scan input reaches only scan-data (SI) pins, of top registers and
       through a lane's ``scan_in`` pins of lane registers, and a scan register
       takes SI only while ``scan_en`` is 1, which ``func`` holds at 0; the
       hold checks stay, as sign-off asks of a clocked port
     - the equivalence of the routed netlists with ``scan_en`` at 0 to the RTL,
       which reads no scan input (sign-off's ``equiv`` and ``rtl`` checks), and
       ``make check-scan``, which fails where a scan input reaches any pin other
       than SI (seen to fail on a netlist with one data pin moved onto
       ``scan_in[5]``)

The scan inputs kept their half-period budget in ``func``, as the limits ask of
every port, and were timed to it until run 20. At that budget the path from
``scan_in[3]`` into lane 0 missed setup by 69.2 ps on the routed top of commit
e4212ab, through 141 ps of the lane's own hold buffers on its scan input, and
global-route repair spent its rounds on it: the run that did the same repair
with a tenth of the period on these ports (run 17) met setup everywhere else.
A scan input is never taken at the functional clock, so the path is false in
``func``; in ``shift`` every scan path is timed at 10 ns. The scan outputs stay
timed in ``func``.

The 900 ps bound keeps held data ahead of its qualifier. A command payload is
written on the same ``hclk`` edge that raises the request. The ``clk`` side
takes the payload on the edge after the second synchronizer stage rises, at
least two ``clk`` periods (1,800 ps) after the request can first be sampled,
while the payload reaches its register within 900 ps. The status snapshot is
written on the ``clk`` edge that flips its toggle, and the ``hclk`` side takes
it at least two ``hclk`` periods (5,000 ps) later. The payload stays until the
request has been acknowledged, and the snapshot until the next run ends, which
takes a new command through the command crossing.

The lane has no exception but the case analysis, since it has one clock and
takes its reset synchronously from the top.

Synthesis results
-----------------

Both levels are synthesized at the slow corner in ``func``. The lane is built
alone, and the top with the lanes as black boxes timed by the lane's slow
view. The first full-size runs gave these figures, and the run records hold
the details.

.. list-table:: First synthesis at SS
   :header-rows: 1

   * - level
     - cells
     - flops
     - RVT
     - LVT
     - SLVT
     - slack by the layout estimate
   * - ``trsv_lane``
     - 51,953
     - 13,665
     - 79.5%
     - 12.1%
     - 8.4%
     - +9 ps
   * - ``neap_trsv``
     - 30,348
     - 10,536
     - 90.2%
     - 6.9%
     - 2.8%
     - -69 ps

The cell counts include the macros (11 in the lane, 12 SRAM macros and 4
lanes in the top). SLVT must stay at or under 28% of the cells, and synthesis
stops before it writes a netlist that breaks this.
