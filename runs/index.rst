=====================
Multangular-SLDC Runs
=====================

------------
1  Run table
------------

Every run that decided something is listed below, with its record. Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup
uncertainty, and with ideal clocks before the clock tree. Hold is at the
fast corner unless the column says otherwise. Area is the standard-cell
area placed in the core, macros excluded. Figures that rest on the SRAM
Liberty views are estimates until the parasitics are extracted.

=====  ==========  ==================  =========  ======  ==============  ==========  =====  ===========  =============================
Run    RTL commit  Stage reached       WNS (ns)   TNS     Hold WNS (ns)   Overflow    DRC    Area (um2)   Record
=====  ==========  ==================  =========  ======  ==============  ==========  =====  ===========  =============================
B1     a5710ff     bench               n/a        n/a     n/a             n/a         n/a    n/a          `03-workload-throughput.rst`
B2     bd85c38     bench               n/a        n/a     n/a             n/a         n/a    n/a          `03-workload-throughput.rst`
B3     8a0e45e     bench               n/a        n/a     n/a             n/a         n/a    n/a          `03-workload-throughput.rst`
B4     ddd6d9d     bench, mutants      n/a        n/a     n/a             n/a         n/a    n/a          `04-mutants.rst`
P1     bd85c38     synthesis           n/a        n/a     n/a             n/a         n/a    1,202,776    `01-trial-synthesis.rst`
P2     bd85c38     global placement    +0.10      0.00    -0.66 (slow)    12.9% est.  n/a    n/a          `02-trial-placement.rst`
P3     bd85c38     detailed placement  +0.04      0.00    -0.66 (slow)    n/a         n/a    1,378,082    `02-trial-placement.rst`
P4     0496c64     detailed placement  +0.10      0.00    -0.61 (slow)    14.1% est.  n/a    1,431,465    `05-placement-pairs-scan.rst`
R1     662112c     GDS, sign-off       +0.128     0.00    -0.203 (slow)   0           0      1,659,486    `06-first-routed-run.rst`
R2     6c441fd     GDS, sign-off       +0.136     0.00    +0.050          0           0      1,668,321    `07-second-routed-run.rst`
R3     3769092     GDS, sign-off       +0.187     0.00    +0.054          0           0      1,685,353    `08-third-routed-run.rst`
R4     b9a8fc6     GDS, sign-off       +0.187     0.00    +0.054          0           0      1,685,367    `09-fourth-routed-run.rst`
1.0    b9a8fc6     release sign-off    +0.187     0.00    +0.054          0           0      1,685,367    `10-release.rst`
R5     3aa8ae5     GDS, sign-off       +0.187     0.00    +0.054          0           0      1,685,367    `12-rebuild-1.0.rst`
E1     e31a41d     ECO, sign-off       -4.794     -73.09  n/a             n/a         n/a    n/a          `11-eco1.rst`
E2     d7be23e     ECO, sign-off       +0.187     0.00    +0.054          n/a         0      1,685,697    `11-eco1.rst`
E3     d7be23e     ECO, sign-off       +0.187     0.00    +0.054          n/a         0      1,685,697    `13-release-1.1.rst`
1.1    d7be23e     release sign-off    +0.187     0.00    +0.054          n/a         0      1,685,697    `13-release-1.1.rst`
M1     f33304f     bench, mutant 109   n/a        n/a     n/a             n/a         n/a    n/a          `14-mutant-109.rst`
E4     f7ae785     ECO, sign-off,      +0.187     0.00    +0.054          n/a         0      1,685,697    `15-release-1.2.rst`
                   extra DRC
L1     c0e1e90     global route,       -0.044     -0.12   +0.102 (macro)  43          n/a    n/a          `15-release-1.2.rst`
                   stopped
C1     49f6db9     1.0 sign-off; 1.1   +0.187     0.00    +0.054          46 (1.2)    0      1,685,367    `16-release-1.2.rst`
                   and 1.2 stopped
L2     aecf4f4     routing repair,     n/a        n/a     +0.100 (macro)  0           n/a    n/a          `16-release-1.2.rst`
                   stopped
L3     6c67593     GDS, sign-off       -0.555     -10.86  -0.002          0           0      1,544,894    `17-release-1.2.rst`
                   failed
C2     6c67593     stopped (1.0 and    n/a        n/a     n/a             n/a         n/a    n/a          `17-release-1.2.rst`
                   1.2 routing)
L4     3d8b56d     GDS, sign-off       -0.149     n/a     +0.057          0           0      1,555,892    `17-release-1.2.rst`
                   failed (first
                   timing pass)
C3     af98f7f     stopped (1.2        n/a        n/a     n/a             0 (1.2)     n/a    n/a          `18-release-1.2.rst`
                   routing repair)
L5     833dc5c     GDS, sign-off       -0.001     -0.001  +0.051          0           0      1,555,820    `18-release-1.2.rst`
                   failed (setup,
                   antenna)
C4     8d866ae     stopped (1.0        n/a        n/a     n/a             n/a         n/a    n/a          `18-release-1.2.rst`
                   sign-off, 1.2
                   clock repair)
B5     86fe86f     bench on 1.1 and    n/a        n/a     n/a             n/a         n/a    n/a          `19-release-1.3.rst`
                   1.3 RTL
R6     86fe86f     GDS, sign-off       -0.077     -0.08   +0.044          0           0      1,677,569    `19-release-1.3.rst`
                   failed (setup)
R7     e9042cc     GDS, sign-off       -0.089     -0.09   +0.043          0           0      1,677,843    `19-release-1.3.rst`
                   failed (setup)
R8     943e4d5     GDS, sign-off       +0.083     0.00    +0.051          0           0      1,677,895    `19-release-1.3.rst`
1.3    943e4d5     release sign-off    +0.083     0.00    +0.051          0           0      1,677,895    `19-release-1.3.rst`
C5     943e4d5     GDS, sign-off       +0.083     0.00    +0.051          0           0      1,677,895    `20-rebuild-1.3.rst`
D1     de9beec     routed repairs,     n/a        n/a     n/a             0           n/a    n/a          `21-release-1.4.rst`
                   input diodes
                   failed (17 pins)
D2     d9beacb     electrical          n/a        n/a     n/a             n/a         n/a    n/a          `21-release-1.4.rst`
                   repair, 159
                   diodes too many
D3     ad21015     electrical          n/a        n/a     n/a             n/a         n/a    n/a          `21-release-1.4.rst`
                   repair: fanout,
                   routing faults
D4     bbcf193     global route,       n/a        n/a     n/a             n/a         n/a    n/a          `21-release-1.4.rst`
                   15 fanout
D5     56f7f56     stopped in          n/a        n/a     n/a             n/a         n/a    n/a          `21-release-1.4.rst`
                   global route
                   (padding check)
R9     42c5278     GDS, sign-off       +0.142     0.00    +0.053          0           0      1,694,724    `21-release-1.4.rst`
                   (macro lead
                   missed)
R10    ff87f6a     GDS, sign-off       +0.163     0.00    +0.050          0           0      1,691,240    `22-release-1.4.rst`
                   failed (2 opens)
R11    8292499     GDS, sign-off       +0.163     0.00    +0.050          0           0      1,691,240    `22-release-1.4.rst`
                   (clock layer
                   rule failed)
R12    754de67     GDS, sign-off       +0.163     0.00    +0.050          0           0      1,691,240    `22-release-1.4.rst`
1.4    754de67     release sign-off    +0.163     0.00    +0.050          0           0      1,691,240    `22-release-1.4.rst`
=====  ==========  ==================  =========  ======  ==============  ==========  =====  ===========  =============================

The overflow of P2 and P4 is the global placer's routability estimate (share
of tiles over capacity), not a global route. From R1 on, timing is sign-off's
on extracted parasitics with the clock tree built, the overflow is the global
router's, DRC counts the markers of the kit's deck, and the area includes
the clock tree, repair, diode and tie cells. The RTL commit of R1 to R4 is the
commit of its flow, and their RTL is that of B4.

R5 rebuilt release 1.0 from an empty ``build/``. E1 to E3 are functional
ECO 1 on 1.0's final database; their global routing is incremental, so no
overflow figure applies. E1's RTL commit is that of its scripts, and E1's
TNS is the sum over its 31 failing endpoints. Its hold and DRC figures were not kept,
since its sign-off was stopped once the ECO was changed.

L4's TNS was not kept: sign-off's report lists only the five worst paths.
L5's figures come from its sign-off after the legalization stage; its
stages up to the antenna repair are C3's, built from an empty ``build/``.

R6 to R8 are release 1.3, a new layout of the patched RTL by the flow. R6
ran from an empty flow folder, R7 from R6's placement and R8 from R7's
clock repair, each stage where its inputs' content had changed.

C1 is ``make signoff`` of a clean checkout with an empty ``build/``; its
timing, DRC and area are 1.0's sign-off, and its overflow that of 1.2's
global routing.

C5 is ``make signoff`` of a clean checkout of commit ``787f4d2``, whose RTL
patches, flow and sign-off configuration are those of ``943e4d5``, with an
empty ``build/``. Its databases equal R8's, stage for stage.

D1 to D5 and R9 are release 1.4, release 1.3's RTL laid out with the input
diodes; each starts from the clock tree database, which equals R8's. Their
commit is that of their flow; D3 ran in a second checkout. D1 to D4 were
stopped once they had shown their fault, and D5 stopped itself. R9 passed
sign-off and missed the macro clock lead in the project's clock report.

R10 to R12 are release 1.4 with a clock root for each history macro. R10
and R11 are each ``make signoff`` of a clean checkout of its commit with an
empty ``build/``. R10 failed sign-off on two nets that the antenna repair's
legalization left open; R11 passed sign-off and failed the project's clock
layer rule on three tree nets. R12 is R11's folder run on from the timing
stage with a second clock pass; it is the signed-off layout of release
1.4.
