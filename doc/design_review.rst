Design review
=============

The plan of Carnelian-MOT was reviewed against the requirements before design work started, by working
concrete cases through it: ordinary frames, limits, errors and mode changes, and the budgets of area, timing
and power.
Every finding below gives the case that failed, its severity, the fix taken into the specification (or
the reason for none), and the test or run that covers it.
Rows DR-13 to DR-16 come from a second reading of the plan and its requirements.
Rows R-01 to R-05 come from a reading of the signed-off base (run ``full-5``) against the requirements,
rows R-06 and R-07 from a reading of release 1.0 for the 1 GHz speed grade, rows S-01 onwards from a
review of that grade's plan (written after its exploratory layouts and before its signed-off run), rows
A1G-01 to A1G-05 from a review of the specification's section on revision A1 of the 1 GHz grade and of
the focus paths (written from the ECO's estimate; the grade's first routed revision A1 was built while the
review ran), rows B0-01 to B0-04 from a review of the plan of stepping B0 against the requirements, its
baseline and both grades' path records (written before B0's layouts had its gates, balancing or recovery),
rows G-01 to G-10 from a review of the register clock-gating plan before its RTL was
written, and rows T-01 to T-05 from a review of the tall derivative's plan against the requirements and
stepping B0's wide layouts and path records (written after the derivative's first exploratory placements,
``tall-1`` and ``tall-2``, and before the layout that the review changed), and rows C-01 to C-06 from a
review of the crossings' behaviour through a reset of either domain (Configuration and status crossings,
Resets of one domain, and the interface's Requests that meet), written with the crossing change of
release 1.5 and before its layouts were signed off.
What each test or run has shown so far is recorded in the runs table (Carnelian-MOT runs).

.. list-table::
   :header-rows: 1
   :widths: 5 25 6 25 19 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - result so far
   * - DR-01
     - With det_valid held high, the next frame fills the free bank about one frame before its own
       processing starts, so a frame measured from its first accepted detection reads about 55,900 cycles
       against the 40,000-cycle limit.
     - high
     - The throughput figure is measured without contention: each frame's detections are offered only
       after the previous frame's last track word is accepted. The workload contains a frame that the model
       shows to take all 2,080 solver steps. Back-to-back frames are a separate run.
     - bench run ``test=workload`` (FIGURE frame_cycles, limit 40,000); bench run ``test=backtoback``
     - full-4: the workload frame took 28,876 cycles; backtoback passed

   * - DR-02
     - Two tracks and one detection with rows (0x2000, forbidden...) and (0x1000, forbidden...): with
       saturated distances the second search moves row 0 onto a forbidden column at a finite reduced distance,
       and the forbidden pair is accepted. Rows (60000, forbidden) and (100, 6000) lose a valid pair the same
       way.
     - high
     - A forbidden cost is infinite in the lanes whatever the potentials are. Distances and potentials are
       25-bit signed values that never saturate. Post-solve rejection drops forbidden pairs, columns past the
       detection count, and costs above the non-assignment cost.
     - model tests against a brute-force optimum (both matrices and random gated matrices); bench scenario
       ``nonassign`` with the non-assignment cost at 0xFF
     - model tests pass; ``nonassign`` passed in full-4

   * - DR-03
     - Apply A toggles the request, apply B reloads the hold register and toggles it back before the frame
       boundary, so neither is taken, or the core captures a mix of A and B.
     - high
     - The hold register loads only while no transfer is pending. An apply made while one is pending is
       queued (one deep) and sent after the acknowledge, and APPLY_PENDING and APPLY_QUEUED are readable.
     - bench run ``test=cfg_sweep`` (second apply swept 0 to 3 cycles before the boundary); bench scenario
       ``cfg_in_frame``
     - ``cfg_sweep`` and ``cfg_in_frame`` passed in full-4

   * - DR-04
     - In update, the Kalman datapath and track management both write the mean word; a hit recorded by one
       is overwritten with the old history by the other, and confirmation comes late or never.
     - medium
     - One sequencer in track_mgr owns both track-state macros in update and management, reads each word
       once, merges, and writes once. Births run in a second pass.
     - the SRAM wrappers' assertion of one driver per cycle, in every bench run; bench scenario ``confirm``
       (confirmed in exactly frame M)
     - no assertion fired in full-4's bench runs; ``confirm`` passed

   * - DR-05
     - A core reset alone returns a toggle to 0 while the other side still holds 1, so a frame that never
       ended is reported, or a request is seen that was never made. The resend after a core reset cancels
       itself.
     - high
     - Both ends of every toggle crossing return to 0 while either domain is in reset. Receivers ignore
       their synchronizers until three cycles after both domains are out of reset. The resend after a core
       reset is a single toggle from 0.
     - bench runs ``test=reset_core`` and ``test=reset_fab``, after odd and even numbers of frames and
       applies
     - ``reset_core`` (two runs) and ``reset_fab`` passed in full-4

   * - DR-06
     - A synchronized fab reset would still hold the slave at the first edge after release, so a write in
       that cycle would complete with OKAY and be lost.
     - high
     - ahb_hresetn is the AHB-Lite reset, released synchronously to fab_clk by the fabric, and is used as a
       synchronous reset under the AHB-Lite input budget. ahb_hreadyout is high in reset.
     - bench run ``test=reset_fab`` (an access in the first cycle after ahb_hresetn rises)
     - ``reset_fab`` passed in full-4

   * - DR-07
     - The later in-search non-assignment test is about 27 gates in five levels plus a hop between spare
       clusters, about 275 ps at the slow corner, more than the 250 ps reserve; the scan flop has only an
       inverted output, which can push the count past 30.
     - high
     - The end-at-dummy decision (``end_at_dummy``) steers only the solver's next state, never the address
       path, and is computed in cycle 7 from registered values with at least 400 ps of setup slack. The
       specification fixes the compared bits. The clusters beside the decision logic hold the needed gate
       types, inverters included. A comparator in the base was not taken, because it would serve no function
       of the base.
     - slack of the paths from ``end_at_dummy`` in every placed run's timing report
     - full-4 (make check-focus): +728.5 ps from ``u_solver/dummy_below`` at SS on the routed, extracted layout, against the floor of 400 ps;
       full-10 +758.4 ps; revision A1 on full-10 (a1-layout-2): Change 1's 30 gates in clusters 8 and 9, the farthest
       73.9 um from its input driver, and the routed path through abandon +157.2 ps at SS; revision A1 signed
       off at +56.5 ps setup (a1-record-1)

   * - DR-08
     - The excess-detection event is a one-cycle core_clk pulse. A sticky flag on fab_clk would catch it
       with a probability of about 44%, and a core_clk flag without a synchronized clear would cross unsafely.
     - medium
     - The flag is a core_clk spare flop set by the drop event and cleared by the held, synchronized status
       clear, feeding a reserved bit of the core-side status capture.
     - revision A1's bench: runs ``test=reset_core`` and ``test=reset_fab`` on scenario ``a1_excess``
       (frames of 64, 65, 70 and 100 detection beats, held clears, a core reset and fabric resets), and run
       ``test=excess_clear`` (one excess beat against a held clear at 11 offsets from the frame end)
     - a1-function-3: ``reset_core`` and ``reset_fab`` pass; ``excess_clear`` fails where ingress's drop
       pulse falls in the cycle of the frame-end capture, since bit 24 takes the flag without that cycle's
       pulse and the clear then removes it, so the beat is never reported; a1-function-4 passes after the capture took
       the flag ORed with the pulse; on full-10 (a1-layout-2) the flag is one spare flop 15 um from the capture
       flop, set and cleared by 4 gates in cluster 11, with +827.3 ps into the flag and +808.5 ps into bit 24

   * - DR-09
     - The bands added up to 214.75 of 215 um with no halos, so cost column B and the track-state column
       abutted on the south edge, and the point (151.5, 0) was 33 um from any row.
     - high
     - A 10 um cell channel between cost column B and the track-state column, 2 um halos, spare clusters
       along both long sides of every macro column at most 30 um apart, and a redrawn outline.
     - the floorplan check in CI; the spare-distance script over a 1 um grid of the whole core
     - the floorplan check passes in CI; full-4's routed layout: every point of a 1 um grid over the core, macros included, within 22.7 um of a spare flop (at most 25), spares 2.04% of cell area

   * - DR-10
     - M6 and M8 both run horizontally, so without M7 straps current reaches M6 only where straps happen to
       overlap; and one feed point a bump at about 1.8 W/mm2 scales to about 3.0% drop before the macros'
       clock power is counted.
     - high
     - Sparse M7 straps at the kit's cut pitches, feed points under each 16 um bump pad, a clock gate on
       each macro clock, and the budget counted with the Liberty macro power.
     - signoff's power and ir checks on the routed layout, at most 3% on each rail
     - full-4: grid passed (M7 straps and the M6 to M9 vias), feed points at the M9 sites of both bump arrays, a clock gate on each macro clock; power 41.2 mW, IR drop 1.16% on VDD and 1.78% on VSS

   * - DR-11
     - A 32-way minimum is five compare-select levels of about 225 ps each, 1,125 ps of logic, so two cycles
       of the step as first planned missed 1.111 ns by about 260 ps.
     - medium
     - No cycle holds more than three levels. Each half's tree is split over cycles 4 to 6, and the halves
       combine in cycle 6.
     - placed slow-corner slack of the paths into the running minimum
     - full-4 (make check-focus): +84.0 ps into ``u_solver/column_minimum`` at SS, routed and extracted

   * - DR-12
     - Hold buffers on the 1,796 macro inputs (3,600 to 9,000 cells) and 8 to 24% area growth from the scan
       netlist to routing were left out, giving 58 to 63% utilization and 55,000 to 62,000 placed cells.
     - medium
     - The outline is drawn from the predicted final area, the macro clocks are tapped early where read
       paths allow, and the planned size is corrected if SOLVER_LANES cannot reach 50,000. The limits' cell
       ceiling of 100,000 stays at twice the plan, since synthesis settings alone move the count by half.
     - cells per unit at synthesis and at placement, in the runs table
     - full-4: 66,579 placed cells and 55.6% utilization against the plan's 50,000 and 56%; cells per unit at synthesis and at routing in the runs (SOLVER_LANES, Cells per unit at routing)

   * - DR-13
     - Tracks 0 and 1 both gate only detection 0, at costs 1000 and 10. Row 0 takes column 0, row 1's
       search finds no other finite column and is abandoned, and the result keeps the cost of 1000, against
       an optimum of 10.
     - high
     - Each row has a private dummy column of cost 2^22, more than any full set of allowed pairs, so an
       exhausted search releases the cheapest visited row instead of abandoning. Widths were rechecked:
       potentials and distances stay within 25 bits.
     - model tests (the compete case and random matrices against a brute-force optimum); bench scenario
       ``compete``; the solver's unit testbench
     - model tests pass; ``compete`` passed in full-4; the solver's unit bench passes

   * - DR-14
     - A configuration applied while the core waits between prediction and the next frame's detections
       reaches gating and update but not the prediction of that frame.
     - medium
     - A frame starts only when its detections are in and the previous frame has ended, prediction included.
       The core captures a configuration only while no frame is in process, so a frame uses one
       configuration throughout.
     - bench scenario ``cfg_in_frame``; bench run ``test=cfg_sweep``
     - ``cfg_in_frame`` and ``cfg_sweep`` passed in full-4

   * - DR-15
     - A status clear issued while servicing frame N's interrupt also clears a flag set early in frame N+1,
       which is then never reported.
     - medium
     - A received clear is held until the next frame-end capture, and the flags are cleared in the cycle
       after it. An event in the clearing cycle sets its flag again.
     - bench run ``test=random`` with status clears between frames; the respin's bench run for the excess
       flag
     - ``random`` (seeds 1 and 2) passed in full-4; in revision A1 the held clears of ``a1_excess`` pass and
       ``excess_clear`` fails at one offset (DR-08)

   * - DR-16
     - A deferred apply copies the staging registers when the acknowledge returns, so a staging write made
       after the apply reaches the core with the rest of the earlier set.
     - medium
     - A deferred apply copies the staging registers into a snapshot register at once, and the snapshot is
       sent when the acknowledge returns. A later deferred apply replaces the whole snapshot.
     - bench run ``test=cfg_sweep`` (a staging write after a deferred apply)
     - ``cfg_sweep`` passed in full-4

   * - R-01
     - The requirements ask for full scan and clock gating, but only the 10 SRAM clocks pass a clock gate.
       Every one of the 10,441 flops of ``full-4`` holds its value through a feedback multiplexer and is
       clocked in every cycle, including the solver's column state and the configuration words.
     - high
     - Every register of 8 flops or more that holds its value is clocked through a ``clock_gate`` with its
       load condition as the enable and scan_en as the test enable (specification, Clock gating). The plan
       was reviewed before the RTL was written (rows G-01 to G-10).
     - share of flops behind a gate and flops per gate (synthesis report of the gating); power of the
       workload before and after (sign-off power); four-state reset check; scan shift through every chain;
       mutants
     - full-6: 7,627 of 10,636 flops (71.7%) behind 218 gates, 16 to 256 flops a gate; the workload's
       power 31.3 mW against 41.2 mW in full-5; four-state reset, scan shift and mutants pass. full-9:
       gated banks within 17.6 ps of the free registers (26.3 ps in full-8), power 31.3 mW, SIGNOFF PASS;
       full-10 24.3 ps, 31.1 mW, SIGNOFF PASS

   * - R-02
     - Births, Q and R are diagonal and isotropic, so the x-y covariance terms and the gate's m_xy products
       are zero in every reachable state. No input tests that logic and its mutants survive.
     - medium
     - The measurement covariance is a full symmetric matrix (R_XX, R_YY and a signed R_XY). A track whose
       innovation covariance is not positive definite is not gated in that frame, and STATUS bit 22
       (S_SINGULAR) and the error interrupt report it (specification, Predict and Gate and cost).
     - model tests (correlated noise against the float filter, the singular case); Kalman unit bench;
       bench scenarios with nonzero R_XY and a singular frame; mutants in the cross terms
     - full-6: bench 16 of 16 with the ``correlated`` and ``singular`` scenarios; the cross-term mutant
       that survived in full-5 is caught

   * - R-03
     - The plan ORs Change 1's test into end_at_dummy. The search then ends at the dummy column of
       dummy_row, which can be another row of the alternating path, so that row is released, other rows are
       re-assigned, and the dual update runs with best_dummy.
     - high
     - Change 1 is defined exactly (specification, Planned metal-only changes): the registered running
       minimum saturated at 0xFFFF, compared in bits 15 to 8, never firing at 0xFF and firing on an infinite
       minimum; the search ends with no dual update and no augmentation. The base carries the steering as a
       hook (the solver's abandon net, held low by a tie cell), since the compare alone needs all 30 gates.
     - model tests of the A1 mode (0xFF equals the base; kept rows optimal by brute force; a release
       prevented; a case that is not optimal); the mapping of Change 1 to spare cells (make eco-estimate)
     - model tests pass; on full-6's database Change 1 takes 30 gates from clusters 48 and 49 (+152.8 ps,
       routed and extracted), Change 2 one spare flop and 4 gates from cluster 11;
       a1-function-3: scenarios ``a1_nonassign`` and ``a1_workload`` pass on the patched RTL

   * - R-04
     - The layout figures check passes any utilization up to 56%, so a core drawn twice too large passes.
     - low
     - The routed utilization must lie between 54.5% and 56% (specification, Floorplan).
     - check-layout-figures, and its fault with a row at twice the core's height
     - the fault reads 27.6% and fails; full-6's layout reads 55.4% and passes; full-8 56.3% (FAIL);
       full-9 55.4% (PASS); full-10 55.1% (PASS)

   * - R-05
     - The run records give WNS, TNS and hold, but not which paths they are, so what limits the clock and
       where hold buffers go can't be told.
     - low
     - Every whole run records the five worst setup paths (func, slow) and hold paths (fast) by start and end
       unit, logic depth, cell and wire delay and clock skew, and the hold buffers by unit (make path-record).
     - make path-record in make signoff
     - records of full-5 and of every whole run after it (runs, records)

   * - R-06
     - At 1.000 ns (the 1 GHz grade) the five worst setup paths of full-10, all from the solver's minimum
       tree into ``stage_value`` (31 levels, about 962 ps of cell delay and 16 ps of wire, capture clock 35
       to 41 ps ahead of launch), miss by about 55 to 65 ps. SLVT is 2.4% of cells against an allowance of
       32%, because the flow keeps repair to LVT.
     - high for the 1 GHz grade
     - A Vt plan from the paths: placement and repair may use SLVT, which is about 0.83 times as slow as
       LVT at SS, and they keep it where slack asks for it (the solver ends with 29.5% SLVT, the whole
       block 19.0%). No useful skew, since hold at FF and the gated banks' bound leave no room for it
       (Carnelian-MOT specification, Speed grade 1 GHz).
     - runs g1-lvt, g1-vt, g1-pins; the grade's whole sign-off
     - g1-record-1: SIGNOFF PASS at 1.000 ns, setup +43.4 ps (func, SS), 19.0% SLVT; with LVT-only repair
       the global route missed by 0.2 ps (g1-lvt)

   * - R-07
     - Faster cells and any useful skew move hold and the gated banks' clock arrival. Hold at FF holds 6.5 ps
       in full-10 (on scan inputs with 24 to 28 ps of skew), and the gated banks keep 0.7 ps of their 25 ps
       bound.
     - medium for the 1 GHz grade
     - No useful skew, flops and clock gates in LVT, hold repaired at FF with a 5 ps margin as in the
       900 MHz grade. The grade's runs record hold at FF, the hold buffers by unit and the gated banks'
       offset on the routed layout.
     - the grade's check-focus and make path-record
     - g1-record-1: hold +7.5 ps (FF), 1,126 hold buffers (413 in the solver, 170 at detection ingress,
       137 at egress); gated banks within 23.1 ps of the free registers (bound 25)

   * - G-01
     - The clock step took every clock gate off the clock as an SRAM gate, so register gates would get no
       subtree. Macro gates could also hang on a tap behind a register gate and then see edges only when
       that bank loads.
     - high
     - Only gates whose clock reaches a macro leave the tree, and their taps must be ungated nets.
     - the clock step's log (gates kept and taken off) and its macro clock report in the whole run
     - full-6: 218 register gates kept on the tree, the 10 macro gates on ungated taps; sign-off's clocks
       check passes

   * - G-02
     - Nothing bounds the skew between gated and free branches. The worst setup paths run from the solver's
       distance registers (gated) into the tree registers (free); a trial with 134 gates moved the gated
       banks' mean arrivals by up to 43 ps and lost 24 ps on that path.
     - medium
     - Every gated bank's mean clock arrival must lie within 25 ps of the free registers' mean at the slow
       corner. The clock step reports it per gate, and the focus check fails beyond it on the routed layout.
     - check-focus in the whole run
     - gate-6 20.4 ps; full-6 30.4 ps (FAIL); full-8 26.3 ps (FAIL), with the register gates sized to ICGx3;
       full-9 17.6 ps (PASS), with wire estimates from the extraction rules; full-10 24.3 ps (PASS)

   * - G-03
     - Registers on port paths (detection ingress, track egress, AHB staging) would be gated, and their
       clocks moved away from the mean arrival that the port budgets count from.
     - medium
     - Registers that a port's path starts or ends at run free.
     - sign-off's clocks check (port skew) in the whole run
     - full-6: the clocks check passes

   * - G-04
     - "The enable must come from flops" rules out resets and input ports, which are not late, and gives no
       figure for late.
     - medium
     - The budget is the gate's setup at the slow corner against its early clock (60 to 160 ps early by
       bank size); resets and ports may enter an enable where it holds.
     - sign-off's setup check, which times every gate's enable
     - full-6: setup slack +41.6 ps over every end, the gates' enables included

   * - G-05
     - "A bank" could be read per register or per array, which gives 128 solver gates or 2 to 6 gates of
       800 to 1,600 flops across the whole solver band; the tree registers were listed both free and gated.
     - medium
     - A bank is one register or one array element with one load condition. cost_row, column_minimum and
       the divider's registers are named as gated; arrays of 1-bit elements keep their multiplexers.
     - the synthesized netlist's gate count by unit
     - 218 gates as the specification lists them (Clock gating, Gated banks)

   * - G-06
     - "A gate would save nothing" is wrong for the free pipelines: the gate lane's and the Kalman datapath's
       registers clock every cycle, though those units work about 15% of a worst frame.
     - low
     - The claim is dropped. In stepping A those registers have no load condition and stay free, to keep the
       number of large gated subtrees down. Stepping B0 gates them and the solver's arrays by their units'
       work terms (specification, Stepping B0).
     - the power check and make power-report of B0 in both grades
     - open in stepping A by decision; B0: see B0-01 to B0-04 and runs full-15

   * - G-07
     - 8 of 142 spare flops of ``full-4`` were on fab_clk, where no planned change is.
     - low
     - Spare flops hang only on ungated core_clk leaves.
     - the spare map of the whole run
     - fixed in the flow (full-6)

   * - G-08
     - Once the status capture bank is gated, its reserved bit 24 loads its D during reset, so Change 2
       feeding it the flag alone would load the flag in reset.
     - low
     - Change 2 feeds bit 24 the flag, ORed with the capture cycle's drop pulse, ANDed with the released
       core reset.
     - revision A1's proof against the patched RTL
     - the mapping of Change 2 has it (an AOI21 of the inverted flag, the inverted drop pulse and the
       reset); the proof of revision A1's routed netlist against its RTL passes (a1-eq-3, a1-record-1)

   * - G-09
     - In the shift mode SDC handed over, scan_en is held at 1, and OpenSTA gives a clock gate whose test
       enable is 1 no rising edge, so a chip-level timing run leaves every chain hop into a gated bank
       untimed.
     - low
     - The integration notes say so; sign-off times these registers.
     - none beyond sign-off's shift-mode timing
     - noted in the integration notes

   * - G-10
     - The specification's list of RTL changes after freeze reads "none", although gating and the Change 1
       hook change the RTL.
     - low
     - Each RTL change after the first freeze is listed with its reason, and the RTL is frozen again.
     - the specification, RTL freeze
     - listed; the RTL is frozen again (specification, RTL freeze)

   * - S-01
     - The gated banks' 25 ps bound is met or missed by chance: g1-vt's routed layout misses it at 26.5 ps
       and g1-pins', which differs only in its pins, meets it at 23.1 ps; the clock step's estimate moves by
       -3.8 to +1.5 ps on the way to the routed figure, and no setting of the plan moves the banks.
     - high
     - Not fixed in release 1.1: the signed-off layout keeps 1.9 ps. Proposed: larger clock gates on the
       late solver banks, or gates placed at their banks' centroids, and a stop at the clock step above
       about 21 ps. Listed as open in the README. Stepping A's layouts stay as released; stepping B0 mends
       the banks after the tree (B0-01).
     - check-focus of each whole run; g1-vt-focus; B0's pin trial
     - g1-vt-focus fails at 26.5 ps; g1-record-1 passes at 23.1 ps; b0-flow: B0 at 1 GHz 19.9 ps, its pin
       trial 17.5 ps

   * - S-02
     - The plan said hold buffering stays near the 900 MHz grade's; it rises from 848 to 1,126 buffers,
       because of 22 to 29 ps of clock skew on scan links (505 buffers end at a scan input), not SLVT (2
       SLVT cells lie on paths with under 20 ps of hold slack).
     - medium
     - The specification gives the count and its cause. There is room for the buffers (the solver band
       is 47% full).
     - make path-record (hold buffers by unit)
     - g1-record-1: 1,126 hold buffers, hold +7.5 ps at FF

   * - S-03
     - The plan said port paths start or end at a flop behind a port buffer; trk_ready enters a clock gate's
       enable whose clock is about 130 ps early, and runs through 11 SLVT levels into ``remaining``, so it is
       the tightest port path (+60.8 ps in g1-pins, +44.4 ps into the gate in g1-vt).
     - medium
     - The specification names the tightest port paths, and trk_ready into its clock gate, the detection
       inputs, det_ready and the track outputs are focus paths of both grades and both revisions, with a
       floor of 55 ps (specification, Focus paths).
     - check-focus and check-focus-a1 in both grades; their faults with core_clk 400 ps faster
     - focus-2 and g1a1-record-1: trk_ready into its gate +65.1 ps at 1 GHz and +163.8 ps at 900 MHz; the fault fails every floor

   * - S-04
     - Change 1 would keep about +50 ps at 1 GHz, but nothing in the grade checks it, and the focus floor on
       end_at_dummy (400 ps) assumes that the change costs 275 ps behind it, where release 1.0 shows about
       600 ps from the configuration shadow.
     - medium
     - Revision A1 is applied to the grade. Each A1 revision's focus check holds Change 1's routed path to 0
       ps, each base's focus check maps Change 1 by the ECO's estimate and holds it to 0 ps, and the floor on
       end_at_dummy is 630 ps, from Change 1's measured cost (specification, Focus paths).
     - check-focus and check-focus-a1 in both grades; their faults with core_clk 400 ps faster
     - g1a1-record-1: Change 1 keeps +90.1 ps routed at 1 GHz; focus-2: the estimate on the bases reads +128.8 ps (900 MHz) and +59.4 ps (1 GHz)
   * - S-05
     - The plan's 35 mW scaled the SRAMs' fixed estimate (22 mW) with the clock; about 32 mW follows.
     - low
     - The specification gives 32.33 mW and says that power and IR drop rest on the SRAM estimate.
     - the sign-off's power and ir checks
     - g1-record-1: 32.33 mW, IR drop 1.08% and 1.60%

   * - S-06
     - The Vt plan said flops stay LVT and SLVT is kept only where a path needs it; repair gave one reset
       synchronizer flop its SLVT twin, 2,988 SLVT cells lie on paths with over 100 ps of slack, and the unit
       shares were misstated.
     - low
     - The specification describes the share as repair's outcome, names the SLVT flop and gives the shares
       of make path-record. The proof reads the SLVT flops' Liberty. No leakage recovery step (about 0.1 mW
       at TT).
     - make path-record (SLVT by unit); check-layout-figures (SLVT share)
     - g1-record-1: 19.0% SLVT

   * - S-07
     - The plan's sizes: the miss at 1.000 ns is 62 to 67 ps (not 55 to 65), the standard cells grow 2.6%
       (not 1.1%, which included the SRAMs), and the grade's worst paths are in the gate lane, not the solver.
     - low
     - Corrected in the specification.
     - make path-record (worst setup paths)
     - g1-record-1: the five worst setup paths end in the gate lane's quadratic form

   * - A1G-01
     - The floor on end_at_dummy (610 ps) stands for Change 1's cost, but the two paths share no cell or
       endpoint, and the hook's loads are untimed in a base, since the hook is constant. The part of the cost
       behind the hook moved by 28.1 ps between the two grades' layouts, so a base keeping 620 ps with the
       grade's hook loads would pass the floor while Change 1 misses by about 9 ps.
     - high
     - Each base's focus check maps Change 1 onto its spares by the ECO's estimate and holds that path to 0
       ps (the estimate reads 28 to 30 ps below the routed path). The end_at_dummy floor adds the 28.1 ps
       spread: 630 ps (specification, Focus paths). No fault slows a hook load alone.
     - check-focus in both grades; its fault with core_clk 400 ps faster
     - focus-2: the estimate reads +128.8 ps (900 MHz) and +59.4 ps (1 GHz); end_at_dummy keeps +758.4 and +673.9 ps against 630 ps

   * - A1G-02
     - In the grade the reset synchronizer flop is SLVT (about 42 ps clock-to-output at FF), and the flag
       flop's clock comes about 45 ps later, so Change 2's direct reset term misses hold. The ECO timed only
       setup, and a respin can add no hold buffer.
     - high
     - The grade's file has Change 2 take the reset from the synchronizer's buffer tree, at the buffer
       nearest the capture flop, found by query. The ECO's route stage reports the hold slack of every
       changed path.
     - the sign-off's hold check on the grade's revision A1; the ECO's hold lines
     - g1a1-signoff-1: -4.0 ps at FF (FAIL); g1a1-record-1: the reset taken from rebuffer2005, hold +2.4 ps at FF, whose worst path is now Change 2's from clear_now into the flag flop

   * - A1G-03
     - Two more loads on the synchronizer flop delayed the core reset tree, and det_ready and the track
       outputs lost 20.2 and 19.2 ps in the grade (54.4 and 49.2 ps in the 900 MHz grade's revision A1),
       while the focus check held no output port.
     - medium
     - The grade's tap (A1G-02) leaves the flop's load as the base has it. det_ready and the track outputs
       are focus paths. The 900 MHz grade's revision A1 keeps its mapping, since its layout is released.
     - check-focus and check-focus-a1 in both grades
     - g1a1-record-1: det_ready +101.7 ps and the track outputs +103.1 ps (the grade's base +101.8 and +105.1 ps); the 900 MHz grade's revision A1 keeps +123.9 and +194.8 ps

   * - A1G-04
     - The port floor of 5% of the period claimed to cover a port register's clock moving within the
       sign-off's bound, but a register 17.9 ps late that keeps exactly the floor can move to 50 ps early and
       miss by 17.9 ps; the clock gate on trk_ready's path is not bounded at all.
     - medium
     - The claim is dropped. The floor is the loss measured when a respin loads a net that port paths
       share (54.4 ps in the 900 MHz grade's revision A1), rounded to 55 ps, and the specification says that
       the sign-off does not bound the clock gate's clock.
     - check-focus and check-focus-a1 in both grades
     - focus-2: every port path of the four layouts keeps at least +65.1 ps (trk_ready into its gate at 1 GHz)

   * - A1G-05
     - The section's expected figures and path were wrong: Change 1's worst path at the grade starts at the
       running minimum's bit 8, not at the configuration shadow, cluster 8 is about 28 um from the hook's
       loads, and the speed grade's section still said that nothing checks Change 1.
     - low
     - Corrected in the specification from the routed revision A1 of the grade.
     - check-focus-a1 in the grade's record
     - g1a1-record-1: check-focus-a1 reads +90.1 ps through Change 1

   * - B0-01
     - The plan balanced late gated banks by moving their gates to earlier taps in one pass, which
       run ``full-8`` had tried and dropped (largest offset 21.7 ps against 18.2 ps without it). B0 layouts
       without the step had 46 banks more than 12 ps off at 900 MHz and 119 at 1 GHz (largest +50.0 ps) and
       routed at 32.3 and 43.6 ps, and a bank's own drift to the routed layout reached +11.6 ps, so a bank
       left at +12 ps could route at +23.6 ps.
     - high
     - The step now makes three kinds of change (a net of gates fed from another net, a gate moved among
       nets of gates, a small buffer ahead of a gate still off), times each one and keeps it only if the
       banks' total excess over 12 ps falls (specification, Gated banks' clock plan). The routed bound is
       held by the focus check in both grades and on a trial layout with the pin placer's own pins.
     - check-focus in both grades of B0; the pin trial of the 1 GHz grade
     - full-15: 14.9 ps (900 MHz) and 20.4 ps (1 GHz) routed, the 1 GHz grade above the step's 12 ps
       target; b0-flow: the pin trial 17.5 ps

   * - B0-02
     - Port paths that follow the core reset are left to chance: a B0 layout of the 1 GHz grade kept +27.7 ps
       to the track outputs against the 55 ps floor (+105.1 ps in the grade's base), with an LVT
       synchronizer flop and one more buffer stage, and the recovery, swapping any cell with 60 ps at the
       clock step, could only take more.
     - medium
     - The recovery keeps the Vt of the cells on the functional ports' paths. The focus check holds every
       port path to its floor on the routed layout.
     - check-focus in both grades of B0
     - full-15: tightest port path +114.6 ps (900 MHz, det_ready) and +72.5 ps (1 GHz, the track
       outputs); the repair still aims at 15 ps, not at the floor

   * - B0-03
     - The 1 GHz grade had no area left: a B0 layout without the new gates stood at 55.86% against the 56%
       ceiling, the gates, enable flops and subtrees add about 0.065 points and delay buffers more; the hold
       buffering of that layout was 2,487 cells against 1,294 in the grade's base, and the worst hold ends
       are scan hops that the RVT swap cannot slow.
     - medium
     - The balancing prefers moving taps to adding buffers, the recovery runs before the hold repair, and
       the layout figures check holds the utilization band on the routed layout.
     - check-layout-figures in both grades of B0; the hold buffers of make path-record
     - full-15: utilization 55.3% and 55.7%; hold buffers 1,040 (900 MHz, more than stepping A's 848) and 978
       (1 GHz, fewer than 1,126)

   * - B0-04
     - The power table priced the 37 gates and their enable flops at +0.03 mW, where its own rule gives
       +0.07 mW, counted 6 enable flops where the RTL has 7, and took -0.05 mW from RVT, about all that the
       logic cells of the 900 MHz grade leak.
     - low
     - Corrected: +0.07 and +0.08 mW, 7 flops, -0.03 and -0.05 mW; expected 29.0 and 29.9 mW.
     - the sign-off's power check and make power-report on B0
     - full-15: 29.32 mW (900 MHz) and 30.16 mW (1 GHz), saving 1.83 and 2.17 mW

   * - T-01
     - The solver band between the cost columns is 54.14 by 129.62 um, 6,627 um2 within the halos, where the
       solver's cells and scan flops grown by 15% need 7,653 um2 at the placement density of 0.62, so about
       1,026 um2 spill out of it (245 um2 in the wide outline); the plan's own premise that the band is
       16.2 um shorter than the wide one is wrong (1.2 um).
     - high
     - The sections are shared 30 to 45 to 15, which makes the cost channel 46.31 um and the band 139.9 um
       high (7,185 um2 within the halos); the specification's figures corrected.
     - the placed layout's loop paths against their wire budgets, and the routed setup slack
     - tall-4: placed at -45.3 ps (-58.1 ps before), loop wire cost 113.6, 126.7 and 183.9 ps against budgets
       of 140, 180 and 170 ps (the broadcast over by 13.9 ps), but setup repair rebuilt more of the solver
       and the layout routed at 56.1%; with repair at 10 ps (tall-6, full-19) 55.9% and +32.5 ps at sign-off;
       rebuilt with the crossing change 56.3% (full-21), and with the solver's lane group clocked one level
       up the tree 55.7% and +47.1 ps (tall-15, full-22)

   * - T-02
     - The scan swap after the floorplan destroys every plain flop of the register slave's strip and
       creates its scan twin outside the strip's group, so the strip's 995 flops (290 um2), the fab_clk
       domain among them, are fenced out of it; full-18's wide log shows only 170 um2 movable in its strip.
     - medium
     - In the tall outline each scan twin joins its flop's group. The wide outline keeps the old behaviour,
       since its settings stay as releases 1.2 and 1.3 had them; the weakness is listed.
     - the global placement's movable area of the strip's region (about 534 um2), and the floorplan check
     - tall-4: 533.0 um2 movable in the strip's region; the floorplan check passes in CI

   * - T-03
     - The spare clusters are sited with no regard to regions, so three of the 68 sites fall inside the
       strip's fence; legalization pushes their cells out of it, as it did to two clusters of the wide
       layout, and the farthest point of the core then lies 25.5 um from a spare flop.
     - medium
     - In the tall outline no cluster is sited within 1 um of a region, and the reach loop stops with an
       error where no free place helps, which it did not before (tall-8 ran 7 minutes without end).
     - the spare reach of the layout figures check on the routed layout
     - full-19: spares 2.11% of cell area, every point within 22.4 um of a spare flop; joining the clusters
       to the region instead (tall-9) routed at 56.2%

   * - T-04
     - The tall outline derived its core from each run's synthesis, and its 863 rows have 0.05 um to spare,
       so 0.09% more synthesized area would add a row and move every pin, which neither the die goal nor
       the pin check would see.
     - medium
     - The core is fixed at 145.638 by 233.010 um in the outline's file, and the pin check compares the
       block's size in its LEF with that outline's die.
     - check-pins on the derivative's views, and its planted fault
     - full-19: check-pins passes (322 pins, 149.958 by 237.33 um); the sign-off's faults check saw it
       fail on a pin moved to another layer; a pin moved along its edge is not caught

   * - T-05
     - The loop's wire budget of 20 ps more than the wide layout's would spend 19.5 of the 21.3 ps that the
       worst loop path kept routed, while the expected figures asked for the wide layout's +18.8 ps after
       the clock step, so a layout could pass one and miss the other.
     - low
     - One figure: 10 ps more wire on each loop path at placement, and at least +11 ps of setup after the
       clock step.
     - the placed layout's loop paths and the clock step's setup slack
     - full-19: +27.1 ps after the clock step, against at least +11 ps; the broadcast's wire cost stays
       13.9 ps over its budget

   * - C-01
     - After a core reset the resend of the applied set arrives about 14 ns after the release and is taken
       only at a frame's end, while det_ready rises at once, so a frame that starts at once runs wholly on
       the defaults; the plan said that the applied set is in place before the first frame.
     - high
     - The specification now says that such a frame runs on the defaults and that a detection source that
       needs the applied set waits until APPLY_PENDING reads 0 after a core reset. The frame control does
       not wait for the resend, as before the crossing change, which left this timing unchanged.
     - the crossing bench's core reset alone, which brings the applied set back
     - the crossing bench passes in make unit and unit-all; no bench run sends a frame at once after a core
       reset, so the rule is not tested at the ports

   * - C-02
     - A core reset 1 ns after a capture, before the request toggle reaches the fab side's second
       synchronizer stage, loses that frame's status, while the plan's new text said that a status request
       already crossing still delivers its own word.
     - medium
     - The sentence is removed; the status of a frame that ends less than four fab_clk cycles before a reset
       may be lost, and one that arrives is that frame's.
     - the crossing bench's status sweep (core resets from 0 to 12 core_clk cycles after a capture, at
       900 MHz and 1 GHz)
     - the bench passes: STATUS only ever shows the frame's own word or the previous one, and no frame is
       lost when the reset comes four or more fab_clk cycles after its capture

   * - C-03
     - The crossing change edits stepping A's RTL, Change 2's patch and the ECO script, which the plan held
       unchanged for a further metal-only revision of stepping A, and which the guard of stepping A's build
       lists.
     - medium
     - The fault is in both steppings, so stepping A's RTL takes the change and its layouts and revision A1
       are built again from it; the plan says so, and the guards of both steppings are renewed. Release
       1.2's layouts of stepping A keep the faults, which a metal-only revision of them would have to mend
       with spare cells; none is built.
     - check-stepping-a-inputs in CI, and check-stepping-a and check-stepping-b0 on the release run
     - full-21: both pass on the release's checkouts (four DEFs of stepping A, revision A1 included, and
       two of B0); CI passes check-stepping-a-inputs

   * - C-04
     - ahb_hresetn asserted just before one fab_clk edge and released just after it can leave some fab-side
       crossing flops reset and others not, and a status toggle seen as changed then gives a false
       frame-done.
     - medium
     - The interface asks for ahb_hresetn to be held low for at least two rising edges of fab_clk.
     - none; it is a rule for the integrator
     - not tested

   * - C-05
     - The new rule that trk_valid stays high until its word is accepted ignored the core reset, which
       lowers trk_valid at once.
     - medium
     - The rule now ends at the assertion of core_rst_n as well.
     - the testbench's port monitor, which checks the held word outside core reset and trk_valid low in it
     - the sign-off's bench check on the RTL of both steppings

   * - C-06
     - An APPLY whose data phase falls in the fab_clk cycle in which the core reset is asserted still finds
       the request outstanding and goes to the snapshot, so APPLY_QUEUED reads 1 for one cycle, against
       the new row that says 0.
     - low
     - The row now allows that cycle; the set reaches the hold register a cycle later and is resent.
     - the crossing bench's apply while the core is in reset
     - the bench passes; the first cycle of the reset is not swept
