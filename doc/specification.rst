Rail profile engine specification
=================================

The rail profile engine (RPE) measures the head profile of both rails of a
track from two laser-line cameras. For every image row it finds the laser
stripe, turns the stripe into a point in rail coordinates, fits the pose of
the camera head to the points of both rails against a stored design profile,
and reports gauge, cant and head wear once per frame pair. The block is
hardened as one flat IHP SG13G2 macro at 118 MHz with about 50,800 logic
cells and six SRAMs.

Every unit is a push-based pipeline with a valid flag, a stated latency and a
stated issue rate. No unit can stall a camera stream, so `cam_a_tready` and
`cam_b_tready` are high whenever the core domain is out of reset. The ports,
packets, records and reset behaviour seen from outside are given in the
interface specification (RPE interface specification). This document gives
the function that those records must match bit for bit, and the floorplan
and clocking.

Rails are numbered k = 0 for rail A (camera A) and k = 1 for rail B. Where a
formula uses the rail sign, s = +1 for rail A and s = -1 for rail B.

Number formats and rounding
---------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Width
   * - Pixel
     - unsigned integer
     - 8
   * - Column (stripe position in pixels)
     - unsigned Q10.6
     - 16
   * - Rail coordinates, heights, offsets used per point
     - signed Q8.8 mm
     - 16
   * - Pose state, covariance, program values, gauge, cant
     - signed Q16.16
     - 32
   * - Column shift of a window
     - signed Q10.6
     - 16

Every narrowing, whether a right shift, a division or a cut to fewer bits,
rounds half away from zero and then saturates to the range of the result.
In the formulas below, `rnd(x / 2^n)` means that rounding, and `satW(x)`
means saturation to a signed W-bit range. For a division,

``q = sign(N) * sign(D) * floor((2 * |N| + |D|) / (2 * |D|))``

and a zero divisor gives the most positive quotient for N > 0, the most
negative for N < 0 and 0 for N = 0, and sets the division flag of the
update. Only the divisions of the solve and the update can meet a zero
divisor. Sums and accumulators never
wrap within the stated widths, so they need no saturation.

Data flow
---------

Each camera delivers a frame of 512 rows of 512 pixels, 8 pixels a beat, so
a row is 64 beats and a frame is 32,768 beats. Rows follow each other with
no gap, and at least 1,500 cycles of blanking separate frames. The cameras
of a pair start their frames within 128 cycles of each other, which the
SoC's shared trigger gives (an integration requirement).

Frames and rows
~~~~~~~~~~~~~~~

A beat with `tuser` set starts a frame at row 0. A row ends at a beat with
`tlast` set or at its 64th beat, whichever comes first. A frame is complete
at the end of its 512th row. A `tuser` beat that arrives before the current
frame is complete ends that frame as a void frame and starts a new one.
Beats after a complete frame and before the next `tuser`, and beats before
the first `tuser` after a reset, belong to no frame and are ignored. Pixels
that a short row did not deliver count as zero. A row that ends before its
32nd beat is too short to be searched. It gets no point word, and its frame
becomes void.

A void frame, whether cut by `tuser` or holding a row that was too short,
writes its other rows like any frame, but it never starts a
pose update, its sums are discarded, its buffer's written flag stays clear,
and the windows of the next frame of that rail are open.

Only enabled rails process frames. A disabled rail still accepts beats, and
its frames are tracked so that enabling it takes effect at a frame start.
Every `tuser` beat after a core reset counts as a frame of its rail, whether
the rail is enabled or not, for the ping-pong parity and the rail frame
number. A frame sets its buffer's written flag only when the rail was
enabled from its `tuser` beat to its 512th row.

Stripe front end
~~~~~~~~~~~~~~~~

For each pixel x of a row (x = 8b + i for lane i of beat b, pixel 0 in bits
7..0 of `tdata`), with T the rail's threshold:

#. Subtract the background: ``a[x] = max(p[x] - T, 0)``, with a[x] = 0 for
   x < 0, x > 511 and pixels that the row did not deliver.
#. Smooth with the 3-tap filter: ``v[x] = (a[x-1] + 2*a[x] + a[x+1] + 2) >> 2``
   (the rounding of a non-negative value), with v[-1] = v[512] = 0.
#. Mark a local maximum at every delivered pixel x with
   ``v[x] > v[x-1]`` and ``v[x] >= v[x+1]`` and ``v[x] >= 1``. On a plateau
   this marks its leftmost pixel.
#. Form the intensity-weighted sums over the 7 pixels around each maximum:
   ``S0 = sum(a[x+j])`` and ``S1 = sum(j * a[x+j])`` for j = -3 to 3.

A peak record holds the column x (9 bits), the peak intensity v[x] (8 bits),
S0 (11 bits, unsigned) and S1 (12 bits, signed), 40 bits in all. At most 4
maxima can fall in one beat.

Candidate network
~~~~~~~~~~~~~~~~~

The network ranks the maxima of a row by intensity, higher first, and among
equal intensities the lower column first. It keeps the first `CANDIDATES`
of them (fewer if the row has fewer maxima). The sizing parameter
`CANDIDATES` lies between 2 and 6; the choice of the first synthesis is
given under Sizing. Throughput does not depend on it.

Once the row has ended, the kept candidates are gated against the row's
window. The network holds two window entries, selected by the parity of the
row index, because row r is gated while the beats of row r+1 arrive. Each
entry is either open or a column w (Q10.6). A candidate passes the gate when
the window is open or when ``|64*x - w| <= 64*G``, where G is the rail's gate
half-width in pixels. The selected candidate is the first passing one in
rank order.

Centroid divider
~~~~~~~~~~~~~~~~

For the selected candidate, the stripe column is

``c = 64*x + rnd(64*S1 / S0)``

saturated to the range 0 to 65,535. A row without a passing candidate, or
whose selected candidate has S0 = 0, gets a point word with the valid bit
clear.

Point buffers
~~~~~~~~~~~~~

Each rail has two point buffers of 512 words, ping-ponged by the rail's
frames: the rail's frame N is written into buffer N mod 2, counting frames
(void ones too) from the rail's first frame after a core reset. Word r holds
row r:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - outlier, written by the first pass
   * - 29:16
     - zero
   * - 15:0
     - column c, Q10.6

The network writes the word with the outlier bit clear, into the buffer of
the frame that the row belongs to, even when one or more `tuser` beats have
cut that frame while the point was in the network. The first pass skips
such a point. When the first pass finds the point to be an outlier, it sets
bit 30 of the same word by a masked write. The write of a row's word
completes at most 32 cycles after the row's last beat.

Each buffer has a written flag. A core reset and a rail disable clear both
flags of the rail. The `tuser` beat that starts a frame clears the flag of
the buffer that the frame writes, and the end of that frame's 512th row sets
it again, unless the frame is void. The SRAMs are not cleared, so no unit
reads a word that a set flag does not cover.

A `tuser` beat clears its flag at the second `clk_core` edge after the edge
at which the beat is accepted. Counting the accepting edge as edge 0, the
frame start reaches the units in the cycle from edge 1 to edge 2, and the
flag reads clear from edge 2 on. The rail's frame N+2 writes the buffer of
frame N, so its `tuser` beat ends a second pass of frame N that is still
pending or running (Residual unit).

While the rail's frame N is written, the second pass and the window
generator read buffer (N - 1) mod 2. Both read, and the order of their
reads is free. The network and the first pass write the current buffer, and
the write of a row's word always comes before its outlier write.

Residual unit
~~~~~~~~~~~~~

The residual unit is shared by both rails. It takes one point every 8 cycles,
and the first pass has priority over the second pass, so that the last
points of a frame are not delayed. For a point with row r and column c, it
uses the rail's calibration (y0, dy, z0, dz), profile origin P0, pitch shift
m (0 to 8), outlier gate E and the pose offsets (oy, oz) of the pass:

#. Camera coordinates:
   ``u = sat16(y0 + r*dy)`` and ``w = sat16(z0 + rnd(c*dz / 2^6))``.
   Each formula saturates once, where ``sat16`` is written.
#. Rail coordinates: ``y = sat16(u - oy)`` and ``z = sat16(w - oz)``.
#. Profile index: ``t = y - P0`` (17 bits, signed). The point is out of range
   when t < 0 or ``t >> m`` > 511. Otherwise ``i = t >> m`` and
   ``f = t - (i << m)``.
#. Design profile point i holds the height h and the step d to the next
   point, both Q8.8. The design height is
   ``zd = sat16(h + rnd(d*f / 2^m))``.
#. Residual: ``e = sat16(z - zd)``.
#. Slope: ``g = sat16(d * 2^(8-m))``, in Q8.8 mm per mm.
#. The point is an outlier when it is out of range, or when the outlier gate
   applies and ``|e| > E``. The gate applies in the second pass, and in the
   first pass unless the frame reacquires the offsets (below).

First pass. Each valid point of an enabled rail is taken straight from the
centroid divider in the frame that writes it, with the predicted offsets
in force at that frame's `tuser` beat, which are latched there with the
rail's settings. An outlier has its outlier bit set in its word. Every other
point is added to the rail's accumulators, which the rail's `tuser` beat
clears:

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Sum
     - Format
   * - n
     - count of points
     - 10 bits
   * - G2
     - g*g
     - Q16.16 sum, 42 bits
   * - G1
     - g
     - Q8.8 sum, 26 bits
   * - GR
     - g*e
     - Q16.16 sum, 42 bits
   * - R1
     - e
     - Q8.8 sum, 26 bits

A point belongs to the frame of its row. The first pass takes a point only
when the frame number of its row, all 16 bits (the frame number of the point
record), equals the rail's current frame number. A point whose frame one or
more `tuser` beats have cut before the point leaves the network is
therefore skipped. When a `tuser` cuts the frame while the point is still in
the residual unit, the point is added to no sums. The cut frame's sums are
discarded, and the new frame's sums never include it. An outlier among such
points still has its outlier bit set in the cut frame's buffer, whose
written flag stays clear, so no unit reads that bit.

Reacquisition. A frame reacquires the offsets when the miss count is at
least 1 and at least the open count (Pose filter) in the cycle in which its
`tuser` beat's frame start reaches the units (Point buffers). The decision
is latched there, like the predicted offsets, in `reacquire_a` or
`reacquire_b` of `rpe_pose_filter`, and holds for every point of the frame.
The miss count is the one left by the last pose update to end, and the open
count the one taken by the last pose update to start (Settings). The first
pass of a reacquiring frame does not apply the outlier gate, so every
in-range point is added to the accumulators, and only an out-of-range point
has its outlier bit set. The update of the frame pair can then measure
offsets that lie more than E from the prediction. An update clears the miss
count, so the next frame is gated again. The count must be at least 1 so
that an open count of 0, which keeps every window open, does not also turn
the gate off, and the first frames after a core reset are gated against the
zero offsets.

Second pass. After a pose update, the residual unit reads the buffers of the
frames that the update used, rail A first, with the estimated offsets of
that update and with the settings that each frame was taken with, which are
latched at the frame's `tuser` beat for its second pass. A rail's second
pass runs only when its buffer's written flag is set. For every word with
the valid bit set (its outlier bit is not read), it computes the steps
above and adds:

* to the crown sums Vs (sum of e) and Vn (count), when the point is not an
  outlier and ``C_lo <= y <= C_hi``,
* to the gauge sums Ls (sum of y) and Ln (count), when
  ``|z + 3584| <= B`` (3584 is 14 mm in Q8.8, the gauge point below the
  running surface), whether or not the point is an outlier.

A rail's second pass is pending or running from the start of the pose
update until the residual unit clears the rail's busy flag (`pass_busy_a` or
`pass_busy_b` of `rpe_residual`). The flag clears at the end of the first
cycle in which every read of the pass has returned and none of its points is
left in the unit. A `tuser` beat that starts a frame in the pass's buffer
ends the pass when the beat's frame start, in the cycle from edge 1 to edge
2 (Point buffers), finds the pass pending or running. This holds whether or
not the rail is enabled. An ended pass behaves as follows:

* A pass that has not begun never begins, and the other rail's pass runs as
  usual.
* A running pass issues no read after that cycle, so its last read of the
  buffer is sampled at edge 2. Words already read go on through the unit,
  and the busy flag clears once they have left it, so a design-profile load
  still waits for them.
* The rail's crown and gauge sums are discarded. The frame record gives the
  rail's second-pass figures as not valid (RPE interface specification,
  Frame record), while its first-pass figures, the pose and the pose record
  stay as they are.

A pass whose busy flag has cleared before that cycle keeps its figures.

Pose filter
~~~~~~~~~~~

The pose filter tracks three axes, k = 0 lateral offset, k = 1 vertical
offset and k = 2 roll, each with an offset x and a rate v per frame, and a
2 x 2 covariance (p00, p01, p11), all Q16.16 in mm. Roll is expressed as the
height change that it gives at each rail (mm), so that the offsets of a rail
are ``oy = s*x0`` and ``oz = x1 + s*x2``. A fixed program drives one
pipelined multiply-accumulate and one iterative divider.

Its operations on Q16.16 values are:

* ``add(a, b) = sat32(a + b)`` and ``sub(a, b) = sat32(a - b)``,
* ``mul(a, b) = sat32(rnd(a*b / 2^16))``,
* ``div(a, b) = sat32(rnd(a*2^16 / b))``,
* ``mean(S, n) = sat32(rnd(S / n))``, for a sum S already in Q16.16.

After a core reset, x = v = 0, p00 = 16.0, p01 = 0 and p11 = 1.0 on each
axis, and the offsets are zero.

Trigger. An enabled rail arms when one of its frames completes. The update
starts 80 cycles after every enabled rail has armed, so that the last points
of the frames have left the residual unit, or 193 cycles after the first
rail armed if a rail has not armed by then. A rail that has not armed by then is
absent for this update, and its frame in progress never arms (a void frame
never arms either). A rail whose frame's last beat comes at most 193 cycles
after that of the first rail to arm is present. Starting clears every arm. A rail's accumulators are
read at the start, and an absent rail counts as zero. Every setting and
sample that the update reads is the one in force in its start cycle, so a
disable that applies at the frame end of the last rail to arm gives its own
columns per mm.

Solve. With n = nA + nB, the update fails when n is below the pose
setting's minimum or n = 0. Otherwise the normal equations are formed as
means over the points of both rails:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - N00
     - mean(G2A + G2B, n)
   * - N01
     - -mean((G1A - G1B) * 2^8, n)
   * - N02
     - -mean((G1A + G1B) * 2^8, n)
   * - N11, N22
     - 1.0
   * - N12
     - mean((nA - nB) * 2^16, n)
   * - b0
     - -mean(GRA - GRB, n)
   * - b1
     - mean((R1A + R1B) * 2^8, n)
   * - b2
     - mean((R1A - R1B) * 2^8, n)

The negations are exact negations of the saturated mean. The program then
eliminates in this order, with M the minimum pivot:

#. ``p0 = N00``. The update fails when p0 < M.
#. ``l10 = div(N01, p0)``, ``l20 = div(N02, p0)``.
#. ``a11 = sub(N11, mul(l10, N01))``, ``a12 = sub(N12, mul(l10, N02))``,
   ``a22 = sub(N22, mul(l20, N02))``.
#. ``c1 = sub(b1, mul(l10, b0))``, ``c2 = sub(b2, mul(l20, b0))``.
#. ``p1 = a11``. The update fails when p1 < M.
#. ``l21 = div(a12, p1)``, ``p2 = sub(a22, mul(l21, a12))``,
   ``c3 = sub(c2, mul(l21, c1))``.
#. When p2 < M, roll is not updated and ``d2 = 0``. Otherwise
   ``d2 = div(c3, p2)``.
#. ``d1 = div(sub(c1, mul(a12, d2)), p1)``.
#. ``d0 = div(sub(sub(b0, mul(N01, d1)), mul(N02, d2)), p0)``.

A failed update updates no axis, but the predict step, the second pass and
both records still follow, with x taken as the estimated offsets. The innovation of axis k is dk, the
difference between the measured and the predicted offset.

Update. For each updated axis, in this order:

#. ``S = add(p00, Rm)``, ``K0 = div(p00, S)``, ``K1 = div(p01, S)``.
#. ``x = add(x, mul(K0, dk))``, ``v = add(v, mul(K1, dk))``.
#. ``p11 = sub(p11, mul(K1, p01))``, then ``p01 = sub(p01, mul(K0, p01))``,
   then ``p00 = sub(p00, mul(K0, p00))``.

The estimated offsets of each rail, for the second pass, are taken from x
after this step, narrowed to Q8.8 as ``sat16(rnd(X / 2^8))`` of
``X = s*x0`` and ``X = add(x1, s*x2)``.

Predict. With the latest inertial sample (u0, u1, u2), for each axis:

#. ``v = add(v, uk)``, ``x = add(x, v)``.
#. ``t = add(p01, p11)``, ``p00 = add(add(add(p00, p01), t), Qx)``,
   ``p01 = t``, ``p11 = add(p11, Qv)``.

The predicted offsets for the rail's next frame are narrowed from x in the
same way. The window shift of each rail is

``shift = sat16(rnd(D * K / 2^18))`` with
``D = sub(add(x1, s*x2) predicted, add(x1, s*x2) estimated)``

and K the rail's columns per mm (Q8.8). Here s*x2 is x2 or its saturated
negation.

Misses. A frame pair with no axis updated increments the miss count
(saturating at 255), and any update clears it. The miss count opens the
windows (Window generator) and lets the next frames reacquire the offsets
(Residual unit).

Measurement. After the second passes of an update have ended, the program
computes, with each result valid only when its count is at least 1:

* vertical wear of rail k: ``Wv = sat16(rnd(-Vs / Vn))``, Q8.8,
* gauge point of rail k: ``Y14 = sat16(rnd(Ls / Ln))``, Q8.8,
* lateral wear of rail k: ``Wl = sat16(Y14d - Y14)``, Q8.8, with Y14d the
  rail's design gauge point as applied when the update starts,
* gauge: ``sat32(Gb - (Y14A + Y14B) * 2^8)``, Q16.16, valid when both gauge
  points are valid,
* cant: ``add(Vr, 2*x2)`` with 2*x2 as ``add(x2, x2)``, Q16.16, where x2 is
  the estimated roll and Vr the vertical reference of the inertial sample
  used by the update.

Gb is the gauge base of the pose settings. The frame record then carries
these figures. The divisions here use the same rounding and the same zero
rule, but a zero count never reaches the divider.

Window generator
~~~~~~~~~~~~~~~~

The window generator gives each row of a rail's frame N+1 its predicted
stripe column from buffer B = N mod 2, the buffer of the rail's previous
frame. The window of row r is open when B's written flag is clear, when the
miss count is at least the pose setting's open count, or when no word of
rows 0 to r of B has its valid bit set and its outlier bit clear. Otherwise
it is the column of the last such word, plus the rail's shift, saturated to
0 to 32,767. The generator uses the flag, the miss count and the shift in
force when it writes the window. After a core reset the miss count and the
open count are both zero, so every window is open.

The windows of rows 0 and 1 are written after the pose update that the
rail's frame took part in, and before the next frame starts. For a frame
that completes without arming, because its rail was absent from the update,
they are written again right after the frame completes, with the values then
in force. Every update computes the shift and the offsets of both rails,
with K from each rail's settings as applied when the update starts. The window of row r+2 is written between 19 and 31 cycles
after the last beat of row r, so that row r is still gated with its own
window and row r+1, which has at least 32 beats, is not yet gated. A void frame leaves every window of the rail's next frame open.

Sizing
------

The sizing parameter `CANDIDATES` is 2. The plan set it at 4 and let the
trial synthesis choose a value from 2 to 6 that brings the logic cells
nearest the estimate of 33,000. The trial synthesis counted about 52,800
logic cells at 4, and each candidate costs about 550 cells a rail, so 2 is
the value nearest the estimate (run record of the trial synthesis). Every
bench run gives the same records at 2 and at 4, because no generated row
holds more than two spots brighter than the noise.

The planned size of each unit is its count at the trial synthesis (run
trial-3 in the run records), in logic cells without buffers and tie cells
as `scripts/unit_cells.py` counts them. Clock-tree and hold buffers are
counted apart. The requirements estimated about 33,000 cells for four
groups of units and named no formatter, whose 800 cells the plan added.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Estimate
     - Planned cells
     - Flip-flops
   * - Stripe front end
     - `u_front_a`, `u_front_b`
     - 17,000 with the networks and rail memories
     - 13,419
     - 1,790
   * - Candidate network
     - `u_cand_a`, `u_cand_b`
     - with the front ends
     - 5,311
     - 880
   * - Rail memory
     - `u_mem_a`, `u_mem_b`
     - with the front ends
     - 1,685
     - 524
   * - Residual unit
     - `u_resid`
     - 5,500
     - 7,426
     - 1,139
   * - Pose filter
     - `u_pose`
     - 9,500 with the window generator
     - 14,801
     - 2,220
   * - Window generator
     - `u_window`
     - with the pose filter
     - 1,252
     - 214
   * - Host receiver
     - `u_host`
     - 1,000 with the FIFO, configuration and resets
     - 48
     - 35
   * - Host FIFO
     - `u_host_fifo`
     - with the host receiver
     - 2,078
     - 609
   * - Configuration
     - `u_config`
     - with the host receiver
     - 2,077
     - 1,683
   * - Reset synchronizers
     - `u_reset_core`, `u_reset_fabric`
     - with the host receiver
     - 4
     - 4
   * - Measurement formatter
     - `u_meas`
     - 800 (the plan's own)
     - 2,659
     - 1,042
   * - Top level
     -
     -
     - 8
     - 1
   * - Whole design
     -
     - 33,800
     - 50,768
     - 10,140

The design is 50% over the estimate, and most of the excess is storage
that this specification fixes or the pose filter's arithmetic:

* The configuration keeps pending, applied and previous copies of both
  rails' settings, which the frame-boundary and second-pass rules need (692
  flip-flops). The host FIFO holds 16 words of 33 bits.
* The formatter holds one waiting record of each kind and 8 beats of FIFO,
  about 1,040 flip-flops.
* The pose filter's 32 x 32 multiply-accumulate takes about 5,900 cells,
  and its register file (15 states, 13 temporaries, the settings latch)
  about 4,100.

The front ends, networks and rail memories (20% over their estimate) and
the residual unit (35% over) have no single cause and are planned at their
synthesized size. Adders map as Brent-Kung, which meets the period with
5,000 cells fewer than the flow's Kogge-Stone map. Sign-off's size check
holds the synthesized netlist, buffers and tie cells included, to at most
66,000 cells. That limit is a ceiling at twice the requirements' estimate,
not a planned size. The synthesized netlist of run eco-1 has 54,994 cells.

Settings
--------

Rail settings take effect at the next `tuser` of their rail. A pending
rail settings packet that disables the rail takes effect at once when the
rail is between frames or has delivered no beat for 1,500 cycles. Pose
settings take effect at the start of the next pose update. Each inertial
sample replaces the previous one, and an update uses the latest complete
sample at its start. The formats are in the interface specification.

A design-profile load for a rail is accepted only when a disable of that
rail is applied or pending. Otherwise the load is dropped and counted. An
accepted load waits until the disable is applied and the rail's last
second pass has ended, so that a profile write and a profile read never
meet. A disable discards the rail's second pass that has not started.
Whether a load is accepted is decided when its header is taken. The design
profile, like the point buffers, is kept across a core reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Latency
     - Issue rate
   * - Stripe front end
     - `rpe_stripe_front`
     - `u_front_a`, `u_front_b`
     - at most 6 cycles
     - 1 beat a cycle
   * - Candidate network
     - `rpe_candidate_net`
     - `u_cand_a`, `u_cand_b`
     - at most 12 cycles from a row's last beat to its selected candidate
     - 1 beat a cycle
   * - Centroid divider
     - `rpe_centroid_div`
     - in each network
     - at most 10 cycles
     - 1 point every 64 cycles
   * - Rail memory
     - `rpe_rail_memory`
     - `u_mem_a`, `u_mem_b`
     - 1 cycle write, 2 cycles read
     - 1 access a cycle
   * - Residual unit
     - `rpe_residual`
     - `u_resid`
     - at most 40 cycles a point
     - 1 point every 8 cycles
   * - Pose filter
     - `rpe_pose_filter`
     - `u_pose`
     - at most 1,000 cycles an update
     - 1 update a frame pair
   * - Window generator
     - `rpe_window_gen`
     - `u_window`
     - 1 window a row a rail, at least 8 cycles before the row starts
     - 1 row in 64 cycles a rail
   * - Host receiver, FIFO and configuration
     - `rpe_host_rx`, `rpe_async_fifo`, `rpe_config`
     - `u_host`, `u_host_fifo`, `u_config`
     - not bounded
     - 1 beat a fabric cycle
   * - Measurement formatter
     - `rpe_meas_tx`
     - `u_meas`
     - 1 cycle from a record to `meas_tvalid`
     - 1 beat a cycle

SRAMs, clock gates and synchronizers sit behind the wrappers
`rpe_sram_512x32`, `rpe_sram_256x64`, `rpe_clock_gate` (sg13g2_slgcp_1) and
`rpe_sync`. The memories are:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - `u_mem_a.u_point0`, `u_mem_a.u_point1`
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - rail A point buffers
   * - `u_mem_a.u_profile`
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - rail A design profile, 512 points of 32 bits
   * - `u_mem_b.u_point0`, `u_mem_b.u_point1`, `u_mem_b.u_profile`
     - as above
     - rail B

Design-profile point i is stored at address i/2, in bits 31..0 for even i
and 63..32 for odd i, with the height in the upper and the step in the
lower 16 bits of the point. The BIST ports of every macro are tied off and
A_DLY is tied to 1. Read data is registered inside the wrapper with no logic
in front of the register, because a 512x32 read takes about 6.5 ns of the
8.474 ns period at the slow corner.

Latency budget
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Row's last beat to its point in the point buffer
     - at most 32 (front end 6, network 12, divider 10, write 2, margin 2)
   * - Wait for the later rail's last beat
     - at most 193
   * - Settle wait, for the later rail's last point to leave the residual
       unit
     - 80
   * - Solve, update and predict
     - at most 1,000
   * - First-row windows of both rails
     - at most 64
   * - A rail's last beat to the next frame's first-row window
     - at most 1,369, against the bound of 1,500 less 8 cycles of lead

Both bounds come from the sensor, so pipelining cannot absorb them.

Floorplan
---------

The block is a rectangle of about 1.7 to 1, long east-west, sized for 47%
starting utilization: the area of the scan-replaced standard cells and the
six SRAMs over the core area less the keep-out. The flow derives the outline
from the synthesized netlist and freezes it at RTL freeze. At the trial
netlist (run trial-3 in the run records) the cells take 1,011,114 um2 and
the SRAMs 505,241 um2, which gives a core of 2355.36 x 1387.26 um and a die
of 2375.52 x 1409.94 um at 46.9%. The requirements' estimate of 33,000
cells would have given about 2.2 x 1.3 mm. The core can never be narrower than 2,017.92 um, the
width of the north SRAM row with its channels and the keep-out.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North edge, west half
     - `u_mem_a.u_point0`, `u_mem_a.u_point1`, R0, pins facing south,
       flush with the core edge, 40 um apart
   * - North edge, middle
     - `u_mem_b.u_point0`, `u_mem_b.u_point1`, R0, the pair ending 40 um
       west of the keep-out
   * - South-west and south-east corners
     - `u_mem_a.u_profile` and `u_mem_b.u_profile`, MX, pins facing north
   * - West and east bands
     - each rail's front end at its camera pins, then its network toward its
       point buffers
   * - Centre
     - `u_resid` between the rail pairs, `u_pose` and `u_window` in the
       middle, the host path and `u_meas` at the south pins
   * - North-east corner
     - 200 x 200 um keep-out: no cells, no SRAMs and no routing below
       TopMetal1

Camera A's pins are centred on the west edge and camera B's on the part of
the east edge below the keep-out. Every other pin is on the south edge
between the two design-profile SRAMs, with `clk_core` in the middle. Signals
route on Metal1 to Metal5. The supply pins are TopMetal1 straps running
north-south, and Metal5 straps cross every SRAM to reach its Metal4 supply
pins. The flow guide (Implementation flow) gives every size and margin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in `func`
     - Period in `shift`
     - Domain
   * - `clk_core`
     - 8.474 ns (118 MHz)
     - 40 ns
     - cameras, all processing, measurement stream
   * - `clk_fabric`
     - 16.0 ns (62.5 MHz)
     - 40 ns
     - host receiver and the write side of the host FIFO

The clocks are asynchronous. The host FIFO carries host words into the core
domain with Gray-coded pointers through two-stage synchronizers. Each domain
has an active-low reset that is asserted asynchronously and released through
its own synchronizer. Both sides of the host FIFO are also reset by the
other domain's reset. The read side takes a fabric reset through a
synchronizer of its own domain, so that the running core side never sees its
state change between clock edges. The write side, the host receiver and
`host_tready` are cleared at once by either reset and released on
`clk_fabric` through a reset synchronizer once both are released, so that
the host port closes with a core reset however short it is.

`func` is the functional mode. `shift` is scan shift at 25 MHz, with
`test_mode` held at 1 and `scan_en` timed from its port within its budget. In `test_mode` the reset synchronizers
are bypassed, and every clock gate is open while `scan_en` is high. Full
scan uses 8 chains: chains 0 to 6 on `clk_core` and chain 7 on `clk_fabric`,
so that no chain crosses a domain. No chain ends on a synchronizer's first
stage.

Timing budget
-------------

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, with 5% OCV, 0.25 ns setup and 0.05 ns hold
uncertainty. With a scan flip-flop's clock-to-output of 0.47 ns and setup of
0.38 ns, a stage of 8.474 ns leaves about 7.0 ns, of which about 5.5 ns is
given to logic before placement and the rest to wires and placement
buffers. The multipliers of the residual unit and the pose filter are
therefore pipelined over two or three stages. Camera inputs leave
8.474 - 3.4 - 0.25 = 4.8 ns inside the block, so the first register of each
camera port sits at the pins. Measurement outputs leave 4.0 ns and come
straight from registers near the south pins.
