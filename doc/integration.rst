Carnelian-MOT integration notes
===============================

Carnelian-MOT is delivered as one hardened block, ``carnelian_mot``, with its GDS, LEF, Liberty, netlist,
SPEF and SDC.
These notes give what the chip level must provide and what it can rely on.

Hand-off views
--------------

``make views`` writes them to the layout's views folder from the routed layout:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - carnelian_mot.gds
     - the merged layout; the SRAMs are abstracts (fakeram) with no layout of their own
   * - carnelian_mot.lef
     - abstract of the block: outline 237.654 by 150.120 um, signal pins on M4 to M7, VDD and VSS on the
       M9 straps, and obstructions on M1 to M9
   * - carnelian_mot_slow.lib, carnelian_mot_fast.lib
     - timing models at the slow (SS) and fast (FF) corners, each written in a session with that corner
       alone, from the functional constraints without the driving cell
   * - carnelian_mot.v, carnelian_mot.spef
     - the routed netlist and its parasitics
   * - carnelian_mot_func.sdc, carnelian_mot_shift.sdc
     - the constraints of the functional and the scan shift mode
   * - carnelian_mot_scan_chains.txt
     - each chain's clock, length, ports and flops in shift order
   * - carnelian_mot_spare_map.txt
     - every spare cell with its master and position, for the metal-only respin

The SRAMs' timing and power rest on one typical abstract view used at every corner, so figures that
involve them are estimates.

Revision A1
~~~~~~~~~~~

Revision A1 is the metal-only respin of the same outline, pins and cells (Carnelian-MOT specification,
Planned metal-only changes).
``make a1-layout`` writes its views to ``build/a1/layout/views`` under the same names as the base's.
The LEF keeps the base's outline and pins, and its obstructions follow the new wires.
The netlist, the parasitics and the timing models are written from revision A1's layout, and the scan
chain list is the base's, because no cell or scan connection moves.
Its spare-cell map lists every spare of both revisions with its master, cluster, place and state in each
revision (free, tie, or the change that took it).
The base layers of the two GDS (every layer below M1) are compared by ``make check-base-layers`` and must
be identical; its report, build/a1/checks/base_layers/xor.txt, gives each layer's shapes and XOR area, and
lists M1 as well (identical, not judged, since an ECO may use it).
In the signed-off revision the spare map counts 30 spares taken by Change 1, 5 by Change 2 (one of them the
flag's spare flop), 69 tie cells and 1,419 free spares.

The revisions differ only as follows, so chip integration that has closed on the base changes nothing but
its views.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision A1
   * - solver search (Change 1)
     - every search runs to a free or dummy column
     - a search ends early, its row unassigned, when the saturated running minimum's bits 15 to 8 exceed the
       non-assignment cost (GATE bits 23 to 16); a cost of 0xFF gives the base's result
   * - STATUS bit 24 (Change 2)
     - reads 0
     - EXCESS_DROP, sticky, set by a frame that offered more than 64 detections; cleared by a status clear
       and by core reset; raises no interrupt
   * - cells, placement, pins, outline, clock tree, scan chains, power grid
     - as routed
     - unchanged, M1 included; 35 spare cells are wired on V1 and the layers above it
   * - timing views
     - from the base's layout
     - from A1's layout; Change 1's path keeps +157.2 ps at the slow corner (run a1-layout-2)
   * - sign-off figures (runs full-10 and a1-record-1)
     - setup +56.8 ps (SS), hold +6.5 ps (FF), IR drop 1.06% VDD and 1.56% VSS, 31.15 mW
     - setup +56.5 ps (SS), hold +6.5 ps (FF), IR drop 1.06% VDD and 1.56% VSS, 31.15 mW

Ports, clocks, resets, port budgets, the power feed points and the scan chains are the same in both
revisions.

Speed grade 1 GHz
~~~~~~~~~~~~~~~~~

The 1 GHz grade is the same RTL in the same slot, with core_clk at 1.000 ns (Carnelian-MOT specification,
Speed grade 1 GHz).
``make signoff-1ghz`` builds it under ``build/1ghz`` and writes its views to ``build/1ghz/layout/views``
under the same names as the 900 MHz grade's.
Its LEF has the 900 MHz grade's outline and every pin on the same layer and at the same place, which
``make check-pins GRADE=1ghz`` compares; the obstructions differ, since the cells and wires do.
It carries the spare clusters and the hook of Change 1 as the 900 MHz grade does, and has a revision A1
of its own.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
     - 1 GHz grade
   * - core_clk in functional mode
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns); fab_clk, scan shift and the port budgets as the 900 MHz grade
   * - timing views
     - carnelian_mot_slow.lib and carnelian_mot_fast.lib of its layout
     - the same names, from the grade's layout; core_rst_n's bound and the crossings into core_clk follow
       the period (1.000 ns)
   * - cells, Vt
     - 58,391 routed, 2.4% SLVT
     - 59,137 routed, 19.0% SLVT
   * - sign-off figures (runs full-10 and g1-record-1)
     - setup +56.8 ps (SS), hold +6.5 ps (FF), IR drop 1.06% VDD and 1.56% VSS, 31.15 mW
     - setup +43.4 ps (SS), hold +7.5 ps (FF), IR drop 1.08% VDD and 1.60% VSS, 32.33 mW
   * - power feed points
     - 45 VDD and 64 VSS on M9
     - the same points

The grade's timing views hold its own clock period, so a chip that uses the 1 GHz grade must time it with
those views and the grade's SDC, not the 900 MHz grade's.

Four sets of views
~~~~~~~~~~~~~~~~~~

Each grade has a base and a revision A1, and each of the four writes the same view names into its own
folder.

.. list-table::
   :header-rows: 1

   * - views
     - folder
     - written by
   * - 900 MHz grade, base
     - build/layout/views
     - make views
   * - 900 MHz grade, revision A1
     - build/a1/layout/views
     - make a1-layout
   * - 1 GHz grade, base
     - build/1ghz/layout/views
     - make views GRADE=1ghz
   * - 1 GHz grade, revision A1
     - build/1ghz/a1/layout/views
     - make a1-layout GRADE=1ghz

A revision A1 folder also holds the spare map of both revisions of its grade
(carnelian_mot_spare_map.txt) and the comparison of the two revisions' base layers
(carnelian_mot_base_layers.txt, written by make check-base-layers).
All four have the same outline and the same pins on the same layers and places (make check-pins and
check-pins-a1 compare the three others' LEF with the 900 MHz base's), and within a grade the same ports,
clocks, resets, port budgets, power feed points and scan chains.
They differ only as follows.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz, base
     - 900 MHz, A1
     - 1 GHz, base
     - 1 GHz, A1
   * - core_clk in the SDC and the timing views
     - 1.111 ns
     - 1.111 ns
     - 1.000 ns
     - 1.000 ns
   * - function
     - base
     - Change 1 and Change 2
     - base
     - Change 1 and Change 2
   * - cells, placement, base layers
     - the 900 MHz layout
     - as the 900 MHz base
     - the 1 GHz layout
     - as the 1 GHz base
   * - Change 2's reset term
     - none
     - the reset synchronizer's output
     - none
     - the nearest buffered copy of that output
   * - Change 1's path at SS
     - not present
     - +157.2 ps (run a1-record-1)
     - not present
     - +90.1 ps (run g1a1-record-1)

A chip must take all its views from one folder: the netlist, SPEF and timing views of a revision A1
describe its own wires, and the grades' timing views differ in core_clk's period.

Stepping B0
~~~~~~~~~~~

Stepping B0 is a full-mask stepping with the die, outline, macro placement, power grid and pins of
stepping A, so it drops into stepping A's slot in either grade (make check-pins compares its LEF with the
900 MHz base's).
Its views are written by make views STEPPING=b0 into build/b0/layout/views, and by make views GRADE=1ghz
STEPPING=b0 into build/1ghz/b0/layout/views, under the same names as stepping A's, with the spare map
of its own layout.
Release 1.5 signs B0 off in both grades (run ``full-21``); its views are those that make signoff-b0
writes on a checkout of the release commit, since B0's layouts are rebuilt byte for byte from it.
The two steppings differ as follows.

.. list-table::
   :header-rows: 1

   * - item
     - stepping A (revision A1), 900 MHz and 1 GHz
     - stepping B0, 900 MHz and 1 GHz
   * - function, ports and registers
     - revision A1's, Change 1 and Change 2 by metal change
     - revision A1's, in the RTL
   * - power of the workload at TT (SRAMs at their estimate)
     - 31.15 and 32.33 mW (full-13)
     - 29.33 and 30.12 mW (full-21)
   * - idle power beside the SRAM estimate
     - 6.74 and 7.54 mW (b0-baseline)
     - 4.23 and 4.68 mW (full-15 and full-18, before the crossing change)
   * - flops behind register clock gates
     - 7,627 of 10,636, behind 218 gates
     - 9,330 of 10,644, behind 255 gates
   * - Vt of the cells (RVT, LVT, SLVT)
     - 0, 97.6%, 2.4% and 0, 81.0%, 19.0%
     - 36.9%, 60.6%, 2.6% and 33.3%, 64.2%, 2.5%
   * - mean clock arrival of core_clk's registers at SS, from which the port budgets count
     - 0.277 and 0.298 ns
     - 0.281 and 0.293 ns

The port budgets are the same, and count from each layout's own mean clock arrival, so a chip's timing
must take the views of the stepping that it carries.

Tall derivative
~~~~~~~~~~~~~~~

The tall derivative, ``carnelian_mot_tall``, is stepping B0 of the 900 MHz grade in an outline of its own
for a slot that is 1.6 times as tall as it is wide (Carnelian-MOT specification, Tall derivative).
Its views are written by make views OUTLINE=tall STEPPING=b0 into build/b0/tall/layout/views, under the
same names as the other levels' views.
The die is 149.958 by 237.330 um (35,589.5 um2), with the core 2.16 um inside it on every side.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - place
   * - south
     - det_valid, det_ready, det_last, det_data[63:0]
     - M5, M7
     - within 10 um either side of the core's middle
   * - north
     - trk_valid, trk_ready, trk_last, trk_data[127:0]
     - M5, M7
     - within 20 um either side of the middle of the band between the track-state macros
   * - west
     - the AHB-Lite ports, irq, core_clk, fab_clk, core_rst_n
     - M4, M6
     - within 30 um either side of the core's mid-height, core_clk at the middle
   * - east
     - scan_en, scan_in[15:0], scan_out[15:0]
     - M4, M6
     - within 15 um either side of the core's mid-height

The derivative differs from stepping B0 as follows.

.. list-table::
   :header-rows: 1

   * - item
     - stepping B0, 900 MHz
     - tall derivative
   * - outline
     - 237.654 by 150.120 um, stepping A's
     - 149.958 by 237.330 um
   * - pins
     - detection west, track east, AHB-Lite and clocks north, scan south
     - detection south, track north, AHB-Lite and clocks west, scan east
   * - function, registers, port budgets, netlist before layout
     - rtl_b0/
     - the same
   * - clock arrival at the port registers
     - mean 0.281 ns at SS, port registers within 14.2 ps of it (run full-18)
     - mean 0.277 ns at SS, port registers within 9.2 ps of it (run full-19)
   * - sign-off
     - run ``full-21``, release 1.5
     - run ``full-22``, release 1.6

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - core_clk
     - 900 MHz in functional mode, 100 MHz in scan shift; asynchronous to fab_clk
   * - fab_clk
     - 400 MHz in functional mode, 100 MHz in scan shift; the AHB-Lite fabric clock
   * - core_rst_n
     - asynchronous assertion, any release; the block synchronizes the release itself
   * - ahb_hresetn
     - asserted at any time and held low for at least two rising edges of fab_clk, released synchronously
       to fab_clk, as AMBA requires; it is not synchronized inside the block

Both clocks must run while their reset is asserted.
Either domain can be reset alone; the outcome is given in the specification (Carnelian-MOT specification,
Resets of one domain).

Port timing
-----------

The block's port budgets count from the mean clock arrival at its port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - outside delay
   * - detection stream (det_*)
     - west
     - 440 ps in and out
   * - track stream (trk_*)
     - east
     - 500 ps in and out
   * - AHB-Lite (ahb_*) and irq
     - north
     - 1.25 ns in and out
   * - scan (scan_*)
     - south
     - 2.5 ns in and out, shift mode only

Every output leaves a register, and no input reaches an output in the same cycle.
Inputs are characterized with a BUFx2_ASAP7_75t_L driver and outputs with a 10 fF load.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh.
Each supply is fed from a bump array at a 50 um pitch with 16 um pads, the arrays offset by 25 um.
The static drop limit of 3% per rail is the block's whole share; no part of it is left to the chip level,
so the chip's own grid drop comes on top and must be budgeted there.
The sign-off feeds the grid at the bumps' points on the M9 straps, 45 for VDD and 64 for VSS, listed in
``[power.sources]`` of both sign-off configurations; the same points serve both revisions.
With them the static drop of the workload at TT is 1.06% on VDD and 1.56% on VSS in both revisions (runs
full-10 and a1-record-1), its worst points at the west detection SRAMs; the SRAMs are taken at the
limits' estimated power, so these figures are estimates.
The tall derivative's grid follows the same rules from its own die: 45 feed points for VDD and 60 for
VSS, and a static drop of 1.42% on its worse rail (run full-19).
M8 and M9 carry only power, and signals use M1 to M7.

Scan
----

Full scan has 16 chains (scan_in[15:0] to scan_out[15:0]) with scan_en shared by both clocks.
Each chain holds flops of one clock, so no lockup latch is needed between chains of the two clocks when
they are shifted at the same 100 MHz.
Chain order is set by placement and is listed in the hand-off.
Register banks behind clock gates shift through their gates, which scan_en opens.
Note that the shift-mode SDC holds scan_en at 1 by case analysis, and OpenSTA gives a clock gate whose
test enable is held at 1 no rising edge, so a chip-level OpenSTA run on that SDC leaves every chain hop
into a gated bank untimed.
Leave scan_en free there, or put the case analysis on the scan flops' SE pins only.
The block's own sign-off times these hops in the shift mode.

Build targets
-------------

``make ci`` is the test command that CI runs on every landing.
It runs the reference model's tests, ``signoff run signoff/carnelian_mot.toml --only
lock,design,bench,coverage,mutants`` and the same for stepping B0, and the unit benches on B0's RTL in the
background; the comparison of the files that stepping A's layout reads with their list; the layout flow
of the 900 MHz grade through placement, from whose floorplan the other levels take their pins; then four
lanes side by side, one for each of stepping A and stepping B0 in each grade, each with the flow through
placement (the 900 MHz grade's of stepping A already run), the equivalence check of the placed netlist
against the RTL, ``signoff run --early`` on the placed layout and, in the 900 MHz lanes, the floorplan
and scan check; the 1 GHz lane of stepping A also compares stepping A's placed layouts with release
1.5's. Each step's verdict is kept, a step that leaves none counts as failed, and the run ends with a
line ``N passed, N failed``.

The main targets are ``make synth``, ``make layout`` (through detailed placement), ``make final`` and ``make gds``
(the routed layout), ``make views`` (hand-off views), ``make signoff`` (the whole sign-off, then the
project's own checks: scan shift, four-state reset, utilization, SLVT and spare figures, and the focus
paths' slack, and the proof of the routed netlist against the RTL; ``SIGNOFF_FLAGS=--record`` renews
runs/signoff.csv), ``make spare-map``, ``make picture`` and ``make routed-picture``.
``make unit`` runs the unit testbenches of the gate lane, the Kalman unit and the solver (tests/unit) on
B0's RTL in all four start modes, the solver at 16, 32 and 64 lanes, with vectors that the reference
models write into build/unit; a run passes on exit status 0, a closing BENCH PASS and no BENCH FAIL line.
``make unit-all`` adds stepping A's RTL and revision A1 (60 runs), and ``make unit-bad`` runs the solver's
bench on B0's RTL with a planted fault and must fail.
Each of the project's own checks has a ``-bad`` target that plants a fault (tests/faults) and must fail,
and the sign-off configuration lists the same faults for the sign-off's faults check.

Speed grade targets
~~~~~~~~~~~~~~~~~~~

``GRADE`` selects a speed grade (``900mhz``, the base, by default, or ``1ghz``), and grades/GRADE.tcl
holds all that differs between them (core_clk's period, which the constraints read, and the Vt plan).
A grade other than the base builds in build/GRADE, takes its pins from the base's floorplan and is signed
off by signoff/carnelian_mot_GRADE.toml.
``make signoff-1ghz`` builds the base's views and then signs the 1 GHz grade off with the same own checks
and the comparison of its LEF with the base's (``check-pins``, with ``check-pins-bad``);
``make signoff-all`` builds both grades' layouts, views and revision A1, then runs the four sign-offs (each
grade's base and its revision A1), two side by side, each one's output in one piece.

Revision A1 targets
~~~~~~~~~~~~~~~~~~~

Revision A1 is built on the routed base of each grade.
``make a1-layout`` runs the ECO script's route stage on the grade's routed database and writes revision
A1's database, GDS, hand-off views, the spare-cell map of both revisions and the base-layer comparison
under build/a1/layout (build/GRADE/a1/layout for another grade).
``make signoff-a1`` runs ``signoff/carnelian_mot_a1.toml`` (``carnelian_mot_GRADE_a1.toml``) on it, then
revision A1's own checks: the hook's loads on the routed base (``check-eco-hooks``), the gates that each
change takes (``check-eco-gates``), the base layers of both GDS (``check-base-layers``), the proof of A1's
routed netlist against the patched RTL (``check-equivalence-a1``), scan shift through A1's netlist
(``check-scan-a1``), the focus paths with Change 1's (``check-focus-a1``), the four-state reset on A1's
RTL and netlist (``check-reset-x-a1``) and the pin comparison (``check-pins-a1``), each with its ``-bad``
target, and writes the worst paths and Change 1's path for the run record (``a1-path-record``).
``make eco-estimate`` maps the changes onto a grade's routed base and times them without routing.
``make signoff`` signs off the grade's base and then its revision A1; ``SIGNOFF_FLAGS=--release`` runs
them under the release bars.

Stepping targets
~~~~~~~~~~~~~~~~

``STEPPING`` selects a stepping (``a``, the default, or ``b0``), and steppings/STEPPING.tcl holds
what differs between full-mask steppings of the same die and pins (revision A1's hooks and focus floors in
stepping A; the Vt recovery, the gated-bank step and the focus floors in B0). Stepping B0's RTL is rtl_b0/,
its design description design_b0.json (with revision A1's bench, patched by eco/tb_a1.patch), and it builds
in build/b0 (build/GRADE/b0) and is signed off by signoff/carnelian_mot_b0.toml
(carnelian_mot_GRADE_b0.toml): ``make signoff STEPPING=b0`` builds stepping A's views of the 900 MHz grade
if they are missing, then runs the sign-off, the base's own checks, the pin comparison with those views and
``make power-report``, which splits the workload's power (the
sign-off's instance table) and an idle simulation's by group, unit and Vt (``make a1-power-report`` does
the same for a revision A1). ``make signoff-b0`` builds stepping A's views once and signs off B0 of both
grades, two side by side. ``PIN_TRIAL=1`` builds a level again in a folder of its own with the pin
placer's own pins.
``make check-stepping-a`` rebuilds stepping A's four routed DEFs and compares them with release 1.5's
(tests/guard); CI compares the placed ones and the list of files that stepping A's layout reads, which
``make stepping-a-inputs`` renews after such a comparison.
``make check-stepping-b0`` does the same for stepping B0's two routed DEFs against release 1.5's, CI
compares the placed ones (``make check-stepping-b0-placed``), and ``make check-stepping-b0-bad`` shows a
moved cell failing.

Outline targets
~~~~~~~~~~~~~~~

``OUTLINE`` selects the outline (``wide``, the default, or ``tall``), and outlines/OUTLINE.tcl holds its
size, sections, macro plan, pin plan and strip. The tall outline is a derivative of stepping B0 at 900 MHz
(``OUTLINE=tall STEPPING=b0``), builds in build/b0/tall and is signed off by
signoff/carnelian_mot_tall.toml: ``make signoff OUTLINE=tall STEPPING=b0`` runs the sign-off, stepping B0's
own checks, check-pins against the tall outline's edges, layers and die, and ``make power-report``, which
for the derivative also compares power by group with B0's wide layout and the routed wire length of the
clock and of the solver's nets in both (``make power-compare``). ``make loop-wires`` gives the wire cost of
the solver loop's worst paths on a placed layout (Carnelian-MOT specification, Solver loop). The
layout's stage 5_repair is an ECO on the routed database that routes only the nets it touches: in the
wide outline it holds the focus check's floors and the gated banks (Carnelian-MOT specification, Focus
paths), and in the derivative it mends slew and load on the extracted routes.
