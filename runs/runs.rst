Runs
====

One row per run that decided something. Slack figures are from our own
OpenSTA sessions on the stage's database unless the row says sign-off. Setup
is at ss_100C_1v60, hold at ff_n40C_1v95, both with 5% derates and the
uncertainties of the specification. Area is standard-cell area. The commit is
the one whose scripts and RTL the run used.

====================================  =======  =============  =========  ========  =========  ==========  ===  ===========  ===========================
run                                   commit   stage reached  WNS (ns)   TNS (ns)  hold WNS   overflow    DRC  area (um2)   record
====================================  =======  =============  =========  ========  =========  ==========  ===  ===========  ===========================
partition trial synthesis             45e645b  synthesis                                                       123,931      ``trial_synthesis.rst``
partition, first global route         45e645b  global route                                   61                            ``dtwa_part_flow.rst``
partition, lighter layer derates      45e645b  routed         +0.59      0.00      +0.05      0           0    160,300      ``dtwa_part_flow.rst``
partition sign-off on that database   45e645b  sign-off       +0.516     0.00      +0.038                 0    155,664      ``dtwa_part_signoff.rst``
partition rebuilt, sign-off           efe8358  sign-off       +0.577     0.00      +0.052                 0    155,617      ``dtwa_part_rebuild.rst``
partition ECO, sign-off PASS          cce5919  sign-off       +0.577     0.00      +0.052     0           0    155,741      ``dtwa_part_eco.rst``
partition ECO through make, sign-off  101754d  sign-off       +0.577     0.00      +0.052     0           0    155,741      ``dtwa_part_views.rst``
top, placement with partition views   1a8dbb6  placed         +1.00      0.00      -1.01 (1)                   429,046 (2)  ``dtwa_placement.rst``
top, clock tree and global route      1a8dbb6  global route                                   205,196                       ``dtwa_placement.rst``
top, feedthroughs beside the block    trial    global route                                   205,583                       ``dtwa_congestion.rst``
top A, bands of 340 um                trial    global route                                   stopped                       ``dtwa_routes_round.rst``
top C, A and buffers round the block  trial    global route                                   stopped                       ``dtwa_routes_round.rst``
top F, 2,500 x 2,700, routes round    trial    global route                                   599                           ``dtwa_routes_round.rst``
top G, detour columns spread          c95c45b  global route   -0.18      -0.18     +0.05 (3)  0                520,799      ``dtwa_routes_round.rst``
top G routed, first full sign-off     c95c45b  sign-off       -0.843     -3.061    +0.041                 0    479,610      ``dtwa_top_route.rst``
top H, voted cells in band regions    trial    placed         -2.41      -36.92                                             ``dtwa_steering.rst``
top H2, blockages, seed gathered      trial    global route   -0.30      -0.40                394 (4)                       ``dtwa_steering.rst``
top H3, H2 and cells moved to bands   trial    global route   -0.22      -0.22                35,305 (4)                    ``dtwa_steering.rst``
top H4, H3 and label steering packed  433aa65  global route   +0.87      0.00                 44,223 (4)                    ``dtwa_steering.rst``
top B, strip blockages only, placed   9d58c10  global route   +1.23      0.00                 0                             ``dtwa_steering.rst``
top B, make signoff, ECO, sign-off    9cfc800  sign-off       +0.163     0.00      +0.047                 0    518,800      ``dtwa_clean_signoff.rst``
top, tap roots strong, routed         9c0a82f  routed         +0.51 (5)  0.00                 0           0                 ``dtwa_tap_roots.rst``
top, ECO routes every net, sign-off   38ddbf1  sign-off       +0.241     0.00      +0.080     0           0    525,910      ``dtwa_full_route_eco.rst``
partition boundary drivers, sign-off  fa09287  sign-off       +0.649     0.00      +0.052     0           0    154,790      ``dtwa_part_boundary.rst``
top, boundary budget, ECO round 0     1a02631  ECO round 0    -0.34                +0.04      0                             ``dtwa_boundary_top.rst``
top, clean clone, ECO round 0         5842218  ECO round 0    -0.31                +0.07      0                             ``dtwa_boundary_top.rst``
top ECO round 1, doubled estimates    e787f80  ECO round 1    +0.25                +0.07      0                             ``dtwa_eco_rounds.rst``
top ECO, clean clone, sign-off        3d4872c  sign-off       +0.234     0.00      +0.071     0           0    532,068      ``dtwa_eco_rounds.rst``
top, closing clone, ECO stopped       3d4872c  ECO round 0                                    0                             ``dtwa_eco_rounds.rst``
top, two clean builds, round 1 route  628fe98  ECO round 1                                    0           3                 ``dtwa_eco_rounds.rst``
top, rip-up passes, round 1 trial     e804172  ECO round 1                                    0           6                 ``dtwa_eco_rounds.rst``
top, cell moved, round 1 trial (6)    cd5aa27  ECO round 1                                    0           3                 ``dtwa_eco_rounds.rst``
top, route check, trial, stopped      b6ccc4d  ECO round 1                                    0                             ``dtwa_eco_rounds.rst``
top, rounds 1 and 2 trial             0162aec  ECO round 2    +0.23                +0.07      0           0                 ``dtwa_eco_rounds.rst``
partition, clean build, sign-off      cfca119  sign-off       +0.649     0.00      +0.052     0           0    154,790      ``dtwa_eco_rounds.rst``
top, clean build, flow, ECO stopped   cfca119  finish         +0.14 (5)  0.00                             0                 ``dtwa_eco_rounds.rst``
partition, release run, sign-off      b57ee28  sign-off       +0.649     0.00      +0.052     0           0    154,790      ``dtwa_release.rst``
top, release run, sign-off PASS       b57ee28  sign-off       +0.235     0.00      +0.072     0           0    532,390      ``dtwa_release.rst``
top routed, sensor keep-out abstract  2a67b8c  finish                                                                       ``dtwa_sensor_corner.rst``
top, release 1.0 rebuilt, extracted   2a67b8c  ECO round 0    -0.35                +0.04      0                             ``dtwa_rc_correlation.rst``
top, release 1.0, corner padded       b68fd7b  placed                                                                       ``dtwa_corner.rst``
top, SRAM derates on 1.0 route (7)    2a67b8c  finish         +0.364               +0.219                                   ``dtwa_sram_derate.rst``
partition, release 1.1, sign-off      168770c  sign-off       +0.652     0.00      +0.054     0           0    154,855      ``dtwa_release_1_1.rst``
top, release 1.1, flow extracted      b68fd7b  finish         +0.43                +0.06      0           0                 ``dtwa_release_1_1.rst``
top, release 1.1, first ECO           ed20a81  ECO round 1    +0.43                +0.06      0           0                 ``dtwa_release_1_1.rst``
top, release 1.1, sign-off PASS       168770c  sign-off       +0.429     0.00      +0.059     0           0    560,762      ``dtwa_release_1_1.rst``
partition, exchange pins at corners   ae3e1f3  sign-off       +0.495     0.00      +0.035     0           0    155,030      ``dtwa_exchange_pins.rst``
top, exchange pins at corners         ae3e1f3  global route                                   146 (8)                       ``dtwa_exchange_pins.rst``
partition, branch flops to leaves     0bf8eb6  sign-off       +0.571     0.00      +0.033     0           0    154,980      ``dtwa_exchange_pins.rst``
top 1.1 tree, taps set on routes      aaa4a72  global route                                   0                             ``dtwa_clock_balance.rst``
partition, release 1.2 first build    aaa4a72  sign-off       -0.283     -0.55     +0.038     0           0    154,990      ``dtwa_release_1_2.rst``
top, release 1.2 first build          aaa4a72  global route                                   163 (8)                       ``dtwa_exchange_pins.rst``
partition ECO, new nets estimated     52892e2  ECO            +0.69                +0.04                                    ``dtwa_release_1_2.rst``
partition, release 1.2 third build    57589ae  sign-off       +0.565     0.00      +0.057     0           0    155,060      ``dtwa_release_1_2.rst``
top, release 1.2 third build          57589ae  global route                                   11 (8)                        ``dtwa_release_1_2.rst``
top, third build, 100 route rounds    57589ae  global route                                   0 (9)                         ``dtwa_release_1_2.rst``
top, overflow allowed in repairs      trial    global route                                   (10)                          ``dtwa_release_1_2.rst``
top, placer reads layer adjustments   c0ad83b  global route                                   0 (11)                        ``dtwa_release_1_2.rst``
top, repair on placement estimate     trial    global route                                   765 (8)                       ``dtwa_release_1_2.rst``
top, clock rules on in repairs        c0ad83b  global route                                   0 (12)                        ``dtwa_release_1_2.rst``
top, rules lifted in timing repair    e6b3c54  global route                                   0 (12)                        ``dtwa_release_1_2.rst``
top, rules lifted in all repairs      9d66698  global route   -0.17      -0.36                0 (13)                        ``dtwa_release_1_2.rst``
partition, 14-thread rehearsal        36dc560  sign-off       +0.721     0.00      +0.055     0           0    155,300      ``dtwa_release_1_2.rst``
top, 14-thread rehearsal              9d66698  global route   -0.10      -0.10                0 (13)                        ``dtwa_release_1_2.rst``
partition, release 1.2 fourth build   9d66698  sign-off       +0.721     0.00      +0.055     0           0    155,300      ``dtwa_release_1_2.rst``
top, release 1.2 fourth build (14)    9d66698  sign-off       +0.294     0.00      +0.054     0           0    562,320      ``dtwa_release_1_2.rst``
partition, hand-off views build       b9610ce  sign-off       +0.721     0.00      +0.055     0           0    155,300      ``dtwa_handoff_views.rst``
top, hand-off views build (15)        b9610ce  sign-off       +0.160     0.00      +0.088     0           0    553,680      ``dtwa_handoff_views.rst``
partition, 4 and 8 threads (16)       de471fa  sign-off       +0.721     0.00      +0.055     0           0    155,300      ``dtwa_thread_counts.rst``
top, 4 threads, sign-off PASS         7bad415  sign-off       +0.160     0.00      +0.088     0           0    553,680      ``dtwa_thread_counts.rst``
top, 8 threads, ECO stopped (17)      7bad415  ECO round 0                                    0           2                 ``dtwa_thread_counts.rst``
top, 8 threads, sign-off FAIL (18)    b29fabc  sign-off       +0.152     0.00      +0.084     0           0    554,810      ``dtwa_thread_counts.rst``
top, 4 threads, clock mend, PASS      1769a68  sign-off       +0.149     0.00      +0.087     0           0    553,730      ``dtwa_thread_counts.rst``
top, 8 threads, scan bound, PASS      f2b3ebf  sign-off       +0.152     0.00      +0.083     0           0    554,850      ``dtwa_thread_counts.rst``
====================================  =======  =============  =========  ========  =========  ==========  ===  ===========  ===========================

(1) Before the clock tree, with ideal clocks at the top and the partition's
clock insertion inside its Liberty view, so hold into and out of the
partitions is not yet meaningful.

(2) The top's own cells; with the SRAMs and partitions the core is 70%
utilized.

(3) The flow's own figure after its hold repair at global routing.

(4) Runs H2 to H4: WNS and TNS at placement from the flow's estimates
(``scripts/diag/placed_endpoints.tcl`` and the flow's report); overflow
summed over the last congestion report before the run was stopped (after 20,
10 and 20 of the router's 30 rounds).

(5) The flow's final report, on its own parasitics, before the ECO.

(6) The DRC figure is the router's report after the cell moved; a new
session and ``drt::check_drc`` found none of the three on that database.

(7) Worst slack at the SRAM pins alone, with the derived SRAM derates, on
the flow's own extraction of the route before the ECO.

(8) The first global route stopped with overflow (``GRT-0116``); the flow's
stages after it did not run.

(9) The first route ended without overflow; the incremental route after
the stage's first repair stopped with ``GRT-0232``.

(10) Stopped by hand after 51 minutes, at 21,000 of the repair's 41,019
nets; no route was judged.

(11) Placement and the first route; the stage's own run of it carried
overflow allowed in its repairs and was stopped during the first repair.

(12) The first route and the closing route of the first repair ended
without overflow; the stage then stopped with ``GRT-0183`` in a later
incremental route.

(13) WNS and TNS from the flow's own report at the end of the global route
stage, after the antenna repair's diodes.

(14) Every sign-off check passed but ``record``, on the excepted endpoints
(354 against 408 recorded). Renewed on the same databases, the top then
gave SIGNOFF PASS with 31 checks. Eight of the eleven own checks passed.

(15) Every sign-off check passed but ``record``, on setup slack (0.160
against 0.429 ns recorded) and wire length. With the record renewed on the
same databases and the top's views written again after two mends of the
view script and its check, the top then gave SIGNOFF PASS with 31 checks.
Eight of the eleven own checks passed.

(16) The same database and views at both thread counts; the figures of
the hand-off views build.

(17) The ECO's route left two met4 spacing violations against the
``u_dist3`` SRAM after three rip-up passes and stopped.

(18) ``clocks`` failed on 156.2 ps of clock slew at tt and ``record`` on
370 excepted endpoints against 354.

A commit of "trial" marks a configuration that was tried on its own run
folder and not kept, because it did not improve the result; its record gives
the changes.
