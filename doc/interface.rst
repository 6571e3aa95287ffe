RPE interface specification
===========================

This document gives everything that is seen at the ports of the rail
profile engine: the streams, the host packets and the settings that they
carry, the measurement records, what a reset of each domain does, and the
outcome wherever two requests can meet on one resource. The function behind
the records is given in the RPE specification.

Ports
-----

Every stream is AXI4-Stream. A beat is transferred at a rising clock edge
with `tvalid` and `tready` both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - `clk_core`
     - in
     - 1
     -
     - core clock, 118 MHz
   * - `rst_core_n`
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - `clk_fabric`
     - in
     - 1
     -
     - fabric clock, 62.5 MHz, asynchronous to `clk_core`
   * - `rst_fabric_n`
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion
   * - `cam_a_tdata`
     - in
     - 64
     - `clk_core`
     - camera A pixels, pixel 0 of the beat in bits 7..0
   * - `cam_a_tvalid`, `cam_a_tlast`, `cam_a_tuser`
     - in
     - 1 each
     - `clk_core`
     - camera A valid, row end, frame start
   * - `cam_a_tready`
     - out
     - 1
     - `clk_core`
     - high whenever the core domain is out of reset
   * - `cam_b_*`
     - as camera A
     -
     - `clk_core`
     - camera B
   * - `host_tdata`
     - in
     - 32
     - `clk_fabric`
     - host words
   * - `host_tvalid`, `host_tlast`
     - in
     - 1 each
     - `clk_fabric`
     - host valid, packet end
   * - `host_tready`
     - out
     - 1
     - `clk_fabric`
     - low from the assertion of either reset until both domains are out of
       reset, and while the host FIFO is full
   * - `meas_tdata`
     - out
     - 64
     - `clk_core`
     - measurement records
   * - `meas_tvalid`, `meas_tlast`
     - out
     - 1 each
     - `clk_core`
     - record valid, record end
   * - `meas_tready`
     - in
     - 1
     - `clk_core`
     - receiver ready
   * - `scan_en`, `test_mode`
     - in
     - 1 each
     -
     - scan shift enable, test mode; both 0 in functional use
   * - `scan_in`, `scan_out`
     - in, out
     - 8 each
     -
     - scan chains 0 to 7 (chain 7 on `clk_fabric`)

Camera streams
--------------

A beat carries 8 pixels of 8 bits, pixel 8b+i of the row in bits 8i+7 to
8i of beat b. `tuser` marks the first beat of a frame and `tlast` the last
beat of a row. A row is 64 beats and a frame 512 rows. The frame and row
rules, including short rows, missing `tlast` and early `tuser`, are given in
the RPE specification under Frames and rows. The cameras of a pair must start
their frames within 128 cycles of each other, and frames must be separated
by at least 1,500 cycles of blanking. `tready` never falls while the core
domain is out of reset, so the cameras are never stalled.

Host packets
------------

The host stream carries packets. A packet is a header word followed by its
payload words, and `tlast` marks the last payload word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - packet type
   * - 23:16
     - zero
   * - 15:0
     - payload length in words

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Length
   * - 0x10
     - rail A settings
     - 7
   * - 0x11
     - rail B settings
     - 7
   * - 0x20
     - pose settings
     - 6
   * - 0x30
     - inertial sample
     - 4
   * - 0x40
     - rail A design-profile load
     - 512
   * - 0x41
     - rail B design-profile load
     - 512

The configuration decoder drops a packet whose type is unknown, whose length
field differs from the table, or whose `tlast` does not fall on its last
payload word. A dropped packet is counted, and the decoder discards words up
to and including the next word with `tlast`. The word after a `tlast` is
always taken as a header. Settings and samples are applied only from a
complete packet. A profile load that is cut short keeps the points that it
has written. The word that carries an early `tlast` is not written.

Rail settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Setting
     - Format
   * - 0
     - 0
     - rail enable
     - 1 bit
   * - 0
     - 1
     - trace (point records)
     - 1 bit
   * - 0
     - 15:8
     - background threshold T
     - u8
   * - 0
     - 23:16
     - gate half-width G in pixels
     - u8
   * - 1
     - 15:0, 31:16
     - row origin y0, row pitch dy
     - Q8.8 mm, Q8.8 mm a row
   * - 2
     - 15:0, 31:16
     - column origin z0, column pitch dz
     - Q8.8 mm, Q8.8 mm a pixel
   * - 3
     - 15:0
     - profile origin P0
     - Q8.8 mm
   * - 3
     - 19:16
     - profile pitch shift m (values above 8 count as 8)
     - 4 bits
   * - 4
     - 15:0
     - outlier gate E
     - unsigned Q8.8 mm
   * - 4
     - 31:16
     - columns per mm K, for the window shift
     - signed Q8.8
   * - 5
     - 15:0, 31:16
     - crown region C_lo, C_hi
     - Q8.8 mm
   * - 6
     - 15:0
     - gauge band half-height B
     - unsigned Q8.8 mm
   * - 6
     - 31:16
     - design gauge point Y14d
     - Q8.8 mm

Unlisted bits must be zero and are ignored. The profile pitch is 2^m/256 mm,
so 512 points span 2^m/0.5 mm.

Pose settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Setting
     - Format
   * - 0
     - 9:0
     - minimum points for an update
     - u10
   * - 0
     - 23:16
     - open count, misses after which every window opens and the first pass
       takes every in-range point (at least one miss)
     - u8
   * - 1
     - 31:0
     - minimum pivot M
     - Q16.16
   * - 2
     - 31:0
     - measurement noise Rm
     - Q16.16 mm^2
   * - 3
     - 31:0
     - offset process noise Qx
     - Q16.16 mm^2
   * - 4
     - 31:0
     - rate process noise Qv
     - Q16.16 mm^2
   * - 5
     - 31:0
     - gauge base Gb
     - Q16.16 mm

Inertial sample
~~~~~~~~~~~~~~~

Words 0 to 2 are the rate changes u0, u1 and u2 of the lateral, vertical
and roll axes for one frame, and word 3 is the vertical reference Vr, the
cant of the camera head against gravity, all Q16.16 mm.

Design-profile load
~~~~~~~~~~~~~~~~~~~

Word i of the payload is point i of the rail's design profile, with its
height in bits 31:16 and the step to point i+1 in bits 15:0, both Q8.8 mm.

A core reset sets every applied setting to zero, so both rails are disabled,
every window is open, and the inertial sample is zero.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet counts from the cycle in which the decoder takes its last word.
Rail settings take effect at the first `tuser` beat of their rail after
that. A rail settings packet replaces one of the same rail that is still
pending. A rail settings packet with the enable bit clear takes effect at
once when its rail is between frames (the 512th row of its last frame has
ended, whether that frame is complete or void) or has delivered no beat for
1,500 cycles. A frame that completes while a disable of its rail is pending
arms and takes part in the update. The disable then takes effect and
discards the rail's second pass, so that rail's wear and the gauge are
given as not valid. Pose settings and inertial samples are used by every
pose update that starts after them, until the next packet of their kind
replaces them.
A profile load is accepted only while a disable of its rail is applied or
pending, and is otherwise dropped and counted. An accepted load waits, with
the host FIFO filling and `host_tready` falling, until the disable is
applied and the rail's last second pass has ended.

Measurement records
-------------------

Records are sequences of 64-bit beats, and `tlast` marks the last beat of
each. Bits 63:60 of beat 0 always give the kind of the record, so that a
receiver can find the next record after a record that a reset cut short.

Frame record
~~~~~~~~~~~~

A frame record (kind 1, 4 beats) follows the second pass of each pose
update.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - kind, 1
   * - 0
     - 59:44
     - update number, counted from 0 after a core reset
   * - 0
     - 43:32
     - status, see below
   * - 0
     - 31:16
     - records dropped since the previous frame record moved into the FIFO,
       up to and including the cycle in which this one moves in (saturating)
   * - 0
     - 15:0
     - host packets dropped since a core reset (saturating)
   * - 1
     - 63:32
     - gauge, Q16.16 mm
   * - 1
     - 31:0
     - cant, Q16.16 mm
   * - 2
     - 63:48, 47:32
     - rail A vertical and lateral wear, Q8.8 mm
   * - 2
     - 31:16, 15:0
     - rail B vertical and lateral wear, Q8.8 mm
   * - 3
     - 57:48, 41:32
     - points fitted on rail A and rail B (first pass)
   * - 3
     - 25:16, 9:0
     - crown points on rail A and rail B (second pass)

Unlisted bits are zero, and so is every figure whose valid bit is clear.

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0, 1, 2
     - lateral, vertical and roll axes updated
   * - 3, 4
     - rail A, rail B present in the update
   * - 5, 6
     - rail A vertical wear valid, lateral wear valid
   * - 7, 8
     - rail B vertical wear valid, lateral wear valid
   * - 9
     - gauge valid
   * - 10
     - a division by zero occurred in the update's program

A rail's second pass gives no figures when the `tuser` beat of a frame that
starts in its buffer ends it (RPE specification, Residual unit). The record
then has that rail's wear valid bits clear (bits 5 and 6 for rail A, 7 and
8 for rail B) with both wear fields zero, and its crown points zero. The
gauge needs both rails, so bit 9 is clear and the gauge is zero. The present
bit and the points fitted come from the first pass and are unchanged, and so
are the cant and every other record.

Releases 1.0 to 1.2 erratum
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Releases 1.0 to 1.2 tell a frame by the parity of its point buffer, which
frames N and N+2 of a rail share. Two faults follow, and release 1.3
corrects both.

In the first pass, a point whose frame is cut twice within the point's
latency, or any even number of times, is added to the sums of the rail's
frame then current (frame N+2 after two cuts), which writes the same buffer.
The points fitted, the pose and the figures of the update that uses that
frame include the stray point.

In the second pass, a frame cut early enough that the frame after it starts
in the buffer of a pending or running second pass makes that pass read the
new frame's rows and settings. The record then gives figures drawn partly
from the new frame as valid.

Pose record
~~~~~~~~~~~

A pose record (kind 2, 3 beats) is sent when the first-row windows of the
next frame are ready.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:60
     - kind, 2
   * - 0
     - 59:44
     - update number
   * - 0
     - 43:32
     - status bits 0 to 4 and 10, as in the frame record
   * - 0
     - 31:16, 15:0
     - rail A and rail B window latency, 0xFFFF for a rail that was absent
   * - 1
     - 63:32, 31:0
     - predicted lateral and vertical offsets x0, x1, Q16.16 mm
   * - 2
     - 63:32
     - predicted roll x2, Q16.16 mm
   * - 2
     - 31:16, 15:0
     - rail A and rail B window shift, Q10.6

A window latency is the number of `clk_core` cycles from the beat that ended
the rail's frame to the cycle in which the window of row 0 of its next frame
is written. It is at most 1,500.

Point record
~~~~~~~~~~~~

A point record (kind 3, 1 beat) is sent for every valid point of a rail
whose trace setting is on for the frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - kind, 3
   * - 59
     - rail, 0 for A
   * - 58:50
     - row
   * - 49:34
     - column, Q10.6
   * - 33:17
     - write cycle, counted from the `tuser` beat (cycle 0) that started the
       frame in bits 15:0
   * - 15:0
     - rail frame number, counted from 0 after a core reset

The row latency, from the row's last beat to the cycle in which its point
word is written, is at least 1 and at most 32 cycles. The write cycle
counts up to 131,071 and holds there, so a point written later in its frame
(after a long pause of the camera) reads 131,071.

The frame number and the write cycle of a record always name one frame. A
`tuser` can cut a frame after its last row has ended and before that row's
point is written. The record of that point then carries the cut frame's
number, and its write cycle goes on counting from the cut frame's `tuser`
beat, so the row latency read from it stays within 1 to 32 cycles. This
holds for a second `tuser` within the latency too.

Release 1.1 erratum
^^^^^^^^^^^^^^^^^^^

In release 1.1 the write cycle restarts at every `tuser` of the rail. When a
`tuser` cuts a frame between the end of its last row and the write of that
row's point, the record carries the cut frame's number with a write cycle
counted from the next frame's `tuser`. The row latency read from such a
record falls outside 1 to 32. The row, column and frame number are correct.
Release 1.2 corrects the write cycle, and every other field and record is
the same in both releases.

Queuing
~~~~~~~

The formatter holds one waiting record of each kind (frame, pose, point A,
point B) and a FIFO of 8 beats in front of the port. A waiting record moves
into the FIFO whole, when the FIFO has room for it, with frame records first,
then pose records, then point records of rail A and rail B. A record that
finds its kind's place still taken is dropped and counted. Records of one
kind leave in the order in which they were made. The order between kinds is
free.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - `rst_core_n` low alone
     - Every core register is cleared: settings, pose, arms, point-buffer
       flags, accumulators, the formatter and the core side of the host
       FIFO. `cam_a_tready`, `cam_b_tready` and `meas_tvalid` fall at once,
       cutting a record short. The host receiver and the fabric side of the
       host FIFO are cleared at once as well, and `host_tready` falls with
       them, also for a reset that ends before the next `clk_fabric` edge.
   * - `rst_fabric_n` low alone
     - The host receiver and the fabric side of the host FIFO are cleared
       and `host_tready` falls at once. The core side of the FIFO is cleared
       two core cycles later. Processing goes on with the settings already
       applied.
   * - Either reset released
     - `host_tready` rises once both domains are out of reset, at the later
       of the fifth `clk_fabric` edge after `rst_fabric_n` rises and the
       third `clk_fabric` edge after the second `clk_core` edge after
       `rst_core_n` rises. The first word accepted is taken as a header.
       `cam_a_tready` and `cam_b_tready` rise at the third `clk_core` edge
       after `rst_core_n` rises, and the first beat accepted is handled like
       any other.

A packet that a reset cuts is lost. Its remaining words, if the host sends
them, are parsed from the next header position and are normally dropped as a
malformed packet.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Point buffer being written
     - network write of a row, first-pass outlier write of an earlier row
     - the network write goes first, and the outlier write follows in a
       later cycle; the row's own outlier write always comes after its
       network write
   * - Point buffer of the previous frame
     - second-pass read, window-generator read
     - both are served, in a free order; the window generator goes first
       to meet its deadline
   * - Design-profile SRAM
     - first-pass read, second-pass read
     - both are served, the first pass first; the results do not depend on
       the order
   * - Design-profile SRAM
     - profile load, second-pass read
     - never meet, because a load waits for the rail's last second pass
   * - Pose filter
     - measurement program, next pose update
     - the update waits for the measurement program to end
   * - Measurement port
     - records of different kinds
     - queued as above; the order between kinds is free
   * - Host FIFO
     - host word, reset of either domain
     - the word is lost, and the decoder restarts at the next header
