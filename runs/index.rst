Runs
====

Each run below is recorded with its commit. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty. A dash
means the stage was not reached. The records of runs that decided
something are the ``.rst`` files beside this one.

====== ======== ========= ============ ========= ========= ====== ========== ======= ===========
Run    Commit   Level     Stage        WNS (ps)  TNS (ps)  Hold   Overflow   DRC     Area (um2)
====== ======== ========= ============ ========= ========= ====== ========== ======= ===========
S01    c585ebb  tile      synthesis    -239      --        --     --         --      7,751
P01    0a97c1b  tile      placement    -88       -8,584    --     --         --      5,387
P02    8a1a787  tile      placement    +30.3     0         --     --         --      5,505
R01    226f4dd  tile      routed       -7.7      -28       7.0    0          0       5,861
R02    8a1a787  tile      sign-off     +34.9     0         4.4    0          0       5,935
R03    8a1a787  tile      sign-off     +25.5     0         10.5   0          0       5,972
T01    6a6a1bf  top       routed       +52.2     0         7.0    0          0       79,284
T01    6a6a1bf  top       sign-off     +59.5     0         -43.7  0          --      79,284
R04    e0c577d  tile      routed       +15.8     0         10.8   0          0       6,028
R04    9a7273e  tile      sign-off     +16.6     0         9.4    0          0       --
R05    4bd2cef  tile      sign-off     +28.1     0         9.3    0          0       5,913
T02    4bd2cef  top       placement    +101.0    0         --     --         --      79,006
T02    4bd2cef  top       routed       +1.3      0         9.5    0          0       79,293
T02    4bd2cef  top       sign-off     +69.9     0         9.2    0          0       79,293
T03    b6f04bc  top       routed       +3.1      0         9.4    0          0       79,280
T03    4d41362  top       sign-off     +70.8     0         9.2    0          0       79,280
R06    902c222  tile      sign-off     +28.1     0         9.3    0          0       5,913
T04    902c222  top       sign-off     +70.8     0         9.2    0          0       79,280
V01    902c222  both      release      +28.1     0         9.2    0          0       --
R07    edd2dc7  tile      routed       +12.8     0         10.1   0          0       5,926
T05    edd2dc7  top       routed       +60.4     0         9.1    0          0       79,156
R08    2c8e2d9  tile      sign-off     +3.4      0         9.2    0          0       5,745
T06    2c8e2d9  top       sign-off     +74.3     0         8.3    0          0       79,156
V02    2c8e2d9  both      release      +3.4      0         8.3    0          0       --
H01    20f10f2  both      tests, IR    --        --        --     --         --      --
R09    0c5431b  tile      sign-off     +3.4      0         9.2    0          0       5,745
T07    0c5431b  top       sign-off     +74.3     0         8.3    0          0       79,156
V03    0c5431b  both      release      +3.4      0         8.3    0          0       --
E01    06eb3bc  top ECO   sign-off     +73.7     0         7.7    0          0       79,216
E01    604bd28  top ECO   sign-off     +74.5     0         0.02   0          0       79,216
R10    604bd28  tile      sign-off     +3.4      0         9.2    0          0       5,745
T08    604bd28  top       sign-off     +74.3     0         8.3    0          0       79,156
E02    604bd28  top ECO   sign-off     +74.5     0         0.02   0          0       79,216
V04    604bd28  all       release      +3.4      0         0.02   0          0       --
R11    4a24a8d  tile      timing       +36.4     0         8.1    --         --      --
T09    4a24a8d  top       timing       +92.6     0         10.3   --         --      --
R12    4a24a8d  tile      sign-off     +36.4     0         8.1    0          0       5,728
T10    4a24a8d  top       sign-off     +92.6     0         10.3   0          0       79,308
V05    4a24a8d  both      release      +36.4     0         8.1    0          0       --
T11    ada2331  top       sign-off     +64.7     0         9.3    0          0       79,289
R13    516fdd1  tile      sign-off     +36.4     0         8.1    0          0       5,728
T12    516fdd1  top       sign-off     +64.7     0         9.3    0          0       79,289
V06    516fdd1  both      release      +36.4     0         8.1    0          0       --
R14    0b04a34  tile      sign-off     +36.4     0         8.1    0          0       5,728
T13    0b04a34  top       sign-off     +64.7     0         9.3    0          0       79,289
====== ======== ========= ============ ========= ========= ====== ========== ======= ===========

S01 is the 9 by 9 synthesis that set the patch size (record S01). P01 is
the first placement of the 7 by 7 tile (record P01).
P02 is the placement after the reduction was spread over two cycles
(record P02). M01 is the reference model's check against an exact matching
(record M01).
R01 is the first routed tile, on the placement of P01 (record R01). R02
and R03 are the routed tile of P02's RTL and its whole sign-off runs
(record R02). Their slack and hold are sign-off's, hold at the fast
corner, and the DRC column counts markers beyond those of a stock block.

T01 is the first routed top and its partial sign-off, whose hold miss was
in mode shift (record T01). R04 is the series of tile rebuilds to a clean
layout, R05 the tile's whole sign-off (SIGNOFF PASS), and T02 the top on
that tile with its whole sign-off and the project's own checks (records
R04, R05 and T02). Top areas are the design area of the spine with the
tiles' and SRAMs' footprints, as the router reports it; the tile's
sign-off area is its cell area. T02's routed setup figure is the router's
and includes the reset bypasses, which mode func does not time.

T03 is the series of top rebuilds that brought the tiles' port registers
to the spine's clock, and the top's power and IR drop with its tiles
counted (record T03); its sign-off row is a whole run that failed only
``levels`` and ``record``, because it read a tile run that had not
recorded the new figures. R06 and T04 are the whole sign-off runs of
``make signoff`` on a clean checkout of the release commit, both SIGNOFF
PASS, and V01 the release runs on that build (records R06, T04 and V01).
V01's setup column gives the tile's and its hold the worse of the two
levels.

R07 and T05 are the series of layouts of release 1.1's area and power
recovery at the tile and the top (records R07 and T05); their rows give the
router's figures of the last layout of each series, which is the release
build's. R08 and T06 are the whole sign-off runs of ``make signoff`` on a
clean checkout of the release 1.1 commit, and V02 the release runs on that
build (records R08, T06 and V02).

H01 checks the case of release 1.1.1's mutant streams against release 1.1's
mutant builds and gives the grid's headroom by superposition and the
tile's estimated power at the requirements' peak, on release 1.1's build
of the same design (record H01).

R09 and T07 are the whole sign-off runs of ``make signoff`` on a clean
checkout of the release 1.1.1 commit, and V03 the release runs on that
build, all SIGNOFF PASS (record V03). The design is release 1.1's, and
every recorded figure equals R08's and T06's.

E01 is the ECO of release 1.2 on the routed top of release 1.1.1, built on
an integration build that holds 1.1.1's clean build (record E01). Its
first row is the first complete ECO, whose sign-off passed and whose
targets check failed on the port register skew at ``u_tile7``; its second
is the ECO that keeps the new flip-flops off the port registers' clock
leaves. Both rows give sign-off's figures of the ECO's top, hold at the
fast corner.

R10, T08 and E02 are the whole sign-off runs of ``make signoff`` on a
clean checkout of the release 1.2 commit, and V04 the release runs of the
three configurations on that build, all SIGNOFF PASS (record V04). R10
and T08 rebuild release 1.1.1 and equal R09's and T07's figures; E02's
layout is E01's second.

R11 and T09 are the series of layouts of release 1.3 that ended at commit
4a24a8d, with spare cells at both levels, a new split of the link cycle
and the port register skew held to 15 ps (record R11). Their rows give
a sign-off run of the timing checks alone (``--only timing``) on the last
layout, hold at the fast corner. R12 and T10 are the whole sign-off runs
of ``make signoff`` on a clean clone of commit 4a24a8d, the first
release build of 1.3, and V05 the release runs of both levels on that
build, all SIGNOFF PASS (record V05). The release build gives the same setup and hold as R11 and T09.

T11 is the top of a release build of commit ada2331, whose pin stage
draws every top pin in its slot of release 1.1.1. It failed sign-off's
clock slew at one register and nothing else (record V06). R13 and T12 are
the whole sign-off runs of ``make signoff`` on a clean clone of commit
516fdd1, which mends the clock slew, and V06 the release runs of both
levels on that build, all SIGNOFF PASS (record V06). R13 equals R12, and
516fdd1 is release 1.3 in place of 4a24a8d.

R14 and T13 are the sign-off runs of ``make signoff`` with the sign-off
list of commit 0b04a34, whose ``ring_apply`` resets at every point of both
apply sweeps and decodes the probe after each, on a build of release 1.3's
design; both SIGNOFF PASS, with the slack, power and cells of R13 and
T12 and a bench list over its budget (record R14).
