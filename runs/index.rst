Runs
====

Timing is at the slow corner (SS, 5% OCV, 30 ps setup uncertainty) for setup and at the fast corner (FF) for hold, from the flow's own reports unless the run says sign-off. Placement figures use ideal clocks.

==============================  =========  =======  ================  ========  ==========  =========  ========  ========  ===============
Run                             Level      Commit   Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC       Cell area (um2)
==============================  =========  =======  ================  ========  ==========  =========  ========  ========  ===============
trial synthesis, 1,536 slots    veena_crg  e155666  synthesis         n/a       n/a         n/a        n/a       n/a       6,547 (top)
trial synthesis, 1,280 slots    veena_crg  e155666  synthesis         n/a       n/a         n/a        n/a       n/a       5,925 (top)
lane first pass, placement      crg_lane   7cd9529  placement         -2.1      -2.1        35.4       n/a       n/a       1,353
lane first pass, clock tree     crg_lane   7cd9529  clock tree        -1.0      -6.4        13.3       n/a       n/a       n/a
lane first pass, global route   crg_lane   7cd9529  global route      -5.8      -82.1       15.1       0         n/a       n/a
lane first pass, routed         crg_lane   7cd9529  route, GDS        +7.0      0           9.2        0         0 router  1,401
lane sign-off, full             crg_lane   7cd9529  sign-off          +23.8     0           9.2        0         1,932 V6  1,401
lane second pass, placement     crg_lane   a8bdc51  placement         +1.2      0           35.3       n/a       n/a       1,344
lane second pass, clock tree    crg_lane   a8bdc51  clock tree        +7.5      0           12.8       n/a       n/a       n/a
lane second pass, global route  crg_lane   a8bdc51  global route      -25.4     -407.2      10.0       0         n/a       n/a
lane second pass, routed        crg_lane   a8bdc51  route, GDS        +17.5     0           10.9       0         0 router  1,401
lane sign-off, second pass      crg_lane   a8bdc51  sign-off          +17.5     0           10.9       0         0         1,401
lane third pass, routed         crg_lane   405311d  route, GDS        +17.2     0           11.1       0         0 router  1,401
lane third pass, sign-off       crg_lane   405311d  sign-off          +17.2     0           11.1       0         0         1,401
top first placement             veena_crg  e155666  placement         -485.6    -1,817.9    -313.8     n/a       n/a       7,156
top global place, test budgets  veena_crg  c1eebeb  global placement  -1,638.3  -3,604,978  3.1        n/a       n/a       8,903
top second placement, 23:32     veena_crg  none     placement         -622.1    -17,400     19.5       n/a       n/a       not read
top second placement            veena_crg  a917bba  placement         -558.6    -228,218    21.9       n/a       n/a       7,106
top third placement             veena_crg  none     placement         -245.6    -112,905    18.3       n/a       n/a       7,060
top fourth placement            veena_crg  none     placement         -262.4    -46,725     17.5       n/a       n/a       7,088
top fifth placement             veena_crg  none     placement         -136.6    -27,337     36.3       n/a       n/a       7,071
top sixth placement             veena_crg  51059b0  placement         +0.8      0           35.7       n/a       n/a       7,096
lane fourth pass, routed        crg_lane   75832ba  route, GDS        +18.4     0           12.1       0         0 router  not read
top first clock tree            veena_crg  7938882  clock tree        n/a       n/a         -145.6     n/a       n/a       not read
top seventh placement           veena_crg  none     placement         -4.9      -16.0       21.1       n/a       n/a       not read
top second clock tree           veena_crg  none     clock tree        -91.1     -10,689.8   -2.5       n/a       n/a       not read
top third clock tree            veena_crg  none     clock tree        -78.1     -13,824.8   -4.7       n/a       n/a       not read
top eighth placement            veena_crg  13bb5b8  placement         -3.3      -5.6        20.0       n/a       n/a       not read
top fourth clock tree           veena_crg  13bb5b8  clock tree        -91.4     -9,904.8    -10.2      n/a       n/a       not read
top fifth clock tree            veena_crg  none     clock tree        -107.6    -13,671.5   -8.0       n/a       n/a       not read
top sixth clock tree            veena_crg  none     clock tree        -107.6    -12,693.4   -14.4      2,416     n/a       not read
top seventh clock tree          veena_crg  none     clock tree        -107.6    -11,477.9   -14.4      2,134     n/a       not read
top ninth placement             veena_crg  none     placement         +0.8      0           19.2       n/a       n/a       7,090
top eighth clock tree           veena_crg  none     clock tree        -67.9     -5,413.0    -16.0      2,594     n/a       not read
top tenth placement             veena_crg  87d98de  placement         -7.9      -7.9        20.2       n/a       n/a       7,090
top ninth clock tree            veena_crg  87d98de  clock tree        +2.8      0           -14.2      0         n/a       not read
top first global route          veena_crg  87d98de  global route      -0.9      -0.9        -11.4      0         n/a       not read
top first detailed route        veena_crg  87d98de  DRT-0255 stop     n/a       n/a         n/a        0         n/a       not read
top second detailed route       veena_crg  4af21a0  DRT-0255 stop     +1.1      0           -11.3      0         n/a       not read
top third detailed route        veena_crg  8515a62  DRT-0255 stop     -1.1      -1.3        +2.3       0         11,823    not read
top eleventh placement          veena_crg  3bd9019  placement         -129.9    -785.8      32.8       n/a       n/a       not read
top tenth clock tree            veena_crg  3bd9019  clock tree        -28.2     -50.3       -13.9      n/a       n/a       not read
top fourth global route         veena_crg  3bd9019  global route      -1.0      -1.8        -2.3       0         n/a       not read
top fourth detailed route       veena_crg  3bd9019  route, ended      n/a       n/a         n/a        0         589       not read
lane sign-off, pin stacks       crg_lane   bdf9207  sign-off          +22.1     0           10.3       0         0         1,402
top twelfth placement           veena_crg  990df08  placement         -74.2     -1,105.9    35.7       n/a       n/a       7,094
top eleventh clock tree         veena_crg  990df08  clock tree        -3.2      -3.2        -12.7      n/a       n/a       not read
top fifth global route          veena_crg  990df08  global route      -15.6     -33.1       -1.8       0         n/a       not read
top fifth detailed route        veena_crg  990df08  route, stopped    n/a       n/a         n/a        0         1,605     not read
top twelfth clock tree          veena_crg  ffb0521  clock tree        -24.8     -59.5       -2.4       n/a       n/a       not read
top sixth global route          veena_crg  ffb0521  global route      -3.6      -6.7        +1.5       0         n/a       not read
top sixth detailed route        veena_crg  ffb0521  route, GDS        -71.9     -2,425.4    -1.9       0         1,203     7,311
top sign-off, first routed      veena_crg  ffb0521  sign-off          -71.9     -2,449      -1.8       0         153       7,311
top thirteenth placement        veena_crg  218d73a  placement         -15.6     -37.7       35.3       n/a       n/a       7,127
top thirteenth clock tree       veena_crg  218d73a  clock tree        +6.6      0           -12.7      n/a       n/a       not read
top seventh global route        veena_crg  218d73a  global route      -15.1     -40.3       -2.0       0         n/a       not read
top seventh detailed route      veena_crg  218d73a  route, killed     +3.4      0           -15.0      0         67        not read
top fourteenth placement        veena_crg  none     placement         -24.6     -221.5      15.6       n/a       n/a       not read
top fourteenth clock tree       veena_crg  none     clock tree        +7.1      0           +1.8       n/a       n/a       not read
top eighth global route         veena_crg  none     global route      +2.4      0           +1.9       0         n/a       not read
top eighth detailed route       veena_crg  none     route, stopped    n/a       n/a         n/a        0         15,467    not read
top fifteenth placement         veena_crg  cf7aa2d  placement         -8.9      -8.9        31.7       n/a       n/a       not read
top fifteenth clock tree        veena_crg  e83fde7  clock tree        -1.1      -1.1        +0.1       n/a       n/a       not read
top ninth global route          veena_crg  642b5c1  global route      +1.1      0           -0.5       0         n/a       not read
top ninth detailed route        veena_crg  642b5c1  route, GDS        -9.2      -17.8       -0.6       0         0 router  7,337
top sign-off, second routed     veena_crg  642b5c1  sign-off          -12.0     -28.5       -0.6       0         66        7,337
top sixteenth placement         veena_crg  none     placement         -52.2     -277.6      31.3       n/a       n/a       not read
top seventeenth placement       veena_crg  248a4a6  placement         +0.4      0           38.4       n/a       n/a       not read
top sixteenth clock tree        veena_crg  none     clock tree        -7.1      -22.3       +1.7       n/a       n/a       not read
top tenth global route          veena_crg  none     global route      -77.1     -1,076.7    +1.9       0         n/a       not read
lane fifth pass, sign-off       crg_lane   a6fd5cf  sign-off          +28.0     0           10.9       0         0         1,402
top eighteenth placement        veena_crg  973475f  placement         -27.0     -142.4      27.2       n/a       n/a       not read
top seventeenth clock tree      veena_crg  a6fd5cf  clock tree        +5.1      0           -0.6       n/a       n/a       not read
top eleventh global route       veena_crg  a6fd5cf  global route      -5.2      -13.9       -5.7       0         n/a       not read
top tenth detailed route        veena_crg  a6fd5cf  route, GDS        +1.5      0           -20.4      0         0 router  not read
top sign-off, tenth route       veena_crg  a6fd5cf  sign-off          +1.5      0           -9.6       0         66        7,419
top ECO on tenth route          veena_crg  a6fd5cf  ECO               +1.7      0           -3.1       n/a       0 router  not read
top sign-off after ECO          veena_crg  7d2e888  sign-off          +1.7      0           -3.1       0         66        7,447
top nineteenth placement        veena_crg  189a610  placement         -61.5     -706.3      33.4       n/a       n/a       not read
top eighteenth clock tree       veena_crg  189a610  clock tree        +2.5      0           -0.0       n/a       n/a       not read
top twelfth global route        veena_crg  189a610  global route      -20.9     -311.4      -38.4      0         n/a       not read
top ECO, trim with removals     veena_crg  d20fe4b  ECO, stopped      -75.6     -1,322.1    -0.7       n/a       0 router  not read
top ECO, trim in its session    veena_crg  36bbf53  ECO               -51.5     -698.4      +3.5       n/a       0 router  not read
top clock trim and ECO          veena_crg  2b33933  ECO               +1.5      0           -0.2       n/a       0 router  not read
top sign-off, trim of 2b33933   veena_crg  2b33933  sign-off          +1.5      0           +0.7       0         not read  7,440
top trim and two-pass ECO       veena_crg  27dff98  ECO               +1.6      0           -3.0       n/a       0 router  not read
top sign-off, two-pass ECO      veena_crg  27dff98  sign-off          +1.6      0           -3.0       0         66        7,439
make signoff, new clone         both       36bbf53  route, stopped    n/a       n/a         n/a        n/a       n/a       not read
top trunk legs, clock tree      veena_crg  3804716  clock tree        +3.9      0           -5.6       n/a       n/a       not read
top trunk legs, global route    veena_crg  3804716  global route      -38.7     -406.0      -1.7       0         n/a       not read
make signoff, lane sign-off     crg_lane   653782c  sign-off          +28.0     0           10.9       0         0         1,402
make signoff, top routed        veena_crg  3804716  route             -7.1      -7.3        -3.8       0         0 router  not read
make signoff, top ECO           veena_crg  653782c  ECO, stopped      n/a       n/a         n/a        n/a       DRT-1231  not read
top routed, no ECO, sign-off    veena_crg  3804716  sign-off          -7.1      -7.1        -3.8       0         66        7,368
top ECO, whole-block reroute    veena_crg  653782c  ECO, routed       +0.8      0           +1.1       0         0 router  not read
top ECO reroute, sign-off       veena_crg  653782c  sign-off          -0.5      -0.7        +1.1       0         66        7,382
make signoff, top ECO pass 1    veena_crg  6c46ef7  ECO, routed       +13.0     0           -4.1       0         0 router  not read
make signoff, top ECO pass 2    veena_crg  6c46ef7  ECO, routed       +3.6      0           +4.3       0         0 router  not read
make signoff, top sign-off      veena_crg  6c46ef7  sign-off          +3.2      0           +1.6       0         66        7,390
top late registers              veena_crg  1b042f0  late              +5.2      0           +3.0       0         0 router  not read
top sign-off, recorded          veena_crg  1b042f0  sign-off          +4.1      0           +1.7       0         66        7,390
make signoff, late stage        both       9af583b  sign-off          +4.1      0           +1.7       0         66        7,390
make signoff, empty folder      crg_lane   390df82  sign-off          +28.0     0           +10.9      0         0         1,402
make signoff, empty folder      veena_crg  390df82  sign-off          +4.1      0           +1.7       0         66        7,390
DRC window draws, seeds 1-4     veena_crg  9af583b  drc only          n/a       n/a         n/a        n/a       0,28,0,0  not read
lane supply pads, sign-off      crg_lane   b994764  sign-off          +28.0     0           +10.9      0         0         1,402
top DRC, default, seeds 1-2     veena_crg  b994764  drc only          n/a       n/a         n/a        n/a       0,0,0     not read
router again, unchanged top     veena_crg  9af583b  route, stopped    n/a       n/a         n/a        n/a       DRT-1231  not read
incremental ECO, trial pass     veena_crg  6e3504f  ECO, routed       +9.7      0           -1.8       0         0 router  not read
top placement, controls west    veena_crg  none     placement         -9.6      -9.6        33.5       n/a       n/a       not read
top placement, controls middle  veena_crg  49cf7b9  placement         +2.8      0           18.4       n/a       n/a       not read
rebuild, lane sign-off          crg_lane   8ab4628  sign-off          +23.3     0           +11.3      0         0         1,431
rebuild, top routed             veena_crg  aa8da00  route             +1.0      0           -6.1       0         0 router  not read
rebuild, top ECO                veena_crg  aa8da00  ECO, routed       +2.3      0           +7.3       0         0 router  not read
rebuild, top sign-off           veena_crg  8ab4628  sign-off          +2.3      0           +7.3       0         0         7,369
rebuild, DRC draws, 51 of them  veena_crg  8ab4628  drc only          n/a       n/a         n/a        n/a       0 (all)   not read
release 1.0, lane sign-off      crg_lane   b9d9ee5  sign-off          +23.3     0           +11.3      0         0         1,431
release 1.0, top routed         veena_crg  b9d9ee5  route             -3.2      -3.2        +0.6       0         0 router  not read
release 1.0, top sign-off       veena_crg  b9d9ee5  sign-off          +2.3      0           +7.3       0         0         7,369
verdicts, lane place crash      crg_lane   ba27fe4  placement stop    n/a       n/a         n/a        n/a       n/a       not read
verdicts, top floorplan stop    veena_crg  86b0d2d  floorplan stop    n/a       n/a         n/a        n/a       n/a       not read
verdicts, lane sign-off         crg_lane   908a0bb  sign-off          +13.9     0           +9.1       0         0         1,495
verdicts, top placement         veena_crg  908a0bb  placement         -81.2     -820.3      15.9       n/a       n/a       7,947
verdicts, top clock tree        veena_crg  908a0bb  clock tree        -15.9     -56.0       1.2        n/a       n/a       not read
verdicts, top global route      veena_crg  908a0bb  global route      -172.4    -15,190.5   0.4        0         n/a       not read
verdicts, boxes shared, place   veena_crg  c04d773  placement         -35.3     -37.9       15.9       n/a       n/a       7,976
verdicts, boxes shared, route   veena_crg  c04d773  global route      -65.5     -1,870.3    2.5        0         n/a       not read
verdicts, buffers regrouped     veena_crg  ab225bf  placement         +11.0     0           17.1       n/a       n/a       7,612
verdicts, regrouped, CTS        veena_crg  ab225bf  clock tree        +14.5     0           0.0        n/a       n/a       not read
verdicts, regrouped, route      veena_crg  ab225bf  global route      +2.0      0           3.1        0         n/a       not read
verdicts, regrouped, DRT        veena_crg  ab225bf  route, stopped    n/a       n/a         n/a        0         6,455     not read
verdicts, residue strip 6 um    veena_crg  none     global route      +11.5     0           5.8        0         n/a       not read
verdicts, residue strip 2 um    veena_crg  none     pdn stop          n/a       n/a         n/a        n/a       n/a       not read
verdicts, residue strip 3 um    veena_crg  none     clock tree        +23.6     0           -3.1       n/a       n/a       not read
verdicts, wide strips, place    veena_crg  606532a  placement         +28.3     0           34.5       n/a       n/a       7,640
verdicts, wide strips, CTS      veena_crg  606532a  clock tree        +14.5     0           1.7        n/a       n/a       not read
verdicts, wide strips, route    veena_crg  606532a  global route      +5.6      0           4.0        0         n/a       not read
verdicts, wide strips, DRT      veena_crg  606532a  route, stopped    n/a       n/a         n/a        0         4,964     not read
verdicts, even rows, place      veena_crg  7312a78  placement         +27.0     0           35.2       n/a       n/a       7,643
verdicts, even rows, CTS        veena_crg  7312a78  clock tree        +11.3     0           2.1        n/a       n/a       not read
verdicts, even rows, route      veena_crg  7312a78  global route      +6.9      0           4.6        0         n/a       not read
verdicts, even rows, DRT        veena_crg  7312a78  route, stopped    n/a       n/a         n/a        0         22,879    not read
verdicts, taller banks, place   veena_crg  328f44b  placement         +19.7     0           31.7       n/a       n/a       7,646
verdicts, taller banks, CTS     veena_crg  328f44b  clock tree        +22.3     0           5.5        n/a       n/a       not read
verdicts, taller banks, route   veena_crg  328f44b  global route      -26.7     -151.1      5.4        0         n/a       not read
verdicts, taller banks, DRT     veena_crg  328f44b  route, stopped    n/a       n/a         n/a        0         18,915    not read
verdicts, M2 and M3 off, place  veena_crg  199721d  placement         +19.7     0           31.7       n/a       n/a       7,646
verdicts, M2 and M3 off, CTS    veena_crg  199721d  clock tree        +22.3     0           5.5        n/a       n/a       not read
verdicts, M2 and M3 off, route  veena_crg  199721d  global route      -51.9     -430.1      -17.0      0         n/a       not read
verdicts, M2 and M3 off, DRT    veena_crg  199721d  route             -82.7     -713.2      -27.0      0         0 router  not read
verdicts, ECO with pin access   veena_crg  72f71dc  ECO, GDS          -9.9      -9.9        0.0        0         0 router  not read
verdicts, lane sign-off again   crg_lane   72f71dc  sign-off          +13.9     0           +9.1       0         0         1,495
verdicts, top sign-off          veena_crg  72f71dc  sign-off          -9.2      -9.2        +0.04      0         0         8,026
verdicts, ECO pass 2 on setup   veena_crg  f4892cd  ECO, GDS          +4.3      0           1.9        0         0 router  not read
verdicts, top sign-off again    veena_crg  f4892cd  sign-off          +4.3      0           +1.9       0         0         8,027
make, empty folder, top GDS     veena_crg  b43de38  ECO, GDS          +4.3      0           1.9        0         0 router  not read
==============================  =========  =======  ================  ========  ==========  =========  ========  ========  ===============

Records:

- runs/trial-synthesis.rst: the slot count of 1,280.
- runs/lane-first-pass.rst: the lane from synthesis to its routed database.
- runs/lane-stitch-equivalence.rst: the scan stitcher that broke 18 registers, and its fix.
- runs/top-placement.rst: the top's placement and its worst paths.
- runs/lane-second-pass.rst: the lane routed again with the fixed stitcher, and its drop.
- runs/lane-power-grid.rst: the grid variants judged by their drop, the rail-following M8 straps, and the stacks along the macro pins and at the rail ends that brought the lane's drop under 0.5%.
- runs/lane-third-pass.rst: the lane routed on the new grid.
- runs/top-clock-tree.rst: the top's first clock tree, its arrivals and why hold repair could not close it; the second pass with the port buffer at the pin, gate taps and macros hung in one batch, and the lanes moved onto the track grid.
- runs/top-clock-tree.rst also holds the lighter trunk of ffb0521 that brought the tree to about 333 ps, and the delayed taps moved beside the repeaters (e83fde7).
- runs/top-routing.rst: where the top's global routing overflowed and why, the shortened wires that removed it, the detailed routings, the first routed top, the far banks' spread, the first clean routing and the ECO that stopped on it, the router's stop on an unchanged database, and the tenth routing with the port buffers at their pins, its ECO, sign-off run and scripts.
- runs/top-signoff.rst: the first and second sign-off runs of the routed top and the project's own scripts on them.
- runs/top-clock-trim.rst: where the tenth routing's tree went late (the far trunk off M6), the grid with fewer SRAM stacks that did not help, the clock trim before the ECO and its three forms, the ECO's second pass in a session of its own, and the sign-off run and scripts on the result.
- runs/top-far-trunk.rst: the far taps' trunk legs kept off the banks, the clock trim's swap of a chain's driver, the ``make signoff`` run in a new clone whose ECO stopped on DRT-1231, and the routed top without its ECO through sign-off.
- runs/top-make-signoff.rst: the whole-block ECO under make with slew repair on the extracted wires, the late bank 0 verdict rows and the stage that swaps their delay cell for its SLVT twin, and the recorded sign-off and ``make signoff`` on the result.
- runs/make-signoff-empty.rst: the first ``make signoff`` that built every stage of both levels in an empty build folder, with the same layouts and figures as the run before.
- runs/top-review-draws.rst: why the ECO's first pass reported 4 ps more hold miss than the second, four more draws of the DRC windows, and a second draw of mutants, whose top survivor got a check in the ``core_reset`` test.
- runs/top-eco-access.rst: the cause of the router's DRT-1231 stop on a routed database, and the ECO that routes only the changed nets and those that touch a pin outside its access points.
- runs/top-rebuild.rst: both levels built again with the lane's early input budget, the reduced stream's control pins in the middle of the notch's edge, no SRAM pin band, the incremental ECO and the late stage only over the limit, with sign-off and the project's scripts on the result.
- runs/top-drc-windows.rst: the DRC window draws on the rebuilt top, the windows each reached and what was left unchecked.
- runs/release-1.0.rst: release 1.0, built at commit b9d9ee5 in a new clone with an empty build folder by ``make signoff`` and ``make handoff``, its stage times, verdicts, release runs and figures, and its sameness with the rebuild.
- runs/lane-supply-pads.rst: the lane's supply pads on its context macro pins cut to 72 nm, which cleared the top's M4.W.3 markers in the lanes, the rebuilt lane's sign-off and three DRC draws of the top.
- runs/ingress-verdicts.rst: the mend that gives every ingress packet a verdict, the test that failed before it, the placement stage's crash and the outlines held at the RTL freeze, the lane's sign-off, the top's misses through global routing, the buffers of global placement left behind their units, the wider controller strips of the west banks and their detailed routing, the even rows in the strips, the taller west banks, global routing kept off M2 and M3, which let the top route clean, the ECO's router stop and its pin access, the routed top's sign-off and scripts, and the ECO's second pass on setup.
- runs/lane-reset-count.rst: the ``core_reset`` check that a lane counts no failed packet that a reset discarded, the lost reset that it catches, and the gate-level runs of both levels built again by make from an empty folder.
- runs/lane-stray-verdicts.rst: the ``core_reset`` check that no verdict in a lane's last stages outlives a core reset, by a use of every slot with no ingress packet after each reset, and the lost resets of the lane's end check that it catches.

runs/signoff.csv holds the main figures of the last whole sign-off runs that were recorded, written by ``signoff run NAME.toml --record``: the lane's from the ingress verdicts build at commit 72f71dc, where they equal those of 908a0bb, and the top's from the same build with the ECO's second pass of commit f4892cd (runs/ingress-verdicts.rst). The record check compares later runs with them.
