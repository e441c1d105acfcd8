Reference model
---------------

The model in model/ is Python 3 with numpy. It has two halves. The fixed-point parts follow the RTL bit for bit, one file per group of units. The double-precision reference shares no code with them and computes the exact bowl hit and the camera model of "The Design of HD Image Rectification Architecture Using Floating Point IP" (sections 2 and 3). The accuracy check compares the two over whole views, and the case generator composes the fixed-point parts into the expected output of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - secant.py
     - register encoders, ray generator and secant loop (hit point, azimuth, accepted)
   * - project.py
     - parameter word encoders, seam select and projector
   * - sample.py
     - bilinear filter, seam blend, 4:2:2 packing and output beats
   * - range_filter.py
     - range filter, grid initialization, the two grids and the grid copy
   * - reference.py
     - double-precision bowl intersection, camera model and seam
   * - scene.py
     - vehicle, cameras, source images, range grid and views
   * - view.py
     - whole views from the fixed-point parts, and the same views in double precision
   * - check_accuracy.py
     - accuracy check of the source coordinates
   * - gen_cases.py
     - bench cases in tests/cases/

Double-precision reference
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bowl is the floor z = 0 for ρ ≤ R(θ) and the wall z = k·(ρ² − R(θ)²) beyond it, with ρ² = x² + y². Sector s covers the azimuths from s·2π/256 to (s + 1)·2π/256, counter-clockwise from +x, and R(θ) is interpolated linearly between the radii R(s) and R(s + 1) of its grid word. The radii are the unsigned 8.8 m values of the grid, so both halves of the model see the same bowl.

A ray P(t) = E + t·D is marched from the eye in steps of 1 cm. The first step that ends at or below the bowl brackets the hit, and bisection narrows the bracket to 10⁻⁹ m. A ray with no crossing up to FAR_T ends at t = FAR_T. The slice starts its secant search at the floor hit t = −E_z/D_z limited to FAR_T, so a floor hit beyond FAR_T is the point at FAR_T in both halves. A ray that dips into the wall and leaves it again within 1 cm can be missed.

The hit point is projected into a camera in four steps. The pose gives the camera point X_c = R·X_w + T, with the camera's x to the right, y down and z along the optical axis. The point is in front when z_c > 0, and it is divided by z_c to give x and y. Distortion gives

   x_d = x·(1 + k1·r² + k2·r⁴ + k3·r⁶) + 2·p1·x·y + p2·(r² + 2·x²)

   y_d = y·(1 + k1·r² + k2·r⁴ + k3·r⁶) + p1·(r² + 2·y²) + 2·p2·x·y

with r² = x² + y², and the intrinsics give u = fx·x_d + cx and v = fy·y_d + cy, with zero skew. Pixel centers lie on integer coordinates. A point is inside when it is in front and 0 ≤ u < width − 1 and 0 ≤ v < height − 1, so that its whole 2x2 footprint lies in the image.

Camera c serves the azimuths within 45 degrees of c·90 degrees. Within the seam band (half-width b) of a sector edge the neighbor across that edge is the second camera, and the first camera's weight falls linearly from 1 at the band's edge to 1/2 on the seam. The reference uses the seam for the double-precision view only. The check compares every projection that the fixed-point seam asks for with the exact projection into the same camera, so a pixel next to a sector edge is checked whichever side the two azimuths put it.

Scene
~~~~~

The vehicle is 4.6 m long and 1.9 m wide. World coordinates have their origin on the ground under its center, x forward, y to the left and z up. The four cameras look forward, left, back and right (cameras 0 to 3, served by slices 0 to 3). Each is turned by its yaw about z, pitched down and then rolled about its optical axis.

.. list-table::
   :header-rows: 1

   * - camera
     - position (m)
     - yaw, pitch, roll (degrees)
     - k1, k2, k3, p1, p2
     - fx, fy, cx, cy (px, full size)
   * - 0 front
     - 2.30, 0.00, 0.70
     - 0, 22, 0.5
     - −0.300, 0.048, 0.0006, 0.0008, −0.0005
     - 350.0, 350.6, 385.3, 238.2
   * - 1 left
     - 0.85, 0.95, 0.98
     - 90, 26, −0.4
     - −0.310, 0.050, 0.0005, −0.0006, 0.0004
     - 344.5, 345.1, 381.9, 241.7
   * - 2 rear
     - −2.30, 0.05, 0.92
     - 180, 21, 0.3
     - −0.290, 0.046, 0.0007, 0.0005, 0.0007
     - 356.2, 356.0, 384.6, 237.4
   * - 3 right
     - 0.85, −0.95, 0.98
     - 270, 28, 0.2
     - −0.305, 0.049, 0.0006, −0.0009, −0.0003
     - 347.8, 348.5, 382.2, 242.9

The radial map r·(1 + k1·r² + k2·r⁴ + k3·r⁶) rises monotonically when k2 > 0.45·k1² and k3 ≥ 0, which every camera meets, so no point far off the axis folds back into the image. The full-size images are 768 x 480 pixels. The bench uses the same optics at a third of that size, 256 x 160 pixels with fx near 117 px, because four frames of that size fit the 1 MiB bench memory. The accuracy check runs at both sizes, and the full size is the harder one, since a coordinate error in pixels grows with the focal length.

Every source image is YUYV 4:2:2. Luma is a diagonal ramp with a bright line every 16 pixels in both directions and a dark dot in the middle of each square. U rises along the row and V down the column, each offset per camera, so that a wrong camera, pitch or coordinate changes the output.

The range grid is an oval with semi-axes of 9.0 m along x and 6.5 m along y. A post sits in sectors 20 to 22 at 3.6 m and a parked car in sectors 178 to 189 at 2.9 m. The bowl constant k is 0.1 per meter, FAR_T is 64, RESIDUAL_BOUND is 2 mm and STEP_BOUND is 0.001, and the seam band is 1,024 azimuth units (5.625 degrees) on each side of a seam. The virtual eye is at (−1.0, 0.0, 3.2) m, above and behind the vehicle's center.

Every view gives each slice one rectangle, the four side by side in the output frame. A rectangle is a pinhole view from the eye. Its first-pixel direction D0 points at the center of the first pixel, and the steps Du and Dv span the fields below. The direction along the view's axis has unit length, so t is close to the distance from the eye.

.. list-table::
   :header-rows: 1

   * - view
     - aim of slice c
     - pitch down (degrees)
     - fields, horizontal x vertical (degrees)
   * - surround
     - yaw c·90 degrees
     - 24 (slice 0), 38, 36, 38
     - 90 x 36 (slice 0), 90 x 50
   * - seam
     - the seam at azimuth c·90 + 45 degrees, 6 m from the center
     - toward that point
     - 20 x 16
   * - horizon
     - yaw c·90 degrees
     - 4.5
     - 90 x 15; row 6 is moved to D_z = −0.0002

In the surround view the bottom rows hit the floor inside the wall radius, the top rows hit the wall a few degrees below the horizon, and the edges of every rectangle reach the edges of the source images. The horizon view has rows from 3 degrees above to 12 degrees below the horizon, all of them on the wall.

Accuracy check
~~~~~~~~~~~~~~

``python3 model/check_accuracy.py`` (run by ``make model``) traces every pixel of the three views through the fixed-point parts at 128 x 64 pixels per slice. For each projection that the fixed-point seam asks for, it takes the exact hit point of the same pixel, projects it into the same camera in double precision and measures the distance between the two source coordinates. This is done with the parameter words of both image sizes, so every pixel gives up to four comparisons.

The check fails (exit status 1) when any of these holds:

- a coordinate is more than 1/16 pixel from the reference;
- the fixed-point and the reference inside flags differ while the reference coordinate is more than 1/16 pixel from an image edge;
- a ray is rejected whose reference hit lies inside a camera that the seam names;
- a fixed-point part is missing from model/ or is imported from anywhere else, or nothing was compared.

Seven single rays from an eye 2 m above the center of a bowl of radius 5 m and k = 0.1 cover the rows next to the horizon. The first has D = (1, 0, −0.0002), whose floor hit lies 10 km out and is clamped to FAR_T, while the wall is hit at 6.71 m. The others have D_z of −0.001, −0.01, 0 and +0.01, and two point at other azimuths.

A ray that passes through the wall of an obstacle and comes out above the bowl again within 8 m is counted under "through" rather than under its view, because the secant search from the floor start can settle on the later crossing behind the obstacle. Such rays still fail the check.

A second table counts the rays by the class of their reference hit, with the projections compared, those over 1/16 pixel, the rejected rays that a camera serves (full size), and the projections whose inside flag differs. A ray is "through" as above, and "far" when it meets no bowl up to FAR_T. It is "obstacle" when the ray passes within two sectors of a radius step of more than 0.5 m anywhere between its hit and its floor start, the part of the ray that the secant loop searches. Of the rest, a floor hit within 0.3 m inside R and a wall hit less than 0.05 m above the floor are "rim", and the others "floor" or "wall". The class changes no verdict.

.. list-table:: Options of check_accuracy.py
   :header-rows: 1

   * - option
     - effect
   * - ``--views``
     - subset of surround, seam, horizon and far (the single rays), all by default
   * - ``--width``, ``--height``
     - rectangle size per slice, 128 x 64 by default
   * - ``--coarsen BITS``
     - clears the low BITS bits of every camera parameter word, as if each format had BITS fewer fraction bits
   * - ``--exact-hits``
     - projects the exact hit rounded to the hit format (2⁻¹⁴ m) in place of the traced hit, which leaves the secant loop unchecked and isolates the projector and the hit format

The check does not pass with the parts as they stand, and every failure is a ray whose search passes an obstacle. The run below is of ``python3 model/check_accuracy.py`` with its defaults. "Compared" counts projections, up to four per pixel, and "rejected" counts the rays of full size that a camera serves.

.. list-table:: Accuracy check, traced hits
   :header-rows: 1

   * - view
     - cameras
     - compared
     - over 1/16 px
     - worst (px)
   * - surround
     - full size
     - 32,986
     - 1
     - 6.09
   * - surround
     - bench size
     - 32,962
     - 1
     - 2.03
   * - through an obstacle
     - full size
     - 134
     - 134
     - 90.4
   * - through an obstacle
     - bench size
     - 132
     - 132
     - 30.1
   * - seam
     - full size
     - 38,385
     - 0
     - 0.037
   * - seam
     - bench size
     - 38,341
     - 0
     - 0.018
   * - horizon
     - full size
     - 30,529
     - 0
     - 0.046
   * - horizon
     - bench size
     - 30,391
     - 0
     - 0.021
   * - far rays
     - full size
     - 7
     - 0
     - 0.010
   * - far rays
     - bench size
     - 7
     - 0
     - 0.008

.. list-table:: Accuracy check, traced hits by class
   :header-rows: 1

   * - class
     - rays
     - compared
     - over 1/16 px
     - rejected
     - inside differs
     - worst (px)
   * - floor
     - 42,122
     - 88,969
     - 0
     - 0
     - 0
     - 0.044
   * - rim
     - 3,552
     - 9,209
     - 0
     - 0
     - 0
     - 0.022
   * - wall
     - 45,551
     - 95,534
     - 0
     - 0
     - 0
     - 0.046
   * - obstacle
     - 6,880
     - 9,896
     - 2
     - 1,023
     - 0
     - 6.09
   * - through
     - 206
     - 266
     - 266
     - 5
     - 81
     - 90.4

Every floor, rim and wall hit is within 1/16 pixel, the worst at 0.046 pixel (horizon view, slice 0, pixel (14, 19), camera 0), and none of them is rejected. No ray meets no bowl before FAR_T in these views, and the seven far rays pass with 0.010 pixel. The ray of D_z = −0.0002 lands at (6.7072, 0, 1.9987) m, on the reference.

The failures are 2,132. Of the rays next to an obstacle, 1,023 served rays are rejected, because four Newton steps without dR/dt do not settle next to a radius step (Secant loop, Accuracy). One such ray is accepted and wrong in both camera sets: slice 3, pixel (436, 42) meets the parked car's wall 5 cm above the floor at (−0.231, −2.971, 0.048) m in the reference, and the loop settles on the floor at (−0.219, −3.016, 0) m (6.09 pixels). The 206 rays through an obstacle settle on the later crossing behind it, as before.

With the exact hits rounded to the hit format the check passes, and the worst coordinate is 0.042 pixel, at a floor point 1.2 m from the camera near the corner of its image.

.. list-table:: Accuracy check with --exact-hits (projector and hit format only)
   :header-rows: 1

   * - class
     - compared
     - over 1/16 px
     - worst (px)
   * - floor
     - 88,965
     - 0
     - 0.042
   * - rim
     - 9,211
     - 0
     - 0.014
   * - wall
     - 95,534
     - 0
     - 0.021
   * - obstacle
     - 11,937
     - 0
     - 0.024
   * - through
     - 276
     - 0
     - 0.014

Before the Newton steps and the wider formats, the same check failed with 7,792 disagreements. By class, the floor hits were up to 0.210 pixel off (146 projections over 1/16 pixel), the rim hits 0.414 pixel (16), the wall hits 0.098 pixel (23, and 2,535 rays rejected), and next to obstacles 35 projections were over (53.2 pixels at worst) and 1,319 rays rejected.

The check was seen to fail on a coarsened format. ``--exact-hits --views far`` passes with a worst error of 0.010 pixel, and the same run with ``--coarsen 8`` fails with 0.176 pixel (bench size, camera 1). With secant.py removed from a copy of model/, the check prints "FAIL: secant.py is missing" and exits with status 1, also when a stand-in for it is on PYTHONPATH.

Bench cases
~~~~~~~~~~~

``python3 model/gen_cases.py`` writes tests/cases/<case>/ for every case, or for the cases named on its command line. Each file opens with a comment line that names the generator.

.. list-table::
   :header-rows: 1

   * - file
     - entry
   * - commands.hex
     - {control[3:0], tdata[63:0]}, 17 hex digits. Control 0 is a command word, 1 a command word with cmd_tlast, 2 a wait for VIEW_DONE and a check of the view, 3 tdata idle cycles, 4 sends range.hex entries up to, not including, entry tdata and waits until they are taken, F ends the case
   * - range.hex
     - {gap[7:0], sample[31:0]}, gap idle clk_range cycles before the sample is offered
   * - memory.hex
     - 128-bit words from byte address 0, byte 0 in bits 7:0; only the source frames are given
   * - expected.hex
     - {view[7:0], byte_address[39:0], data[127:0]}, every output beat of every view, byte 0 in bits 7:0

Every case starts from reset. It writes RANGE_SHIFT 0 and IRQ_ENABLE, waits 16 cycles and sends one range sample for each sector, so that the grid holds the scene's radii exactly. The basic and range cases leave some sectors out of these samples, as their rows below give. After 64 idle cycles it writes the frame and output registers, every slice register and all 64 parameter words of every slice, and starts the view. Each of these groups is one packet ending in cmd_tlast, and the view start is a packet of its own. A slice register or parameter word is written once for each value it takes, with the mask of every slice that takes that value. Before each later view only the registers and words that change are written, after the wait for the previous view. A view is checked right after its VIEW_DONE.

.. list-table::
   :header-rows: 1

   * - region
     - byte address
     - pitch (bytes)
   * - camera 0 frame
     - 0x00000
     - 512
   * - camera 1 frame
     - 0x14000
     - 528
   * - camera 2 frame
     - 0x29000
     - 544
   * - camera 3 frame
     - 0x3f000
     - 560
   * - output frame of view n
     - 0x60000 + n·0x5000
     - 2·(frame width) + 32

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 10 10 10

   * - case
     - views
     - command entries
     - range samples
     - beats
     - covers
   * - basic
     - one surround view at 16 x 8 pixels per slice, for reset and error runs. Before the bowl samples, sectors 2, 8, 91, 134 and 177 get six samples each at RANGE_SHIFT 1, and the bowl samples leave them out.
     - 312
     - 281
     - 64
     -
   * - workload
     - two workload views at 64 x 32 pixels per slice, back to back, with only the output base written between them. The workload view has the surround's looks with a field of 24 x 12 degrees, so one output pixel steps about one source pixel (a median of 0.9 to 1.5 along a row, by slice), as a full-size view samples its cameras. At the same size the surround view's 90 degrees step 3.5 to 4.3 source pixels. Replayed against the replacement rule, 25% of its footprints miss, against 3% in the workload view.
     - 311
     - 256
     - 2,048
     - DR-5, DR-11
   * - seam
     - a seam view of 32 x 16 pixels per slice, in which half of the pixels lie in a seam band and 18% are blended from two cameras. Then a turned view at 16 x 8 pixels per slice, each slice looking 100 degrees past its own axis, so that the hits fall in all eight azimuth octants. Last a seam corner view at 16 x 8 pixels per slice with a field of 12 x 13 degrees, aimed 6.8 m out and turned 0.9 degrees left and up, in which sample b of pixel (11, 1) of slice 0 needs four blocks.
     - 371
     - 256
     - 384
     -
   * - range
     - four workload views, view 1 at 32 x 16 and the others at 16 x 8 pixels per slice. Sectors 40 to 55 never get a sample and keep the far radius of the reset. Before view 1 RANGE_SHIFT becomes 1 and sectors 250 to 13 get two samples of 3.2 m each. During view 1 sectors 112 to 149 get 4.1 m, which first shows in view 2. Right behind view 2's start a burst of 24 samples of 3.0 m (sectors 58 to 69 and 186 to 197) is sent with no gaps, so the range FIFO fills while the grid copy runs. Before view 3 sectors 250 to 13 get 5.5 m, filtered on from their state of view 1.
     - 381
     - 362
     - 448
     - DR-4, SR-2
   * - params
     - three workload views at 16 x 8 pixels per slice. Before the second all four cameras are recalibrated (turned by 1.5, −1 and 0.5 degrees, moved by a few centimeters, k1 raised by 0.01, focal lengths scaled by 1.03 and principal points moved). Before the third the front camera's x translation grows by 1.8 mm and its fx and cx words become 246102 and 113187.
     - 527
     - 256
     - 192
     - DR-1
   * - rebase
     - two workload views at 16 x 8 pixels per slice, the second with the frame bases and pitches of cameras 0 to 3 taken from cameras 1, 2, 3 and 0, so that the same blocks hold other data. In the second view the rectangles are stacked at column 0 from output rows 264, 3,696, 6,968 and 9,360, so its frame is 16 pixels wide with a pitch of 64 bytes, and each of y bits 8 to 13 is set in one rectangle and clear in another.
     - 324
     - 256
     - 128
     - DR-6, DR-13
   * - misses
     - a corners view of 24 x 8 pixels per slice, aligned so that pixel 6 of every tile needs four blocks. It steps one source pixel along a row, and its eight rows sample the same source row. Then the four-sets view of 64 x 24 pixels per slice twice, at one source pixel per output pixel from source point (82.5, 92.5), whose blocks fill both ways of their sets. For each copy expected.hex gives the number of AXI reads (READS 1344) that the bench checks.
     - 355
     - 256
     - 1,632
     - DR-5, DR-11
   * - horizon
     - a horizon view at 32 x 16 pixels per slice, the same rows at 16 x 8 pixels per slice with FAR_T at 1500 m, and a far wall view at 16 x 8 pixels per slice with a field of 8 x 4 degrees, 20.5 degrees above the horizon, whose hits lie 1,387 to 1,679 m ahead and behind
     - 354
     - 256
     - 384
     - DR-3, SR-4

The output frame of the rebase case's second view reaches 0xf75df, across the slots of later views. The bench checks each beat against the view that writes it, so frames that overlap in memory do not disturb the check.

The samples that a view uses are all sent before its view start, with 64 idle cycles after the last one, except those of the range case that are sent 2,000 cycles into view 1. Those arrive after the grid copy and therefore belong to view 2. The comment lines at the top of expected.hex give, for every view, its number of beats, whether NO_CAMERA and REJECTED are set by it and, where the view fixes it, the number of AXI reads.
