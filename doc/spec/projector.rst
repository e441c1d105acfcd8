Projector
---------

The projector maps each bowl hit point into the source image of one or two cameras. It follows the camera model of "The Design of HD Image Rectification Architecture Using Floating Point IP" (section 2.1, calibration parameters, and section 3.1, the pose, distortion and source address steps): the pose takes the point from the world frame into the camera frame, the perspective divide gives the normalized point, radial (k1, k2, k3) and tangential (p1, p2) distortion are applied, and the intrinsics (fx, fy, cx, cy) give the source pixel. Skew is held at zero. The seam select in front of it picks the cameras from the hit azimuth.

Every pixel gives two projections: sample a into the primary camera and sample b into the neighbor at a seam. Sample b is still issued when there is no neighbor and comes out with proj_skip set, so the back end always sees two projections per pixel, a first. Both samples run through the same datapath four cycles apart, and seven signed 24x24 multipliers (svc_multiply, two cycles) are shared between them. Each multiplier takes one operation of each cycle of a 4-cycle cadence, 27 of the 28 slots are used.

Ports
~~~~~

svc_projector instantiates svc_seam_select, so the slice instantiates only svc_projector. The hit inputs connect to the secant loop's outputs of the same meaning.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - clk_core and the slice's synchronous reset, active low
   * - slice_id
     - in
     - 2
     - slice index
   * - param_words[0:63]
     - in
     - 28 each
     - parameter registers copied from the store at view start
   * - source_size
     - in
     - 32
     - SOURCE_SIZE register, width in 15:0 and height in 31:16
   * - hit_valid
     - in
     - 1
     - hit point valid, at most once every 8 cycles
   * - hit_x, hit_y, hit_z
     - in
     - 24 each
     - hit point, signed, 2^-14 m
   * - hit_azimuth
     - in
     - 16
     - azimuth, full turn 2^16, counter-clockwise from +x
   * - hit_accepted, hit_ray_x, hit_ray_y, hit_ray_last
     - in
     - 1, 16, 16, 1
     - carried through to the outputs
   * - proj_valid
     - out
     - 1
     - one projection, sample a and 4 cycles later sample b
   * - proj_camera
     - out
     - 2
     - absolute camera index (0 for a skipped sample)
   * - proj_u, proj_v
     - out
     - 18 each
     - unsigned 12.6 source coordinates, zero unless proj_inside
   * - proj_inside
     - out
     - 1
     - in front, inside the model's domain and 0 ≤ u < width − 1, 0 ≤ v < height − 1
   * - proj_skip
     - out
     - 1
     - no camera for this sample
   * - proj_sample
     - out
     - 1
     - 0 for sample a, 1 for sample b
   * - proj_weight, proj_ray_x, proj_ray_y, proj_ray_last, proj_accepted
     - out
     - 8, 16, 16, 1, 1
     - side information of the pixel, the same on both samples

The parameter words and source_size must not change while projections are in flight. proj_inside does not look at hit_accepted, the back end does. Width and height must lie between 2 and 4096.

Timing
~~~~~~

A free-running 2-bit phase counter sets the cadence. A captured hit waits for its seam result (two cycles) and then for the next cycle with phase 3, where sample a is launched; sample b follows at the next phase 3. All samples in flight therefore sit a multiple of four cycles apart, and every multiplier and register is used at a fixed phase. A register written by one sample is overwritten by the next four cycles later, so a value needed later is copied along a chain of registers loaded at the same phase.

proj_valid of sample a comes 59 to 62 cycles after the cycle in which hit_valid is high, depending on the phase at arrival, and sample b 4 cycles after a. Hits must be at least 8 cycles apart. At most 8 pixels are in flight, which the cache queue must hold. The schedule serves any PIXEL_INTERVAL of 8 or more; an interval below 8 needs a new schedule.

Parameter words
~~~~~~~~~~~~~~~

Word 21·s + w holds parameter w of slot s, and word 63 holds the seam band. A number in a q-bit format with f fraction bits is the two's complement value times 2^-f, sign-extended to 28 bits. Words that enter a multiplier are used as their low 24 bits. The rotation R and translation t take a world point to the camera frame (x right, y down, z along the optical axis).

.. list-table::
   :header-rows: 1

   * - word
     - parameter
     - bits, fraction
     - range
   * - 0 to 8
     - R00, R01, R02, R10, R11, R12, R20, R21, R22 (row major)
     - 24, 22
     - −2 to 2
   * - 9 to 11
     - t0, t1, t2 (m)
     - 28, 24
     - −8 to 8 m
   * - 12
     - k1
     - 24, 23
     - −1 to 1
   * - 13
     - k2
     - 24, 25
     - −0.25 to 0.25
   * - 14
     - k3
     - 24, 27
     - −1/16 to 1/16
   * - 15, 16
     - p1, p2
     - 24, 27
     - −1/16 to 1/16
   * - 17, 18
     - fx, fy (px)
     - 24, 11
     - 0 to 4096
   * - 19, 20
     - cx, cy (px)
     - 28, 11
     - −65536 to 65536

The Horner terms must also stay in range over r² < 8: \|k2 + r²·k3\| < 1 and \|k1 + r²·(k2 + r²·k3)\| < 4. encode_camera in model/project.py checks all of these and rounds to nearest. Words outside these ranges give undefined coordinates.

Seam select
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits of word 63
     - field
   * - 15:0
     - sector offset θ0, full turn 2^16
   * - 18:16
     - band shift g, band half-width B = 2^(g+7) (0.7 to 90 degrees)
   * - 19
     - band enable
   * - 27:20
     - reserved, zero

Camera c serves the azimuths within 2^13 of θ0 + c·2^14, so with θ0 = 0 camera 0 looks along +x and the cameras follow counter-clockwise in 90 degree steps. With φ = (θ − θ0 + 2^13) mod 2^16, the primary camera is φ[15:14] and the position inside its sector is δ = φ[13:0]. The sample is in the lower band when δ < B (neighbor c − 1, distance d = δ) and otherwise in the upper band when 16383 − δ < B (neighbor c + 1, distance d = 16383 − δ), both only when the band is enabled.

A camera belongs to slot 0 when it is the slice's own, slot 1 when it is slice_id − 1 and slot 2 when it is slice_id + 1 (modulo 4). The opposite camera has no slot.

.. list-table::
   :header-rows: 1

   * - case
     - slot a
     - slot b
     - weight
   * - primary has no slot
     - none (no camera)
     - none
     - 255
   * - outside both bands, or the neighbor has no slot
     - primary
     - none
     - 255
   * - inside a band
     - primary
     - neighbor
     - 127 + ((d >> g) mod 128)

The blend gives sample a the weight w/256 and sample b (256 − w)/256 (see Cache), so sample a has 127/256 on the seam, rising to 255/256 at the band's edge. encode_seam_band rounds the band half-width to the nearest power of two, so a band of 6 degrees becomes 5.625 degrees.

Fixed-point steps
~~~~~~~~~~~~~~~~~

The table gives each step at its timeline cycle, counted from sample a's first pose product (the cycle after launch). The multiplier issues at the given cycle, loads its operand registers at the end of it, and its product is seen three cycles later. Shifts are arithmetic, so each right shift rounds toward negative infinity, and "round" adds half of the dropped weight first.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - multiplier
     - step
   * - 0 to 5
     - M0, M1, M2
     - pose, one row each: X_c = t + Σ (R·X >> 12), 24 fraction bits in metres, 40 bits. M0 to M2 take the 26-bit hit point as their second operand, and their other products fit 48 bits
   * - 6
     -
     - outside when z_c ≤ 0, \|x_c\| ≥ 2·z_c or \|y_c\| ≥ 2·z_c; leading zeros of z_c
   * - 7
     -
     - shift x_c, y_c, z_c left by the leading zeros and drop 17 bits: mantissa m in [2^21, 2^22), the same scale for x_n and y_n
   * - 8
     -
     - seed y0 = round(2^19 / (257 + 2i)) for i = m[20:14], 11 fraction bits
   * - 9 to 22
     - M3
     - e = 1 − m·y0, d = e + e² (e² from e >> 14), 1/m = y0 + round(y0·d), 22 fraction bits
   * - 23 to 26
     - M4, M5
     - x = round(x_n / m), y = round(y_n / m), 21 fraction bits
   * - 27 to 31
     - M0, M1, M4, M5
     - r² = round(x² + y²), 20 fraction bits, outside when r² ≥ 8; T = round(2·(p1·y + p2·x)), 20 fraction bits
   * - 31 to 44
     - M2, M3, M4
     - Horner: h2 = round(k2 + r²·k3) (23), h1 = round(k1 + r²·h2) (21), s = round(1 + r²·h1) + T (20), outside when \|s\| ≥ 8
   * - 32 to 36
     - M6
     - round(p1·r²) and round(p2·r²), 25 fraction bits
   * - 45 to 49
     - M5
     - x_d = round(x·s + p2·r²), y_d = round(y·s + p1·r²), 19 fraction bits, outside when \|x_d\| or \|y_d\| ≥ 16
   * - 50 to 53
     - M4, M6
     - u = round(fx·x_d + cx), v = round(fy·y_d + cy), 6 fraction bits
   * - 54
     -
     - inside test, outputs registered (seen at cycle 55)

The reciprocal uses y0·(1 + e + e²) rather than one Newton step y0·(1 + e), because the seed error \|e\| is up to 2^-7.9 and one step would leave e² = 2^-15.8. The third-order term leaves \|e\|³ < 2^-23. The rewriting s = radial + 2·(p1·y + p2·x), x_d = x·s + p2·r², y_d = y·s + p1·r² is exact and needs two fewer products than the textbook form.

The model's domain is \|x\| < 2 and \|y\| < 2 (63 degrees off the axis in each direction). A point outside it, behind the camera or with \|s\| or \|x_d\|, \|y_d\| out of range is reported outside, so the polynomial's fold-back far outside the field of view never reaches the image.

Error budget
~~~~~~~~~~~~

The source coordinate must be within 1/16 pixel of double precision. The projector's own share is 1/64 pixel, measured against the double-precision projection of the same integer hit point. Output rounding to 1/64 pixel takes 1/128, which leaves 1/128 for the arithmetic. At fx = 1000 that is 7.8·10^-6 in x_d, about 2^-17.

.. list-table::
   :header-rows: 1

   * - source
     - bound in normalized units
     - at fx = 1000 (px)
   * - pose products and depth normalization, near points (z_c ≥ 0.15 m)
     - 2^-19
     - 0.002
   * - reciprocal (\|e\|³ and rounding)
     - 2^-21
     - 0.0005
   * - x, y rounding and its effect through s
     - 2^-21
     - 0.0005
   * - r² rounding through the polynomial (\|dradial/dr²\| ≤ 2)
     - 2^-20
     - 0.001
   * - Horner rounding (h2 weighted by r⁴·\|x\|, h1 by r²·\|x\|)
     - 2^-19
     - 0.002
   * - x_d rounding and coefficient quantization
     - 2^-20
     - 0.001
   * - total arithmetic
     - 2^-17.3
     - 0.007

tests/unit/projector/accuracy.py measures it on the scene's cameras at full and bench size and on the same cameras with fx = 1000 at 1920x1080, from 6,000 bowl points around each camera.

.. list-table::
   :header-rows: 1

   * - cameras
     - inside points
     - worst error (px)
   * - scene, full size
     - 7452
     - 0.0090
   * - scene, bench size
     - 7436
     - 0.0082
   * - fx = 1000, 1920x1080
     - 6561
     - 0.0107

Every result includes the 1/128 of output rounding, and the worst case stays under 1/64. The hit point's own rounding (2^-15 m at most per axis) belongs to the secant loop's share. It moves a point at distance z_c by up to fx·2^-15·√3/z_c pixels, which is 1/64 pixel for fx = 350 at z_c = 1.2 m, the nearest floor point of the scene's views.

Verification
~~~~~~~~~~~~

tests/unit/projector/run.sh runs the accuracy check, generates vectors from model/project.py into build/projector/unit (or the folder given by PROJECTOR_BUILD) and runs the Verilator bench, which compares every output field of every projection with the model. The vectors cover five parameter sets (all four slice indices, three camera sets, four seam band words including a disabled band), image edges within half a pixel, points behind the camera, far and saturated points, random azimuths for the no-camera case, hit spacings of 8 to 23 cycles and a reset between sets.
