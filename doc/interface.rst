Carnelian-MOT interface
=======================

Carnelian-MOT takes detections on a 64-bit valid/ready stream on its west edge, gives the track list
on a 128-bit valid/ready stream on its east edge, and is configured over 32-bit AHB-Lite on its north
edge.
The function behind these ports is given in the specification (Carnelian-MOT specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 900 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - fab_clk
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - det_valid, det_ready
     - in, out
     - 1, 1
     - core_clk
     - detection stream handshake
   * - det_last
     - in
     - 1
     - core_clk
     - last beat of a frame
   * - det_data
     - in
     - 64
     - core_clk
     - detection word
   * - trk_valid, trk_ready
     - out, in
     - 1, 1
     - core_clk
     - track stream handshake
   * - trk_last
     - out
     - 1
     - core_clk
     - last word of a track list
   * - trk_data
     - out
     - 128
     - core_clk
     - track word
   * - ahb_hresetn
     - in
     - 1
     - fab_clk
     - AHB-Lite reset, active low, asserted at any time for at least two rising edges of fab_clk, released
       synchronously to fab_clk
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fab_clk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fab_clk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - fab_clk
     - interrupt, active high
   * - scan_en
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16, 16
     - core_clk or fab_clk
     - scan chains; scan_out is low until the chains are stitched

A transfer takes place in a cycle in which valid and ready are both high.
Once trk_valid is high, it stays high, with trk_data and trk_last unchanged, until the word is accepted
or core_rst_n is asserted.
Every output is driven by a register, and no input reaches an output in the same cycle.

Detection word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 22:0
     - x, two's complement, position units
   * - 45:23
     - y, two's complement, position units
   * - 62:46
     - ignored
   * - 63
     - no detection; legal only with det_last, and gives an empty frame when it is the frame's only beat

Track word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0, 47:24
     - x, y (position units, two's complement)
   * - 71:48, 95:72
     - vx, vy (8 fraction bits)
   * - 111:96
     - identifier
   * - 117:112
     - slot
   * - 118
     - confirmed
   * - 119
     - associated with a detection in this frame (set at birth too)
   * - 123:120
     - miss count
   * - 126:124
     - 0
   * - 127
     - no track: the list is empty, and every other bit is 0

Words come in ascending slot order, one per live slot, and trk_last marks the last.

Registers
---------

Every register is 32 bits wide at a word address.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - read
     - 0x434D4F54
     - constant
   * - 0x004
     - CONTROL
     - read, write
     - 0
     - write 1 to bit 0 (APPLY) or bit 1 (STATUS_CLEAR); bits 0 and 1 read 0; bit 8 APPLY_PENDING and bit 9 APPLY_QUEUED read only
   * - 0x008
     - FRAME_INTERVAL
     - read, write
     - 0x0100
     - 15:0 dt, 8 fraction bits
   * - 0x00C
     - Q_POS
     - read, write
     - 16
     - 22:0 position process noise
   * - 0x010
     - Q_VEL
     - read, write
     - 16
     - 22:0 velocity process noise
   * - 0x014
     - R_XX
     - read, write
     - 64
     - 22:0 x measurement variance
   * - 0x018
     - P0_POS
     - read, write
     - 256
     - 22:0 initial position variance
   * - 0x01C
     - P0_VEL
     - read, write
     - 1600
     - 22:0 initial velocity variance
   * - 0x020
     - GATE
     - read, write
     - 0x00FF0900
     - 15:0 gate threshold; 23:16 non-assignment cost
   * - 0x024
     - MANAGE
     - read, write
     - 0x00000353
     - 3:0 M; 7:4 N; 11:8 D
   * - 0x028
     - INT_ENABLE
     - read, write
     - 0
     - 0 frame done; 1 error
   * - 0x02C
     - INT_STATUS
     - read, write 1 to clear
     - 0
     - 0 frame done; 1 error
   * - 0x030
     - STATUS
     - read
     - 0
     - 6:0 live tracks; 13:7 detections in the frame; 20:14 accepted pairs; 21 BIRTH_DROP (sticky); 22 S_SINGULAR (sticky); 23 CORE_IN_RESET; 24 EXCESS_DROP (sticky, revision A1 and stepping B0; 0 in stepping A's base); 31:25 reserved, 0
   * - 0x034
     - R_YY
     - read, write
     - 64
     - 22:0 y measurement variance
   * - 0x038
     - R_XY
     - read, write
     - 0
     - 23:0 x-y measurement covariance, two's complement

The configuration registers (0x008 to 0x024, 0x034 and 0x038) are staging registers: writing them
changes nothing in the core until APPLY.
The three measurement registers hold the covariance matrix R of a detection's position, with 4 fraction
bits in position units squared.
A read returns the staging value.
STATUS, apart from CORE_IN_RESET, is the word that the core captured at the last frame end, or 0 after a
fab reset until the next frame end.
BIRTH_DROP is set by a frame that drops a birth.
S_SINGULAR is set by a frame in which a track's innovation covariance (its predicted position covariance
plus R) is not positive definite. That track is given no detection in the frame.
Both flags stay set until a status clear, and either one raises the frame's error interrupt.
In revision A1 and in stepping B0, EXCESS_DROP is set by a frame whose detection stream offered more than
64 detections, the extra beats being dropped; it stays set until a status clear as well, and raises no
interrupt.
In stepping A's base, bit 24 reads 0.
Stepping B0 has exactly revision A1's ports, registers and behaviour at them, including the early end of a
search by the non-assignment cost (Carnelian-MOT specification, Planned metal-only changes, Change 1).
irq is high while any bit of INT_STATUS AND INT_ENABLE is set.

Every transfer completes with zero wait states and an OKAY response.
Transfers of other sizes than a word act as word transfers to the word that holds the address (address
bits 1:0 are ignored, and a write takes all 32 bits of ahb_hwdata), and addresses past 0x038 read 0 and
ignore writes.

Requests that meet
------------------

Where two requests meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to a register followed at once by a read of it (pipelined AHB-Lite transfers)
     - the read returns the value just written
   * - a write of 1 to an INT_STATUS bit in the cycle in which its event arrives
     - the bit stays set
   * - a read of STATUS or INT_STATUS whose address phase is sampled at the fab_clk edge that loads a
       frame's status
     - the read returns the new status
   * - APPLY while a transfer is pending, including two APPLY writes in consecutive cycles
     - the staging registers are copied into the snapshot and APPLY_QUEUED reads 1; the snapshot is sent
       when the pending transfer is acknowledged, and a later APPLY replaces it; APPLY_PENDING stays 1
       until the core has taken the last set
   * - a staging write after a queued APPLY
     - it does not reach the core until the next APPLY
   * - a configuration write or APPLY while a frame is in process
     - the frame keeps its configuration; the applied set is taken at the frame's end, before the next
       frame starts
   * - an AHB-Lite access while the core is in reset
     - served normally; STATUS returns the last captured word with CORE_IN_RESET set; when a set has been
       applied since the last fab reset, APPLY_PENDING reads 1 until the core is out of reset and has taken
       it again, and otherwise 0
   * - APPLY while the core is in reset
     - the staging registers are copied into the hold register, APPLY_QUEUED reads 0, and the resend after
       the reset carries them; in the fab_clk cycle in which the reset is asserted they can pass through
       the snapshot, with APPLY_QUEUED 1 for that cycle
   * - ahb_hresetn asserted while an apply is pending or queued
     - the pending and queued sets are lost, the registers return to their defaults, and the core keeps the
       configuration it holds; a pending set that the core is already waiting to take can still be taken,
       whole, at the first core_clk edge after the assertion
   * - an AHB-Lite transfer in the first cycle after ahb_hresetn rises
     - served normally, with zero wait states and OKAY
   * - a detection beat while both banks are full
     - det_ready is low until the frame in process releases its bank after its births
   * - more than 64 detection beats in a frame
     - beats past the 64th are accepted and dropped; STATUS bits 13:7 read 64
   * - a birth with 64 live tracks
     - the birth is dropped, BIRTH_DROP is set, and the frame raises the error interrupt
   * - a track whose innovation covariance is not positive definite, in a frame that also drops a birth
     - BIRTH_DROP and S_SINGULAR are both set, and the frame raises one error interrupt
   * - trk_ready low at a frame boundary
     - the frame ends only when its last word is accepted; the next frame's detections can fill the free bank
       meanwhile, and its processing starts after the end
   * - status clear while a frame is in process
     - the clear is held until the next frame-end capture, so the flags appear in that capture and are
       cleared after it
