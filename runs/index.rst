===============
ISOBAR-DPA runs
===============

The runs that decided something are listed in the following table, newest
last. Slack is at SS in func mode (setup) and at FF (hold, from the clock tree
on), in ps. Overflow is global-route overflow, DRC the router's violation
count, and area the standard-cell area in um2. Each run is described in the
record named in its last column.

=====  ==========  ==============  ===========  ======  ======  ========  ===  ======  ========================
Run    Level       Stage reached   WNS          TNS     Hold    Overflow  DRC  Area    Record
=====  ==========  ==============  ===========  ======  ======  ========  ===  ======  ========================
R1     dpa_tile    synthesis       -44 (est.)   n/a     n/a     n/a       n/a  1,927   first_synthesis.rst
R2     isobar_dpa  synthesis       n/a          n/a     n/a     n/a       n/a  2,900   first_synthesis.rst
R3     dpa_tile    placement       +10.7        0       +11.0   n/a       n/a  1,927   tile_placement.rst
R4     isobar_dpa  placement       -108.5       n/a     n/a     n/a       n/a  n/a     top_placement.rst
R5     isobar_dpa  placement       +59.8        0       +16.2   0         n/a  4,357   top_placement.rst
R6     dpa_tile    clock tree      +5.4         0       +7.8    n/a       n/a  n/a     tile_routing.rst
R7     dpa_tile    detailed route  +13.3        0       +8.0    0         0    2,275   tile_routing.rst
R8     dpa_tile    sign-off        +10.4        0       +7.3    0         0    2,275   tile_routing.rst
R9     isobar_dpa  detailed route  +78.6        0       +8.1    0         0    58,403  top_routing.rst
R10    isobar_dpa  sign-off slack  +69          0       -4.2    0         0    58,403  top_routing.rst
R11    isobar_dpa  detailed route  +59.7        0       +1.1    0         0    58,824  first_signoff.rst
R12    dpa_tile    sign-off        +10.4        0       +7.3    0         0    2,275   first_signoff.rst
R13    isobar_dpa  sign-off        +63.4        0       +5.2    0         0    5,578   first_signoff.rst
R14    dpa_tile    sign-off        +10.4        0       +7.3    0         0    2,275   first_signoff.rst
R15    isobar_dpa  sign-off        +63.4        0       +5.2    0         0    5,578   first_signoff.rst
R16    both        correlation     +10.4/+63.4  0       +7.3    0         0    n/a     closure.rst
R17    dpa_tile    slack           +10.6        0       +9.0    0         0    n/a     closure.rst
R18    isobar_dpa  final, failed   -66.7        n/a     +11.4   0         0    n/a     closure.rst
R19    dpa_tile    sign-off        +10.4        0       +7.3    0         0    2,275   closure.rst
R20    isobar_dpa  sign-off        +63.4        0       +5.2    0         0    5,578   closure.rst
R21    both        mutant draws    n/a          n/a     n/a     n/a       n/a  n/a     closure.rst
R22    both        mutant draws    n/a          n/a     n/a     n/a       n/a  n/a     closure.rst
R23    dpa_tile    DRC draws       n/a          n/a     n/a     n/a       0    n/a     closure.rst
R24    isobar_dpa  DRC draws       n/a          n/a     n/a     n/a       0    n/a     closure.rst
R25    both        own checks      +17.8 flat   0       +6.9    n/a       n/a  n/a     closure.rst
R26    both        release         +10.4/+63.4  0       +5.2    0         0    5,578   closure.rst
R27    dpa_tile    sign-off        +10.2        0       +10.8   0         0    2,187   release_1_1.rst
R28    isobar_dpa  attempts a-k    see record   n/a     n/a     0         n/a  n/a     release_1_1.rst
R29    isobar_dpa  sign-off        +40.6        0       +11.6   0         0    4,539   release_1_1.rst
R30    isobar_dpa  DRC draws       n/a          n/a     n/a     n/a       0    n/a     release_1_1.rst
R31    both        own checks      +30.3 flat   0       +11.1   n/a       n/a  n/a     release_1_1.rst
R32    both        correlation     +10.2/+40.6  0       +11.6   0         0    n/a     release_1_1.rst
R33    both        release 1.1     +10.2/+40.6  0       +10.8   0         0    4,539   release_1_1.rst
R34    both        builds a-e      see record   n/a     n/a     0         0    n/a     release_1_2.rst
R35    both        sign-off        +10.4/+26.6  0       +11.5   0         0    4,776   release_1_2.rst
R36    isobar_dpa  DRC draws       n/a          n/a     n/a     n/a       0    n/a     release_1_2.rst
R37    both        correlation     +10.4/+26.6  0       +11.5   0         0    n/a     release_1_2.rst
R38    both        release 1.2     +10.4/+26.6  0       +11.5   0         0    4,776   release_1_2.rst
R39    isobar_dpa  ECO, sign-off   +26.4        0       +11.2   n/a       0    4,776   release_1_3.rst
R40    both        release 1.3     +10.4/+26.4  0       +11.2   0         0    4,776   release_1_3.rst
R41    isobar_dpa  slow check      -1.5         n/a     +12.6   0         0    n/a     release_1_4.rst
R42    isobar_dpa  builds to R49d  see record   n/a     n/a     n/a       n/a  n/a     release_1_4.rst
R50    both        sign-off        +10.4/+11.4  0       +5.7    0         0    4,726   release_1_4.rst
R51    isobar_dpa  builds R51-R52  see record   n/a     n/a     n/a       n/a  n/a     release_1_4.rst
R53    isobar_dpa  builds to R61   see record   n/a     n/a     n/a       n/a  n/a     release_1_4.rst
R62    isobar_dpa  sign-off        +32.1        0       +5.75   0         0    4,729   release_1_4.rst
R63    isobar_dpa  sign-off        +32.0        0       +5.7    0         0    4,599   release_1_4.rst
R64    isobar_dpa  builds to R64b  see record   n/a     n/a     n/a       n/a  n/a     release_1_4.rst
R65    isobar_dpa  sign-off part   +31.7        0       +6.0    0         0    4,605   release_1_4.rst
R66    isobar_dpa  sign-off        +31.7        0       +6.0    0         0    4,605   release_1_4.rst
R67    both        release 1.4     +10.4/+31.7  0       +6.0    0         0    4,605   release_1_4.rst
R68    isobar_dpa  1.3 rebuilt     +26.4        0       +11.2   n/a       n/a  n/a     release_1_4.rst
R69    isobar_dpa  slow check      -5.4         -5.4    n/a     0         0    n/a     release_1_4.rst
R70    isobar_dpa  DRC draws       n/a          n/a     n/a     n/a       0    n/a     release_1_4.rst
R71    both        rebuilt, part   +10.4/+31.7  0       +6.0    n/a       n/a  n/a     release_1_4.rst
=====  ==========  ==============  ===========  ======  ======  ========  ===  ======  ========================

R4 and R5 differ only in where the broadcast registers stand. R1 is the
synthesis tool's own estimate with ideal clocks.

R11's slack is sign-off's, before the fast-corner hold round. The top's area
is the flow's design area, standard cells and tiles together, up to R11, and
sign-off's cell area of the top's own cells from R13 on. R16 gives sign-off's
setup of both levels and the tile's hold; R18 gives the flow's timing of its
last attempt, setup at SS alone and hold at FF. R13 failed on the GDS merge
and the structure check, R14 passed the tile and the top's LVS, and R15 is
the first passing whole run of the top.

RTL freeze
==========

The RTL was frozen at commit ``3cadd41`` for runs R8 to R40, and none of
them asked for an RTL change. Release 1.3's change (R39, R40) was a patch
applied to copies of ``rtl/``. Release 1.4 rebuilds the top's base layers,
and a base-layer revision carries every metal change before it, so that
patch is part of ``rtl/`` and ``tb/`` from R41 on, with the tile's files
unchanged. The revision is built and signed off in whole as R50, R63 and
R66, and released as R67 (run record of release 1.4).
