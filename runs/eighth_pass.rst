Eighth pass
===========

This pass built the top against slice-9r's final views (top-17) with a delay cell freed for its hold repair, traced
what the input ports' budgets cost at the top, and ran a second routed repair on slice-9r that keeps the wires of
the nets that it leaves alone. The top of the current RTL was routed with no violations for the first time (top-17), but
its routed repair's detailed route ended with 682 violations, which its final database and GDS carry; the second
repair's detailed route on the slice ended with violations too.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the top frees HB4xp67_ASAP7_75t_R, which the platform's bar on xp sizes had kept out of every repair (flow/svc_top/setup.tcl)
     - top-16's detailed route stalled where 1,090 hold buffers of BUFx2 size filled 93 to 97% of 5 um bins west of the corridor, over the AXI pins
     - this pass
   * - the routed repair has a second round (make eco2-place-LEVEL and eco2-LEVEL) on the first round's own parasitics; a level's setup names the rounds that route every net again (eco_full_reroute, the first round by default, none at the top)
     - slice-9r's first round reached -2.7 ps setup before its route and -18.2 ps after it, because it routed every net again; the top's detailed route from its guides took hours
     - this pass

Top-17: the top against slice-9r's views
----------------------------------------

Top RTL of 0e01aab (unchanged), slice-9r's final views (slice latency 304.9 ps at SS, 177.1 ps at FF), make at four
threads. The tree's balance ended with its 267 leaves and slice pins between 923.6 and 956.4 ps at SS on the
placement estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - note
   * - after the tree
     - -18.1
     - -126.7
     - -5.7
     - hold repair from -146.4 ps, then RSZ-0064; 2,039 HB4xp67 in the level (top-16: 3,921 BUFx2_ASAP7_75t_R); 26,472 instances (top-16: 28,001)
   * - global route
     - -19.3
     - -125.1
     - -25.3
     - no overflow on any layer; the incremental route after the repair stopped on GRT-0228 and the stage routed the level again

Cell area in 5 um bins over the south-west corner (x 0 to 80 um, y 0 to 40 um), read from each global-route
database: the worst bins west of the corridor hold 69 to 77% (top-16: 94 to 99%), and 747 cells of the hold
kind stand there (top-16: 1,904).

The figures are the flow's, with both corners loaded and the parasitics estimated from the global routes. The
worst setup paths run from m_axi_rdata into u_fill_engine.beat_ahead_data through three HB4xp67 (147.5, 152.0 and
116.0 ps at SS), the worst hold path from cmd_tdata[35] into u_command_parser.word[35] (-25.3 ps at FF).

The input ports' budgets, read on that path:

::

    setup at SS, m_axi_rdata[25]   reference pin 1024.3 ps (late derate), capture clock 905.1 ps (early derate)
    hold at FF, cmd_tdata[35]      reference scan_lockup_58/CLK 586.7 ps (early derate), capture clock 693.3 ps
                                   (late derate); clock reconvergence pessimism 0.0 on both paths

The leaves themselves agree within about 25 ps: re-timed on the global routes, the west leaves read 951.7 to
990.7 ps at SS (mean 970.5) and the mouth leaves 948.1 to 997.9 ps, with the slice pins at 657 to 662 ps plus the
slice's 304.9 ps. The difference at the ports is the 5% derate on a latency of about 975 ps at SS and 650 ps at FF,
which the timer does not take back for a budget counted from a reference pin (the reports show 0.0 of reconvergence pessimism).
An input port of the top therefore loses about 100 ps of its setup budget at SS and needs about 65 ps more delay
at FF than a register-to-register path would, plus the uncertainty and the flow's 10 ps hold margin. The seventh pass
read the same kind of figures as the reference pin leading the west registers at SS and trailing them at FF, a
fault of the tree; they were derated arrivals. The window
is still open (setup slack 112.8 ps at SS on the cmd_tdata[35] path whose hold fails), but the hold repair stopped
with RSZ-0064 before it closed it. Lowering the top's latency at the port registers, or repairing hold on the
ports with finer steps, has not been tried.

The detailed route of top-17 (make route-svc_top, twelve threads) ended with no violations in 35 minutes, peak
16.0 GB, where top-16's had been stopped after 2 h 45 min with 741:

::

    violations after each iteration: 10288, 2076, 1421, 112, 10, 2, 2, 2, 2, 0
    [INFO DRT-0267] cpu time = 04:38:05, elapsed time = 00:34:59, memory = 12679.78 (MB), peak = 16037.28 (MB)
    [INFO ANT-0002] Found 0 net violations.

Its routed repair (make build/svc_top/6_final.gds; the top keeps the wires of untouched nets in both rounds)
then ran on the extracted route:

::

    eco: before, setup -44.2 ps, hold -6.0 ps
    eco: 8 output ports without a buffer, 27 slew violations
    [INFO RSZ-0038] Inserted 336 buffers in 216 nets.
    eco: 7 slew violations after repair
    eco: after setup sizing, setup 2.4 ps
    [INFO RSZ-0032] Inserted 183 hold buffers.
    eco: round 1, 1216 nets on changed cells, 689 nets lose their wires
    violations after each iteration: 6401, 682
    [ERROR DRT-1231] Pin u_fill_engine.block_y\[4\]\[3\]$_DFFE_PP_/SI does not have access point
    eco: route round 1 stopped at u_fill_engine.block_y\[4\]\[3\]$_DFFE_PP_; 8 more nets lose their wires
    violations after each iteration of the retry: 7141, 1360, 1268, ... 682, then 682 to the last iteration

The retry in the same session ended with 682 violations (417 metal spacings, 114 shorts, 55 end-of-line
keep-outs, 52 cut spacings, 31 rechecks, 13 end-of-line spacings), as many as the stopped attempt had left after
its last iteration; on slice-9r2 the frozen count (1,040) likewise equals the count after the last iteration
before a stop. The router appears to keep the stopped attempt's violations as they stand; a retry in a fresh
session from a saved database has not been tried. The stage does not fail on violations, so make went on to the
final database and GDS of top-17 at 16:15, which therefore carry the 682 violations. The final stage's own report
(both corners, extracted): setup -70.1 ps (TNS -2,100.6 ps), hold -10.8 ps.

Slice-9r2: a second repair that keeps the untouched wires
---------------------------------------------------------

Slice-9r's routed database (5_eco) was extracted in a session of its own and repaired again (make
eco2-place-svc_slice, four threads):

::

    eco: before, setup -18.2 ps, hold -14.4 ps
    clock: round 1, 4 tree buffers sized up for clock-pin slew
    [INFO RSZ-0038] Inserted 28 buffers in 25 nets.
    [INFO RSZ-0051] Resized 12 instances: 4 up, 0 up match, 0 down, 8 VT
    eco: after setup sizing, setup 0.1 ps
    [INFO RSZ-0032] Inserted 456 hold buffers.
    eco: round 2, 982 nets on changed cells, 498 nets lose their wires

The detailed route (make eco2-svc_slice, twelve threads, 1 h 04 min, peak 34.2 GB) stopped twice on a pin
without an access point, each time on a flop that the repair had not touched, and the stage destroyed the wires
of the named cells and their neighbours and routed again:

::

    [ERROR DRT-1231] Pin u_cache.u_queue.entries\[2085\]$_DFFE_PP_/SE does not have access point
    eco: route round 1 stopped at u_cache.u_queue.entries\[2085\]$_DFFE_PP_; 10 more nets lose their wires
    [ERROR DRT-1231] Pin u_secant_loop.numerator_product\[6\]$_DFF_P_/D does not have access point
    eco: route round 2 stopped at ..., u_secant_loop.numerator_product\[6\]$_DFF_P_; 5 more nets lose their wires
    [INFO DRT-0199]   Number of violations = 1040.

The third attempt ended with 1,040 violations (464 shorts, 335 end-of-line keep-outs, 136 metal spacings, 46
end-of-line spacings, 32 cut spacings, 21 rechecks, 6 cut shorts), unchanged over its last iterations, which
took no time: the router found nothing that it was allowed to rip up. The shorts lie between kept wires and
new ones in the secant loop (for example u_secant_loop.cell_25304 against u_secant_loop.stage[0][31] on M4 at
39.89, 49.58 um). The earlier attempts' wires stay in the database after a stop, and the cause was not traced
further.

With the rounds named in the slice's setup, make ran the first round's eco-place of slice-9r again and wrote the
same database byte for byte (SHA-1 5639b86c...), so slice-9r's detailed route and final database stand unchanged.

Slice-9r2 is therefore not a final database, and the final stage still takes the first round's route
(slice-9r). The figures before the route show what the round can give: setup +0.1 ps and hold met, against
-18.2 ps and -14.6 ps on slice-9r in sign-off.

Top-17's final database was then judged by ``signoff run signoff/svc_top.toml --only slack,routing -j 8`` (signoff
1.6d, its own output folder outside the project), 212 s for slack and 406 s for routing:

::

    OPEN  slack        43 of 54 items passed, 212 s
            fail setup/func/SS: -0.068428 ns (at least 0), cmd_tdata[20] to u_command_parser.data[20]$_DFF_P_/D; 60 of 9284 endpoints miss, by 2.002 ns in all
            fail hold/func/FF: -0.010075 ns (at least 0), u_stage3.request_out_data[22]$_DFF_P_/QN to u_stage3.upstream_data[23]$_DFF_P_/SI; 2 of 9457 endpoints miss
            fail hold/shift/SS: -0.0702 ns (at least 0), u_range_ingress.u_fifo.read_gray[2]$_SDFFE_PP0P_/QN to u_range_ingress.u_fifo.u_read_pointer_sync.stage[0][2]$_DFF_P_/D; 9 of 9491 endpoints miss
    FAIL  routing      6 of 7 items passed, 406 s
            fail pending/*: nothing fails under the pending row svc_top:routing: remove the row

The routing check passes every item on top-17's final database, so its pending row was removed; the router's 682
violations stand under svc_top:drc until the drc check runs. The worst setup is an input port's path, as the
global route's analysis above predicts, and the shift hold miss is the range FIFO's read pointer into its
synchronizer on the top group clock, untraced. The rest of the sign-off command, flat timing and the top's own
checks did not run on top-17.
