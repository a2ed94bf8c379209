Haro-FCM runs
=============

Each row is one run of the flow or of sign-off, with the commit it was made
from and the furthest stage it reached. Timing figures are in ns, from the
worst mode and corner of that stage (setup at slow, hold at fast), and a
dash marks a figure the stage does not give. Overflow is the global
router's count of edges short of real tracks, with the tracks over its
adjusted capacity in brackets. The DRC count is the detailed router's or,
from sign-off on, the kit's deck. Area is the core area in mm² with the
utilization: as the specification counts it (scan-netlist cells and
macros) for placement runs, and as sign-off counts it (every placed cell,
clock tree and repair buffers included) from the clock tree on. The rule counts are the clock-trunk, padding and
reserved-track violations from the rule script, and every one must be
zero. A run that decided something has its own record in this folder,
named in the last column. Decap-1 ran the kit's deck without its extra
and density rules, and its 3,072 markers are off-grid pins inside the
kit's single-port SRAM layouts, which base-1's GDS has as well.

========== ======== ============== ======== ======== ======== ========== ===== ============ ============ ==========
run        commit   stage reached  WNS      TNS      hold     overflow   DRC   area         rules        record
========== ======== ============== ======== ======== ======== ========== ===== ============ ============ ==========
place-1    608fec8  placement      0.940    0.000    -0.289   -          -     2.306, 66.9% -            place-first
synth-32   2febe18  synthesis      0.002    -        -        -          -     -            -            synthesis
synth-24   2febe18  synthesis      0.005    -        -        -          -     -            -            synthesis
route-1    none     ECO            0.852    0.000    0.048    0 (1825)   0     2.306, 70.1% 42, 0, 0     route-first
route-2    976ee12  ECO            0.470    0.000    0.069    0          0     2.306, 65.5% 3, 0, 0      route-first
route-3    3b1b4a7  ECO            0.887    0.000    0.062    0 (971)    0     2.581, 58.6% 3, 0, 0      route-corners
route-4    none     ECO            0.658    0.000    0.070    0 (971)    0     2.581, 58.6% 3, 0, 0      route-corners
route-5    cc8d5b5  global route   -0.558   -        -        0 (1311)   -     2.581, -     -            route-strips
route-6    none     ECO            0.324    0.000    0.080    0 (1311)   0     2.581, 59.4% 3, 0, 0      route-strips
route-7    none     ECO            0.644    0.000    0.085    0 (1280)   0     2.581, 59.3% 3, 0, 0      route-strips
route-8    2fa07fb  ECO            0.644    0.000    0.085    0 (1280)   0     2.581, 59.3% 3, 0, 0      route-strips
place-2    d11dcac  placement      0.894    0.000    -0.288   -          -     2.581, 56.0% -            -
sign-1     3a8f5b7  sign-off       0.852    0.000    0.048    -          0     2.306, 70.1% 42, 0, 0     signoff-first
sign-2     da41090  sign-off       0.324    0.000    0.080    -          0     2.581, 59.4% 3, 0, 0      signoff-clean
sign-3     0032220  sign-off       0.644    0.000    0.085    0 (1280)   0     2.581, 59.3% 0, 0, 0      signoff-final
sign-4     d434c2e  sign-off       0.644    0.000    0.085    0 (1280)   0     2.581, 59.3% 0, 0, 0      signoff-final
place-3    8a0a917  placement      -1.432   -974.687 -0.279   -          -     2.581, 55.2% -            signoff-review
route-9    8a0a917  ECO            0.672    0.000    0.044    18 (2784)  0     2.581, -     -            signoff-review
sign-5     8429a5f  sign-off       0.673    0.000    0.038    18 (2784)  0     2.581, 58.2% 0, 0, 0      signoff-review
route-10   none     global route   -1.062   -        0.100    1 (2598)   -     2.581, -     -            signoff-review
route-11   9cfcea4  ECO            0.672    0.000    0.063    18 (2784)  0     2.581, -     -            signoff-review
sign-6     9cfcea4  sign-off       0.673    0.000    0.069    18 (2784)  0     2.581, 58.2% 0, 0, 0      signoff-review
base-1     6422210  ECO            0.672    0.000    0.063    18 (2784)  0     2.581, -     -            loop-buffer-corner
route-12   58e2ee9  ECO            1.084    0.000    0.072    0 (55)     0     2.581, -     -            loop-buffer-corner
route-12v  none     ECO            1.211    0.000    -        0 (55)     0     2.581, -     -            loop-buffer-corner
route-13   7af4704  ECO            1.300    0.000    0.064    0          0     2.581, -     -            loop-buffer-corner
route-14   b1ed2fb  ECO            1.210    0.000    0.066    0 (70)     0     2.581, -     -            loop-buffer-corner
sign-7     2d42cc4  sign-off       1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      loop-buffer-corner
sign-8     15c3772  sign-off       1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      loop-buffer-corner
decap-1    none     finish         -        -        -        18 (2784)  3072  2.581, -     0, 0, 0      decap
decap-2    none     ECO            0.673    0.000    0.063    18 (2784)  0     2.581, -     0, 0, 0      decap
gates-1    6422210  sign-off slack 0.673    0.000    0.069    -          -     2.581, -     -            clock-gates
handoff-1  f3521f2  hand-off views 0.673    0.000    0.069    -          -     2.581, -     0, 0, 0      handoff-views
sign-9     7414368  sign-off       1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      signoff-closure
handoff-2  7414368  hand-off views 1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      handoff-views
sign-10    8a4966c  sign-off       1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      release-1
release-1  8a4966c  release        1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      release-1
handoff-3  8a4966c  hand-off views 1.394    0.000    0.076    0 (70)     0     2.581, 58.0% 0, 0, 0      release-1
route-15   10aa731  ECO            1.229    0.000    0.075    0 (45)     0     2.581, -     -            ports-and-slices
sign-11    10aa731  sign-off       1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      ports-and-slices
sign-12    cf4299b  sign-off       1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      release-1.1
release-2  cf4299b  release        1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      release-1.1
handoff-4  cf4299b  hand-off views 1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      release-1.1
record-1   cf4299b  sign-off       1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      release-1.1
eco1-1     none     ECO            -0.559   -        -        -          0     2.581, -     -            functional-eco
eco1-2     none     ECO            -0.294   -        -        -          0     2.581, -     -            functional-eco
eco1-3     none     ECO            0.183    -        0.028    -          0     2.581, -     -            functional-eco
eco1-4     d637cd2  ECO            0.211    -        0.075    -          0     2.581, -     -            functional-eco
sign-13    d637cd2  sign-off       0.298    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      functional-eco
eco1-5     none     ECO            -2.880   -        0.075    -          0     2.581, -     -            functional-eco
eco1-6     6d33b47  ECO            0.276    -        0.075    -          0     2.581, -     -            functional-eco
eco1-7     none     ECO            -0.377   -        0.075    -          0     2.581, -     -            functional-eco
eco1-8     b666f73  ECO            0.360    -        0.075    -          0     2.581, -     -            functional-eco
sign-14    b666f73  sign-off       0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      functional-eco
sign-15    a838076  sign-off       1.242    0.000    0.085    0 (45)     0     2.581, 58.0% 0, 0, 0      release-1.2
sign-16    a838076  sign-off       0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      release-1.2
release-3  a838076  release        0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      release-1.2
handoff-5  a838076  hand-off views 0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      release-1.2
pwr-1      dc193d2  sign-off slack 1.322    0.000    0.063    -          -     2.581, -     -            clock-gating
pwr-2      99cb036  sign-off       1.386    0.000    0.073    -          -     2.581, 58.2% -            clock-gating
pwr-3      none     sign-off slack 1.330    0.000    0.047    -          -     2.581, -     -            clock-gating
pwr-4      00962c1  sign-off       1.276    0.000    0.085    -          0     2.581, 59.2% -            clock-gating
sign-17    5fa5c90  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      clock-gating
pwr-5      none     sign-off slack 1.355    0.000    0.040    -          -     2.581, -     -            clock-gating
sign-18    f0e3ffe  sign-off       0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      release-1.3
sign-19    f0e3ffe  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.3
sign-20    75d022c  sign-off       0.521    0.000    0.085    -          0     2.581, 58.1% 0, 0, 0      release-1.3
sign-21    75d022c  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.3
release-4  75d022c  release        1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.3
handoff-6  75d022c  hand-off views 1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.3
eco2-1     none     ECO            1.009    0.000    0.071    -          0     2.581, -     0, 0, 0      metal-eco
ver-1      none     sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      metal-eco
ver-2      c48bdce  sign-off bench -        -        -        -          -     -            -            verification-closure
cov-raw    799523c  sign-off bench -        -        -        -          -     -            -            verification-closure
ver-3      799523c  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      verification-closure
sign-22    e5c3816  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.4
sign-23    e5c3816  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.4
release-5  e5c3816  release        1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.4
handoff-7  e5c3816  hand-off views 1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.4
grade-0    bed7d59  sign-off       0.157    0.000    0.054    0 (142)    0     2.581, 59.3% 0, 0, 0      speed-grade
grade-1    none     sign-off       0.099    0.000    0.084    0 (36)     0     2.581, 59.3% 0, 0, 0      speed-grade
grade-2    none     ECO            0.179    0.000    0.088    0 (162)    0     2.581, -     -            speed-grade
grade-3    2d8ac37  sign-off       0.172    0.000    0.090    0 (162)    0     2.581, 59.3% 0, 0, 0      speed-grade
sign-24    3a92e0c  sign-off       1.134    0.000    0.080    -          0     2.581, 59.5% 0, 0, 0      release-1.5
sign-25    3a92e0c  sign-off       0.172    0.000    0.090    -          0     2.581, 59.3% 0, 0, 0      release-1.5
release-6  3a92e0c  release        0.172    0.000    0.090    -          0     2.581, 59.3% 0, 0, 0      release-1.5
handoff-8  3a92e0c  hand-off views 0.172    0.000    0.090    -          0     2.581, 59.3% 0, 0, 0      release-1.5
fix-0      none     sign-off       0.241    0.000    0.097    -          0     2.581, 59.2% -            release-1.6
fix-1      8f24c69  sign-off       0.205    0.000    0.065    -          0     2.581, 59.3% 0, 0, 0      release-1.6
cmp-15     0ccdb68  sign-off       0.172    0.000    0.090    0 (162)    0     2.581, 59.3% 0, 0, 0      release-1.6
fix-2      ed079ec  sign-off       0.204    0.000    0.087    0 (28)     0     2.581, 59.4% 0, 0, 0      release-1.6
sign-26    e44e581  sign-off       0.204    0.000    0.087    -          0     2.581, 59.4% 0, 0, 0      release-1.6
release-7  e44e581  release        0.204    0.000    0.087    -          0     2.581, 59.4% 0, 0, 0      release-1.6
handoff-9  e44e581  hand-off views 0.204    0.000    0.087    -          0     2.581, 59.4% 0, 0, 0      release-1.6
========== ======== ============== ======== ======== ======== ========== ===== ============ ============ ==========
