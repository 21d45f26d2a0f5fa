Runs
====

One row a run that decided something. Slack is setup slack at the SS corner
in ps, the worse of the func and capture modes, with ideal clocks until a
clock tree exists; hold is the worst hold slack at FF over all modes. Area is standard-cell area without the macros. A dash
means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis at 2, 4, 8 banks
     - 5d9c2d0
     - synthesis
     - -68 / -50 / -62
     - -
     - -
     - -
     - -
     - 21,800 / 23,500 / 26,700
     - synthesis.rst
   * - first placement, 2 banks
     - d958eb8
     - placement
     - -333
     - -
     - -
     - 0 (trial global route)
     - -
     - 28,174
     - placement.rst
   * - placement with the store's first version
     - 15255d2
     - placement
     - -266 (func), -311 (both modes, report_tns run)
     - -50,505
     - -
     - -
     - -
     - 28,474
     - placement.rst
   * - ports, map and dispatcher paths off the cycle edges
     - d7be711
     - placement
     - +27 (store work in the tree)
     - 0
     - -
     - -
     - -
     - -
     - placement.rst
   * - store closed at two banks, all units committed
     - 1862cfb
     - placement
     - +37.0 (func), +27.2 (capture)
     - 0
     - -
     - -
     - -
     - 30,800
     - placement.rst
   * - placement in the RTL freeze outline
     - e3e2109 RTL
     - placement
     - -96.6
     - -126,365
     - -
     - -
     - -
     - -
     - layout.rst, run 6
   * - crossbar select sliced (RTL freeze)
     - f5642b6
     - placement
     - -83.9
     - -2,172
     - -
     - -
     - -
     - 31,507
     - layout.rst, run 7
   * - first clock tree, one gate per bank
     - dc2432a
     - clock tree
     - -238.9 after repair
     - -40,853
     - +5.0
     - -
     - -
     - -
     - layout.rst, run 8
   * - clock gates copied per 24 registers
     - 964c895
     - clock tree
     - -51.1
     - -764
     - +6.6
     - -
     - -
     - 79,619 with macros
     - layout.rst, run 9
   * - global and detailed route, repair stage, fillers
     - 964c895
     - GDS
     - +5.4 (extracted)
     - 0
     - +8.4
     - 987 tracks over the 25% reserve, none short of tracks
     - 0
     - 34,032
     - layout.rst, run 10
   * - whole sign-off
     - 3466ab1
     - stopped out of memory
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff.rst
   * - capture constraints' scan_en bound
     - 39e227e
     - GDS
     - -15.7 (capture, extracted)
     - -135.7
     - +10.1
     - 988 tracks over the 25% reserve, none short of tracks
     - 0
     - -
     - layout.rst, run 11
   * - test enable tree for the clock gates
     - 825e6f4
     - clock tree
     - -21.7
     - -25.7
     - -
     - -
     - -
     - -
     - layout.rst, run 12
   * - record-order RTL, M9 straps 0.6 um
     - 49e118f
     - repair stage (stopped)
     - -27.1 (capture, extracted)
     - -39.8
     - +11.1
     - -
     - 0
     - -
     - layout.rst, run 13
   * - FAx1 barred, scan_in bound at the ring registers
     - 9b51a8f
     - GDS
     - +2.9 (extracted)
     - 0
     - +10.9
     - 1,223 tracks over the 25% reserve, none short of tracks
     - 0
     - 33,809
     - layout.rst, run 14
   * - reset synchroniser kept apart, M9 straps 0.7 um
     - 9cdb02c
     - GDS, rejected (buffers with no input)
     - +2.2 (capture, extracted)
     - 0
     - +9.2
     - 1,413 tracks over the 25% reserve, none short of tracks
     - 0
     - -
     - layout.rst, run 15
   * - M9 straps 0.7 um alone
     - 75741e3
     - GDS, rejected (buffers with no input)
     - +0.6 (capture, extracted)
     - 0
     - +11.6
     - 978 tracks over the 25% reserve, none short of tracks
     - 0
     - -
     - layout.rst, run 15
   * - gate tree taken down only where unread
     - 6e38050
     - GDS
     - -75.7 (capture, extracted)
     - -
     - +10.3
     - -
     - 0
     - -
     - layout.rst, runs 17 and 18
   * - gate tree kept from repair
     - 172961f
     - clock tree (stopped)
     - -828.1 (capture)
     - -
     - +6.5
     - -
     - -
     - -
     - layout.rst, runs 17 and 18
   * - gates' tree held at placement, tree stage tried three ways
     - 2c07286 to fbcc5fd
     - clock tree (stopped)
     - -72.9 / -314.2 / -154.3 (capture)
     - -
     - +5.0
     - -
     - -
     - -
     - layout.rst, run 19
   * - ring reset bypass from kit cells
     - 4195a36
     - GDS
     - -57.2 (capture, extracted)
     - -466.4
     - +9.1
     - 1,185 tracks over the 25% reserve, none short of tracks
     - 0
     - -
     - layout.rst, run 20
   * - clock gate groups within 25 um, registers' scan_en tree held
     - aa78218
     - clock tree (trials on run 20's placement)
     - -15.3 (capture)
     - -
     - +5.9
     - -
     - -
     - -
     - layout.rst, clock tree trials
   * - M9 straps every 6.48 um
     - 5f360e5
     - GDS
     - +2.1 (capture, extracted)
     - 0
     - +8.5
     - 1,257 tracks over the 25% reserve, none short of tracks
     - 0
     - 31,495 (placement)
     - layout.rst, run 21
   * - SRAMs in register groups
     - ccc8883
     - GDS
     - -3.3 (capture, extracted)
     - -86.6
     - +9.9
     - -
     - 0
     - -
     - layout.rst, runs 22 and 23
   * - setup repair keeps logic after the clock tree
     - e90c9f4
     - GDS
     - +1.2 (func, extracted)
     - 0
     - +9.2
     - -
     - 0
     - 34,091 (routed)
     - layout.rst, runs 22 and 23
   * - M5 pads widened
     - 0595d70
     - GDS
     - +0.5 (capture, extracted)
     - 0
     - +9.0
     - -
     - 0
     - -
     - layout.rst, run 24
   * - port nets held, 15 ps setup aim on routed wires
     - 7ce94a5
     - GDS, sign-off groups
     - +5.2 (capture, extracted); -4.3 at sign-off
     - 0
     - +9.7 (+9.0 at sign-off)
     - 1,220 tracks over the 25% reserve, none short of tracks
     - 0
     - 34,184 (routed)
     - layout.rst, run 25; signoff.rst
   * - block: first outline, 237.6 um tall (run 26)
     - 6e29a00
     - placement
     - -104.8
     - -
     - -
     - 12,971 (probe)
     - -
     - -
     - levels.rst, run 26
   * - block: 256.5 um tall, pins spread (run 26)
     - 6e29a00
     - placement
     - -24.3
     - -
     - -
     - 1,436 (probe)
     - -
     - -
     - levels.rst, run 26
   * - block routed (run 27)
     - 6e29a00
     - GDS
     - -16.7 (capture, extracted)
     - -
     - +9.8
     - 3,782
     - 0
     - -
     - levels.rst, run 27
   * - top, store in the middle (run 28)
     - 6e29a00
     - global route
     - -1,987
     - -4,875,590
     - +1.9
     - 650
     - -
     - -
     - levels.rst, runs 28 to 31
   * - top, M6 bands over the store (run 29)
     - 6e29a00 and the bands of 9e41244
     - global route
     - -706.0
     - -
     - +3.7
     - 3,959
     - -
     - -
     - levels.rst, runs 28 to 31
   * - top, bank regions (run 30)
     - run 29's scripts and regions, not kept
     - placement
     - -2,090.8
     - -
     - -
     - -
     - -
     - -
     - levels.rst, runs 28 to 31
   * - top, store west, one map field (run 31)
     - 9e41244
     - GDS
     - -212.0 (extracted)
     - -268,368
     - +10.2
     - 818
     - 0
     - -
     - levels.rst, runs 28 to 31
   * - block sign-off (run 32)
     - 9e41244
     - sign-off
     - setup passes
     - -
     - passes
     - -
     - LVS passes
     - -
     - levels.rst, run 32
   * - both levels, final scripts (run 33)
     - 2c85158
     - GDS
     - block +15.0, top -247.9 (extracted)
     - top -1,584,566
     - block +10.9, top +5.1
     - block 8,961, top 528
     - 0, 0
     - block 15,667, top 18,011 (placed)
     - levels.rst, run 33
   * - M2 rails in the block, held port buffers, map loop region (run 35)
     - b65a057
     - GDS, whole sign-off of both levels
     - block +15.4, top -224.2 (extracted); sign-off top -242.5
     - top -139,105
     - block +11.1, top +7.9
     - block 12,061, top 1,588
     - 0, 0
     - -
     - levels.rst, run 35; signoff.rst
   * - both rst_n bypasses from kit cells (run 36, top)
     - a23eb07
     - GDS, sign-off of the changed checks
     - top -87.1 (extracted); sign-off -88.2
     - top -20,998
     - top +7.5
     - top 3,509
     - 0
     - -
     - levels.rst, run 36; signoff.rst
   * - registers' scan_en tree held from repair (runs 37 to 41, top, not kept)
     - 0137fa1
     - placement (37 to 39), GDS (40, 41)
     - top -1,060 / -1,779 / -200 at placement; -188.2 and -192.4 (extracted)
     - top -933,951 (40), -218,733 (41)
     - top +8.2, +8.2
     - top 717, 653
     - not kept (40), 0 (41)
     - -
     - levels.rst, runs 37 to 41
   * - 10% of M6 and M7 held back at global route (run 42, top)
     - 0137fa1
     - GDS, sign-off of the changed checks
     - top -70.0 (extracted); sign-off -83.6
     - top -52,654
     - top +7.8
     - top 772
     - 0
     - -
     - levels.rst, run 42; signoff.rst
   * - enable trees left to repair after the clock tree (runs 43 and 44, top, not kept)
     - fc80a2c
     - GDS
     - top -70.3 and -145.6 (extracted)
     - top -71,770 (43), -563,561 (44)
     - top +7.5, +7.6
     - -
     - 0, 0
     - -
     - levels.rst, runs 43 and 44
   * - block views with test pins, top synthesised on them (run 45, top, not kept)
     - a458db9
     - GDS
     - top -268.4 (extracted)
     - top -736,500
     - -
     - -
     - -
     - -
     - levels.rst, run 45
   * - block's scan_en pin held; views without test pins (runs 46 and 47, top, not kept)
     - d581882
     - clock tree (46), placement (47)
     - top -671.7 (46) and -285.2 (47) at placement
     - -
     - -
     - -
     - -
     - -
     - levels.rst, runs 46 and 47
   * - both levels on the new RTL (run 48)
     - 877ae48 RTL, 28c3f97 flow
     - GDS, sign-off with --only
     - block +9.4, top -214.2 (extracted)
     - top -1,250,000
     - block +10.2, top +9.1
     - top 641
     - 0, 0
     - block 15,919 (placed)
     - levels.rst, run 48; signoff.rst
   * - segment ahead of a lockup latch off a synchroniser (run 49, top)
     - d5ca245
     - GDS, sign-off with --only
     - top -179.4 (extracted); sign-off -171.3
     - top -865,000
     - top +1.9
     - top 636
     - 0
     - -
     - levels.rst, run 49; signoff.rst
   * - hold buffers kept out of the ECO stage's slew repair (run 50, block)
     - 56d07a5
     - GDS, sign-off with --only
     - block +9.5 (extracted)
     - 0
     - block +10.3
     - -
     - 0
     - -
     - levels.rst, run 50; signoff.rst
   * - top on run 50's views (run 51)
     - 56d07a5
     - GDS, sign-off with --only
     - top -92.2 (extracted)
     - top -138,571
     - top +9.4
     - top 1,026
     - 0
     - -
     - levels.rst, run 51; signoff.rst
   * - level-6 boundary record, SRAM clock step in the ECO stage (run 52, block)
     - 353b1e2
     - GDS, whole sign-off
     - block +24.3 (extracted)
     - 0
     - block +9.9
     - -
     - 0
     - -
     - levels.rst, run 52; signoff.rst
   * - top on run 52's views, scan_en at the middle of the south edge (run 53, not kept)
     - 49e12ae without its late-SRAM ECO edit
     - GDS
     - top -79.3 (extracted, capture)
     - top -38,818
     - top +9.1
     - top 514
     - 0
     - -
     - levels.rst, run 53
   * - late SRAMs' gate copies a stage higher (run 54, top)
     - 49e12ae
     - GDS, whole sign-off
     - top -98.1 (extracted, func)
     - top -38,845
     - top +9.1
     - top 514
     - 0
     - -
     - levels.rst, run 54; signoff.rst
   * - west ports' input cones kept whole, M2 rails, scan_out[13] under the ring, shift hold off functional D pins (run 55, top)
     - the commit of this record, without flow/clock_roots.tcl
     - GDS
     - top -62.1 (extracted, func)
     - top -120,488
     - top +7.7
     - top 903
     - 0
     - -
     - levels.rst, run 55
   * - the tool's repair settings and the ring clock's root delay (run 56, top, not kept)
     - -
     - GDS
     - top -176.4 (extracted, capture)
     - top -158,101
     - top +10.0
     - -
     - -
     - -
     - levels.rst, run 56
   * - run 55 with the ring clock's root delay (run 57, top)
     - the commit of this record
     - GDS, sign-off with --only
     - top -84.4 (extracted, capture)
     - top -97,046
     - top +8.3
     - top 896
     - 0
     - -
     - levels.rst, run 57; signoff.rst
