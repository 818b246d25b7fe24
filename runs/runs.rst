Carnelian-MOT runs
==================

Every run that decided something is listed here, failed ones included.
Timing is at the slow corner (ASAP7 SS) in func mode, with 33 ps of setup uncertainty and 5% derates.
Slack before the clock tree is with ideal clocks; "est." marks the synthesis tool's own estimate of the
layout.
Figures that depend on the SRAMs rest on the fakeram Liberty, which is one abstract view used at every
corner, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - synth-32
     - 32 lanes
     - synthesis
     - +16 est.
     -
     -
     -
     -
     - 60,918
     - 17,583
   * - synth-16
     - 16 lanes
     - synthesis
     - +10 est.
     -
     -
     -
     -
     - 55,911
     - 17,073
   * - place-1
     - 16 lanes
     - detailed placement
     - -32.9
     - -467
     -
     -
     -
     - 60,393
     - 18,680
   * - place-2
     - quadratic split
     - detailed placement
     - -19.6
     - -124
     -
     -
     -
     -
     -
   * - route-1
     - quadratic split
     - routed, flow's own timing
     - +12.6
     - 0
     - +4.1
     - 0 after global route
     - 0
     - 67,460
     - 19,279
   * - full-1
     - commit f60676e
     - whole sign-off
     - +42.7
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 65,803
     - 9,544 logic, 9,609 macros
   * - full-2
     - commit f60676e (flow e532a52)
     - whole sign-off with --record
     - +42.7
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 65,803
     - 9,544 logic, 9,609 macros
   * - route-2
     - frozen
     - routed, flow's own timing
     - +32.1
     - 0
     - +7.0
     - 0
     - 0
     - 64,982
     - 19,031 with macros
   * - route-3
     - frozen
     - routed, flow's own timing
     - +17.7
     - 0
     - +8.2
     - 0
     - 0
     - 64,994
     - 19,091 with macros
   * - route-4
     - frozen
     - routed, flow's own timing
     - +32.1
     - 0
     - +7.0
     - 0
     - 0
     - 64,982
     - 19,031 with macros
   * - route-5
     - frozen
     - routed, flow's own timing
     - +22.8
     - 0
     - +7.2
     - 0
     - 0
     - 66,589
     - 19,186 with macros
   * - full-3
     - frozen (flow f19ca4a)
     - stopped after crossings failed
     -
     -
     -
     -
     -
     -
     -
   * - full-4
     - frozen (flow 8b6332c)
     - whole sign-off with --record
     - +34.2
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 66,579
     - 9,577 logic, 9,609 macros
   * - full-5
     - frozen (flow e4ef168)
     - whole sign-off
     - +34.2
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 66,579
     - 9,577 logic, 9,609 macros
   * - synth-cov
     - commit ab227c9
     - synthesis
     - +24 est.
     -
     -
     -
     -
     - 57,315
     - 17,265
   * - hook-1
     - commit 67a49fa
     - routed, no sign-off
     - +16.7
     - 0
     - +6.9
     - 0
     -
     - 66,359
     - 19,191
   * - gate-1
     - commit fa818fa
     - routed, no sign-off
     - +37.0
     - 0
     - +6.4
     - 0
     -
     - 63,336
     - 19,157
   * - gate-2
     - commit eb6c6e9
     - routed, no sign-off
     - +39.9
     - 0
     - +4.3
     - 0
     -
     - 61,011
     - 18,952
   * - gate-3
     - commit eb6c6e9
     - routed, no sign-off
     - +46.0
     - 0
     - +6.2
     - 0
     -
     - 62,484
     - 19,107
   * - gate-4
     - commit c135d75
     - routed, no sign-off
     - +35.3
     - 0
     - +6.2
     - 0
     -
     - 60,099
     - 18,810
   * - gate-5
     - commit c135d75
     - routed, no sign-off
     - +21.8
     - 0
     - +7.9
     - 0
     -
     - 59,511
     - 18,786
   * - gate-6
     - commit 952a882
     - routed, no sign-off
     - +41.3
     - 0
     - +5.1
     - 0
     -
     - 60,526
     - 18,888
   * - full-6
     - second freeze (flow 03bda86)
     - whole sign-off, SIGNOFF FAIL
     - +41.6
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 58,698
     - 9,105 logic, 9,609 macros
   * - full-8
     - second freeze (flow 663d9c2)
     - whole sign-off, SIGNOFF FAIL
     - +55.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 61,266
     - 9,422 logic, 9,609 macros
   * - a1-signoff-1
     - revision A1 on full-8's layout (commit d51853d)
     - ECO route and whole sign-off, SIGNOFF FAIL
     - +55.8
     - 0
     - +6.9 (FF)
     -
     - 0
     - 61,256
     - 9,422 logic, 9,609 macros

The RTL of commit f60676e is the frozen RTL (Carnelian-MOT specification, RTL freeze); the runs after
full-1 change the flow, the constraints and the sign-off configuration only, and name the commit of
those.

Records
-------

SOLVER_LANES (synth-32, synth-16)
  The first full synthesis at 32 lanes gave 60,918 cells, 35,496 of them in the solver against a plan of
  24,000.
  The solver alone came to 28,607, 31,876 and 41,274 cells at 16, 32 and 64 lanes, because its 64
  columns of distances, potentials, predecessors and owners in flops, each with an enable, are most of it
  whatever the lane count.
  SOLVER_LANES was set to 16, the setting nearest the planned 50,000 placed cells.
  A step then takes 9 cycles, and the worst-case solve 21,314 cycles.
  Even at 16 lanes the placed count is about 65,000, so the planned size of 50,000 is corrected to the
  measured count, and nothing was cut or padded.

  .. list-table::
     :header-rows: 1

     * - unit
       - plan
       - synthesis, 16 lanes
     * - u_solver
       - 24,000
       - 30,518
     * - u_kalman
       - 8,000
       - 8,682
     * - u_gate_lane
       - 5,500
       - 7,505
     * - u_packer_a and u_packer_b
       - 1,200
       - 1,767
     * - u_track_mgr
       - 2,000
       - 3,193
     * - u_trk_egress
       - 800
       - 990
     * - u_det_ingress and u_frame_ctrl
       - 1,500
       - 361
     * - u_ahb_regs, u_cfg_sync and u_status_sync
       - 2,500
       - 2,771
     * - total
       - about 47,000
       - 55,911

  The gate lane's exact quadratic form alone is about 5,400 cells (three 24 by 33 and three 16 by 16
  products), so its budget could not hold.

Quadratic form (place-1 to place-2)
  The first placed layout missed setup by 32.9 ps (TNS -467 ps).
  Every failing path ran from ``u_gate_lane/form_xy`` through ``u_gate_lane/u_quadratic`` into
  ``low_sum`` and ``high_sum``: one cycle held a partial-product array, a chain of 13 full adders and a
  46-bit carry-propagate add.
  Each product is now registered on its own, which adds one cycle to the gate pipeline (64 cycles a row
  plus 13 a phase), and the Kalman multiply stage splits its second operand into bytes.
  Placed without repair, WNS went from -32.9 to -19.6 ps and TNS from -467 to -124 ps; after the clock tree
  and repair the quadratic paths read +45 ps, against +27.9 ps before.
  The gate lane grew from 7,505 to 8,159 cells.

Solver loop (DR-07, DR-11)
  In place-1, the paths into the running minimum (``u_solver/column_minimum``) had +95.9 ps and those
  from the end-at-dummy decision (``u_solver/dummy_below``, which drives ``end_at_dummy``) +720.8 ps,
  above the 400 ps that the planned non-assignment change needs.

Mutants (mutants-1 to mutants-3)
  The first mutant run caught 23 of 30 mutants over all modules (26 needed) and 18 of 20 in control
  logic.
  After the RTL split the draw changed and the same bench caught 25 of 30.
  Two scenarios and two runs were added: ``rows`` makes every slot in turn the highest live row above
  scattered lower rows, ``limits`` drives saturation in predict, update and the gate and distances at
  every threshold, ``test=edges`` replays both with trk_ready stalls before every word, and
  ``test=link`` checks that no event is seen in the first fab cycles after a fabric reset.
  The bench then caught 28 of 30 and 18 of 20, and so it did in full-1.
  The survivors are a mutant of the x-y cross terms of the Kalman step, which no input reaches because
  births, Q and R are diagonal and the axes never couple; a macro clock-gate enable stuck at 1, which
  changes only power; and two orderings of frame-control events that the controller never produces.
  The cross terms are a known weakness of the tests: the gate's m_xy products are always zero in every
  reachable state.

Whole sign-off (full-1)
  The first whole run of ``signoff run signoff/carnelian_mot.toml`` failed three checks and passed the
  rest, timing included in both modes at SS, TT and FF.

  .. code-block:: text

     FAIL  structure  unread_input: 31 unread inputs not listed (ahb_haddr[0], ahb_haddr[1], ahb_hsize ...)
     FAIL  crossings  unlisted/func: 244 crossings with no [[crossing]] entry
     ERROR record     runs/signoff.csv has no row for carnelian_mot
     setup +42.7 ps func SS, hold +6.5 ps FF, IR drop 1.78%, power 41.3 mW, 0 router violations

  The unread inputs are the byte offset, size, htrans bit 0, write-data bits 31 to 24 and the ignored
  detection bits; they are now listed with their reasons, and ``--only structure`` then passes (7 of 7).
  The crossings are now listed by scheme (reset, synchroniser, and the configuration and status words
  as qualified data, and the scan output of the fab_clk chain as other, since it carries data only in
  shift mode); ``--only crossings`` then passes (9 of 9).
  An earlier quick timing run had shown 57 ports with no buffer and 4 slew misses on a clock-gate net of
  u_trk_mean; both were mended in the flow before full-1, whose electrical check passed 13 of 13.
  The next whole run on that layout is full-2.

Whole sign-off with --record (full-2)
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout rebuilt the same layout as full-1 (the same
  figures to the last digit) and passed 28 checks.
  record failed only because its pending row still stood over a check that now passed; five checks were
  not applicable (frozen, antenna, rebuilt, levels, faults: no frozen database, the kit has no antenna
  rules, no committed view is listed as rebuilt, no hardened block, no project-specific fault listed).
  The project's own checks then ran on the routed layout for the first time, and the spare share
  failed there: 1.97% of cell area, against 2.07% on the placed layout, because the spares' budget
  allowed 6% of growth after global placement and the routed layout grew more.

  .. code-block:: text

     FAIL  record  fail pending/*: nothing fails under the pending row carnelian_mot:record: remove the row
     SIGNOFF FAIL carnelian_mot (not signed off): 28 passed; failed: record
     check-layout-figures: FAIL, spares: 1.97% of cell area (target 2%), farthest point (146, 96) 22.7 um

Scan port delays in the functional mode (route-2)
  In full-2, before repair behind the tree, 198 register scan inputs missed hold, the worst by 265.8 ps
  (func, SS).
  The functional constraints gave the scan ports zero delays on the ideal core_clk, so the port paths
  were timed against the whole insertion delay of the tree; no data moves on them with scan_en low.
  The ports now take the clock of their chain at its registers' mean arrival, as in the shift mode.
  Before repair the scan-input misses fell to a worst of 25.2 ps (the shift-mode chain paths), and the
  routed layout lost 831 cells (65,813 to 64,982) and 121 um2, with the flow's setup slack at +32.1 ps.

Fixed outline (route-3, route-4)
  At RTL freeze the outline that the netlist gives was written into the flow as a fixed size.
  Taken as written, 147.420 um differed from the derived 546 rows by a rounding step, and the north
  strip's region moved down by 1 nm; the layout then differed throughout, with the flow's setup slack at
  +17.7 ps instead of +32.1 ps (route-3), which shows how much a small change moves this flow's result.
  A fixed size is now snapped to rows and sites as a derived one is, and route-4 reproduced route-2.

Spare share on the routed layout (route-5)
  The spares' budget now allows 10% of growth after global placement.
  The spares grew from 190.6 to 198.2 um2 (1,536 cells in 71 clusters), and on the routed layout they
  came to 2.04% of cell area, with every point of the core within 22.7 um of a spare flop.
  The layout differed throughout again: repair on the global routes resized 4,763 cells and added 935
  buffers for a setup miss of 5.1 ps, and 860 hold buffers for the 5 ps hold margin on the shift-mode
  chain paths; the routed layout holds 66,589 cells.

Stale crossing entry (full-3)
  With the scan ports timed on their own chain's clock, the crossing entry for the fab_clk chain's scan
  output matched nothing, and crossings failed on it; the run was stopped and the entry removed
  (``--only crossings,structure`` then passed, 7 of 7 each).

Whole sign-off (full-4)
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8b6332c rebuilt synthesis, the
  layout and the views in about 5 minutes, then ran the whole sign-off at -j 8 (38 minutes) and the
  project's own checks.
  The sign-off passed, and wrote runs/signoff.csv, which the next whole run compares against.

  .. code-block:: text

     PASS  crossings    7 of 7 items passed
     PASS  slack        42 of 42 items passed
     PASS  clocks       16 of 16 items passed
     PASS  ir           2 of 2 items passed
     PASS  mutants      2 of 2 items passed
     N/A   faults       no [[fault]] is listed for this run
     N/A   record       14 figures were written to runs/signoff.csv, not compared
     figures: bench_frame_cycles=28876 synth_cells=56577 die_area_um2=36455 core_area_um2=34780
       cell_area_um2=9576.5 power_mw=41.208 setup_slack_ns=0.034206 hold_slack_ns=0.006157
     SIGNOFF PASS carnelian_mot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     check-scan: PASS, 16 chains (10441 flops) shift 10599 known bits in and out
     check-reset-x: PASS, RTL: 6 control outputs known in 651 samples over 200 fab_clk cycles after reset;
       synthesized netlist: the same
     check-layout-figures: PASS, utilization 55.6% (at most 56%), SLVT 2.5% of cells (at most 32%);
       spares: 2.04% of cell area (target 2%), farthest point (146, 96) 22.7 um from a spare flop
     check-focus: PASS, into the running minimum +84.0 ps (floor +0.0), from end_at_dummy +728.5 ps
       (floor +400.0) at func_slow, routed and extracted

  Against full-1: setup +42.7 to +34.2 ps (func, SS), hold +6.5 to +6.2 ps (FF), power 41.3 to 41.2 mW,
  IR drop 1.78% (VSS; VDD 1.16%) in both, clock skew 19.8 to 29.1 ps, port registers within 11.9 and
  15.1 ps of the mean arrival, insertion delay 261 ps at SS; cells 65,803 to 66,579.
  Written down from the run's notes: the rtl check compared 527 of its 32,961 points (the gate lane's
  quadratic-form products) by 20,000 random cycles, not by proof; the drc check ran the deck on 80 of the
  die's 400 windows; 53,769 markers of 17 rules that stock blocks also break were not judged; the SRAMs'
  power is the limits' estimate.

Whole sign-off with faults and record (full-5)
  After full-4, the configuration gained a fault for each of the project's own checks (an open scan
  input, the output valid flop without its reset, every LVT cell made SLVT, core_clk 400 ps faster, a
  NAND2 of the solver made an AND2), and ``make signoff`` gained a proof of the routed netlist against
  the RTL.
  ``make signoff`` on a clean checkout of commit e4ef168 rebuilt the same layout (every figure equal to
  full-4's) and took 48 minutes.

  .. code-block:: text

     PASS  faults       5 of 5 items passed, 177 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS carnelian_mot: 30 passed; not applicable: frozen, antenna, rebuilt, levels
     check-equivalence-final: PASS, build/layout/results/6_final.v proved equal to the RTL with scan_en = 0

  The other own checks gave the same lines as in full-4.

Cells per unit at routing (full-4)
  The routed netlist of full-4 holds 66,589 cells, taps and fill aside (signoff counts 66,579 placed
  cells), and its synthesized netlist
  56,587 (runs/records, the units files of full-4, written by the cells-per-unit script; signoff counts
  56,577 synthesized cells).
  The 5,427 cells at the top level of the routed netlist are the clock trees, the port, repair and hold buffers, the ties and
  the 1,536 spare cells.

  .. list-table::
     :header-rows: 1

     * - unit
       - plan
       - synthesis, frozen RTL
       - routed, full-4
     * - u_solver
       - 24,000
       - 30,433
       - 33,574
     * - u_kalman
       - 8,000
       - 8,830
       - 9,129
     * - u_gate_lane
       - 5,500
       - 8,159
       - 8,379
     * - u_packer_a and u_packer_b
       - 1,200
       - 1,772
       - 1,817
     * - u_track_mgr
       - 2,000
       - 3,185
       - 3,541
     * - u_trk_egress
       - 800
       - 978
       - 1,004
     * - u_det_ingress and u_frame_ctrl
       - 1,500
       - 342
       - 382
     * - u_ahb_regs, u_cfg_sync and u_status_sync
       - 2,500
       - 2,761
       - 2,813
     * - top level and the macro wrappers
       -
       - 127
       - 5,950
     * - total
       - about 47,000
       - 56,587
       - 66,589

  Against the plan's 50,000 placed cells at 56%, the routed layout has 66,589 cells at 55.6%
  utilization; the plan's size is corrected to the measured count (SOLVER_LANES), and the outline was
  drawn for the measured area, so utilization holds.

Full measurement covariance (synth-cov, bench-cov)
  The RTL change after freeze that adds R_YY, R_XY and the singular innovation covariance (Carnelian-MOT
  specification, RTL freeze) was synthesized and run on the testbench.
  Synthesis grew by 728 cells, most of them the 47 new configuration bits in the staging, hold, snapshot
  and shadow registers (188 flops in u_ahb_regs and u_cfg_sync) and the Kalman step's S3.
  The worst paths with ideal clocks are in the solver, which the change does not touch, and they moved
  with its synthesis result; the estimate of the layout improved.

  .. code-block:: text

     Note: [FLOW-040] 57315 cells, 10497 of them registers, area 17265.0; the clock of 1111 ps is met
       with 24 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
     Endpoint u_solver/distance[47][0]$_DFFE_PP_/D, slack -285.0367

  .. list-table::
     :header-rows: 1

     * - figure
       - frozen RTL (a7063e9)
       - commit ab227c9
     * - cells
       - 56,587
       - 57,315
     * - registers
       - 10,305
       - 10,497
     * - cell area (um2)
       - 17,160
       - 17,265
     * - setup slack, estimate of the layout
       - +6 ps
       - +24 ps
     * - worst setup slack, ideal clocks
       - -190.8 ps (u_solver)
       - -285.0 ps (u_solver)
     * - u_kalman, u_gate_lane, u_track_mgr cells
       - 8,830, 8,159, 3,185
       - 8,975, 8,095, 3,265
     * - u_ahb_regs, u_cfg_sync, u_status_sync cells
       - 851, 1,622, 288
       - 1,046, 2,049, 297

  ``signoff run signoff/carnelian_mot.toml --only lock,design,bench`` failed every one of the 12 runs at
  the register check that opens each run.

  .. code-block:: text

     FAIL  bench        0 of 12 items passed, 76 s
     BENCH FAIL address past STATUS: register 0x034 read 007fffff, expected 00000000 (mask ffffffff)
     BENCH FAIL workload frame 1 word 0: expected 0080000000027b0001a70001f7fff44a last 0,
       got 008000000000000001a70001f4fff44a last 0

  The testbench writes all ones to 0x034 and expects it to read 0 as an address past STATUS.
  0x034 is now R_YY, so it reads 0x7FFFFF, and the value stays staged and reaches the core with the
  scenario's first APPLY.
  Every later y update then differs from the scenario files, whose 0x014 value stood for both axes.
  The RTL cannot meet both the register map and these files, so the testbench and the scenarios must
  follow the specification.

  The integrated RTL was checked against the new reference model with copies outside the repository:
  the scenarios regenerated with the 0x014 value written to R_YY as well, a scenario with correlated
  noise, a frame whose S is singular for all 10 tracks and a status clear, and the testbench's unmapped
  address moved to 0x03C.
  All 13 runs passed, with ``FIGURE frame_cycles 28940`` against 28,876 before (one more cycle in each of
  64 predicts).
  In the cfg_sweep run R_YY was kept at its default in the in-frame configurations, because the
  testbench's register mirror covers 0x008 to 0x024 only.
  With R_YY changed in frame, that run's y updates differed as expected.
  With track management's write of NOT_GATED removed as a planted fault, the correlated scenario
  failed in its singular frame.
  Coverage, mutants and the layout were not run.

Change 1 hook and its mapping (hook-1)
  The solver's abandon hook (a tie cell on the net that ends a search with no dual update and no
  augmentation) was synthesized, and the block was laid out to the routed stage from commit 67a49fa, whose
  RTL is the first freeze's plus the hook; the whole sign-off was not run on it.
  Synthesis kept the tie cell and its four loads in the solver's next-state logic.
  ``make eco-estimate`` then mapped Change 1 onto the spare clusters of that layout and timed it on
  placement parasitics at the slow corner, with the routed remainder unchanged.

  .. code-block:: text

     change1: 30 gates in clusters 15, 49, 52, 61 nets touched
     change1: worst path through abandon +234.2 ps at func_slow, placement parasitics

  The path runs from the non-assignment bits in the configuration shadow register (north strip, 166 ps
  clock to output) through eight AO22 stages of the compare to the solver's state register.
  The tenth AO22 came from a third cluster, because the clusters by the solver's state held nine; the
  flow now gives those clusters four sets more, for two clusters a change.
  The true value of the non-assignment bits is not driven in the base, so the compare works on their
  inverted outputs, and an AO22 with its pairs tied together stands in for OR gates.


Bench on the full measurement covariance (bench-1, bench-2, mutants-4, mutants-5)
  The RTL of commit ab227c9 adds R_YY (0x034) and R_XY (0x038), NOT_GATED and S_SINGULAR.
  On it, the bench of full-5 failed every run at its first register check, because 0x034 was still
  taken as unmapped, and its scenario files expected both variances to follow R_XX.

  .. code-block:: text

     FAIL  bench        0 of 12 items passed, 76 s
             fail run/test=workload: BENCH FAIL address past STATUS: register 0x034 read 007fffff,
             expected 00000000 (mask ffffffff) at 489.227 ns

  The scenario generator now writes R_XX, R_YY and R_XY in every configuration and draws all three in
  random ones, and the bench knows both registers and bit 22 of STATUS.
  The cases run gained two scenarios.
  ``correlated`` runs moving tracks under R_XY of both signs, with frames where the least-cost detection
  of a track, and of a crossed pair of tracks, is another one without R_XY, and with R_XY at both bounds.
  ``singular`` covers forbidden rows, misses, births and deletion of singular tracks, det(S) of 0, 1 and
  3, S_SINGULAR with BIRTH_DROP in one frame, and clears between frames and within one.
  In bench-2 (commit 9d5cd03) all 12 runs passed in 10.5 s of simulation, and the workload gave
  ``FIGURE frame_cycles 28940`` with its frame of 2,080 solver steps (28,876 in full-5, since each predict
  takes one more cycle).

  mutants-4, on the same commit, caught the cross-term mutant that had survived since mutants-3
  (``kalman.sv:509``, step 13 of the predict microprogram, now caught by ``test=reset_core,file=cfg_in_frame``).
  Its coverage left two branches of the new logic unreached: the Kalman ALU's clamp below -2^23, which
  only S3 can reach, and the gate's rule that a negative quadratic form costs 0.
  Commit e7e88ad reaches both, and mutants-5 ran on it.

  .. list-table::
     :header-rows: 1

     * - run
       - bench
       - lines
       - branches
       - mutants, all
       - mutants, control
     * - full-5 (frozen RTL)
       - 12 of 12
       - 99.32%
       - 98.73%
       - 28 of 30
       - 18 of 20
     * - bench-1 (ab227c9)
       - 0 of 12
       - not run
       - not run
       - not run
       - not run
     * - mutants-4 (9d5cd03)
       - 12 of 12
       - 99.33%
       - 98.75%
       - 29 of 30
       - 18 of 20
     * - mutants-5 (e7e88ad)
       - 12 of 12
       - 99.60%
       - 99.16%
       - 29 of 30
       - 18 of 20

  The three survivors change nothing that a port shows.
  A clock gate enable of ``u_det3`` stuck at 1 only clocks an idle macro.
  ``updating`` in track management, cleared in idle cycles by the mutant of ``track_mgr.sv:196``, is read
  only in the write state, and every predict pass starts from idle with it at 0 either way.
  The mutant of ``frame_ctrl.sv:75`` raises ``gate_start`` on ``predict_done`` in any state, but
  ``predict_done`` is only raised while frame control waits in its predict state.

  Beside the sign-off's draw, 24 changes were made by hand to the cross terms and the singular logic and
  run with the simulator: S3 and its destination, the sign of R_XY, the subtraction in S4, the operand of
  S8, the cross products of P5, P6, P9 and of the gains, both halves and the doubling of the gate's m_xy
  product, the divider's test for det at or below 0, NOT_GATED in predict, track management and the gate,
  the clear of S_SINGULAR and its error event, the negative-num rule and the ALU's lower clamp.
  The cases run caught 23.
  The divider's zero reciprocal for a singular track was not caught, because neither the gate nor the
  update reads the S inverse of a NOT_GATED row and the next predict writes it again.

  Not run: gate-level simulation and the rest of the sign-off; only lock, design, bench, coverage and
  mutants were run.

Clock gating through layout (gate-1 to gate-6)
  The gated RTL was laid out to the routed stage before the second freeze, without the whole sign-off.
  gate-2 to gate-5 ran with the outline of their row set in the working copy's flow settings.
  Each run's figures are the flow's final report at the slow corner, with the project's layout figures
  and focus checks.

  .. list-table::
     :header-rows: 1

     * - run
       - change
       - utilization
       - hold buffers (routed)
       - gated banks, largest offset
       - own checks
     * - gate-1
       - solver, gate lane, packers, track management and egress gated; first freeze's outline
       - 55.5%
       -
       - 24.8 ps
       - spares 1.98% (FAIL)
     * - gate-2
       - every unit gated; spares sized for 15% growth; outline derived by the freeze's rule
       - 56.1% (FAIL)
       -
       -
       - utilization over 56%
     * - gate-3
       - growth taken as 16% (core 234.144 by 146.340 um)
       - 56.2% (FAIL)
       - 3,662
       -
       - utilization over 56%
     * - gate-4
       - each gate's bank stitched in one run of its chain
       - 55.3%
       - 1,423 inserted
       -
       - pass
     * - gate-5
       - back to the freeze's rule (core 233.334 by 145.800 um)
       - 55.6%
       - 1,562 inserted
       - 37.1 ps (FAIL, 97 gates over 25 ps)
       - focus FAIL; Change 1 in four clusters
     * - gate-6
       - clock tree built without looking at the data paths; extra spare sets by the running minimum
       - 55.9%
       - 1,532
       - 20.4 ps (fab_clk 18.5 ps)
       - pass; Change 1 in two clusters, +292.5 ps

  In gate-3 most hold buffers sat on scan hops between neighbouring flops of different branches, where the
  gated branch's clock came 25 to 29 ps after the free one's.

  .. code-block:: text

     worst hold paths at fast, func.sdc
     1       +6.2  u_packer_b       u_packer_b           0     29.7      0.1    +26.1  u_packer_b/mem_wdata[179]$_DFF_P_/SI
     3       +7.9  u_solver         u_solver             0     30.3      0.1    +28.4  u_solver/pred_column[9][1]$_DFFE_PP_/SI
     hold buffers by the unit they serve: 3662
       u_solver           2023

  Stitching each bank in one run of its chain (gate-4) halved the hold buffers, and the freeze's 15%
  growth then fitted again, so gate-5 went back to the outline that the rule gives.
  gate-5 failed the focus check: the tree builder had spent skew on data paths and put 97 gated banks more
  than 25 ps after the free registers.
  On gate-5's placement, the clock step was run twice more with options of the layout tool (tools/): with
  no skew spent on data paths nothing changed (34.6 ps, 1,562 hold buffers), and with the tree built
  without looking at the data paths the largest offset was 16.8 ps and 647 hold buffers were
  inserted, for 3.4 ps of setup slack at that step.
  gate-6 builds the tree that way and gives the extra spare sets to the clusters by the running minimum,
  where Change 1's inputs are, and it is the layout of the second freeze.
  The hold buffer count moves between runs of one flow by more than the changes above explain (gate-6
  inserted 2,321 in its repair and kept 1,532).

Whole sign-off of the second freeze (full-6)
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 03bda86, the RTL of the second
  freeze with its outline, took 51 minutes.
  A run started on commit 447aefd was stopped in its placement, when the ECO mapping found that synthesis
  had removed detection ingress's unread drop flop, which Change 2 needs (specification, RTL freeze).
  The sign-off failed on two checks, and the project's own focus check failed.

  .. code-block:: text

     ERROR rtl          0 of 1 items passed, 286 s
             error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
     ERROR faults       5 of 6 items passed, 252 s
             error core_clk_faster: the command fails without the fault: ... check-focus ...
     SIGNOFF FAIL carnelian_mot (not signed off): 27 passed; failed: rtl, faults; not applicable: frozen,
       antenna, rebuilt, levels, record
     check-focus: FAIL, under the floor: core_clk gated banks; ... core_clk gated banks within 30.4 ps of
       the free registers' mean arrival (at most 25), 7168 of 9904 core_clk flops (72.4%) behind 215 gates

  The rtl check reads the RTL into its own logic and maps arrays to registers.
  The solver wrote each column of its distance, predecessor and potential arrays under that column's own
  gated clock, so each array read as a memory with 64 write clocks, which the mapping leaves as a memory
  cell ($mem_v2) that no library holds.
  Each column's registers are now variables of their own in the column's generate block, and the arrays
  are wires; after that no memory cell is left, and synthesis gives the same netlist size (51,283 cells).
  The faults check failed only because its clean run of the focus check failed: the tree put the gates
  of a few solver columns up to 30.4 ps after the free registers (27.8 ps at the clock step already),
  where gate-6's layout of the same flow had 20.4 ps.

  Everything else passed: slack +41.6 ps setup (func, SS) and +6.9 ps hold, clocks (16 of 16), crossings,
  DRC, LVS, routing, IR drop, bench (16 of 16, frame 28,940 cycles), coverage, mutants, gatesim, goals
  (die 35,677 um2 against the 36,455 um2 of the first freeze).
  The own checks passed apart from the focus check: scan shift through 16 chains (10,630 flops), four-state
  reset, layout figures (utilization 55.4%, SLVT 2.5%, spares 2.12% and 23.1 um), and the proof of the
  routed netlist against the RTL.
  The power of the workload fell from 41.2 mW (full-5) to 31.3 mW with the register clock gates.
  The worst setup paths are still the solver's first tree levels (31 levels, 98% cell delay, capture
  clock 42 ps early), and the worst hold ends are scan inputs, with 1,280 hold buffers
  (runs/records/paths_full6.txt).

  .. list-table::
     :header-rows: 1

     * - figure
       - full-5
       - full-6
     * - setup slack, func SS
       - +34.2 ps
       - +41.6 ps
     * - hold slack, FF
       - +6.2 ps
       - +6.9 ps
     * - power of the workload, TT
       - 41.2 mW
       - 31.3 mW
     * - clock skew, port registers from the mean
       - 29.1 ps, 15.1 ps
       - 39.6 ps, 22.6 ps
     * - cells synthesized, routed
       - 56,577, 66,579
       - 51,273, 58,698
     * - die
       - 36,455 um2
       - 35,677 um2
     * - IR drop VDD, VSS
       - 1.16%, 1.78%
       - 1.06%, 1.57%
     * - mutants all, control
       - 93%, 90%
       - 97%, 80%

Stopped run and the gates' size (full-7)
  ``make signoff SIGNOFF_FLAGS=--record`` on commit 5fa6bdf, with the solver's registers rewritten, was
  stopped in its sign-off after the layout, because its clock step already put gated banks 29.1 ps after
  the free registers, which the focus check would fail.
  The late banks were 127 of the 218 gates over 20 ps, nearly all of them the solver's distance columns,
  each behind an ICGx1 that drives one BUFx12 at the root of its subtree.
  On full-7's placement the clock step was run again with the register gates sized up to ICGx3 first:
  the largest offset fell to 18.2 ps, with a tree skew of 24.3 ps (22.3 ps before).
  Two other variants on full-6's placement changed nothing: a skew limit of 15 ps for the tree builder, and
  the layout tool's own repair of the tree after it was built (no cell changed).
  The flow now sizes every register gate to ICGx3 before the tree is built.
  A further trial on full-8's flow moved each gate whose bank was more than 8 ps late to an earlier tap of
  the tree (69 gates), choosing taps by arrival and distance as the macro gates are hung; the largest
  offset at the clock step came out 21.7 ps against 18.2 ps without it, so the step was not kept.



Revision A1 function (a1-function-1 to a1-function-3, a1-figures-1 to a1-figures-3)
  ``make a1`` builds in build/a1 the frozen RTL with Change 1 and Change 2 applied, the testbench with
  eco/tb_a1.patch applied, and A1's design description with its 12 bench runs.
  Each a1-function run was ``signoff run signoff/carnelian_mot_a1.toml --only lock,design,bench,coverage,mutants -j 4``,
  on the RTL of commit 3eba2d4 with its two patches.
  Lock, design and 11 of the 12 bench runs passed in every one, and the workload gave
  ``FIGURE frame_cycles 29299`` (28,940 on the base) with its chain frame of 2,080 solver steps, whose last
  step ends the search of row 63 at a non-assignment cost of 0x06.
  The run ``test=excess_clear`` failed:

  .. code-block:: text

     a1_excess_clear frame 13: last beat 1 cycles after frame 12's last track word, EXCESS_DROP in frames 12 to 14: 100
     a1_excess_clear frame 16: last beat 2 cycles after frame 15's last track word, EXCESS_DROP in frames 15 to 17: 000
     BENCH FAIL a1_excess_clear frame 16: an excess beat 2 cycles after frame 15's last track word gave EXCESS_DROP 000 in frames 15 to 17, expected 100 or 011 at 113994.810 ns
     a1_excess_clear frame 19: last beat 3 cycles after frame 18's last track word, EXCESS_DROP in frames 18 to 20: 011

  A beat taken two cycles after the last track word puts ingress's drop pulse in the cycle of the
  frame-end capture.
  The flag is set at the end of that cycle, too late for the capture, and the held clear removes it in the
  next cycle, so no STATUS word reports the beat.
  The specification requires every flag to be captured at least once before it is cleared, and BIRTH_DROP
  meets that because its status bit takes the flag ORed with the event of the same cycle.
  By that rule frame 15 must read 1 in bit 24 and frames 16 and 17 must read 0 (outcome 100).
  Bit 24 takes the flag alone, in the patched RTL and in the specification's mapping of Change 2.
  On a copy outside the repository with bit 24 taking the flag ORed with the drop pulse, every offset
  passed and the cases run still passed.
  The RTL and the patches of Change 1 and Change 2 were left as they are, and the run stays in.

  Because a run fails with no mutant on, coverage and mutants stopped with an error in every a1-function
  run and gave no figures.
  The a1-figures runs repeated bench, coverage and mutants on a copy of A1's design description in build/
  that leaves out ``test=excess_clear``, only to obtain those figures.

  .. list-table::
     :header-rows: 1

     * - run
       - bench
       - lines
       - branches
       - mutants, all
       - mutants, control
     * - mutants-5 (base, e7e88ad)
       - 12 of 12
       - 99.60%
       - 99.16%
       - 29 of 30
       - 18 of 20
     * - a1-function-1 (13ac717)
       - 11 of 12
       - error
       - error
       - error
       - error
     * - a1-figures-1 (13ac717, 11 runs)
       - 11 of 11
       - 99.62%
       - 99.22%
       - 29 of 30
       - 16 of 20
     * - a1-figures-2 (6484a29, 11 runs)
       - 11 of 11
       - 99.62%
       - 99.22%
       - 29 of 30
       - 16 of 20
     * - a1-function-2 (6484a29)
       - 11 of 12
       - error
       - error
       - error
       - error
     * - a1-function-3 (38b612b)
       - 11 of 12
       - error
       - error
       - error
       - error
     * - a1-figures-3 (38b612b, 11 runs)
       - 11 of 11
       - 99.62%
       - 99.22%
       - 30 of 30
       - 16 of 20

  Survivor 13 of a1-figures-1 holds the hold register of cfg_sync out of its reset.
  During a fabric reset of two cycles or more the register then loads the snapshot, which the reset has
  already set to the defaults, so only a reset of one cycle after a queued apply shows it.
  The run ``test=reset_fab`` now ends with two applies in consecutive cycles, a fabric reset of one cycle,
  a core reset alone, and scenario ``empty`` run on the resent configuration without its own setup.
  The first version of that test used the bench's fabric reset of four cycles, and the mutant survived in
  a1-figures-2.
  The four control survivors change nothing that a port shows.
  The mutant of ``track_mgr.sv:206`` and that of ``frame_ctrl.sv:75`` are the two of mutants-5 in other
  forms.
  The divider's load in ``kalman.sv:179`` with its condition stuck at 1 only reloads the divisor during
  update, which reads no quotient, and the next predict loads it again.
  With ``!last_row`` stuck at 1 in ``solver.sv:263`` the root row wraps to 0 after row 63, but the results
  pass addresses rows through the owners and the next solve clears the root row.
  The draw held no mutant in the lines of Change 1 or Change 2.
  Six such mutants were made by hand on copies of the patched RTL and run with the simulator, and each
  failed a run: the saturation of the running minimum left out, the compare made greater or equal, the
  saturation on bits 23 to 17 only, the drop pulse left unconnected, the flag not cleared by the held
  clear, and the flag left out of the core reset (in two states from a random start).

  The model tests of Change 2 were seen to fail on broken copies of the model, each test on one or more of
  them.

  .. list-table::
     :header-rows: 1

     * - broken model
       - tests that failed
     * - flag at 64 detections
       - set past the 64th detection, empty beat, excess frames, committed and replayed A1 files
     * - an empty last beat counted
       - empty beat, committed and replayed A1 files
     * - excess beats taken as detections
       - set past the 64th, empty beat, event after the clear, with BIRTH_DROP, excess frames, files left
         out
     * - flag in the base too
       - base unchanged
     * - flag not sticky
       - sticky until a held clear, event after the clear, core reset loses a clear
     * - clear acts when written
       - sticky until a held clear, event after the clear, base files in A1
     * - clear misses the flag
       - sticky until a held clear, event after the clear, excess frames
     * - core reset keeps the flag, or keeps a clear
       - core reset, or core reset loses a clear
     * - flag replaces BIRTH_DROP, or raises the error event
       - with BIRTH_DROP, or set past the 64th detection
     * - early end compared at equal bits
       - chain frame in a1_workload, base files in A1, replayed A1 files

  Not run: gate-level simulation and every logic, timing and layout check of revision A1.
  The RTL used is that of commit 3eba2d4; the later re-freeze at b3c00c8 adds only a keep attribute on
  ingress's drop flop.

  After these runs the capture of Change 2 was changed to take the flag ORed with the drop pulse of the
  capture cycle, as BIRTH_DROP does (eco/change2.patch), which is the fix that the failing case points
  to.
  a1-function-4, the same command on commit 1e53a3f, passed every check it ran.

  .. code-block:: text

     PASS  bench        16 of 16 items passed, 290 s
     PASS  coverage     3 of 3 items passed, 295 s
     PASS  mutants      2 of 2 items passed, 936 s
     figures: bench_frame_cycles=29299
     SIGNOFF PARTIAL carnelian_mot_a1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

  Its coverage is 99.6% of lines and 99.2% of branches, and its mutants 30 of 30 and 18 of 20; the two
  survivors (track_mgr.sv:206, frame_ctrl.sv:75) are those of the base that change nothing at the ports.

Whole sign-off with larger register gates (full-8)
  ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 663d9c2 (the register gates sized
  to ICGx3 before the tree), 61 minutes with revision A1's function run beside it.

  .. code-block:: text

     FAIL  rtl          7 of 8 items passed, 2279 s
             fail pending/*: nothing fails under the pending row carnelian_mot:rtl: remove the row
             note: not a full proof: 522 of 33537 compare points rest on 20000 random cycles ...
     OPEN  faults       3 of 6 items passed, 228 s
     SIGNOFF FAIL carnelian_mot (not signed off): 27 passed; failed: rtl; open: faults; not applicable: frozen,
       antenna, rebuilt, levels, record
     check-layout-figures: FAIL, build/layout/results/6_final.def: utilization 56.3% (54.5% to 56.0%), SLVT 1.4%
     check-focus: FAIL, under the floor: core_clk gated banks; ... core_clk gated banks within 26.3 ps of the
       free registers' mean arrival (at most 25) ...

  The RTL check now reads the RTL and compares it with the netlist; it failed only on its pending row,
  which is removed.
  The gated banks came 18.2 ps after the free registers at the clock step and 26.3 ps after them on the
  routed, extracted layout, so routing added about 8 ps.
  The routed utilization rose from 55.4% (full-6) to 56.3% on the same outline: 9,422 um2 of cells against
  9,105, with 2,600 more cells (61,266), since the larger gates and that layout's repair and hold buffering
  added area.
  Setup improved to +55.8 ps and hold stayed at +6.9 ps; power 31.4 mW; IR drop 1.06% and 1.56%.
  The faults check could not judge three of its faults, because the clean runs of the focus and layout
  figures checks failed; the other three failed their checks as planted.
  Left for the next run: a tree that keeps the gated banks within 25 ps after routing, and the area that
  holds the routed utilization under 56% on the frozen outline.


Revision A1 on full-8 (a1-layout-1, a1-signoff-1, a1-faults-1)
  ``make a1-layout`` ran the ECO script's route stage on a copy of full-8's routed database in 25 s:
  74 nets were routed again with no router violation, and the GDS and hand-off views followed in 40 s.

  .. code-block:: text

     change1 greater0       AO22x1       spare_49_ao22x1_0        cluster  49 at (104.8, 75.2), farthest input driver 56.8 um
     change1 below_nor2_0   NOR2x1       spare_49_nor2x1_2        cluster  49 at (108.3, 75.2), farthest input driver 60.5 um
     change1: 30 gates in clusters 9, 49, 63 nets touched
     change2 flag           SDFHx1_ASAP7_75t_L spare_11_flop1           cluster  11 at (68.6, 135.1), 14.1 um from the capture flop
     change2: 4 gates and 1 flop in clusters 11, 10 nets touched
     change1: new nets routed 358.5 um in all, longest eco_change1_below_nor2_3 47.3 um
     change2: new nets routed 24.3 um in all, longest eco_change2_bit24 18.3 um
     change1: worst path through abandon +279.8 ps at func_slow, extracted parasitics

  Change 1's worst path runs from the non-assignment bits of the configuration shadow (bit 147, in the
  north strip) through the nine AO22 of the compare in clusters 49 and 9 and four gates of the solver's
  next-state logic to ``u_solver/state[3]``.
  The farthest input of any spare is 60.5 um from its driver, and the spare flop of Change 2 stands 14.1 um
  from the status word's capture flop.
  The gate count (30 and 4 with one spare flop), the base-layer comparison (15 layers identical, M1 too)
  and scan shift through all 16 chains of the A1 netlist passed.
  The proof of the A1 netlist against the patched RTL by the equivalence checker ended without an answer
  (exit 2, no relation found between the registers), with the base's synthesis stages as hints and also
  with those of A1's own synthesis, whose netlist differs from the base's in nearly every module.
  A1's RTL against A1's synthesized netlist was proved in under a minute.

  The whole sign-off (a1-signoff-1) gave SIGNOFF FAIL.
  Setup (+55.8 ps), hold (+6.9 ps), DRC, LVS, routing, crossings, structure and the frozen comparison
  (placement, base layers, pins, pin order and outline unchanged, 198 nets rerouted) passed.

  .. code-block:: text

     equiv: 16 of 10571 registers' next states differ from the synthesised netlist: u_solver.chosen_column[0],
       u_solver.chosen_column[1], u_solver.chosen_column[2], u_solver.chosen_column[3], u_solver.chosen_column[4] and 11 more
     gatesim: final/test=cases fails from seed1, seed2, seed3, ones: BENCH FAIL a1_nonassign frame 8 word 1:
       expected 00810018000000000000fffffbffffb4 last 0, got 00810018000000000000ffffff00002e last 0
     goals: cells_removed 1 (at most 0)

  The compare of Change 1 was evaluated on all 2^24 values of the running minimum's bits 23 to 8 and the
  non-assignment cost from the routed netlist, and gives the RTL's abandon in each.
  The fault lies in the base: synthesis gave the abandon hook four loads (an inverter, an AO222 and two
  AO32), and the repair at detailed placement gave two of them tie cells of their own and replaced the
  inverter by tie-high cells on its two loads (RSZ-9912 in the log of 3_placed), so only one AO32 is left
  on the net that the ECO drives.
  ``check-eco-hooks`` now compares each hook's loads in the synthesized netlist with the routed base:

  .. code-block:: text

     check-eco-hooks: FAIL, build/layout/results/6_final.v: hook u_solver/u_abandon_tie: load u_solver/_21740_
       (INVx1_ASAP7_75t_L) is gone, and 2 more; u_solver/u_abandon_tie 1 of 4 loads on the hook net

  Global placement's netlist of full-8 passes it with 4 of 4, and full-9's routed netlist fails it in the
  same way.
  Driving the lost loads as well would take an inverter more than the 30 gates that a change may use, so
  the base flow must hold the hook net and its loads from repair.
  The lost tie also counted as a removed cell, since the ECO left it unconnected; it now holds the unused
  pair of Change 1's first AO22 low, and ``signoff --only frozen,goals`` then counts no cell removed.
  Its 52.3 um route to cluster 49 is now the longest new net of Change 1 (411.8 um in all), and the
  path through abandon keeps +274.9 ps.

  The faults check of a1-signoff-1 ran its commands under a dry run of make and judged nothing.
  ``signoff run signoff/carnelian_mot_a1.toml --only faults`` (a1-faults-1) caught three of its four
  faults; the fourth, a NAND2 of Change 1 made an AND2, could not be judged because the proof fails
  without it.
  Not run on full-8: the record, which has no row for revision A1 yet.
