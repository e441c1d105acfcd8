Secant loop
-----------

Each output pixel is a ray P(t) = E + t·D from the virtual eye E. The ray generator (svc_ray_gen) walks the output rectangle and forms D by increments, and the secant loop (svc_secant_loop) finds where the ray meets the bowl in four passes of fixed length, each with one grid read and one Newton step, then returns the hit point and its azimuth. The ray parameter t is in metres when \|D\| = 1. The bit-exact definition of every step, rounding and table is model/secant.py (``trace``), and the RTL equals it bit for bit.

Bowl
~~~~

The bowl is the floor z = 0 where ρ ≤ R(θ) and the wall z = k·(ρ² − R(θ)²) where ρ > R(θ), with ρ² = x² + y² and θ the azimuth counter-clockwise from +x. Sector s covers θ from s/256 to (s + 1)/256 of a turn. Grid word s holds {R(s + 1), R(s)} as two unsigned 8.8 m radii, and R(θ) is interpolated linearly in θ between them. The hit is the first point of the ray on the bowl.

Start and steps
~~~~~~~~~~~~~~~

The start estimate t0 is the floor hit −E_z/D_z, formed with a seed reciprocal (8-bit table, about 2⁻⁹ relative error) and clamped to FAR_T. A ray with D_z ≥ 0 starts at FAR_T.

Every pass evaluates the point at its estimate, reads the grid word of the point's sector, classes the pass as a floor or a wall pass and takes one Newton step. A pass is a floor pass when R² ≥ ρ² at the point, t < FAR_T and D_z < 0, and either the pass before was a floor pass or the point lies below the floor (z < 0). The start counts as a floor pass, so pass 1 is a floor pass exactly when the floor hit lies inside R.

* A floor pass steps on the floor residual z with the slope D_z, Δt = z/D_z. z is linear in t, so the first floor step removes the seed error and the next ones only the rounding.
* A wall pass steps on H/(ρ̂ + ρ̂*), where H = w − ρ² + R² and w = z/k. ρ̂ estimates the point's radius ρ and ρ̂* the radius √(R² + w) at which H would vanish, so for a radial ray with R and w held H/(ρ + ρ*) equals ρ* − ρ, which is linear in t, where z − k·(ρ² − R²) grows with t². Both are formed as the larger leg plus a share of the smaller, max(u, 7u/8 + v/2) for legs u ≥ v, which is within 3% of √(u² + v²): ρ̂ from the legs b = max(\|x\|, \|y\|) and a = min(\|x\|, \|y\|), and ρ̂* from R and √w_ref, where w_ref = max(w, E_z/k, 0) and the root comes from the leading one and a 32-entry table, within 2%. w_ref takes the eye's height because a ray that comes down toward the wall from a far start meets it higher than its start point. The step is Δt = H·(ρ̂ + ρ̂*)/((w′ − 2·P·D)(ρ̂ + ρ̂*) − H·ρ̂′), where w′ = D_z/k and ρ̂′ is the rate of ρ̂ formed from the rates of the two legs (the sign of each coordinate times its direction component), with ρ̂* and the change of R along the ray left out of the slope. P·D and ρ̂′ take the direction in its full 2⁻¹⁸: from a far start the step spans nearly the whole distance to the wall, and the denominator is the difference of two terms, so a direction cut to 2⁻¹⁰ there moves the landing point by metres, past the eye for a wall within a few metres of it. P·D is cut to the slope's scale after its sum, and H·ρ̂′ after the sum of the denominator's two products. The residual that the acceptance rule reads is G = H/(b + c), with the residual scale c from BOWL_K.

The class is taken again in every pass because the start can lie on the wrong side of the rim. A point above the floor inside R lies in front of the wall, so a wall pass that lands there stays on the wall. A wall pass that lands below the floor inside R has passed the floor hit, which is then the first crossing, and the next pass steps onto the floor. A floor pass that lands outside R, where the floor hit lies beyond the rim, turns to the wall.

Every new t is clamped to [0, FAR_T], and a step is saturated to ±2²⁷ units before it is applied. The divide is a reciprocal from a 1024-entry table (the 10 bits below the leading one, midpoint values, about 2⁻¹¹ relative error) followed by a product, and a zero slope holds t. A step from a far start spans nearly all of FAR_T, so the table's relative error moves its landing point by up to FAR_T/2048, 1 m at the largest FAR_T. The table is written into rtl/svc_step_reciprocal.sv by model/write_step_reciprocal.py. The only root is the table estimate of √w_ref.

The step rule was chosen with the model over the views of ``make model``. A Newton step from far out lands near the scale of its divisor, so a step on G itself depends on c: from a FAR_T start 100 m out, the first step toward a crossing at 6.3 m lands between 1.7 m (c = 1 m) and 30.7 m (c = 63.75 m), and only c near the wall's radius leaves the remaining passes close enough to converge. With ρ̂ + ρ̂* the first step lands near the wall whatever c is, and constant bowls of 2 to 40 m converge in four passes. Secant steps on G, as in an earlier version, take their slope from the residual of the pass before, which is held in 2⁻¹² m. Near the root that difference is one or two units, and the last step then moved some wall rays by a millimetre. A Newton step needs no residual from the pass before. A class fixed once at the start let a wall ray whose start lay just outside R settle on the extended wall below the floor. A class taken from the point alone sent a wall pass that fell short of the wall, above the floor inside R, to the floor hit behind the wall.

A ray is accepted when the residual of pass 4, \|F(t3)\|, is at most RESIDUAL_BOUND and the change that pass 4 applies, \|t4 − t3\| after the clamp, is at most STEP_BOUND. F is G in 2⁻¹² m after a wall pass and z in 2⁻¹⁵ m after a floor pass, which is compared with 8·RESIDUAL_BOUND. After pass 4 the point P(t4) and its azimuth are formed by the front of the loop (point and azimuth steps) in a slot that no pass uses.

Registers
~~~~~~~~~

The slice registers that the ray generator and the secant loop read have these formats. Unused high bits are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - format
   * - 0x00 to 0x02
     - EYE_X, EYE_Y, EYE_Z
     - 23:0
     - signed, 2⁻¹⁴ m (±512 m); E must lie above the bowl surface
   * - 0x03 to 0x05
     - DIR0_X, DIR0_Y, DIR0_Z
     - 31:0
     - signed, 2⁻²⁸
   * - 0x06 to 0x08
     - DIRU_X, DIRU_Y, DIRU_Z
     - 31:0
     - signed, 2⁻²⁸
   * - 0x09 to 0x0b
     - DIRV_X, DIRV_Y, DIRV_Z
     - 31:0
     - signed, 2⁻²⁸
   * - 0x0e
     - BOWL_K
     - 23:0
     - 1/k, unsigned, 2⁻¹² m, at least 2⁻¹² m
   * - 0x0e
     - BOWL_K
     - 31:24
     - residual scale c, unsigned, 2⁻² m, at least 1 m (8 m by default)
   * - 0x0f
     - FAR_T
     - 23:0
     - unsigned, 2⁻¹³
   * - 0x10
     - RESIDUAL_BOUND
     - 23:0
     - unsigned, 2⁻¹² m
   * - 0x11
     - STEP_BOUND
     - 23:0
     - unsigned, 2⁻¹³

Every direction component of the rectangle must stay below 8 in magnitude, and \|E\| + FAR_T·\|D\| must stay below 2047 m on each axis, so that no point leaves the ±2048 m range. ``encode_registers`` rejects values outside the register ranges and ``check_view_range`` rejects a view that breaks this rule.

Internal formats
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - ray direction D, per axis
     - signed 22 bits, 2⁻¹⁸ (the 32-bit increment sum, bits 31:10)
   * - t
     - unsigned 26 bits, 2⁻¹⁵ (FAR_T is taken as FAR_T·4)
   * - point sum E + t·D + 2⁻¹³ m
     - signed 31 bits, 2⁻¹⁶ m, formed as (E + 2)·2¹⁹ + t·D in 2⁻³³ m and shifted right by 17
   * - pass point x, y, z
     - signed 24 bits, 2⁻¹² m, rounded to nearest (sum bits 27:4)
   * - azimuth input x, y
     - signed 29 bits, 2⁻¹⁴ m, rounded to nearest as the hit point, not saturated
   * - hit point x, y, z
     - signed 26 bits, 2⁻¹⁴ m, rounded to nearest (sum bits 30:2, less 2, plus sum bit 1), saturating
   * - floor residual z
     - signed 26 bits, 2⁻¹⁵ m, rounded to nearest (sum bits 30:1, less 4, plus sum bit 0), saturating
   * - azimuth θ
     - unsigned 18 bits, 2⁻¹⁸ turn; sector θ[17:10], fraction θ[9:0]
   * - R
     - unsigned 20 bits, 2⁻¹² m, rounded to nearest
   * - ρ², w, H
     - signed, 2⁻¹² m²
   * - b, a
     - unsigned 23 bits, 2⁻¹² m, the major and minor magnitudes of the azimuth input shifted right by 2
   * - b + c, ρ̂ + ρ̂*
     - unsigned 24 bits, 2⁻¹² m
   * - √w_ref
     - unsigned 20 bits, 2⁻¹² m, saturating at 256 m
   * - wall residual G
     - signed 26 bits, 2⁻¹² m, saturating
   * - step
     - signed 28 bits, 2⁻¹⁵, saturating

The azimuth folds (x, y) into the first octant with two's complement magnitudes, saturated at 2¹¹ m, and normalizes both legs by the major one into 17-bit mantissas. It divides the minor by the major leg with a seed reciprocal, which gives the ratio in 2⁻¹⁸, rounded, and reads a 129-entry arctangent table indexed by the ratio's bits 18:11. The table holds atan(i/128) in 2⁻²⁰ turn, raised by half the sag of the chord so that the interpolation error is centred, and its first differences. The seed error keeps the ratio below 1 + 2⁻⁹, so the last entry's difference runs past 1 and the ratio needs no clamp. The table value is interpolated linearly with the low 11 bits, the seed error b·y0 − 1 is corrected with a third table of r/(1 + r²) taken at the middle of each interval, and the sum is rounded to 2⁻¹⁸ turn. The tables are written into rtl/svc_arctangent.sv by model/write_arctangent.py. The output azimuth is θ[17:2].

Pass schedule
~~~~~~~~~~~~~

Stage Sn is the register n cycles after the t register S0. Products take two cycles, and a sum that follows a product is taken in the product's second cycle. svc_product_sum reduces the radix-4 Booth rows of its products and the addend to two carry-save rows in the first cycle and adds the two rows in the second.

.. list-table::
   :header-rows: 1

   * - stages
     - step
     - cycles
   * - S1 to S2
     - point t·D + E
     - 2
   * - S3 to S10
     - azimuth: fold, normalize, seed reciprocal, ratio and seed check, table, interpolation and correction
     - 8
   * - S11 to S12
     - grid read: address register S10, macro, output register
     - 2
   * - S13 to S14
     - radius interpolation R0·(1024 − f) + R1·f, which equals R0·1024 + (R1 − R0)·f, with both radii registered straight from the macro
     - 2
   * - S15 to S18
     - numerator H = R² + w − ρ², floor test and class of the pass, G = H·(b + c)⁻¹, Newton denominator
     - 4
   * - S19 to S24
     - floor or wall select, reciprocal, residual × interval, × reciprocal, step shift
     - 6
   * - S25
     - update of t, clamp (the step is compared with t and with t − FAR_T, which is formed at S24), change test of pass 4, entry into S0 of the next pass
     - 1
   * - 
     - one pass, estimate to next estimate
     - 25

The point products w = z·(1/k), ρ², P·D, the divisor b + c and its reciprocal, and the Newton slope w′ − 2·P·D run beside the azimuth and meet the pass at S14 to S18. ρ̂ and its rate are formed at S4 and S5 and √w_ref by S7. The larger and the smaller of R and √w_ref are compared at S14, ρ̂ + ρ̂* is registered at S16, and the Newton denominator takes both of its products, H·ρ̂′ and the slope times ρ̂ + ρ̂*, there. E_z/k has its own product, which changes only with the registers. ρ² and w take their operands at S2, and P·D and the rate D_z/k at S3. The floor residual is rounded at S3, saturated at S4 and delayed to the floor test at S16 and the select at S18. The eye registers feed the point sums through a register that holds E + 2 (2⁻¹⁴ m), the rounding term of the pass point.

When no two passes enter S0 in adjacent cycles (I = 8 and I = 12, not I = 6), ρ² and P·D share one multiplier pair, and w and D_z/k share another. A multiplier takes the S2 operands when S2 holds a pass (not the final point) and the S3 operands otherwise. At I = 6 every product has its own multiplier, with the same timing.

The ray's pixel coordinates, last flag and direction are written into a pixel store when the ray arrives, and every pass carries the index of its entry (the tag). The direction is read at the entry into S0 and held to S3, and the pixel is read at the output. The store holds ⌊latency/I⌋ + 1 entries (16 at I = 8), so an entry is not written again before its hit leaves. The final point P(t4) is rounded to the hit format at S3, waits for its azimuth in one of two registers, used in turn, and is saturated into the output register.

A pixel enters at S0 every PIXEL_INTERVAL cycles (I) and returns after L, 2L and 3L cycles, so L must put 0, L, 2L and 3L in different slots modulo I. L is 26 at I = 8 and 27 at I = 12, and otherwise the smallest value from 25 to 28 that meets the rule. The datapath is 25 cycles and is padded to L. The final point enters 4L + d cycles after the pixel, where d is the smallest delay that gives it a slot of its own. The ray generator releases a ray only in slot 0 of its interval counter, so every pass keeps its slot through stalls. An assertion in svc_secant_loop fails when two entries meet at S0.

.. list-table::
   :header-rows: 1

   * - I
     - L
     - pad
     - d
     - latency ray_valid to hit_valid
     - pixels in the passes
   * - 6
     - 25
     - 0
     - 0
     - 119
     - 16.7
   * - 8
     - 26
     - 1
     - 1
     - 124
     - 13
   * - 12
     - 27
     - 2
     - 1
     - 128
     - 9

The latency is 19 + 4L + d cycles: 7 cycles for the start estimate, four passes, the final point (10 cycles) and the output register. Hits leave in ray order, one per interval at most.

Accuracy
~~~~~~~~

The source coordinate must be within 1/16 pixel of double precision, and the projector keeps 1/64 pixel of that for its own arithmetic (Projector, Error budget). The hit point may therefore move a source coordinate by about 3/64 pixel. A hit error δ seen from a camera at distance d with a focal length of f pixels moves the coordinate by about f·δ/d pixels, and by more near the corners of the image, where the distortion stretches it. The nearest compared points of the views lie 1.2 m from the front camera (f = 350 pixels) near the corner of its image, where 1 mm along x moves the coordinate by 1.9 pixels. The hit must be within about 0.025 mm per axis there.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - error it leaves in the hit point
   * - hit point
     - 2⁻¹⁴ m
     - 2⁻¹⁵ m (0.031 mm) per axis
   * - eye E
     - 2⁻¹⁴ m
     - 2⁻¹⁵ m per axis, and for a floor hit the error of E_z times \|D_xy\|/\|D_z\|
   * - direction D
     - 2⁻¹⁸, rounded down
     - t·2⁻¹⁸ per axis, 0.02 mm at t = 5, and for a floor hit t·2⁻¹⁸·(1 + \|D_xy\|/\|D_z\|)
   * - t
     - 2⁻¹⁵
     - \|D\|·2⁻¹⁵ (0.03 to 0.05 mm) along the ray for each unit that the last step leaves
   * - floor residual z
     - 2⁻¹⁵ m
     - 2⁻¹⁶ m·\|D\|/\|D_z\| along the ray
   * - H
     - 2⁻¹² m²
     - 2⁻¹²/(2·ρ) m along the ray, 0.015 mm at ρ = 8 m
   * - R
     - 2⁻¹² m, rounded
     - 2⁻¹³ m radially
   * - azimuth θ of the pass point
     - 2⁻¹⁸ turn, rounded, from the point in 2⁻¹⁴ m
     - within 1 unit of the azimuth of its input up to 16 m from the axis and 1.5 units beyond; R is read at θ, so a wall hit moves radially by dR/dθ times the error, 0.39 mm per unit where R changes by 0.4 m from one sector to the next

Source coordinates are within 1/16 pixel wherever the sum of the errors in this table moves the coordinate by at most 3/64 pixel.

With the hit, the eye, t and the floor residual one to three bits coarser (2⁻¹² m, 2⁻¹² m, 2⁻¹³ and 2⁻¹² m), the exact hits rounded to the hit format alone gave 0.21 pixel, and the floor hits of the surround view were up to 0.24 pixel off. The figures of the present formats are in the reference model's accuracy check (Reference model, Accuracy check).

The reference model's accuracy check counts a ray as next to an obstacle when its path from the hit to the start estimate t0, taken in double precision and sampled at 33 evenly spaced points, enters sectors s − 2 to s + 3 of a grid step \|R(s + 1) − R(s)\| of more than 0.5 m. These rays are not all served in four passes. There R changes quickly along the ray, the slope without dR/dt is wrong, and the Newton steps converge slowly or jump between the sides of a radius step. Most of these rays end with a residual or a last step above the bounds and are rejected. A ray that passes through the edge of an obstacle's wall and meets the floor behind it converges on that later crossing, with a small residual, and is accepted although its first crossing lies on the obstacle.

The same holds, to a smaller degree, wherever R changes along the ray: a wavy grid seen from an eye far from the bowl axis. ``tests/unit/secant/measure_accuracy.py`` compares ``trace`` with an exact first crossing on 400 random pixels of each unit bench view, with the error taken relative to the distance from the eye. In the floor view (eye 6 m behind the axis, radius 9 ± 4.5 m) only 31% of the wall hits of the whole view are within 1·10⁻⁴, against 100% of its floor hits and of every hit of the horizon view. The same run with the slope term 2·R·dR/dt added in double precision gave 86% there, but in the views of ``make model`` it cut the rejected rays next to obstacles only from 985 to 872 and let 39 rays of more than 0.05 pixel through. The term needs the cross product x·D_y − y·D_x, a reciprocal of ρ² and three further products, so it was left out.

Ray generator
~~~~~~~~~~~~~

A view_go pulse starts the walk. The rectangle is walked in 8×8 tiles, tiles row-major across the rectangle and pixels row-major inside a tile. D is kept per axis in four 32-bit registers (current pixel, row start, tile start, tile-row start) and advanced by DIRU, DIRV, 8·DIRU or 8·DIRV, so D = DIR0 + u·DIRU + v·DIRV modulo 2³², exactly as the model computes it. A ray leaves in slot 0 of a free-running interval counter while advance is high.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - clk_core and the synchronous reset, active low
   * - view_go
     - in
     - 1
     - starts the walk from the rectangle's first pixel
   * - advance
     - in
     - 1
     - a ray may leave in this cycle
   * - dir0_x to dirv_z
     - in
     - 32 each
     - DIR0, DIRU and DIRV registers
   * - rect_origin
     - in
     - 32
     - RECT_ORIGIN register
   * - rect_tiles_x, rect_tiles_y
     - in
     - 10, 10
     - RECT_TILES bits 9:0 and 25:16
   * - ray_valid
     - out
     - 1
     - one ray in this cycle
   * - ray_x, ray_y
     - out
     - 16, 16
     - output pixel coordinates
   * - ray_direction
     - out
     - 66
     - {D_x, D_y, D_z}, each signed 22 bits, 2⁻¹⁸
   * - ray_last
     - out
     - 1
     - last pixel of the view
   * - busy
     - out
     - 1
     - the walk has pixels left

Loop ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - clk_core and the synchronous reset, active low
   * - ray_valid, ray_x, ray_y, ray_direction, ray_last
     - in
     - 1, 16, 16, 66, 1
     - ray from svc_ray_gen, at most one per interval and only in its slot
   * - eye_x, eye_y, eye_z
     - in
     - 24 each
     - EYE registers, bits 23:0
   * - bowl_k
     - in
     - 32
     - BOWL_K register
   * - far_t, residual_bound, step_bound
     - in
     - 24 each
     - FAR_T, RESIDUAL_BOUND and STEP_BOUND, bits 23:0
   * - grid_write, grid_address, grid_data
     - in
     - 1, 8, 32
     - grid copy write port, used between views; a write takes the macro in its cycle
   * - hit_valid
     - out
     - 1
     - one hit in this cycle
   * - hit_x, hit_y, hit_z
     - out
     - 26 each
     - P(t4), signed, 2⁻¹⁴ m, saturating
   * - hit_azimuth
     - out
     - 16
     - azimuth of P(t4), unsigned, full turn 2¹⁶, counter-clockwise from +x
   * - hit_accepted
     - out
     - 1
     - the acceptance rule holds
   * - hit_ray_x, hit_ray_y, hit_ray_last
     - out
     - 16, 16, 1
     - the ray's pixel and last flag

The grid copy macro svc_ram_256x32 is placed inside the loop. Its read port reads the sector of every pass at S10, and grid_write takes the port whenever it is high.

Verification
~~~~~~~~~~~~

``tests/unit/secant/run.sh`` generates two views into build/secant/ (or the folder given by SECANT_BUILD) with ``gen_vectors.py`` (the horizon rows of an eye on the axis with obstacles and far sectors in the grid, 1,024 rays, and a view from behind the car with floor hits inside the wall radius, 960 rays), runs svc_ray_gen and svc_secant_loop under Verilator and compares every hit with ``trace`` bit for bit. Each view runs at intervals 6, 8 and 12 (package copies in build/secant/) and with and without random back-pressure on advance. The script also drives two rays one pass length apart into the loop and expects the collision assertion to fail.

The same script judges the RTL against exact crossings in double precision, with ``exact_cases.py`` and ``tb_rays.sv``, which feed ray directions straight into the loop:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - limit
   * - scale_1 to scale_63.75
     - constant 6 m bowl, 1/k = 2 m, E = (0, 0, 2 m), 128 rays of D_z = −0.004 and −0.02 from a FAR_T start of 100, c from 1 to 63.75 m, both bounds 8
     - every ray accepted, and the hit moves the image of an ideal camera of f = 300 pixels 4 m away, looking along the wall, by at most 3/64 pixel
   * - alternating_0.5 to alternating_3.5
     - grid of 5.8 and 6.2 m in turn, E on the axis, 1,024 radial rays 6 to 16 degrees below the horizon, 1/k from 0.5 to 3.5 m, c = 8 m, both bounds at their largest
     - as above
   * - constant_2
     - the same rays on a constant 6 m grid, 1/k = 2 m
     - as above
   * - far_2000, far_1500, far_offaxis
     - 512 horizontal rays of a constant bowl from a FAR_T start: R = 5 m, 1/k = 2 m, E = (0.012, −0.015, 1.8 m), FAR_T = 2000 m, its first ray D = (0.79492, 0.63502, 0); R = 7.5 m, 1/k = 4 m, E = (−0.021, 0.027, 1.25 m), FAR_T = 1500 m; R = 6 m, 1/k = 1 m, E = (1.4, −1.3, 2.6 m), 1.9 m off the axis, FAR_T = 2000 m; c = 8 m, both bounds at their largest
     - as above
   * - near_1500, near_2048
     - 512 horizontal rays of a constant bowl whose wall stands 2 to 2.5 m from the eye, from a FAR_T start: E = (0.05, −0.04, 1.2 m), c = 8 m, both bounds at their largest; R = 2 m, 1/k = 2 m, FAR_T = 1500 m, its first ray D = (−0.70711, −0.70711, 0); R = 2.5 m, 1/k = 4 m, FAR_T = 0xFFFFFF (2047.9999 m), its first ray D = (0.42262, 0.90631, 0). The far and near cases draw only directions for which FAR_T is legal, \|E\| + FAR_T·\|D\| below 2047 m on each axis
     - as above
   * - azimuth
     - svc_azimuth alone (``tb_azimuth.sv``, ``azimuth_points.py``): 131,072 points on a circle of 6 m, and 65,896 random and octant-edge points from 0.5 to 200 m
     - within 1 unit of 2⁻¹⁸ turn of atan2 up to 16 m and 1.5 units beyond, mean within 0.25 units

Size
~~~~

The counts below come from the flow's synthesis script (flow/synth.tcl, ABC mapping at 1,000 ps) run on svc_ray_gen and svc_secant_loop alone, as two units under one wrapper. The worst path is from OpenSTA on that netlist with the ASAP7 SS Liberty, an ideal clock of 1,000 ps and 30 ps of setup uncertainty. Every flop maps to a DFFHQNx1 and an inverter, so a flop counts as two cells.

.. list-table::
   :header-rows: 1

   * - RTL
     - loop cells
     - loop flops
     - ray generator cells
     - worst slack
   * - products as half-width partial products, every record carried through the ring
     - 92,142
     - 11,610
     - 4,445
     - −528 ps
   * - Booth carry-save products, pixel store, shared front products
     - 83,076
     - 9,682
     - 4,314
     - −363 ps
   * - secant steps, residual pair, hit in 2⁻¹² m (same script and wrapper, timed with the 5% derate of Timing)
     - 83,322
     - 9,783
     - 4,409
     - +153 ps
   * - Newton steps in every pass, t in 2⁻¹⁵, hit in 2⁻¹⁴ m
     - 78,758
     - 8,635
     - 4,373
     - +85 ps

The Newton steps dropped the residual difference, its normalize, the previous estimate and residual of every record and the delay line of t − t_prev, and added two bits to t, the point products and the hit. The loop does not yet meet its share of the slice. The largest remaining units are the back-end products (numerator, Newton denominator, residual, residual × interval, step product) and the delay lines that carry the point products from S4 to S14. The worst path is still the select of the shared front multipliers (S2 to S3), with 85 ps against the 100 ps that placement needs.

Timing
~~~~~~

The loop must leave about 100 ps at every stage of its synthesized netlist for the wire delay that placement adds. The figures below come from the same synthesis script run on svc_secant_loop alone, timed with OpenSTA at SS with an ideal clock of 1,000 ps, 30 ps of setup uncertainty and a 5% late derate.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - worst slack
     - total negative slack
   * - Booth carry-save products, pixel store, shared front products
     - 83,894
     - 9,682
     - −522 ps
     - −117,595 ps
   * - Booth residual pair, normalize trees, registered table output, reordered clamp and radius
     - 84,355
     - 9,783
     - +129 ps
     - 0

ABC maps every path of a unit for the delay of the unit's slowest path and spends what is left on area, which mostly leaves adders as carry chains. A single deep path therefore slows most adders of the loop, and removing the few deep paths was enough. These were the residual product (plain partial products), the index register of the quotient reciprocal table (moved behind the table by synthesis, so the quotient select and the table shared S18 to S19), the leading-one loops (a chain of about one gate per bit), the subtraction of the two radii after the macro, the clamp compares after the update subtraction, and the select of the shared front multipliers. The worst path is now that select, from its register into the Booth rows of ρ² and w at S2 to S3.

Only I = 8 was timed. At I = 6 the pass has no pad, so the update, the clamp and the entry select share one cycle with the pixel store read.
