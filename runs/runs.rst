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
  Not yet run on the current layout: a whole sign-off with --record.
