====
Runs
====

Every run that decided something is listed below, in order. WNS and TNS are
setup slack of ``clk_core`` at the slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns
uncertainty), hold is the worst hold slack over both corners, overflow is the
count of global-route cells over their adjusted capacity, and area is the
standard-cell and SRAM area. A blank cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - S1
     - synthesis, 8, 6 and 4 lanes
     - 565d6c8
     -  
     -  
     -  
     -  
     -  
     - 3.48, 2.91, 2.22
     - sizing.rst
   * - S2
     - synthesis, 4 lanes
     - 7d0de95
     -  
     -  
     -  
     -  
     -  
     - 1.97
     - sizing.rst
   * - P1
     - placement, 4 lanes in the planned 2620 x 1870 outline
     - 7d0de95
     - -0.045
     -  
     -  
     -  
     -  
     - 2.27
     - placement.rst
   * - P2
     - placement, 62% outline, new SRAM arrangement
     - 0e3f0f5
     - -1.210
     - -20.411
     - -0.657
     -  
     -  
     - 2.27
     - placement.rst
   * - R1
     - detailed route
     - trial
     - -1.545
     - -1.545
     - -0.163
     - 814
     - 0
     -  
     - routing.rst
   * - R2
     - detailed route, GDS
     - 0e3f0f5
     - +0.234
     - 0.000
     - +0.102
     - 57
     - 0
     - 2.35
     - routing.rst
   * - SO1
     - whole sign-off, trial layout
     - trial
     - -0.007
     - -0.007
     - +0.094
     -  
     -  
     -  
     - signoff_1.rst
   * - SO2
     - sign-off timing and electrical groups, layout of R2
     - 0e3f0f5
     - +0.181
     - 0.000
     - +0.097
     -  
     -  
     -  
     - signoff_1.rst
   * - R3
     - detailed route, SRAM input buffers
     - a97faf0
     - +0.005
     - 0.000
     - +0.106
     - 30
     - 0
     -  
     - clock_tree.rst
   * - SO3
     - sign-off slack and electrical, layout of R3
     - a97faf0
     - +0.193
     - 0.000
     - +0.107
     -  
     -  
     -  
     - clock_tree.rst
   * - SO4
     - sign-off DRC, layout of R2
     - 0e3f0f5
     -  
     -  
     -  
     -  
     - 6 M1.e
     -  
     - clock_tree.rst
   * - C1
     - detailed route, lane copies, Metal1 ring
     - trial
     - +0.215
     - 0.000
     - +0.101
     - 36
     - 0
     - 2.39
     - clock_tree.rst
   * - C2
     - detailed route, SRAM clock pin buffers
     - trial
     - +0.198
     - 0.000
     - +0.099
     - 39
     - 1
     - 2.38
     - clock_tree.rst
   * - C3
     - detailed route, tree bound 0.20 ns
     - trial
     - +0.097
     - 0.000
     - +0.101
     - 70
     - 0
     - 2.38
     - clock_tree.rst
   * - C4
     - detailed route, tree buffers sized up
     - trial
     - +0.096
     - 0.000
     - +0.097
     - 67
     - 0
     - 2.38
     - clock_tree.rst
   * - C5
     - detailed route, slew bound 0.12 ns
     - trial
     - +0.052
     - 0.000
     - +0.102
     - 58
     - 0
     - 2.38
     - clock_tree.rst
   * - C6
     - detailed route, C5 with tree bound 0.30 ns
     - trial
     - +0.108
     - 0.000
     - +0.103
     - 55
     - 0
     - 2.39
     - clock_tree.rst
   * - M1
     - detailed route, lane and dump-valid copies
     - 31c718d
     - -0.247
     - -0.609
     - +0.108
     - 76
     - 0
     - 2.39
     - rtl_freeze.rst
   * - M2
     - detailed route, setup repair on extracted routes
     - a34bcab
     - +0.169
     - 0.000
     - +0.108
     - 76
     - 0
     - 2.39
     - rtl_freeze.rst
   * - D1
     - detailed route, delay-lock rebalance alone
     - trial
     - +0.270
     - 0.000
     - +0.105
     - 76
     - 0
     -  
     - rtl_freeze.rst
   * - E1
     - detailed route, evaluator weight copies
     - trial
     - +0.143
     - 0.000
     - +0.102
     - 95
     - 0
     - 2.43
     - rtl_freeze.rst
   * - R4
     - detailed route, GDS, frozen RTL and outline
     - 5270d16
     - +0.051
     - 0.000
     - +0.101
     - 106
     - 0
     - 2.42
     - rtl_freeze.rst
   * - SO5
     - whole sign-off, layout of R4
     - 5270d16
     - +0.207
     - 0.000
     - +0.079
     -  
     - 0
     -  
     - signoff_2.rst
   * - SO6
     - sign-off figures recorded, layout of R4
     - 5270d16
     - +0.207
     - 0.000
     - +0.079
     -  
     -  
     -  
     - signoff_2.rst
   * - C7
     - routed, tree taps at the nearest pin, frozen RTL
     - 1841c13
     - +0.189
     - 0.000
     - +0.099
     - 32
     - 0
     -  
     - closure.rst
   * - C10
     - routed, C7 with extraction rules for estimates (trial)
     - 1841c13
     - +0.061
     - 0.000
     - +0.106
     - 83
     - 0
     -  
     - closure.rst
   * - C11
     - routed, C10 with the tree evened out (trial)
     - 1841c13
     - +0.142
     - 0.000
     - +0.109
     - 80
     - 0
     -  
     - closure.rst
   * - F1
     - routed, evaluator rows, frozen tree script
     - e11a3e6
     - +0.053
     - 0.000
     - +0.085
     - 50
     - 0
     -  
     - closure.rst
   * - R5a
     - global route failed, rows and C7
     - e11a3e6
     - -1.184
     - -30.675
     - -0.040
     - 207
     -  
     -  
     - closure.rst
   * - T1
     - routed, R5a without tree rule on SRAM clock nets (trial)
     - e11a3e6
     - +0.046
     - 0.000
     - +0.100
     - 59
     - 0
     -  
     - closure.rst
   * - T2
     - routed, T1 with sg13g2_buf_8
     - 7de78a5
     - +0.139
     - 0.000
     - +0.102
     - 45
     - 0
     -  
     - closure.rst
   * - D2
     - routed, rebalanced stages, frozen tree script
     - 652505c
     - +0.053
     - 0.000
     - +0.103
     - 59
     - 0
     -  
     - closure.rst
   * - R5
     - routed, rows, stages and T2's tree
     - 8a19b40
     - +0.265
     - 0.000
     - +0.108
     - 57
     - 0
     -  
     - closure.rst
   * - R5b
     - routed, R5 with sizing at SRAM pin edges
     - a5f609a
     - +0.046
     - 0.000
     - +0.089
     - 56
     - 0
     -  
     - closure.rst
   * - R6
     - routed, radix-4 digits, sizing in SRAM channels
     - ad90932
     - +0.075
     - 0.000
     - +0.098
     - 136
     - 0
     -  
     - closure.rst
   * - R7
     - routed, R6 with SRAM ties in front of pins, repair on routes
     - 8c1014f
     - +0.277
     - 0.000
     - +0.102
     - 0
     - 0
     - 2.44
     - closure.rst
   * - SO7
     - whole sign-off from a clean checkout, layout of R7: SIGNOFF PASS
     - 5f193d7
     - +0.158
     - 0.000
     - +0.060
     -  
     - 0
     - 2.44
     - closure.rst
   * - V1
     - hand-off views of R7, kit rule sets, models read back
     - dc24231
     -  
     -  
     -  
     -  
     -  
     -  
     - views.rst
   * - SO8
     - whole sign-off from a clean checkout, release build: SIGNOFF PASS
     - 9d4102d
     - +0.158
     - 0.000
     - +0.060
     -  
     - 0
     - 2.44
     - release.rst
   * - REL1
     - release bars on the build of SO8: SIGNOFF PASS
     - 9d4102d
     - +0.158
     - 0.000
     - +0.060
     -  
     - 0
     - 2.44
     - release.rst
   * - EC1 (trial)
     - ECO on the routed 1.0 database, spare flops clocked
     - 09818f7
     - +0.130
     - 0.000
     - +0.086
     -  
     - 0
     - 2.47
     - eco.rst
   * - SO9, SE1
     - both whole sign-offs from a clean checkout; SE1 failed slack by 0.030 ns, stopped
     - 0103ee4
     - -0.030
     -  
     -  
     -  
     -  
     - 2.47
     - eco.rst
   * - SO10
     - whole sign-off of 1.0 from a clean checkout: SIGNOFF PASS, 29 checks
     - 0458f14
     - +0.158
     - 0.000
     - +0.060
     -  
     - 0
     - 2.44
     - eco.rst
   * - SE2
     - whole sign-off of the 1.1 ECO from the same build: 24 checks passed, then stopped by the out-of-memory killer, no verdict
     - 0458f14
     - +0.096
     - 0.000
     - +0.070
     -  
     - 0
     - 2.47
     - eco.rst
   * - SO11, SE3
     - both whole sign-offs side by side from a clean checkout, nothing else running: SE3 stopped by the out-of-memory killer after 24 checks passed, SO11 stopped by hand in DRC after 27
     - ee93e75
     -  
     -  
     -  
     -  
     -  
     - 2.47
     - eco.rst
   * - SO12
     - whole sign-off of 1.0 from a clean checkout, the two runs in turn: SIGNOFF PASS, 29 checks
     - b11aa12
     - +0.158
     - 0.000
     - +0.060
     -  
     - 0
     - 2.44
     - eco.rst
   * - SE4
     - whole sign-off of the 1.1 ECO from the same build: SIGNOFF PASS, 31 checks
     - b11aa12
     - +0.096
     - 0.000
     - +0.070
     -  
     - 0
     - 2.47
     - eco.rst
   * - REL2
     - release bars on the ECO of SE4's build: SIGNOFF PASS, 32 checks
     - b11aa12
     - +0.096
     - 0.000
     - +0.070
     -  
     - 0
     - 2.47
     - eco.rst
   * - V2
     - hand-off views of the 1.0 layout with ``shift`` models (trial):
       88 of 88 figures read back
     - e33f0d2
     -  
     -  
     -  
     -  
     -  
     -  
     - views.rst
   * - EM1 to EM10
     - 1.2 spare patch of the 1.1 layout (trial), each stopped by a
       failing path, the fanout limit, moved wires or a router violation
     - before 02078f2
     - -2.682 to +0.246
     -  
     - +0.085
     -  
     - 0 to 1
     - 2.47
     - eco2.rst
   * - EM11
     - 1.2 spare patch accepted: 13 spares, 35 nets, no cell changed
     - 02078f2
     - +0.246
     - 0.000
     - +0.085
     -  
     - 0
     - 2.47
     - eco2.rst
   * - EM12
     - EM11 with the joined-net table; equivalence to the 1.2 RTL proved
     - d23959b
     - +0.246
     - 0.000
     - +0.085
     -  
     - 0
     - 2.47
     - eco2.rst

   * - SM1
     - whole sign-off of 1.2 from a clean checkout in make signoff: SIGNOFF
       PASS, 31 checks; project checks, views and equivalence passed
     - a153cfa
     - +0.092
     - 0.000
     - +0.070
     -  
     - 0
     - 2.47
     - eco2.rst
   * - REL3
     - release bars on the build of SM1: SIGNOFF PASS, 32 checks
     - a153cfa
     - +0.092
     - 0.000
     - +0.070
     -  
     - 0
     - 2.47
     - eco2.rst
   * - SD1
     - stage delays of the 13 used spares on SM1's build: 12 within 0.6 ns,
       ``spare_4_1_nand1`` 1.231 ns (fails, a listed miss)
     - d302bc4
     -  
     -  
     -  
     -  
     -  
     -  
     - eco2.rst
   * - CI1
     - ``.ci/run`` on a clean clone with an empty HOME, the 1.2 equivalence
       beside the other checks: passed in 2,767 s
     - 68553b2
     -  
     -  
     -  
     -  
     -  
     -  
     - eco2.rst
   * - CI2
     - CI1 repeated on a clean clone of the landing tree: passed in 2,610 s
     - 647a869
     -  
     -  
     -  
     -  
     -  
     -  
     - eco2.rst
   * - RT1
     - reset assertion timing on the released 1.2 layout, sign-off
       extraction: 49 SRAM pins miss setup, worst -2.669 ns (slow)
     - efa2e65
     - -2.669
     -  
     - +0.750
     -  
     -  
     -  
     - reset_timing.rst
   * - EC3
     - (trial) reset branch and repair as an ECO on the 1.2 database:
       best -0.845 ns with the branch alone
     - efa2e65
     - -0.845
     -  
     -  
     -  
     - 0
     -  
     - reset_timing.rst
   * - NR1
     - (trial) new run of the 1.2 RTL with the reset assertion timed,
       no spare cells: reset paths +0.662 ns, skew 0.306 ns
     - efa2e65
     - +0.178
     -  
     -  
     -  
     - 0
     -  
     - reset_timing.rst
   * - R8
     - routed, 1.2 RTL laid out anew with the reset assertion timed and
       spare cells: reset paths +0.064 ns (sign-off extraction)
     - ab796d5
     - +0.207
     - 0.000
     - +0.107
     -  
     - 0
     - 2.47
     - reset_timing.rst
   * - SO13
     - whole sign-off of 1.2.1 (layout R8) on a clean checkout, then the
       project's checks: SIGNOFF PASS, 29 passed
     - 26b93a6
     - +0.184
     - 0.000
     - +0.065
     -  
     - 0
     - 2.47
     - reset_timing.rst
   * - CI3
     - ``.ci/run`` on a clean clone with an empty HOME: passed in 1,154 s
     - e9cddc5
     -  
     -  
     -  
     -  
     -  
     -  
     - reset_timing.rst
   * - REL4
     - ``signoff run --release`` on the SO13 build: SIGNOFF PASS, 30 passed,
       record matched
     - 26b93a6
     - +0.184
     -  
     - +0.065
     -  
     - 0
     -  
     - reset_timing.rst
   * - CI4
     - CI3 repeated on a clean clone of the landing tree: passed in 1,263 s
     - e9d6615
     -  
     -  
     -  
     -  
     -  
     -  
     - reset_timing.rst

Runs marked (trial) were made with flow scripts between two commits; their
records say how they differ from the next commit.
