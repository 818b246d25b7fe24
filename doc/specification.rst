Carnelian-MOT specification
===========================

Carnelian-MOT tracks up to 64 objects from frame to frame for the driver-assist perception SoC.
Each frame's detections arrive on a 64-bit stream from the fusion block, every live track is predicted
with a constant-velocity Kalman filter, every track-detection pair is gated into a 64 by 64 cost
matrix, an optimal assignment is solved, assigned tracks are updated, tracks are confirmed, deleted
and born, and the track list leaves on a 128-bit stream to the planner's DMA.
Configuration and status use AHB-Lite on the fabric clock.

The block is one flat level, ``carnelian_mot``, in ASAP7 at 900 MHz, with about 50,000 placed cells
and 10 SRAM macros.
Ports and registers as seen from outside are given in the interface manual (Carnelian-MOT interface).
This manual gives the function that both the RTL and the reference model implement, bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - core_clk
     - 1.111 ns (900 MHz)
     - all tracking logic, the macros, both streams
   * - fab_clk
     - 2.5 ns (400 MHz)
     - AHB-Lite slave, configuration staging, status read side, irq

The clocks are asynchronous to each other.
``core_rst_n`` is asserted asynchronously and released through a two-stage synchronizer
(``reset_sync``), whose flops are the only ones with an asynchronous reset.
All other core_clk flops reset synchronously from the synchronized reset, because no ASAP7 scan flop
has an asynchronous reset.
The fab_clk domain is reset by ``ahb_hresetn``, which the fabric releases synchronously to fab_clk as
AMBA requires.
It is used as a synchronous reset without a synchronizer, so the slave serves a transfer in the first
cycle after release.

The block has two modes.
In the functional mode (func) scan_en is 0 and the clocks run at their functional periods.
In the scan shift mode (shift) scan_en is 1 and both clocks run at 10 ns.
Full scan uses 16 chains, each holding flops of one clock only.
Clock gates are the kit's integrated clock gate behind the ``clock_gate`` wrapper, with the test
enable driven by scan_en.

Number formats
--------------

All state values are 24-bit two's complement.
``sat24(v)`` clamps v to the range -2^23 to 2^23-1.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - position x, y
     - integer
     - one detection LSB (a position unit)
   * - velocity vx, vy
     - 8 fraction bits
     - position units per time unit
   * - frame interval dt
     - 16-bit unsigned, 8 fraction bits
     - time units
   * - covariance entries, Q_POS, Q_VEL, R_XX, R_YY, R_XY, P0_POS, P0_VEL
     - 4 fraction bits
     - products of the units above
   * - gain K
     - 20 fraction bits
     - none (position rows), per time unit (velocity rows)
   * - S inverse
     - three 24-bit mantissas and a 6-bit exponent e
     - see below
   * - cost
     - 16-bit unsigned, 8 fraction bits
     - squared Mahalanobis distance

A detection carries x and y as 23-bit two's complement integers, which are sign-extended to 24 bits.
The variance registers (Q_POS, Q_VEL, R_XX, R_YY, P0_POS and P0_VEL) are 23-bit unsigned values, so they
are never negative.
The measurement covariance R_XY is a 24-bit two's complement value.

The multiply-accumulate operation
---------------------------------

Every Kalman step is one operation of this form, on the two shared multiply-accumulators::

    acc = s1 * a1 * b1 + s2 * a2 * b2 + c * 2^k        (exact, a and b 24-bit signed, s1 and s2 = +1 or -1)
    k >  0:  result = sat24(floor((acc + 2^(k-1)) / 2^k))     (round half up)
    k <= 0:  result = sat24(acc * 2^(-k))                     (only with c = 0)

A product term may be absent.
``add(a, b)`` is sat24(a + b), ``floor16(a)`` is max(a, 16) (a variance floor of 1.0), and
``neg(a)`` is sat24(-a).
The operations run in the order of the tables below; any schedule that gives the same results is
allowed.

Predict
~~~~~~~

Inputs are the stored mean (x, y, vx, vy), the covariance p (10 entries, symmetric, named by their
two state indices) and the configuration dt, Q_POS, Q_VEL, R_XX, R_YY and R_XY.
Primed values are predicted.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - operation
   * - P1
     - x'
     - vx * dt + x * 2^16, k = 16
   * - P2
     - y'
     - vy * dt + y * 2^16, k = 16
   * - P3
     - p'_x,vx
     - dt * p_vx,vx + p_x,vx * 2^8, k = 8
   * - P4
     - p'_y,vy
     - dt * p_vy,vy + p_y,vy * 2^8, k = 8
   * - P5
     - p'_x,vy
     - dt * p_vx,vy + p_x,vy * 2^8, k = 8
   * - P6
     - p'_y,vx
     - dt * p_vx,vy + p_y,vx * 2^8, k = 8
   * - P7
     - t_xx
     - dt * p_x,vx + dt * p'_x,vx + p_x,x * 2^8, k = 8
   * - P8
     - t_yy
     - dt * p_y,vy + dt * p'_y,vy + p_y,y * 2^8, k = 8
   * - P9
     - p'_x,y
     - dt * p_x,vy + dt * p'_y,vx + p_x,y * 2^8, k = 8
   * - P10
     - p'_x,x
     - floor16(add(t_xx, Q_POS))
   * - P11
     - p'_y,y
     - floor16(add(t_yy, Q_POS))
   * - P12
     - p'_vx,vx
     - floor16(add(p_vx,vx, Q_VEL))
   * - P13
     - p'_vy,vy
     - floor16(add(p_vy,vy, Q_VEL))
   * - P14
     - p'_vx,vy
     - p_vx,vy unchanged

dt is zero-extended to 24 bits.
The innovation covariance and its inverse follow.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - operation
   * - S1
     - s_xx
     - add(p'_x,x, R_XX)
   * - S2
     - s_yy
     - add(p'_y,y, R_YY)
   * - S3
     - s_xy
     - add(p'_x,y, R_XY)
   * - S4
     - det
     - s_xx * s_yy - s_xy * s_xy, exact (49-bit signed)
   * - S5
     - n
     - number of significant bits of det (1 to 46)
   * - S6
     - r
     - min(floor(2^(n+22) / det), 2^23 - 1), by the sequential divider
   * - S7
     - m_xx
     - s_yy * r, k = 23
   * - S8
     - m_xy
     - neg(s_xy) * r, k = 23
   * - S9
     - m_yy
     - s_xx * r, k = 23
   * - S10
     - e
     - n - 1

The stored S inverse is (m_xx, m_xy, m_yy, e), and the mean word's NOT_GATED bit is written as 0.
Its entries stand for 16 * m * 2^-e in reciprocal position units squared, so the inverse has the
range that 1/det(S) needs while every mantissa stays a 24-bit value.

Steps S5 to S10 apply only when det is 1 or more.
Since s_xx and s_yy are at least 16 (the variance floor), det >= 1 is exactly the case in which S is
positive definite.
When det is 0 or negative, S has no inverse that the gate can use.
The predict phase then stores m_xx, m_xy and m_yy as 0 and e as 0, and sets NOT_GATED.
The gate forbids every pair of such a track, so it is not updated in this frame, counts a miss and keeps
its prediction (Track management), and the frame reports S_SINGULAR.
The next predict starts from that prediction, whose variances have grown by the process noise and the
velocity terms, so the track can be gated again in a later frame.
A track whose S stays singular is deleted after D misses like any other unassigned track, so no track
remains in this state.
A measurement covariance that is not itself positive definite (R_XY squared at or above R_XX times R_YY)
is a configuration error and is not corrected.
It can make S singular in any frame, and every such frame reports S_SINGULAR and raises the error
interrupt.

Update
~~~~~~

Inputs are the predicted mean and covariance as stored by the predict phase, the stored S inverse,
and the detection (zx, zy).
Every gain uses the shift k = e - 20, which is negative for small innovation covariances.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - operation
   * - U1
     - dx, dy
     - sat24(zx - x'), sat24(zy - y')
   * - U2
     - K_x,x and K_x,y
     - p'_x,x * m_xx + p'_x,y * m_xy, and p'_x,x * m_xy + p'_x,y * m_yy
   * - U3
     - K_y,x and K_y,y
     - p'_x,y * m_xx + p'_y,y * m_xy, and p'_x,y * m_xy + p'_y,y * m_yy
   * - U4
     - K_vx,x and K_vx,y
     - p'_x,vx * m_xx + p'_y,vx * m_xy, and p'_x,vx * m_xy + p'_y,vx * m_yy
   * - U5
     - K_vy,x and K_vy,y
     - p'_x,vy * m_xx + p'_y,vy * m_xy, and p'_x,vy * m_xy + p'_y,vy * m_yy
   * - U6
     - x, y
     - K_x,x * dx + K_x,y * dy + x' * 2^20, k = 20 (y alike with the y row of K)
   * - U7
     - vx, vy
     - K_vx,x * dx + K_vx,y * dy + vx' * 2^12, k = 12 (vy alike)
   * - U8
     - p_i,j
     - p'_i,j * 2^20 - K_i,x * p'_x,j - K_i,y * p'_y,j, k = 20, for the 10 entries
   * - U9
     - diagonal
     - floor16 on p_x,x, p_y,y, p_vx,vx and p_vy,vy

In U8 the pairs (i, j) are (x, x), (x, y), (x, vx), (x, vy), (y, y), (y, vx), (y, vy), (vx, vx),
(vx, vy) and (vy, vy), and p'_y,x means p'_x,y.
All gains use the predicted covariance, never an entry already updated.

Gate and cost
-------------

For each live track row, the gate lane walks detection columns 0 to 63 in order.
For row t with predicted position (x', y') and S inverse (m_xx, m_xy, m_yy, e), and detection j at
(zx, zy):

1. If j is not below the frame's detection count, or the row's NOT_GATED bit is set, the cost is 0xFFFF
   (forbidden).
2. dx = zx - x' and dy = zy - y', exactly. If either lies outside -32768 to 32767, the cost is 0xFFFF.
3. num = m_xx * dx^2 + 2 * m_xy * dx * dy + m_yy * dy^2, exactly; a negative num is taken as 0.
4. scaled = num * 2^(12 - e) for e up to 12, else floor(num / 2^(e - 12)).
5. If scaled exceeds the gate threshold, the cost is 0xFFFF. Otherwise it is min(scaled, 0xFFFE).

The scaled value is 256 times the squared Mahalanobis distance, rounded down.
Every column of every live row is written in every frame, so no cost survives from an earlier frame.
Rows of free slots are neither written nor read.

Assignment
----------

The solver finds, among the live rows, a largest set of allowed pairs (cost below 0xFFFF), and among
those a set of least total cost.
It uses shortest augmenting paths over the 64 detection columns and one private dummy column for
each row, which costs BIG = 2^22 and means that the row is left unassigned.
BIG is more than 64 * 0xFFFE, so one more allowed pair always lowers the total more than any
exchange of costs can raise it.
A forbidden cost is infinite whatever the potentials are.

The state is a column potential v_j and an owner row for each real column, a potential u_i for each
row, and for each search a distance d_j, a predecessor row and a visited bit for each real column.
Dummy columns always keep a potential of 0, because a search ends at the first dummy column it
selects.
At the start of each solve every potential is 0 and no column has an owner.
Live rows are searched in ascending order, each once:

.. code-block:: text

   for each live row r, ascending:
       d_j = infinite, visited_j = 0 for every real column j
       best_dummy = infinite
       i = r, dist = 0
       loop (one step):
           read cost row i
           for each unvisited column j with c(i,j) != 0xFFFF:
               t = dist + c(i,j) - u_i - v_j
               if t < d_j:  d_j = t, pred_j = i
           t = dist + BIG - u_i
           if t < best_dummy:  best_dummy = t, dummy_row = i
           j* = the unvisited column of least d_j, the lowest index among equals
           if best_dummy < d_j* (or no unvisited column is finite):
               end at the dummy column of dummy_row, with dmin = best_dummy
           else:
               dmin = d_j*, visited_j* = 1
               if column j* has no owner: end at column j*
               i = owner of j*, dist = d_j*
       dual update:
           v_j = v_j - (dmin - d_j) for every visited column j except the one the search ended at
           u_i = u_i + (dmin - dist_i) for row r (dist 0) and each row whose column was visited
       augment:
           walk back from the end column along pred and owner, giving each column on the path to
           its predecessor row; the row that ends at a dummy column loses its real column

A step is one cost-row read.
Before row k is searched at most k real columns are owned, so its search ends within k+1 steps, and
a 64-row solve takes at most 2,080 steps.
Potentials and distances are 25-bit signed values and never saturate: every u_i lies in 0 to BIG,
every v_j in -BIG to 0, and every finite distance below 2 * BIG + 0xFFFF.
A row that ends at its dummy column is never visited again, because only that row reaches that
column.

After the solve, a live row's pair (r, j) is accepted unless its cost is 0xFFFF, j is not below the
detection count, or bits 15 to 8 of its cost exceed the non-assignment cost.
A rejected pair leaves both its track and its detection unassigned.

Track management
----------------

One sequencer in track_mgr owns both track-state macros and the detection bank during update and
management.
For each live slot in ascending order it reads the mean word and the covariance word once, lets the
Kalman datapath update an accepted pair, and writes each word once.

.. list-table::
   :header-rows: 1

   * - field
     - accepted pair
     - no accepted pair
   * - mean, covariance
     - Kalman update with the assigned detection
     - the prediction, unchanged
   * - hit history h (8 bits)
     - (h << 1) | 1
     - h << 1
   * - miss count (4 bits)
     - 0
     - min(miss + 1, 15)
   * - associated bit
     - 1
     - 0

A track whose NOT_GATED bit is set has only forbidden costs, so it never has an accepted pair.
The update pass writes NOT_GATED as 0 in every mean word, accepted or not.

A track is confirmed once the number of ones among the low N bits of its hit history is at least M,
and stays confirmed.
It is deleted, and its slot freed, when its miss count is D or more.
M, N and D come from the MANAGE register; N is taken as at most 8, and a D of 0 acts as 1.

Births follow in a second pass.
Each detection below the detection count that is in no accepted pair, in ascending order, takes the
lowest free slot (slots freed in this frame included).
The new track has the detection's position, zero velocity, the covariance diag(P0_POS, P0_POS,
P0_VEL, P0_VEL) with zero off-diagonal entries, a hit history of 1, a miss count of 0, the
associated bit set, and the next identifier from a 16-bit counter that is 0 after a core reset and
wraps.
Its S inverse fields and NOT_GATED are 0 until it is next predicted.
Confirmation is evaluated at birth too, so with M = 1 a track is confirmed at once.
A birth with no free slot is dropped, uses no identifier, and sets the sticky flag BIRTH_DROP.

Frame sequence
--------------

1. Ingress. Detections fill the free detection bank (even or odd), up to 64 a frame. Beats past the
   64th are accepted and dropped. det_last closes the bank. A beat with det_data[63] set carries no
   detection.
2. Start. A frame starts when its bank is closed and the previous frame has ended. The
   configuration that the core holds at that moment applies to the whole frame.
3. Predict every live track (steps P1 to S10), writing the mean and covariance words back.
4. Gate every live row into the cost matrix.
5. Assign.
6. Update and manage, then births. The detection bank is released after the births.
7. Egress. The track list (one word per live slot, ascending) is streamed out. The frame ends when
   its last word is accepted. An empty list is one word with the no-track flag.

At each frame end the status register is captured and a frame-done event is raised.
An error event is raised with it when a birth was dropped in the frame, or when any track's S was not
positive definite in the frame's predict phase.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - u_trk_mean
     - fakeram7_64x256
     - mean word of each slot
   * - u_trk_cov
     - fakeram7_64x256
     - covariance word of each slot
   * - u_cost0 to u_cost3
     - fakeram7_64x256
     - cost row t (the track slot); macro q holds columns 16q to 16q+15, column j in bits 16(j mod 16)+15 to 16(j mod 16)
   * - u_det0 to u_det3
     - fakeram_32x46
     - detection j of the even bank in u_det0 (j below 32) or u_det1, of the odd bank in u_det2 or u_det3, address j mod 32, x in bits 22 to 0, y in bits 45 to 23

.. list-table:: Mean word
   :header-rows: 1

   * - bits
     - field
   * - 23:0, 47:24
     - x, y
   * - 71:48, 95:72
     - vx, vy
   * - 119:96, 143:120, 167:144
     - m_xx, m_xy, m_yy
   * - 173:168
     - e
   * - 189:174
     - identifier
   * - 197:190
     - hit history
   * - 201:198
     - miss count
   * - 202
     - live
   * - 203
     - confirmed
   * - 204
     - associated in the last frame
   * - 205
     - NOT_GATED: S was not positive definite in this frame's predict phase
   * - 255:206
     - 0

.. list-table:: Covariance word
   :header-rows: 1

   * - bits
     - entry
   * - 23:0, 47:24, 71:48, 95:72
     - p_x,x, p_x,y, p_x,vx, p_x,vy
   * - 119:96, 143:120, 167:144
     - p_y,y, p_y,vx, p_y,vy
   * - 191:168, 215:192, 239:216
     - p_vx,vx, p_vx,vy, p_vy,vy
   * - 255:240
     - 0

Which slots are live is held in flops; the live bit in the mean word is a copy.
After a core reset no slot is live, so the macros' contents are never used before they are written.
Each macro has one user at a time, and its clock passes through a clock gate that is open only in
cycles that access it.

Configuration and status crossings
----------------------------------

Configuration is written over AHB-Lite into staging registers on fab_clk.
Writing APPLY copies the staging registers into a hold register and toggles a request when no
transfer is pending.
When one is pending, the staging registers are copied into a snapshot register and a one-deep queued
flag is set instead; a later apply replaces the snapshot.
When the acknowledge returns, a queued snapshot is copied into the hold register and sent.
The hold register changes only while no transfer is pending, so the core never sees a mix of two
applies, and a staging write after an apply never reaches the core through that apply.
The hold and snapshot registers have no reset, and a fab reset leaves them as they are.

The core takes a request into its shadow registers only while no frame is in process, that is at
once when idle, or when the frame in process ends, ahead of the next frame's start, and then toggles
the acknowledge.
A frame therefore runs its predict, gate, solve and update with one configuration.

Status travels the other way.
The core captures a 32-bit status word and an error bit at each frame end and toggles a request.
The captured word and its error bit have no reset, so a core reset leaves them as they are.
When the toggle arrives, the fab side copies the word into STATUS and, in the same cycle, sets the
frame-done bit of INT_STATUS, and the error bit of INT_STATUS when the frame dropped a birth or had a
track whose S was not positive definite.
So STATUS is always current once frame-done is seen.
Bits 31 to 24 are reserved, built as flops with their inputs tied low.
Sticky flags (BIRTH_DROP and S_SINGULAR) live in core_clk.
A status clear written on fab_clk crosses as a toggle and is held until the next frame-end capture;
the flags are cleared in the cycle after that capture, so every flag is captured at least once
before it is cleared, and an event in the clearing cycle sets its flag again.

Resets of one domain
--------------------

Each side synchronizes the other side's reset.
While either domain is in reset, both ends of every toggle crossing return to 0, and each receiver
ignores its synchronizer until three of its own cycles after both domains are out of reset, so a reset
of one domain alone never creates a false request or event.

A core reset alone empties the tracker: no slot is live, both banks are free, the identifier counter
and sticky flags are 0, and the shadow configuration takes its defaults.
det_ready and trk_valid are low from the assertion of core_rst_n until the synchronizer releases the
core.
Once both domains are out of reset, the fab side sends the hold register again unprompted, as a single
toggle from 0, if it holds a set applied since the last fab reset.
The core takes it like any request, so a frame that starts before it arrives runs on the defaults and
the set applies from that frame's end, and a detection source that needs the applied set waits until
APPLY_PENDING reads 0 after a core reset.
While the core is in reset, STATUS reads return the last captured status with the CORE_IN_RESET bit
set.

A fab reset alone returns the AHB-Lite registers to their defaults and clears the interrupt status.
The tracker keeps running on the shadow configuration it holds, and no new request reaches the core.
The core sees the reset only through its synchronizer, so a request that it is already waiting to take
can still be taken at the first core_clk edge after the assertion, and brings that apply's set whole.
The fab reset forgets that the hold register holds an applied set, so a core reset alone after it
leaves the defaults in the core, whatever was applied before.

The status of a frame that ends less than four fab_clk cycles before a reset of either domain, or
before both domains have been out of reset for four fab_clk cycles, may be lost.
A status that arrives is that frame's.

Solver step schedule
--------------------

One solver step, from issuing a cost-row read to choosing the next row, takes 7 cycles at 32 lanes.
The next row depends on that step's minimum, so steps are not pipelined.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - the row address register drives all four cost macros
   * - 2
     - 1,024 bits of cost are registered at the lane inputs
   * - 3
     - the lanes process columns 0 to 31
   * - 4
     - the lanes process columns 32 to 63, and the first half's minimum tree takes levels 1 to 3
   * - 5
     - the first half's tree takes levels 4 and 5, and the second half's levels 1 to 3
   * - 6
     - the second half's tree takes levels 4 and 5, the halves and the dummy candidate combine, and the chosen column and running minimum are registered and broadcast
   * - 7
     - the decision (end at a column, end at a dummy, or continue) and the next row's owner lookup

A compare-select level of the minimum tree (a 25-bit compare, the select fan-out and a multiplexer)
takes about 225 ps at the slow corner in LVT, so no cycle holds more than three levels.
SOLVER_LANES may be 16, 32 or 64, for 9, 7 or 6 cycles a step, and the block is built with 16.

Focus paths
-----------

Besides the sign-off's slack check over all paths, the focus check times a few named paths on the
routed, extracted layout at the slow corner and holds each to a floor, so that a layout which leaves no
room for a planned change, or on which a known tight path has drifted, fails on its own.
The gated banks are held there as well (Gated banks).

.. list-table::
   :header-rows: 1

   * - path
     - floor
     - reason
   * - Change 1 mapped onto the base's spares by the ECO's estimate (a base only)
     - 0 ps
     - the base can take Change 1
   * - into the running minimum (``column_minimum``)
     - 0 ps
     - the solver's loop, whose cycle 6 holds the last tree levels and the broadcast
   * - from end_at_dummy (``dummy_below``)
     - 630 ps
     - room for Change 1 behind the hook
   * - from trk_ready into the enable of track egress's clock gate
     - 55 ps
     - the tightest port path, into a gate whose clock runs about 130 ps ahead of the mean
   * - from the detection inputs (det_valid, det_last, det_data)
     - 55 ps
     - input paths from the adjacent fusion block
   * - to det_ready, and to trk_valid, trk_last and trk_data
     - 55 ps
     - output paths, which follow the core reset's tree
   * - through Change 1 (revision A1 only)
     - 0 ps
     - the changed path on the solver's loop

The wide outline's layout holds these floors with an ECO stage on the routed database (5_repair), since
setup repair during the layout works to each path's whole budget and the clock tree's gated banks drift
from where the clock step left them.
The stage times the extracted routes, moves the clock pin of a gate whose bank lies more than 17 ps from
the free registers' mean to the net of the tree whose driver brings it nearest (a gate fed from an input
port only when its bank is late), shortens each port budget by its floor and 10 ps and gives a focus path
with a floor of its own a maximum delay of the period less that floor and 10 ps, lets setup repair mend
the paths that then fail and hold repair follow on the real budgets, twice, and routes the touched nets
again.
The layouts of release 1.5 needed it: rebuilt with the crossing change, one gated bank lay 25.3 and one
26.9 ps off, and the detection inputs kept +24.7 ps and end_at_dummy +602.4 ps at 1 GHz (Carnelian-MOT
runs, xing-6).

In a base the hook holds the abandon net constant, so no timed path runs through the hook's loads, and
repair may leave them slow.
The focus check of a base therefore runs the ECO's estimate first: Change 1 is connected to the base's
spare cells as revision A1 would connect it and timed on placement parasitics, without routing.
On both grades the estimate read 28 to 30 ps below the routed path of revision A1 (+128.8 against +157.2
ps at 900 MHz, +59.4 against +89.4 ps at 1 GHz), so a floor of 0 ps on it keeps a margin.

The floor on end_at_dummy is a second, coarser guard that needs no mapping.
Change 1 costs the difference between end_at_dummy's slack in the base and Change 1's slack in revision A1:
601.2 ps at 900 MHz (+758.4 against +157.2 ps) and 584.5 ps at 1 GHz (+673.9 against +89.4 ps).
The two paths share no cell and no endpoint.
Both start at a register on the same clock edge, but end_at_dummy runs six gates into the solver's state,
while Change 1 runs through nine AO22 stages of the compare and six gates behind the hook into the choice
of the next column (``chosen_column``).
Of the terms of that difference, the hook's tail less end_at_dummy's own logic moved most between the two
grades' layouts, by 28.1 ps.
The floor is the larger cost plus that spread, rounded up: 601.2 + 28.1 = 629.3, so 630 ps.
A base whose end_at_dummy keeps less fails, and one that keeps more can still lack room where its hook
loads are slower than either grade's, which the estimate above catches.

A metal-only change that loads a net which port paths share takes slack from all of them.
In the 900 MHz grade's revision A1 of release 1.2, Change 2 took the core reset from the reset
synchronizer's own output into two flops, whose tree gates the outputs, and det_ready fell from +178.3
to +123.9 ps and the track outputs from +244.0 to +194.8 ps at the slow corner.
The port paths of a base keep that loss of 54.4 ps, rounded up to 55 ps, so that such a change still
leaves them met.
The floor holds in revision A1 too, so that a further change would find the same room.
The sign-off holds the clock of every register on a port path within 5% of the period of the mean, but
not the clock of a clock gate, so trk_ready's path into egress's gate rests on the tree alone, and its
floor is its only guard.

Floorplan
---------

The core is a rectangle 1.6 times as wide as it is tall, at 56% utilization at the final layout.
Utilization counts every standard cell except fill and decap (spare cells and taps included), plus the
macros, over the core area.
The outline is drawn from the predicted final cell area, not the synthesized one, and is fixed at RTL
freeze.
Its derivation is given under Sizes and margins.
The routed layout's utilization must lie between 54.5% and 56%.
The floor of the band leaves 1.5 points, about 5% of the routed standard-cell area, for the error of the
predicted growth (the first freeze predicted 2.8% more cell area than was routed) and for the spread of
timing repair and hold buffering between runs, while a core drawn about 3% larger in area than the rule
gives falls below it.

From west to east the core holds these bands:

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - west band, about 30 um
     - detection ingress, the four detection macros and the gate lane
   * - cost column A
     - u_cost0 (north) and u_cost1 (south), mirrored so their pins face east
   * - solver, about 55 um
     - the 64 column slices, the lanes and the minimum tree at its centre
   * - cost column B
     - u_cost2 (north) and u_cost3 (south), pins facing west
   * - channel, 10 um
     - standard cells
   * - track-state column
     - u_trk_mean (north) and u_trk_cov (south), pins facing east
   * - east band
     - the Kalman datapath, track management and egress

A 15 um strip along the north edge holds the AHB-Lite slave, the crossings and the configuration
registers, and the north macros sit against it.
The south macros sit on the south edge.
Every macro keeps a 2 um halo, and no macro is rotated, because its pins are on M4, which runs
horizontally.
The channel between the north and south macros carries the buses that cross the die, with a register
stage about every 60 um.
Within the solver, each lane and its two column slices (columns l and l+32) are placed together, so the
broadcast of the running minimum reaches every lane over about the same distance.

Detection ports are in the middle of the west edge and track ports in the middle of the east edge, both on
M4 and M6.
AHB-Lite, irq, the clocks and core_rst_n are on the north edge over the AHB-Lite logic, on M5 and M7.
Scan ports are on the south edge.
Signals route on M1 to M7.
The power grid has M1 and M2 rails, vertical M5 and horizontal M6 straps, sparse vertical M7 straps that
join M6 to M8, and an M8 and M9 mesh that carries only power.
Each supply has a bump array at a 50 um pitch with 16 um pads, the two arrays offset by 25 um, and the
points where M9 straps run under a pad are the supply's feed points.

Sizes and margins
~~~~~~~~~~~~~~~~~

The outline is derived from the synthesized netlist.
Each plain flop is counted at the area of its scan twin, which is about a quarter larger, and the sum is
grown by 15% for the clock trees, timing repair, hold buffers, taps and spare cells.
That area and the macros' area over 56% give the core area, and the core is then 1.6 times as wide as
it is tall, rounded up to whole rows (0.27 um) and sites (0.054 um).
The die adds a margin of 2.16 um on each side for the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - first freeze (RTL of f60676e)
     - second freeze (RTL of 407a381)
   * - synthesized standard-cell area
     - 7,808.7 um2
     - 7,388.7 um2
   * - scan flops over plain ones
     - 750.8 um2
     - 764.9 um2
   * - predicted placed cell area (+15%)
     - 9,843.5 um2
     - 9,376.6 um2
   * - macro area (10 SRAMs)
     - 9,609.0 um2
     - 9,609.0 um2
   * - core at 56%, asked
     - 34,736.5 um2
     - 33,902.8 um2
   * - core, drawn
     - 235.926 by 147.420 um (34,780.2 um2)
     - 233.334 by 145.800 um (34,020.1 um2)
   * - die
     - 240.246 by 151.740 um (36,454.9 um2)
     - 237.654 by 150.120 um (35,676.6 um2)

These figures are from the layout flow's outline report (Carnelian-MOT runs, runs ``full-4`` and
``full-6``).
The synthesized area fell by 420 um2, since clock gating took out more multiplexers than the full
measurement covariance added, and the second core is 2.2% smaller.
The routed layout of ``full-4`` holds 9,576.5 um2 of standard cells besides the macros, at a utilization
of 55.6%.

Clock structure
---------------

The core_clk root is at the middle of the north edge.
The register tree is built first, and the SRAM clock pins, each behind its clock gate, are hung on it
afterwards, so the macros are not balanced against the registers on a tree of their own.
Each macro input has a 50 ps hold requirement, so macro clocks are tapped early where the read paths'
slack allows, to keep hold buffering down.
Registers at ports are kept near the mean clock arrival, which the port budgets count from.
fab_clk drives only the north strip.

Clock gating
------------

Every register that holds its value for more than a cycle at a time is clocked through a ``clock_gate``
instance of its own, with its load condition as the enable and scan_en as the test enable.
The gate replaces the multiplexer that would otherwise feed each flop's output back to its input, and it
stops the register's clock leaves in every cycle in which the register keeps its value.
The gate is written by hand in the RTL as ``u_gate_<bank>``, inside a generate block that carries the
element index where the bank is an array element, and synthesis infers none.

A bank is one RTL register, or one element of an array of registers, with one load condition.
Bits of one register that load under different conditions form separate banks.
These rules decide what is gated:

* A bank of 8 flops or more is gated. A smaller bank keeps its multiplexer, since a gate with its buffer
  costs about the area of four multiplexers and adds a subtree to the clock. Arrays of 1-bit elements
  (visited, reached, owned and accepted columns, live and used slots) keep their multiplexers.
* The enable is the load condition ORed with the bank's synchronous reset, so a reset reaches a gated
  bank like any other. During reset every gated bank with a reset is clocked. A bank without a reset
  takes the load condition alone, because an open gate in reset would load data that the register
  never took before it was gated.
* Where the load condition of single flops depends on data that settles late in the cycle, as the solver's
  distance and predecessor registers do on the lane's compare, the gate of each element takes the coarser
  condition of the cycle (its column group being processed), and the per-flop choice stays a multiplexer
  on D under that gate.
* The enable must meet the gate's setup at the slow corner against the gate's own clock, which arrives
  earlier than its bank's flops by the delay of the bank's subtree (about 60 ps for 25 flops and 160 ps for
  1,024). Reset and input ports may enter an enable where that holds. The flow and the sign-off time this
  setup like any other.
* Registers that load in every cycle have no load condition and run free. The gate lane's pipeline and the
  Kalman datapath's operand registers are of this kind. Gating them by their unit's busy state would stop
  their clocks between frames as well, and is not done in stepping A, to keep the number of large gated
  subtrees down; stepping B0 gates them (Stepping B0).
* Registers that a port's path starts or ends at run free, because the port budgets count from the
  registers' mean clock arrival. The same holds for the stages of every synchronizer and reset
  synchronizer, the toggle flops of the crossings and the link counters, so that no crossing depends on an
  enable.
* Spare flops stay on ungated core_clk leaves, because a flop added by a metal change must see every edge.
* The macros' gates stay as they are. Their enable is the access cycle, and their clocks are hung on
  ungated nets of the register tree after it is built.
* The status word's reserved bits belong to their capture banks.

The register tree drives the gates and the ungated flops.
Each gate is placed at its bank, and the tree builder gives the gate's output its own subtree.
The mean clock arrival of every gated bank must lie within 25 ps of the ungated registers' mean at the slow
corner, the tree's skew target, since the solver's worst paths run from gated distance registers into
free tree registers. The clock step reports that figure for every gate.
In the shift mode scan_en opens every gate, so the chains shift through gated and ungated banks alike.
In the capture cycle of a scan test scan_en is low and each gate follows its functional enable.

Gated banks
~~~~~~~~~~~

The table lists the gated banks at SOLVER_LANES = 16.
Every gated register holds the same value in every cycle as it did behind its multiplexer.

.. list-table::
   :header-rows: 1

   * - unit
     - bank
     - flops
     - enable
   * - solver
     - ``cost_row``, one bank for each cost macro's word (``g_cost_word[0..3]``)
     - 4 x 256
     - cycle 1 of a step, when the cost row arrives
   * - solver
     - ``distance``, ``pred_column`` and ``pred_root`` of one column (``g_column[0..63]``)
     - 64 x 32
     - the column's group in the lanes during a search step, with the lane's compare on D
   * - solver
     - ``potential`` of one column (``g_column[0..63]``)
     - 64 x 25
     - the solve's start, or the column's group in the lanes during the dual update with the column
       visited
   * - solver
     - ``column_minimum``
     - 25
     - the cycles in which the tree's last levels deliver a group (``tree_b_active``), with the compare
       on D
   * - solver
     - ``broadcast``
     - 25
     - a search's start, the decision, cycle 1 of a step that entered through a column, and the end at a
       column or at a dummy
   * - solver
     - ``best_dummy``
     - 25
     - a search's start, or cycle 2 of a step with a dummy candidate below ``best_dummy``
   * - gate_lane
     - ``row_x``, ``row_y``, ``row_xx``, ``row_xy``, ``row_yy``, one bank each
     - 5 x 24
     - the cycle in which the row's mean word returns (``mean_return``)
   * - gate_lane
     - ``form_xx``, ``form_xy``, ``form_yy``, one bank each
     - 3 x 24
     - a row's first column at the offset stage
   * - cost_packer (two)
     - ``mem_wdata``, one bank for each 16-bit column place (``g_column[0..15]``)
     - 2 x 16 x 16
     - a valid cost for that place
   * - track_mgr
     - ``work_mean`` bits 173 to 0, and ``work_cov``
     - 174 and 256
     - reset, the capture of a read, the Kalman datapath's return, a birth
   * - track_mgr
     - ``work_mean`` bits 189 to 174 (identifier)
     - 16
     - reset, the capture of a read, the return of a prediction, a birth
   * - track_mgr
     - ``work_mean`` bits 205 to 190
     - 16
     - as bits 173 to 0, and the merge of a track without an update
   * - track_mgr
     - ``work_mean`` bits 255 to 206
     - 50
     - reset, the capture of a read, the return of an update, the merge, a birth
   * - track_mgr
     - ``work_det``
     - 46
     - reset, the detection read of an update
   * - track_mgr
     - ``identifier``
     - 16
     - reset, the write of a birth
   * - trk_egress
     - ``spare_data``
     - 128
     - reset, or the skid buffer taking a word, which depends on trk_ready
   * - kalman
     - each state word (``g_state[0..26].word``)
     - 27 x 24
     - a start (the words below TEMP2), or a result addressed to the word
   * - kalman_divider
     - ``divisor``
     - 49
     - a load
   * - kalman_divider
     - ``remainder`` and ``quotient``, one gate each
     - 49 and 24
     - a load or a division step
   * - cfg_sync
     - ``hold``, ``snapshot`` and ``shadow``, one gate each
     - 3 x 214
     - a load of each (from staging, the snapshot or the synchronized request), or the reset of its domain
   * - status_sync
     - ``word`` with ``word_reserved``
     - 31
     - the frame-end capture, or core reset
   * - status_sync
     - ``status_low`` with ``status_reserved``
     - 31
     - the frame event on fab_clk, or fab reset

These are 218 gates over 7,627 flops, 3 of them on fab_clk.
The Kalman state words and the divider's registers have no reset, so their gates take the load condition
alone.
In these units every other register runs free. The gate lane's and the quadratic form's pipelines, the
packers' input registers and the solver's tree stages load in every cycle. Detection ingress's ``wr_data``
and ``wr_addr`` are fed from the det ports, and egress's ``trk_data``, ``trk_last`` and ``out_valid``
drive the trk ports. The Kalman datapath's multiply-accumulate registers load in every cycle, and the
AHB-Lite staging registers are fed from ahb_hwdata. The remaining banks, frame control, the solver's
``owner`` array and the 1-bit status flags among them, are under 8 flops or arrays of 1-bit elements.

Spare cells
-----------

Spare cells make up 2% of cell area.
They stand in clusters on a 30 um grid and along both long sides of every macro column, at most 30 um
apart, so that no point of the core, macros included, is more than 25 um from a spare flop.
Each cluster has two scan flops on the nearest ungated core_clk leaf and chain, a tie cell, and sets of
NAND2, NOR2, INV, AOI21, OAI21, XNOR2 and AO22 cells with their inputs tied low.
The kit has no 2:1 multiplexer, so an AO22 with an inverter stands in for one.
The sets are shared out evenly, and the two clusters nearest the solver's running minimum (column_minimum) and the two
nearest the status word's reserved bits get four sets more, so that each planned metal-only change fits
in two clusters.

Planned metal-only changes
--------------------------

Revision A1 changes metal only, from spare cells, at most 30 gates a change.

Change 1 ends a solver search early.
At the decision of every step the solver holds its running minimum m, the least distance among the
unvisited real columns (``column_minimum``).
Where no unvisited real column has been reached, m is the registered infinite value 2^24 - 1.
Distances are never negative and stay below 2^24, so bit 24 of the 25-bit register is always 0.
For the test, m counts as 0xFFFF when any of its bits 23 to 16 is set, and the test fires when bits 15 to 8
of that value exceed the non-assignment cost (GATE bits 23 to 16).

.. list-table::
   :header-rows: 1

   * - running minimum m
     - non-assignment cost n
     - test
   * - below 0x10000
     - any
     - fires when bits 15 to 8 of m exceed n
   * - 0x10000 or more, infinite included
     - below 0xFF
     - fires
   * - any
     - 0xFF
     - never fires

When the test fires the search ends at once.
The row stays unassigned, and there is no dual update and no augmentation, so every owner and potential
stays as it was before the search and the solve goes on as if the row had not been live.
The solver then searches the next live row, or starts the results pass after row 63.
The test takes precedence over the endings at a dummy column and at a free column.
The step that ends this way counts as a step, so the bound of 2,080 steps a solve still holds.
A pair that a completed search gives is still checked against the non-assignment cost after the solve.

The test is not an optimum.
The running minimum is the growth of the whole alternating path in reduced costs, not the cost of the row's
own pair, so a row can be left unassigned although a move of earlier rows would have given it an
acceptable pair.
Where a search would have ended at another row's dummy column, that row keeps its column.
A non-assignment cost of 0xFF gives exactly the result of the base.

The base carries the steering for Change 1.
The solver's ``abandon`` signal ends the search in the way above at the decision, and the base holds it
low through a tie cell (``tie_low``), so synthesis keeps the steering and revision A1 connects the
comparison to that one net.
The comparison itself is not in the base.

Change 2 is a sticky flag, EXCESS_DROP in STATUS bit 24, in core_clk.
It is set in the cycle after detection ingress drops a beat past the 64th detection of a frame (ingress's
``drop`` pulse), and it is cleared in the cycle after the frame-end capture that follows a status clear,
in the same way as BIRTH_DROP, so an event in the clearing cycle sets it again.
A core reset clears it.
At each frame end the flag ORed with a drop pulse of that cycle is captured into the reserved bit 24 of the
status word, as BIRTH_DROP is, so a beat dropped in the capture cycle is reported before a held clear acts.
The word crosses to STATUS by the existing handshake.
The reserved bits belong to the capture bank, which has no reset and loads only at a capture, so bit 24
takes that value alone.
Bits 31 to 25 stay reserved.

Both changes are mapped to the cluster cell types on the routed base, using flop QN pins wherever they save
an inverter.

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - logic
   * - 1
     - 30 gates: 10 AO22, 7 XNOR2, 7 NAND2, 6 NOR2
     - a ripple compare of bits 15 to 8 with the inverted non-assignment bits (XNOR2 and AO22 a bit), an OR
       of bits 23 to 16 and an OR of the inverted cost bits (NAND2 and NOR2 trees), and one AO22 that gives
       abandon = greater OR (high AND cost below 0xFF)
   * - 2
     - one spare flop and 4 gates: INV, 2 NAND2, AOI21 (5 where the reset comes released: INV, 3 NAND2, AO22)
     - the flag flop's D is NOT(reset OR (NOT drop AND NOT(flag AND NOT clear))), from the QN pins of the
       drop, clear and reset synchronizer flops; bit 24 takes NOT(NOT flag AND NOT drop)

An AO22 with its two input pairs tied together is an OR, and one with a pair left on the tie cell is an AND.

Revision A1 of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A1 is applied to the 1 GHz grade by the same ECO script and the same patches, on the grade's own
routed database.
The grade selects the database, its spare cells and core_clk's period, and its file holds the one
difference in the mapping (below), so the grade's base layers, cells, pins and outline stay as the
grade's base has them.
The grade has the spare clusters of the 900 MHz grade, legalized a few sites apart, and the script picks
spares by the same query: for Change 1 the free spares of the clusters nearest the centre of the
running minimum's flops, and for Change 2 those nearest the status word's capture flop.
On the base of release 1.5 (run ``full-20``), Change 1 takes 27 gates from cluster 8 and 3 from cluster
9 (the last compare stage, the test of the cost against 0xFF and the abandon gate), and Change 2 takes its
spare flop and 5 gates from cluster 11.
In the 900 MHz grade Change 1 takes clusters 8 and 49 and Change 2 cluster 11 with 4 gates.
Cluster 8 lies about 70 um from the running minimum's farthest flops, and Change 1 keeps +46.6 ps at the
ECO's route stage, against +90.1 ps on release 1.2's base, where it took 27 gates from cluster 9 and 3
from cluster 8.

The expected timing at 1.000 ns comes from the ECO's estimate on the grade's routed database, which
connects the changes and times them on placement parasitics before any routing (make eco-estimate
GRADE=1ghz).

.. list-table::
   :header-rows: 1

   * - path at SS
     - 900 MHz, estimate
     - 900 MHz, routed
     - 1 GHz, estimate
     - 1 GHz, expected routed
   * - Change 1, through abandon
     - +128.8 ps
     - +157.2 ps
     - +59.4 ps
     - about +88 ps
   * - Change 2, into the flag
     - +805.0 ps
     - +827.3 ps
     - +729.6 ps
     - about +750 ps
   * - Change 2, into bit 24
     - +785.1 ps
     - +808.5 ps
     - +712.6 ps
     - about +735 ps

At 900 MHz the routed path kept 28.4 ps more than the estimate, which gives about +88 ps for the grade.
The routed revision A1 of the grade keeps +90.1 ps, and Change 2 +748.4 and +725.7 ps (Carnelian-MOT
runs, ``g1a1-record-1`` and ``full-13``).
Change 1's worst path at the grade starts at the running minimum's bit 8 (``column_minimum``), runs
through an inverter of the base, the nine AO22 stages of the compare and the abandon gate, and through
six gates behind the hook into the solver's choice of the next column (``chosen_column``).

Hold is the grade's risk, since a respin can add no hold buffer.
Change 2's reset term in the 900 MHz grade comes from the reset synchronizer's own output.
In the grade that flop (``u_core_reset/stage2``) is SLVT, with about 42 ps of clock-to-output at FF, and
the flag flop's clock arrives about 45 ps after it, so the direct path into the flag flop missed hold by
4.0 ps at FF and the one into bit 24 kept 0.9 ps (runs ``g1a1-signoff-1``).
The two extra loads on that flop also delayed the whole core reset tree, and det_ready and the track
outputs lost about 20 ps.
The grade's file therefore lets Change 2 take the reset from the synchronizer's buffer tree instead, at
the buffer nearest the capture flop, which arrives later and does not load the synchronizer flop.
On release 1.2's base that was a buffer of the same polarity (``rebuffer2005``, 23.7 um away).
On release 1.5's base the synchronizer drives only the inverter of the released reset, so the flag's gate
takes the nearest copy of the released reset (that inverter's output, 21.0 um away) and an AO22 ANDs it
in, which adds a NAND2; bit 24 no longer takes the reset.
The ECO's route stage reports the hold slack of the changed paths over both corners: +37.5 ps into the
flag and +29.7 ps into bit 24 on release 1.5's base.

Revision A1 of the grade differs from the 900 MHz grade's revision A1 as follows.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
     - 1 GHz grade
   * - database
     - the 900 MHz grade's routed base
     - the grade's routed base, with its SLVT cells and hold buffers
   * - core_clk
     - 1.111 ns
     - 1.000 ns, from the grade's file, in the constraints, the design description and the synthesis that
       the routed netlist is proved against
   * - spare cells used on release 1.5's base
     - clusters 8, 49 and 11
     - clusters 8, 9 and 11, found by the same query on the grade's spare map
   * - Change 2's reset term
     - the reset synchronizer's output
     - the nearest buffered copy of it, or of the released reset with an AO22 in place of the AOI21
   * - sign-off
     - the 900 MHz limits, frozen against the 900 MHz base
     - the 1 GHz limits, frozen against the grade's base

The functional difference, the gate counts, the bench and the frame of A1's workload (29,299 cycles)
are those of the 900 MHz grade's revision A1.

RTL freeze
----------

The RTL was first frozen at the RTL of commit f60676e, which the whole sign-off runs ``full-1``,
``full-2``, ``full-4`` and ``full-5`` were built from (Carnelian-MOT runs); ``full-4`` and ``full-5`` gave
SIGNOFF PASS.
The RTL is frozen again at the RTL of commit 407a381, which holds the changes listed below.
The outline of Sizes and margins was derived again from that RTL's netlist by the same rule and is fixed
with it: the layout flow draws the core at 233.334 by 145.800 um instead of deriving it, and the die is
237.654 by 150.120 um (35,676.6 um2), within the 36,455 um2 of the first freeze's die.

After freeze, an RTL change needs a reason from a sign-off or layout report, a review finding or a failing
test, and is listed below with that reason; the planned metal-only changes of revision A1 are not RTL
changes of the base.

RTL changes after the first freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The solver's abandon hook, a net held low by a tie cell, ends a search at its decision with no dual
       update and no augmentation.
     - A review finding. Change 1 as planned released another row of the alternating path, and its compare
       alone takes the 30 gates that a change may use, so the steering is in the base.
   * - Register clock gating in every unit.
     - A review finding. The requirements ask for clock gating, and only the macros had it.
   * - Detection ingress's drop flop is kept through synthesis.
     - A review finding. Change 2 is set by that flop's pulse, and synthesis had removed it, since
       nothing in the base reads it.
   * - The measurement covariance is a full symmetric matrix (R_XX, R_YY and R_XY), and an innovation
       covariance that is not positive definite sets NOT_GATED, forbids the track's row and sets S_SINGULAR.
     - A review finding. With diagonal births, process noise and measurement noise, the x-y covariance
       terms and the gate's m_xy products were zero in every reachable state, so no input tested that logic
       and its mutants survived.
   * - The hold, snapshot and captured status registers of the crossings have no reset, a fab reset
       stops the resend of a set applied before it, and APPLY_PENDING stays 1 while a queued set moves
       into the hold register (Configuration and status crossings, Resets of one domain).
     - Failing tests of the crossing unit bench: a core reset just after a frame end gave frame-done with
       an all-zero STATUS, a fab reset as a frame ended let the core take the defaults, and APPLY_PENDING
       read 0 for a cycle between a pending and a queued apply. The change is in both steppings, and
       stepping A's layouts and revision A1 are built again from it.

Speed grade 1 GHz
-----------------

The 1 GHz grade is the frozen RTL of commit 407a381 built with core_clk at 1.000 ns, for a planner that
needs the track list sooner.
Every other limit is the 900 MHz grade's (SS at 0.63 V and 100 C with 5% OCV, 33 ps setup and 8 ps hold
uncertainty, fab_clk at 400 MHz, scan shift at 100 MHz), and the port budgets stay in absolute time.
The grade has the same die (237.654 by 150.120 um), the same pins on the same layers and places, the
same macro placement, power grid and spare clusters, and the steering of Change 1, so that it drops into
the 900 MHz grade's slot and revision A1's changes could later be applied to it.
All that differs between the grades stands in the grade's own file: core_clk's period, the Vt plan and
the clock plan.
The constraints take the period from that file, and the bounds derived from it (the core reset's wires and
the crossings into core_clk) follow it.

Sizes and margins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core_clk path at the slow corner has 1,000 ps less 33 ps of uncertainty, the capture flop's setup
(about 20 ps for an SDFH flop) and its clock-to-output (about 50 ps), which leaves about 900 ps for logic,
wires and the difference of the two clock arrivals.
In release 1.0 the five worst setup paths run from the solver's minimum tree into ``stage_value``
through 31 levels, with about 962 ps of cell delay and 16 ps of wire, and the capture clock arrives 35 to
41 ps ahead of the launch clock.
Their routed slack at 1.111 ns is +44.5 to +48.7 ps, so at 1.000 ns they would miss by 62 to 67 ps.
Synthesis at the grade's period gives 53,135 cells and 7,578.7 um2 of standard cells (51,283 cells and
7,388.7 um2 at 900 MHz), 2.6% more, and the routed layout's utilization is 55.3%, within the band of
54.5% to 56%.

At the slow corner an SLVT cell is about 0.83 times as slow as its LVT twin (NAND2x1 0.85, AO21x1 0.81,
XNOR2x1 0.83 on the kit's tables at the middle slew and load), so about half of a 31-level path in SLVT
gains the 67 ps and repair's setup margin of 15 ps.
An SLVT cell leaks about ten times as much as its LVT twin at the typical corner (NAND2x1 8.5 nW against
0.85 nW), so 11,000 SLVT cells add about 0.09 mW, and even the full allowance of 32% of the cells would add
about 0.15 mW to the 31.15 mW of the 900 MHz grade's workload.

Vt plan
~~~~~~~

Synthesis maps with LVT and SLVT logic cells, flops and clock gates in LVT, and in the 900 MHz grade it
leaves 17.8% of its cells in SLVT.
That grade's flow bars SLVT from placement and repair, which then resize every SLVT cell that they touch
back to LVT, and its routed layout holds 2.4% SLVT.
In the 1 GHz grade, placement and repair may use SLVT as well.
Repair swaps Vt both ways by slack, so the share is set by the paths and not by a fixed list: the
synthesized netlist holds 23.8% SLVT, and the routed layout 19.0% (runs ``g1-pins``), below the 32% bar.
By unit, the solver ends with 29.5% of its cells in SLVT, the gate lane 14.1%, the Kalman datapath 13.0%,
the cells that repair and the tree added 14.3%, track egress 5.7% and the configuration crossing 4.9%.
The share is the outcome of repair and not a rule: 2,988 of the 11,235 SLVT cells lie on paths with more
than 100 ps of setup slack, and one placement with other pins ended at 5.2% for the same slack (runs
``g1-vt``), so the bar keeps a margin of 13 points rather than a tight target.
With the flow of the 900 MHz grade at the faster period (LVT-only repair) the globally routed layout
misses by 0.2 ps, with 3.8% SLVT, 0.5% more cell area and 2.7 times the tree step's repair time (runs
``g1-lvt``).
Scan flops and clock gates stay LVT, since repair does not resize them, and the clock buffers are LVT
by the tree's buffer list; SLVT register clock gates had moved the gated banks further from the free
registers (runs ``g1-icg``).
Repair may give a flop without a scan twin its SLVT twin, and in the grade's layout one reset
synchronizer flop (``u_core_reset/stage2``) is SLVT, which shortens its clock-to-output and does not
lengthen the time it has to resolve.

Clock plan
~~~~~~~~~~

The clock tree is built as in the 900 MHz grade, balanced and without looking at the data paths, and no
useful skew is applied.
Hold at the fast corner keeps about 6.5 ps in the 900 MHz grade, on scan inputs whose clocks lie 24 to
28 ps apart, and the gated banks keep less than a picosecond of their 25 ps bound, so a capture clock
delayed on the solver's loop would be paid for in hold buffers or break that bound.
With the Vt plan the solver's paths meet the period without it, and the grade's worst paths are then in the
gate lane's quadratic form (+43.4 ps at sign-off), followed by the Kalman multiply-accumulate and divider.
A tighter skew target for the tree builder (15 and 20 ps against 25) gave the same tree (runs
``g1-skew``).
The gated banks are held to the same 25 ps bound as in the 900 MHz grade, on the routed and extracted
layout at the slow corner.
The plan has no setting that holds them there: the signed-off layout keeps 1.9 ps of the bound (23.1 ps),
the layout of run ``g1-vt``, which differs only in its pins, misses it at 26.5 ps, and the clock step's
estimate moved by -3.8 to +1.5 ps on the way to the routed figure.

Hold and placement
~~~~~~~~~~~~~~~~~~

Hold is repaired at the fast corner with a 5 ps margin, after the tree and again on the global routes,
as in the 900 MHz grade.
Hold buffering rises from 848 to 1,126 buffers, and SLVT is not the cause: only 2 SLVT cells lie on paths
with less than 20 ps of hold slack at FF.
The tight hold ends are scan inputs fed straight from the previous flop of the chain, with 22 to 29 ps of
clock skew between the two flops, as in the 900 MHz grade, and 505 of the buffers end at a scan input.
The grade's records list the hold buffers by unit.
Macro placement, the power grid and the spare clusters are the 900 MHz grade's, because no path of the
grade runs between macros or across the die.
Of the workload's 31.15 mW at 900 MHz, 22 mW is the requirements' fixed estimate for the SRAMs, which does
not follow the clock, so the grade's power is about 32 mW (32.33 mW at sign-off) and the static IR drop
rises from 1.06% and 1.56% to 1.08% and 1.60%, within the 3% bar; both rest on that estimate.
The port budgets are absolute, so a port path has 111 ps less of the cycle inside the block than at
900 MHz.
The tightest is trk_ready, which enters the clock gate of egress's spare data register, whose clock
arrives about 130 ps ahead of the registers' mean, and runs into ``remaining`` through 11 levels, in SLVT
at the grade (+65.1 ps into the gate at the slow corner); the detection inputs, det_ready and the track
outputs keep about +100 ps.
These paths are focus paths with a floor (Focus paths), and revision A1 of the grade is described under
Planned metal-only changes.

Stepping B0
-----------

Stepping B0 is a full-mask stepping of the same die and pins as stepping A (releases 1.0 to 1.2), so that
it drops into stepping A's slot in both speed grades.
It carries revision A1's function in its RTL, gates the free pipelines, recovers leakage with the kit's
RVT cells and places the clock gates so that every gated bank holds the bound of Gated banks by design.
Its RTL is a tree of its own (``rtl_b0``).
Stepping A's RTL and flow settings change only for a fault that both steppings share, and stepping A's
layouts and revision A1 are then built again from them (RTL freeze).
All that differs between steppings stands in the stepping's own file, which the flow reads after the
grade's file, as the grades' files do for the grades.

Targets
~~~~~~~

Every target of the grade holds, with one more.
The workload's power at the typical corner, with the SRAMs at their estimate, must be at most 29.9 mW at
900 MHz and 31.1 mW at 1 GHz, at least 1.2 mW under revision A1 of the grade (31.15 and 32.33 mW).
The die (237.654 by 150.120 um), the macro placement and every pin's layer and place are stepping A's, and
the utilization stays within 54.5% to 56%.

Power of revision A1
~~~~~~~~~~~~~~~~~~~~

The baseline is the sign-off's per-instance power of the released revision A1 of each grade (run
``full-13``), split by ``make a1-power-report``, which also measures an idle run: both clocks running,
both resets released and no frame in flight, simulated on the routed netlist.
The sign-off adds the SRAMs' fixed estimate of 22 mW (six 64x256 macros at 3 mW and four 32x46 at 1 mW) to
the power of the SRAM views, which have no state and depend on accesses only.

.. list-table::
   :header-rows: 1

   * - group, mW
     - 900 MHz workload
     - 900 MHz idle
     - 1 GHz workload
     - 1 GHz idle
   * - SRAM estimate
     - 22.000
     - (22.000)
     - 22.000
     - (22.000)
   * - SRAM views (1.289 of it leakage)
     - 2.566
     - 1.293
     - 2.704
     - 1.293
   * - clock network
     - 2.109
     - 2.042
     - 2.515
     - 2.403
   * - registers
     - 3.505
     - 3.311
     - 3.848
     - 3.637
   * - combinational
     - 0.971
     - 0.092
     - 1.261
     - 0.211
   * - total
     - 31.152
     - 6.739 + 22
     - 32.328
     - 7.544 + 22

Standard cells leak little at the typical corner: 0.082 mW in LVT and 0.014 mW in SLVT at 900 MHz, and
0.072 and 0.121 mW at 1 GHz, where 19% of the cells are SLVT.
The leakage that the sign-off reports (1.39 and 1.48 mW) is mostly the SRAM views' 1.29 mW.
An idle block draws almost what a busy one does outside the SRAMs, because 3,009 free registers and the
leaves of their clock tree switch in every cycle.
The free registers and their leaf buffers of three units draw most of it, while those units are busy in
about 30% of the workload's 92,182 core cycles (measured in the RTL simulation of the workload):

.. list-table::
   :header-rows: 1

   * - unit
     - free flops
     - busy
     - 900 MHz, mW
     - 1 GHz, mW
   * - gate lane, with the quadratic form
     - 779
     - 31.2%
     - 1.231
     - 1.378
   * - Kalman datapath
     - 503
     - 30.1%
     - 0.802
     - 0.901
   * - solver
     - 765
     - 29.8%
     - 1.162
     - 1.317
   * - every other unit
     - 962
     - 
     - 1.278
     - 1.413

The register trunk and the clock gates draw 0.83 mW at 900 MHz (0.99 mW at 1 GHz), which no gate of a
bank saves.
The SRAMs' estimate is fixed and the SRAM views' clocks are already gated by access, so they are not a
lever.

Revision A1's function in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change 1 and Change 2 stand in B0's RTL as the Planned metal-only changes describe them, with the register
map and the ports of revision A1 (Carnelian-MOT interface).
The solver's compare of the running minimum with the non-assignment cost drives ``abandon`` directly, beside
the other ending decisions, so B0 has no hook and no tie cell for it, and synthesis maps and places the
compare with the rest of the solver's loop.
The sticky EXCESS_DROP flag of the status crossing takes the core reset as its neighbours do.
In a full-mask layout the flag flop's reset comes from the buffered reset tree, as in revision A1 of the
1 GHz grade, and not from the reset synchronizer's own output, which in revision A1 of the 900 MHz grade
took 54.4 ps from det_ready (Design review, A1G-03).
The compare and the flag add about 40 cells, under 0.01 mW.
B0 keeps spare cells for respins of its own, but no hook: a planned change of B0 would get its hook in a
later stepping's RTL.

Gating the free pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~

B0 gates the registers of three units that load in every cycle of their unit's work, and then hold
between works, with the rules of Clock gating unchanged but for two.
First, a unit's pipeline registers take one enable for the unit, its work term, which is high in every
cycle in which any of them must load and in no cycle in which the unit is idle.
Second, an array whose elements each keep their own load multiplexer may stand behind one coarse gate of
its unit's work term, as the solver's distance registers do behind their column group's gate.
Every other register of stepping A keeps its clocking.
The enable of each gate is a flop, or one gate behind flops, so that it meets the gate's setup against
the gate's early clock with hundreds of picoseconds to spare.
Each enable has two assertions in the RTL, which the bench's runs check: no load missed (in every cycle in
which a register of the bank must load, its enable is high) and closed when idle.
None of these registers has a reset, except ``accepted``, whose synchronous reset can act while the solver
is idle, so only its enable takes the reset.
A gated register holds its last value in the cycles in which it does not load, where it took a value that
nothing reads before; every reader samples it only under the valid bit of its stage, so the outputs of every
unit stay cycle for cycle what they are in revision A1.

.. list-table::
   :header-rows: 1

   * - unit
     - banks
     - flops
     - enable
   * - gate lane
     - ``held_x``, ``held_y``, ``offset_dx``, ``offset_dy``, ``cost_value``
     - 94
     - a flop loaded with the OR of the lane's stage valid bits from the read to stage 2
   * - quadratic form
     - ``square_x``, ``square_y``, ``product_xy``, ``low_xx``, ``low_xy``, ``low_yy``, ``high_xx``,
       ``high_xy``, ``high_yy``, ``low_sum``, ``high_sum``, ``num``
     - 497
     - the gate lane's enable
   * - Kalman multiply-accumulate
     - ``op_a1``, ``op_b1``, ``op_a2``, ``op_b2``, ``op_c``
     - 122
     - a flop set a cycle ahead of each issue, from the microprogram's issue steps
   * - Kalman multiply-accumulate
     - ``high1``, ``middle1``, ``low1``, ``high2``, ``middle2``, ``low2``, ``product_addend``
     - 251
     - ``op_valid``
   * - Kalman multiply-accumulate
     - ``sum``
     - 49
     - ``product_valid``
   * - solver
     - ``stage_value`` of each tree output (``g_stage[0..1]``)
     - 2 x 25
     - a flop set in the cycle before a lane group reaches the tree's output
   * - solver
     - ``owner`` (64 x 6, one bank)
     - 384
     - ``place_valid``, the augmentation's write
   * - solver
     - ``visited``, ``reached``, ``owned``, ``accepted`` (64 x 1 each, one bank each)
     - 4 x 64
     - flops set a cycle ahead from the solver's state: the search's clear, scan and decisions
       (``visited``), those and the lane cycles (``reached``), a solve's start and the augmentation
       (``owned``), a solve's start and the results' read, or the reset (``accepted``)

These are 37 gates over 1,703 flops, and the enables add 7 flops.
Stepping B0 then has 265 register and macro clock gates, and 80 of the solver's 5,517 flops run free.
Measured in the RTL simulation of the workload, the enables are high in 31.2% of the core cycles (gate lane),
17.0% (the Kalman stages) and 0.6% to 14.4% (the solver's banks, 10.7% for ``stage_value``).

Expected saving
~~~~~~~~~~~~~~~

A gated flop saves, in the cycles in which its gate is closed, its clock pin's power and its share of its
leaf buffer's, which the baseline gives per unit: 1.58 uW a flop in the gate lane, 1.59 uW in the Kalman
datapath and 1.52 uW in the solver at 900 MHz (1.77, 1.79 and 1.72 uW at 1 GHz).
Each new gate and enable flop costs about what a free flop does.

.. list-table::
   :header-rows: 1

   * - lever
     - 900 MHz, mW
     - 1 GHz, mW
   * - revision A1's function in the RTL
     - 0.00
     - 0.00
   * - gate lane and quadratic form (591 flops, open 31.2%)
     - -0.64
     - -0.72
   * - Kalman multiply-accumulate (422 flops, open 17.0%)
     - -0.56
     - -0.63
   * - solver (690 flops, open 0.6% to 14.4%)
     - -1.01
     - -1.15
   * - the 37 gates and 7 enable flops
     - +0.07
     - +0.08
   * - leakage recovery with RVT
     - -0.03
     - -0.05
   * - expected workload power
     - 29.0
     - 29.9
   * - goal
     - 29.9
     - 31.1
   * - expected idle power, beside the SRAM estimate
     - 4.2
     - 4.6

The figures rest on the baseline's even split of leaf power over registers and on the RTL simulation's
duty, and the gated banks' new subtrees replace leaf buffers of the free tree one for one in this
estimate.
The gate lane's enable stays open through every cycle of a walk, and the Kalman enables through each
issue, so the pipelines' own switching of data is not saved.
Measured in run ``full-15``, the workload draws 29.32 mW at 900 MHz and 30.16 mW at 1 GHz, and 4.23 and
4.68 mW idle; the gating levers saved somewhat less than estimated, and the clock trunk with the new gates
and the balancing's buffers cost 0.17 and 0.22 mW more (Carnelian-MOT runs, Stepping B0 of both grades).
Release 1.3's run ``full-18`` built the same layouts byte for byte and measured the same figures
(Carnelian-MOT runs, Release 1.3).

Leakage recovery
~~~~~~~~~~~~~~~~

RVT joins the Vt plan of B0 in both grades, at a tenth of LVT's leakage (NAND2x1 0.10 nW against 0.98
nW at TT) and about a quarter more delay at the slow corner (NAND2x1 1.24 times).
Synthesis maps to LVT and SLVT as in stepping A, and placement and repair may not use RVT, so that RVT
enters only through the recovery step, with a guard band.
After the setup repair behind the clock tree and before the hold repair, logic cells go to their RVT twins
in rounds, those with the most setup slack at the slow corner first, for as long as every path through them
keeps the guard band; a round that takes a path below the band gives back half of that path's new cells at
a time until the path is above it again.
The guard band is 60 ps, about the largest difference between the flow's slack at the clock step and the
sign-off's that stepping A's runs showed, so that no path that the swap slows is left for routing to
break.
After the setup repair on the global routes, RVT cells on paths that fell under the band go back.
Clock buffers, clock gates, flops, port buffers and spare cells keep their Vt, so that the clock tree's
balance, the scan chains and the spare map are stepping A's, and so do the cells on the paths of the
functional ports, whose floors (Focus paths) the swap would otherwise spend.
The swap slows short paths too, but the tightest hold ends are scan hops with no logic between two flops,
which keep their Vt, so the hold repair that follows needs only a few buffers fewer (594 against 587 at
900 MHz and 543 against 519 at 1 GHz from the same database, runs ``b0-flow``).
The SLVT share of the 1 GHz grade falls from 19% to about 3%, since placement and repair of B0 start from
synthesis's cells with the recovery's guard band behind them.
The step is small: all standard cells of revision A1 leak 0.10 mW at 900 MHz and 0.19 mW at 1 GHz at TT.

Gated banks' clock plan
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder is given what stepping A gives it: a 25 ps skew target, BUFx12 alone, the data paths
unseen, and every register clock gate (ICGx3) at its bank with a subtree of its own.
In stepping A's layouts of releases 1.0 to 1.2 the gated banks came within 25 ps of the free registers by
chance: 23.1 ps in the 1 GHz grade, and 26.5 ps on a trial with other pins.
Rebuilt with the crossing change, stepping A's banks lay 27.3 and 30.7 ps off, so from release 1.5 stepping
A takes B0's step below as well.
B0 adds 37 gates and, in the solver, leaves only 80 flops free, so the bound rests on fewer free
registers and more subtrees.
B0 therefore mends every gated bank after the tree is built and before timing repair, towards 12 ps of
the free registers' mean at the slow corner.
The tree builder hangs the gates on nets that drive gates alone, and three changes move a bank: such a net
whose banks all lie to one side is fed from another ungated net of the tree, a gate moves to another net of
gates, and a gate that is still off gets a small buffer ahead of it, fed from a net of gates when its bank is
early and from any ungated net when it is late.
Each tap is chosen by query among the nets near the cell, by its driver's arrival.
Every change is timed and kept only if it brings the banks' total excess over the target down, because a
moved cell also loads its new net and unloads its old one, and with them the other banks on both; stepping
A's one-pass move of late gates to earlier taps had made the largest offset worse (Design review, B0-01).
A gate whose enable comes from an input port keeps its clock, because the port's budget and hold count from
the registers' mean arrival.
The 13 ps between the target and the bound take the drift from the clock step's estimate to the routed
figure, which was up to +11.6 ps for one bank; the focus check holds every bank to 25 ps on the routed,
extracted layout.
The bound is a target of both grades and of one trial layout of the 1 GHz grade with the pin placer's own
pins (``PIN_TRIAL=1``), where stepping A's grade missed at 26.5 ps.
The step reaches its target in the 900 MHz grade (19.6 ps as built, 11.6 ps after the step, 13.8 ps routed)
but not in the 1 GHz grade (34.0, 20.5 and 19.9 ps) or its pin trial (30.7, 17.1 and 17.5 ps), where the
remaining late banks have no earlier net near them and a buffer moves a bank by 20 to 30 ps at once (runs
``b0-flow``).
On revision A1's RTL as a stand-in, B0's flow without the step routed the banks at 32.3 and 43.6 ps, and
with it at 13.3 and 18.5 ps.

Spare cells
~~~~~~~~~~~

Spare cells stay at 2% of cell area, on stepping A's grid and rules, so that every point of the core lies
within 25 um of a spare flop, for B0's own respins.
The spare map is rebuilt from B0's routed layout and handed over with its views.

RTL freeze of B0
~~~~~~~~~~~~~~~~

B0's RTL is frozen at its first commit, with the changes from revision A1's RTL listed below; a later
change needs a reason from a report, a review or a failing test, and is added to the list.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Change 1 and Change 2 written into the RTL; the abandon hook and its tie cell removed.
     - Revision A1's function in a full-mask stepping.
   * - The gate lane's, the quadratic form's, the Kalman multiply-accumulate's and the solver's registers
       above gated by their units' work terms, with their assertions.
     - The free registers and their leaf buffers drew about half of the design's own power in the
       workload and two thirds of it idle (Power of revision A1).
   * - The crossings' change of stepping A (RTL freeze).
     - The same failing tests, on B0's RTL.

Tall derivative
---------------

The tall derivative is stepping B0 of the 900 MHz grade, with rtl_b0/ unchanged, laid out for a second
SoC's slot that is 1.6 times as tall as it is wide.
The fusion block lies south of the slot, the planner's DMA north of it and the fabric west of it, so the
detection stream enters on the south edge, the track stream leaves on the north edge, and AHB-Lite and
the interrupt are on the west edge.
Its level is ``carnelian_mot_tall``, with the limits of stepping B0 at 900 MHz and a die of at most
36,455 um2.
The outline, macro places, pins, grid and clock plan below are drawn for the new slot from the data flow.
What stays as in stepping B0 is every netlist, constraint, Vt and clock-gating rule, and the spare grid.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of Sizes and margins, applied to stepping B0's synthesized netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard-cell area of B0
     - 7,396.0 um2
   * - scan flops over plain ones
     - 765.5 um2
   * - predicted placed cell area (+15%)
     - 9,385.7 um2
   * - macro area (10 SRAMs)
     - 9,609.0 um2
   * - core at 56%, asked
     - 33,919.1 um2
   * - core height, 1.6 times the width
     - sqrt(33,919.1 x 1.6) = 232.96 um, 863 rows: 233.010 um
   * - core width
     - 233.010 / 1.6 = 145.63 um, 2,697 sites: 145.638 um
   * - core, drawn
     - 145.638 by 233.010 um (33,935.1 um2), 56.0% at the predicted area
   * - die, with the 2.16 um margin
     - 149.958 by 237.330 um (35,589.5 um2, against 36,455 um2)

The core is fixed at this size, as the wide outline is since RTL freeze, so that a synthesis that gives a
few square microns more cannot move the outline and every pin with it (0.09% more area would add a row).
The pin check compares the block's size with it.
The routed layout's utilization must lie between 54.5% and 56%, as in the wide outline.
Stepping B0 routed at 55.3% on stepping A's core of 34,020.1 um2, so the same cells would give 55.4% on
this one, which is 0.25% smaller.
The tall core's 863 rows are cut by two macro columns each, so they carry about 5,600 taps against the
wide layout's 4,737, and its solver places with less slack than the wide one, so setup repair rebuilds
more of it.
Setup repair therefore aims at 10 ps in hand here rather than the flow's 15 ps; at 15 ps the first
layouts routed at 56.1% and 56.2% (Carnelian-MOT runs, tall-4 and tall-9).
The register slave's strip stands beside cost column A, so a net from the strip to the solver band runs
over the column.
One such net, a branch of scan_en's buffer tree, routed 8% over the slew limit, where the flow's timing
had seen nothing, since scan_en is held by case analysis in both modes and its tree gets no transition.
After detailed routing the derivative therefore mends slew and load once more on the extracted routes,
with scan_en's case lifted and to the limits less 5%, and routes again only the nets that this touches.

Sections and macros
~~~~~~~~~~~~~~~~~~~

The data flow runs from south to north: detections are written into the detection buffers, the gate lane
fills the cost matrix from the detections and the predicted tracks, the solver reads the matrix, and the
update, track management and egress work on the track state at the north edge.
The core holds these sections, from south to north.

.. list-table::
   :header-rows: 1

   * - section
     - height
     - contents
   * - south band
     - 30.87 um
     - the four detection macros in two stacks on the south edge, detection ingress between them, the gate
       lane
   * - cost columns, south row
     - 46.80 um
     - u_cost1 (column A) and u_cost3 (column B), the solver's lanes 16 to 31 between them
   * - cost channel
     - 46.31 um
     - the solver's minimum trees and broadcast, and the buses that cross the die
   * - cost columns, north row
     - 46.80 um
     - u_cost0 (column A) and u_cost2 (column B), the solver's lanes 0 to 15 between them
   * - middle band
     - 15.44 um
     - the Kalman datapath and track management
   * - track row
     - 46.80 um
     - u_trk_mean and u_trk_cov on the north edge, and between them the Kalman datapath and egress under
       the track pins

From west to east the cost and track rows hold a 15 um strip along the west edge for the AHB-Lite slave,
the crossings and the configuration registers, column A (33.25 um), the solver band (54.14 um), column B
(33.25 um) and a 10 um channel of cells along the east edge.
The south band, the cost channel and the middle band share what the macros leave in the ratio 30 to 45
to 15.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation, pins facing
   * - u_det1, u_det0 (even bank)
     - a stack on the south edge west of the detection pins, u_det1 below
     - MY, east
   * - u_det2, u_det3 (odd bank)
     - a stack on the south edge east of the detection pins, u_det2 below
     - R0, west
   * - u_cost1, u_cost0 (column A)
     - 15 um from the west edge, south and north rows
     - MY, east
   * - u_cost3, u_cost2 (column B)
     - 10 um from the east edge, south and north rows
     - R0, west
   * - u_trk_mean
     - on the north edge over column A
     - MY, east
   * - u_trk_cov
     - on the north edge over column B
     - R0, west

No macro is turned by 90 degrees, because every macro pin is on M4, which runs horizontally.
Each pin edge faces the cells that the macro serves: the detection stacks face ingress between them, the
cost columns face the solver band, and the track-state macros face the Kalman datapath and egress.
A lane l works on columns l and l+32, which u_cost0 and u_cost2 hold for lanes 0 to 15 and u_cost1 and
u_cost3 for lanes 16 to 31, so each half of the lanes sits between its own pair of macros.

Each 64x256 macro has 521 signal pins on M4 along its 46.8 um pin edge, 0.09 um apart, which is about every
second M4 track (0.048 um).
Their wires leave the pin edge on M4 across the 2 um halo and turn onto M3 and M5 among the cells, so the
solver band takes the pins of four macros from both sides and needs the width of the lanes and column
slices, not of the wires.
The 32x46 macros have 100 signal pins along 11.2 um.
Every macro keeps a 2 um halo.
The strip on the west edge and the channel on the east edge are there for the spare cells as much as for
logic: a 33.25 um macro with cells on one side only would leave its far edge 35 um from the nearest cluster,
against the 25 um of the spare rule.
The pins of column A and of u_trk_mean face east, so no macro wire crosses the west strip.

The cost channel does for the solver what stepping A's middle channel does, and is made higher than that
channel's 37.2 um.
The solver needs (3,723.7 + 402.2) um2 of cells and scan flops, grown by 15%, at the placement density of
0.62: about 7,650 um2.
Without a channel the two rows of cost macros would stand 4 um apart, and the band would offer
54.14 by 97.6 um (5,284 um2), so the rest of the solver would spill south into the gate lane's band.
A channel of 46.31 um makes the band 139.9 um high, 7,185 um2 within the halos, against 7,408 um2 in the
wide outline, and the solver can also spread west and east along the channel.
The middle band and the track row then hold about 5,000 um2 of free rows for the 3,644 um2 that the
Kalman datapath, track management and egress need at the same density.

The two detection stacks stand 15 um either side of the core's middle, with the 20 um span of the
detection pins and its wires between their halos.

Solver loop
~~~~~~~~~~~

The solver's loop runs from the row address through 1,024 bits of cost into 32 lanes, one 64-way
minimum, and the broadcast of the chosen distance back to every column register (Solver step schedule).
Its wire budget is set at placement, where the wire cost of a path is its slack with no wire
capacitance less its slack with the placement's wire estimate.
In stepping B0's wide layout (run ``full-18``, placed) the three paths of the loop cost this much wire,
and the derivative may spend at most 10 ps more on each, about half of the 21.3 ps that the worst of them
kept routed.

.. list-table::
   :header-rows: 1

   * - path of the loop
     - wire cost, wide layout
     - budget, tall layout
     - routed slack, wide layout
   * - into the running minimum (``column_minimum``)
     - 129.1 ps
     - 140 ps
     - +75.1 ps
   * - into the lanes' stage values (``stage_value``)
     - 170.5 ps
     - 180 ps
     - +21.3 ps, 17.2 ps of it wire delay
   * - into the broadcast (``broadcast``)
     - 160.2 ps
     - 170 ps
     - above +21.3 ps

A loop within budget keeps at least +11 ps on the routed layout before repair does more than in the wide
layout, which is the figure expected after the clock step below.
The band is 5.5 um narrower than the wide outline's and 9.1 um taller (139.9 against 130.8 um below the
north strip), so the columns' registers are about as far from the centre of the band as there.

Pins and port paths
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - south
     - det_valid, det_ready, det_last, det_data[63:0]
     - 67
     - M5, M7
     - 20 um centred on the core's middle, between the detection stacks
   * - north
     - trk_valid, trk_ready, trk_last, trk_data[127:0]
     - 131
     - M5, M7
     - 40 um centred on the band between the track-state macros
   * - west
     - the AHB-Lite ports, irq, core_clk, fab_clk and core_rst_n
     - 91
     - M4, M6
     - 60 um centred on the core's mid-height, over the register slave's strip
   * - east
     - scan_en, scan_in[15:0], scan_out[15:0]
     - 33
     - M4, M6
     - 30 um centred on the core's mid-height, in chain order from south to north

Pins on the north and south edges are on the vertical layers and pins on the west and east edges on the
horizontal ones, as in the wide outline.
core_clk enters at the middle of the west edge, 72.8 um from the core's centre, about as far as the wide
outline's root at the middle of its north edge (75 um); at the middle of the north edge it would be 116.5
um away.
fab_clk and core_rst_n enter beside it, since fab_clk drives only the register slave's strip and the reset
synchronizers sit near the core's centre.
The scan ports take the east edge, which no stream uses, because their 2.5 ns budgets in shift allow any
edge.
The register slave's strip is 13 um of rows beyond the halo and as long as its 3,075 cells need at the
placement density (71.5 um), centred on the AHB-Lite pins.
Its scan flops, which replace the plain flops after the floorplan, stay in its group, and no spare cluster
is placed inside it, since legalization would push a cluster's cells out; the wide outline's released
layouts were built without either rule, so their strip holds its logic but not its flops.

Every port path is held to the focus floor of 55 ps on the routed layout (Focus paths).
Each stream's logic stands at its own edge, so each path's wire is set by the span of its pins and the
section that serves it, not by the tree or the core's size.

.. list-table::
   :header-rows: 1

   * - port path
     - budget inside the block at SS
     - placement that meets the floor
     - wide layout, routed
   * - detection inputs into ingress
     - 1,111 - 440 - 33 = 638 ps, less setup, for the input buffer and five levels of ingress
     - ingress between the detection stacks under the pins, its write data to both banks within 25 um
     - +158.9 ps
   * - to det_ready
     - 1,111 - 440 - 33 = 638 ps from the core reset's synchronizer
     - the ready register and its gate at the south edge; the synchronizer near the core's centre, 117 um
       from each stream edge, as from the wide outline's
     - +114.6 ps
   * - to the track outputs
     - 1,111 - 500 - 33 = 578 ps
     - egress between the track-state macros under the track pins
     - +183.4 ps
   * - from trk_ready into egress's clock gate
     - 578 ps less the gate's early clock (about 130 ps)
     - the gate beside the trk_ready pin
     - +213.4 ps
   * - AHB-Lite and irq
     - 2,500 - 1,250 - 33 = 1,217 ps each way on fab_clk
     - the slave's strip against the AHB-Lite pins
     - above +800 ps

Power grid
~~~~~~~~~~

The grid is drawn by the same rules as the wide outline's, from the die by query: M1 and M2 rails,
vertical M5 straps at 5.4 um, horizontal M6 straps at 5.4 um, vertical M7 straps at 12.5 um, and the M8
(horizontal) and M9 (vertical) mesh of 1.6 um straps every 12.5 um, one strap of each net every 12.5 um
and the nets alternating.
Both supplies' bump arrays keep their 50 um pitch and 16 um pads, the VDD array centred on the die and
the VSS array offset by 25 um in both directions.
The tall die holds as many pads of each net as the wide one (three columns of five rows against five
columns of three), and the feed points are the places where M9 straps of the pad's net run under it:
45 for VDD on 3 straps and 60 for VSS on 5 (the wide die has 45 and 64).
The static IR budget is 3% of each rail; the wide layout of B0 dropped 1.56% on its worse rail, and the
tall die, with the same pads and power, is expected within 2%.
The register slave's strip, now on the west edge, lies under the same mesh as every other cell.

Clock plan
~~~~~~~~~~

The tree is built as in stepping B0: BUFx12 alone, a 25 ps skew target, every register clock gate at its
bank with a subtree of its own, and the gated banks brought within 12 ps of the free registers' mean at
the clock step (Gated banks' clock plan), which leaves 13 ps for the drift to the routed layout.
The trunk runs from core_clk at the middle of the west edge to the centre of the registers, which lies in
the cost channel, and the tree fans out north and south from there, so that the registers at both stream
edges are at the same depth.
The port registers at the south and north edges are then about as far from the centre as the wide
outline's west and east port registers were, and the sign-off holds each within 5% of the period of the
mean arrival.
fab_clk drives only the west strip and needs no trunk.

The solver's lane group selects, in every lane, the column that the lane reads, so its two registers reach
all 64 columns through the lanes.
Behind the tree they were clocked about 11 ps after the solver columns' mean, and before repair they began
2,047 of the 2,216 paths that missed setup (-107.8 of -113.4 ns of TNS); setup repair mended these with
about 3% of the cell area, and the layout routed at 56.3% (Carnelian-MOT runs, full-21 and tall-15).
Once the tree stands, these two registers therefore take the clock from the net ahead of their leaf buffer,
one level up the tree: their clock comes about 60 ps earlier, the paths from them gain as much, and hold
repair pads the short paths that leave them, in both modes.
The flow's report 4_cts_early_registers.txt lists each register's nets and arrivals.
With it, TNS before repair is -20.8 ns by the flow's report, and the layout routes at 55.7% with setup
+47.1 ps at sign-off (Carnelian-MOT runs, tall-15 and full-22).

Expected figures at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout is judged against these figures, from stepping B0's wide layout and the sections above.

.. list-table::
   :header-rows: 1

   * - figure
     - expected
   * - wire cost of the loop's paths at placement
     - within the budgets of Solver loop
   * - setup after the clock step's repair, SS
     - at least +11 ps (the wide layout's +18.8 ps less the loop's extra wire)
   * - port paths on the routed layout
     - at or above the floor of 55 ps, within 30 ps of the wide layout's
   * - gated banks after the clock step
     - within 12 ps of the free registers' mean
   * - congestion at global route
     - no overflow; the hot spots, if any, in the solver band where the cost macros' M4 wires meet the
       lanes, and in the cost channel where the buses from the gate lane to the Kalman datapath cross the
       solver
   * - utilization at placement
     - about 54%, as the wide layout's 54% at the same stage
