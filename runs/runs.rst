Run table
=========

Every run that reached a stage of the flow and decided something is listed
here, newest last. Figures are at ss_100C_1v60 in the ``func`` mode unless a
column says otherwise. Placement runs use ideal clocks with scan flops in, and
overflow is the global router's count of tracks over capacity, measured on a
scratch copy of the placed design. Area is placed standard-cell area after
scan replacement, taps and fill excluded, except for routed runs, which give
sign-off's cell area of the final layout. The hold column is the worst over
ff_n40C_1v95 and both modes; routed figures are sign-off's, on extracted
parasitics.

Sign-off's figures of the last recorded runs are in runs/signoff.csv: those
of the release runs S29 and S29e of release 1.2 on outline r11. Release
1.1's (S23, S24) are in the file at the tag ``release-1.1``. Those of runs S13 to S22, which came out
identical on r10, are in the file at the tag ``release-1.0``. That file is written by the sign-off command's ``--record``
option (``make signoff SIGNOFF_ARGS=--record``) and is not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 9 9 8 11 7 12 24

   * - Run
     - Source
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P01
     - ``e8e62b9`` RTL, flow of ``a49b04c``
     - placement
     - -1.752
     - -51.52
     - not run
     - 14,849
     - not run
     - 272,156
     - `P01 and P02: first placement and the read-add path`_
   * - P02
     - ``a49b04c``
     - placement
     - +0.106
     - 0.000
     - not run
     - 10,585
     - not run
     - 270,283
     - `P01 and P02: first placement and the read-add path`_

   * - P03
     - ``8eb2ae4``
     - placement
     - -0.059
     - -0.059
     - not run
     - 7
     - not run
     - 270,149
     - `P03: global-route congestion and the outline`_

   * - R01
     - ``8eb2ae4``
     - global route
     - -0.482
     - -16.07
     - -0.028 (ff)
     - 21
     - not run
     - n/a
     - `R01 and R02: clock tree and global route`_

   * - R02
     - ``9136279``
     - global route
     - +0.004
     - 0.000
     - +0.039 (ff)
     - 17
     - not run
     - 270,149 before repair
     - `R01 and R02: clock tree and global route`_

   * - R03, S01
     - ``3e22ce3``
     - routed, GDS, sign-off
     - +0.307
     - 0.000
     - +0.098
     - 4
     - 0
     - 344,530
     - `S01: first routed layout and whole sign-off run`_

   * - R05
     - ``d6d066d`` with ``clk1_lag`` 0.25
     - routed
     - -0.161
     - -1.277
     - +0.104
     - 12
     - 0
     - not measured
     - `R05 and R06: clock trunk, SRAM links and repair on the routed database`_
   * - R06, S02
     - ``c46036c``
     - routed, GDS, sign-off
     - +0.297
     - 0.000
     - +0.091
     - 8
     - 5 (npc.2)
     - 345,540
     - `S02 and S03: whole sign-off runs after the clock trunk`_
   * - S03
     - ``b1c1e07``
     - routed, GDS, sign-off
     - +0.230
     - 0.000
     - +0.071
     - 3
     - 0
     - 351,570
     - `S02 and S03: whole sign-off runs after the clock trunk`_

   * - R07
     - ``b1c1e07`` flow, ``clk_rast`` fall at 6.6 ns
     - routed
     - +0.081
     - 0.000
     - +0.087
     - 10
     - 0
     - not measured
     - `R07 to R13: closure of the routed slice`_
   * - R08 to R11, G01 to G21, O3
     - working tree between ``2ef69f5`` and ``dadba2e``
     - global route (G, O), routed (R)
     - see record
     - see record
     - see record
     - 1,957 to 0
     - 0
     - not measured
     - `R07 to R13: closure of the routed slice`_
   * - R12, R13
     - working tree of ``4ae68e0`` to ``14842c9``
     - routed, GDS
     - +0.126 (R12, sign-off's setup), R13 not recorded
     - 0.000
     - not recorded
     - 0
     - 0
     - not measured
     - `R07 to R13: closure of the routed slice`_
   * - S04
     - ``04ee95c`` and working tree
     - routed, GDS, sign-off
     - +0.211
     - 0.000
     - +0.083
     - 0
     - 0
     - 355,730
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - R14, S05, S05e
     - ``0d35cc0``
     - sign-off, base and ECO
     - +0.203
     - 0.000
     - +0.083
     - 0
     - 0
     - 356,870
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - F4, F6, R15, R16
     - working tree of ``5402215`` to ``57c2de4``
     - routed, GDS
     - see record
     - 0.000
     - see record
     - 0 (R15 first 1)
     - 0
     - not measured
     - `R07 to R13: closure of the routed slice`_
   * - R17, S06
     - ``57c2de4``
     - sign-off, base
     - +0.153
     - 0.000
     - +0.090
     - 0
     - 1 (npc.2)
     - 361,270
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - R18, C1, C2
     - ``4ef369f``
     - global route
     - -0.124 to -0.168
     - see record
     - see record
     - 1, 2, 1
     - not run
     - not measured
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - S07
     - ``a17e3ff``
     - sign-off, base
     - +0.153
     - 0.000
     - +0.090
     - 0
     - 0
     - 361,395
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - S08, S08e
     - ``c02bc09``
     - sign-off, base and ECO
     - +0.153
     - 0.000
     - +0.090
     - 0
     - 0
     - 361,398
     - `S04 to S08: whole sign-off runs of the closure and of both revisions`_
   * - R19, R20, R21
     - working tree of ``2f63789``
     - global route
     - -0.064, -0.328, -0.243 (before repair)
     - see record
     - see record
     - 1, 1, 1
     - not run
     - not measured
     - `R19 to R24 and S09: clock-tree pin slew closed on the routed database`_
   * - R22, R23, R24
     - working tree of ``2f63789``; R24 is ``161ff89``
     - routed, GDS
     - see record
     - 0.000
     - see record
     - 0
     - 0
     - not measured
     - `R19 to R24 and S09: clock-tree pin slew closed on the routed database`_
   * - S09, S09e
     - ``9936162``
     - sign-off, base and ECO
     - +0.154
     - 0.000
     - +0.090
     - 0
     - 0
     - 362,908
     - `R19 to R24 and S09: clock-tree pin slew closed on the routed database`_
   * - S10, S10e
     - ``fb8c123``, clean checkout
     - sign-off, base and ECO
     - +0.154
     - 0.000
     - +0.090
     - 0
     - 0
     - 362,908
     - `R19 to R24 and S09: clock-tree pin slew closed on the routed database`_
   * - R25
     - ``5390f02`` (trial, reverted)
     - global route
     - +0.345 (tree stage, estimated)
     - see record
     - see record
     - 1
     - not run
     - not measured
     - `R25 to R28: the clock skew and what the SRAM links allow`_
   * - R26, R27
     - ``5390f02`` (trial, reverted); R26 is an earlier version of its trim
     - routed, GDS
     - -0.049, -0.047 (routed stage's own timing, not sign-off's)
     - see record
     - see record
     - 0
     - 0
     - not measured
     - `R25 to R28: the clock skew and what the SRAM links allow`_
   * - R28
     - ``8211ff8``
     - routed, GDS
     - +0.099 (sign-off's ``slack`` only)
     - 0.000
     - +0.090
     - 0
     - 0
     - not measured
     - `R25 to R28: the clock skew and what the SRAM links allow`_
   * - S11, S11e
     - ``93790f0``, clean checkout (layouts of S09)
     - sign-off, base and ECO
     - +0.154
     - 0.000
     - +0.090
     - 0
     - 0
     - 362,908
     - `S11 and S11e: S09's layouts again from a clean checkout`_
   * - S12, S12e
     - ``8d878ba``, clean checkout (layouts of R28)
     - sign-off, base and ECO
     - +0.099
     - 0.000
     - +0.090
     - 0
     - 0
     - 364,115
     - `S12 and S12e: release runs after the clock trim`_
   * - R29
     - ``54ed30d``
     - routed, GDS
     - +0.178 (sign-off's ``slack`` only)
     - 0.000
     - +0.086
     - 0
     - 0
     - not measured
     - `R29 to R33: the tree's balance inside its groups`_
   * - R30
     - ``441b29f``
     - routed, GDS
     - +0.181 (sign-off's ``slack`` only)
     - 0.000
     - +0.086
     - 0
     - 0
     - not measured
     - `R29 to R33: the tree's balance inside its groups`_
   * - R31
     - trial on ``441b29f``, not kept
     - routed, GDS
     - +0.196 (sign-off's ``slack`` only)
     - 0.000
     - +0.086
     - 0
     - 0
     - not measured
     - `R29 to R33: the tree's balance inside its groups`_
   * - S13, S13e
     - ``1b34ec4``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S13 and S13e: the release runs after the tree's balance`_
   * - R32
     - trial on ``441b29f``, not kept
     - routed, GDS
     - +0.193 (sign-off's ``slack`` only)
     - 0.000
     - +0.086
     - 0
     - 0
     - not measured
     - `R29 to R33: the tree's balance inside its groups`_
   * - R33
     - trial on ``a3f5cea`` with the tree-stage trim of ``5390f02``, not kept
     - global route
     - +0.345 (tree stage, estimated)
     - see record
     - see record
     - 1
     - not run
     - not measured
     - `R29 to R33: the tree's balance inside its groups`_
   * - S14, S14e
     - ``fbd1dfa``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S14 and S14e: S13's layouts again from commit fbd1dfa`_
   * - S15, S15e
     - ``6e529d0``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S15 to S17: the routing stages' overflow checks`_
   * - R34
     - ``f8e89a7``, from R30's tree stage
     - routed, GDS, both revisions
     - +0.181 (layouts equal to S15's)
     - 0.000
     - +0.086
     - 0 at every measured update
     - 0
     - 358,096
     - `S15 to S17: the routing stages' overflow checks`_
   * - S16, S16e
     - ``a8b6511``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S15 to S17: the routing stages' overflow checks`_
   * - S17, S17e
     - ``d6095a7``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S15 to S17: the routing stages' overflow checks`_
   * - R35
     - ``eaf0a7c`` with the routed repair hook's design rounds left out, from S17's routing stage
     - routed repair stage, base
     - +0.068 (stage report)
     - 0.000
     - +0.093 (stage report)
     - 0 inside the command; 66 SRAM input nets left unguarded (not kept)
     - 0
     - not measured
     - `R35 to R37, S18 and S19: the routed repair command's own routes`_
   * - R36
     - ``eaf0a7c`` with a design repair ahead of the routed repair command
     - routed repair stage, base
     - not reached
     - not reached
     - not reached
     - 2 on 2 edges, stage stopped (not kept)
     - not run
     - not measured
     - `R35 to R37, S18 and S19: the routed repair command's own routes`_
   * - R37
     - S18's routed repair database, scratch session
     - probe of the empty update
     - not timed
     - not timed
     - not timed
     - 0 as built; 123,725 seen after a crowded update
     - not run
     - not measured
     - `R35 to R37, S18 and S19: the routed repair command's own routes`_
   * - S18, S18e
     - ``eaf0a7c``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `R35 to R37, S18 and S19: the routed repair command's own routes`_
   * - S19, S19e
     - ``f4df214``, clean checkout (layouts of R30)
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `R35 to R37, S18 and S19: the routed repair command's own routes`_
   * - S20, S20e
     - ``1953f5b``, clean checkout (layouts of R30), release runs
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S20 and S20e: the release runs with the protocol models in CI`_
   * - S21, S21e
     - ``ba598b8``, clean checkout (layouts of R30), release runs
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S21 and S21e: the release runs with the reset evidence of the shift and the ECO module's mutants`_
   * - S22, S22e
     - ``9d67e51``, clean checkout (layouts of R30), release runs
     - sign-off, base and ECO
     - +0.181
     - 0.000
     - +0.086
     - 0
     - 0
     - 358,096
     - `S22 and S22e: release 1.0 with hand-off text views only`_
   * - N1
     - ``0e83bcf``, trial sizes
     - global route
     - -0.352
     - -0.878
     - +0.051 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N2
     - ``0e83bcf``, trial sizes
     - placement
     - -0.067
     - -0.067
     - not run
     - 2 (placement)
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N3
     - ``0e83bcf``, trial sizes
     - global route
     - -0.463
     - -1.066
     - +0.033 (ff)
     - 18
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N4
     - ``0e83bcf``, trial sizes
     - global route
     - -0.013
     - -0.013
     - +0.008 (ff)
     - 0, 1 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N5
     - ``0e83bcf``, trial sizes
     - global route
     - -0.597
     - -9.902
     - +0.001 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N6
     - ``0e83bcf``, trial sizes
     - global route
     - -0.194
     - -0.503
     - -0.008 (ff)
     - 2
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N7
     - ``0e83bcf``, trial sizes
     - global route
     - -0.382
     - -1.657
     - -0.060 (ff)
     - 0, 598 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N8
     - ``0e83bcf``, trial sizes
     - global route
     - -0.058
     - -0.058
     - +0.007 (ff)
     - 0, 1 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N9
     - ``0e83bcf``, trial sizes
     - global route
     - -0.545
     - -17.773
     - -0.037 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N10
     - ``0e83bcf``, trial sizes
     - global route
     - -0.743
     - -29.631
     - +0.052 (ff)
     - 0, 2 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N11
     - ``0e83bcf``, trial sizes
     - global route
     - -0.043
     - -0.043
     - -0.002 (ff)
     - 3
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N12
     - ``0e83bcf``, trial sizes
     - global route
     - -0.180
     - -0.255
     - +0.022 (ff)
     - 0, 6 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N13
     - ``0e83bcf``, trial sizes
     - global route
     - -0.113
     - -0.113
     - +0.014 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N14
     - ``0e83bcf``, trial sizes
     - routed
     - +0.205
     - 0.000
     - +0.080 (ff)
     - 0, 0 after repair
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N15
     - ``0e83bcf``, trial sizes
     - routed
     - +0.238
     - 0.000
     - +0.099 (ff)
     - 0, 0 after repair
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N16
     - ``0e83bcf``, trial sizes
     - global route
     - +0.035
     - 0.000
     - +0.040 (ff)
     - 6
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N17
     - ``0e83bcf``, trial sizes
     - global route
     - -0.085
     - -0.127
     - +0.022 (ff)
     - 5
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N18
     - ``0e83bcf``, trial sizes
     - global route
     - -0.191
     - -0.358
     - +0.010 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N19
     - ``0e83bcf``, trial sizes
     - global route
     - -0.264
     - -0.458
     - +0.033 (ff)
     - 10
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N20
     - ``0e83bcf``, trial sizes
     - global route
     - -0.295
     - -0.626
     - +0.033 (ff)
     - 5
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N21
     - ``0e83bcf``, trial sizes
     - global route
     - -0.215
     - -0.313
     - +0.013 (ff)
     - 0, 1 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N22
     - ``a6b9058`` with N14's sizes
     - sign-off trial, base
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 348,520
     - `N1 to N34: the r11 outline`_
   * - N23
     - ``9d67e51`` with N14's sizes, trial change
     - routed, clock report
     - +0.205
     - 0.000
     - +0.080 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N24
     - ``9d67e51`` with N14's sizes, trial change
     - routed, clock report
     - +0.212
     - 0.000
     - +0.080 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N25
     - ``9d67e51`` with N14's sizes, trial change
     - global route
     - -0.240
     - -1.462
     - +0.040 (ff)
     - 0, 3 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N26
     - ``9d67e51``, trial sizes and change
     - routed
     - -1.252
     - -46.978
     - +0.098 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N27
     - ``9d67e51``, trial sizes and change
     - routed, clock report
     - +0.206
     - 0.000
     - +0.099 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N28
     - ``9d67e51``, trial sizes and change
     - global route
     - -0.198
     - -0.292
     - +0.018 (ff)
     - 2
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N29
     - ``9d67e51``, trial sizes and change
     - global route
     - -0.187
     - -0.187
     - +0.014 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N30
     - ``9d67e51``, trial sizes and change
     - global route
     - -0.085
     - -0.085
     - +0.031 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N31
     - ``9d67e51``, trial sizes and change
     - routed, clock report
     - +0.193
     - 0.000
     - +0.096 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N32
     - ``9d67e51``, trial sizes and change
     - global route
     - -0.059
     - -0.100
     - +0.014 (ff)
     - 0, 5 after repair
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N33
     - ``9d67e51``, trial sizes and change
     - global route
     - +0.101
     - 0.000
     - +0.001 (ff)
     - 1
     - not run
     - not measured
     - `N1 to N34: the r11 outline`_
   * - N34
     - ``9d67e51`` with N14's sizes, trial change
     - routed, clock report
     - +0.205
     - 0.000
     - +0.080 (ff)
     - 0
     - 0
     - not measured
     - `N1 to N34: the r11 outline`_
   * - L01
     - ``7e4d908`` with N14's sizes, trial change
     - routed, clock report
     - +0.022 (routing stage)
     - 0.000
     - +0.093 (ff)
     - 0
     - 0
     - not measured
     - `L01 to L05: the SRAM clock links on r11`_
   * - L02
     - ``7e4d908`` with N14's sizes, trial change
     - global route
     - -0.032
     - -0.037
     - +0.047 (ff)
     - 15 after the repair
     - not run
     - not measured
     - `L01 to L05: the SRAM clock links on r11`_
   * - L03
     - ``7e4d908`` with N14's sizes, trial change
     - global route
     - -0.032
     - -0.037
     - +0.047 (ff)
     - 1 after the repair
     - not run
     - not measured
     - `L01 to L05: the SRAM clock links on r11`_
   * - L04
     - ``7e4d908`` with N14's sizes, trial change
     - global route
     - -0.032
     - -0.037
     - +0.047 (ff)
     - 1 after the repair
     - not run
     - not measured
     - `L01 to L05: the SRAM clock links on r11`_
   * - L05
     - ``7e4d908`` with N14's sizes and the routed stage of ``f434851``
     - routed, clock report
     - +0.231
     - 0.000
     - +0.033 (ff)
     - 0
     - 0
     - not measured
     - `L01 to L05: the SRAM clock links on r11`_
   * - S23, S23e
     - ``0a729d9`` with release 1.1's changes, worktree (layouts of L05)
     - sign-off, base and ECO
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 348,738
     - `S23 and S23e: release 1.1 on outline r11`_
   * - S24, S24e
     - ``df49d21``, clean checkout (layouts of L05), release runs
     - sign-off, base and ECO
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 348,738
     - `S24 and S24e: release 1.1 from a clean clone`_
   * - K00
     - ``ea40ac4`` with the first insertion script, worktree
     - placement, trial before the review
     - +0.100
     - 0.000
     - not run
     - 1 at placement, as release 1.1
     - not run
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K01
     - ``ea40ac4`` with the reviewed pool, spares after global placement
     - global route after the repair
     - not run
     - not run
     - not run
     - 3 after the repair
     - not run
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K02
     - K01, spares in free sites after legalization
     - global route after the repair
     - +0.102 (placement)
     - 0.000
     - not run
     - 5 after the repair
     - not run
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K03
     - K02, groups at the logic cell nearest the tile centre
     - routed stage, link-end update
     - not run
     - not run
     - not run
     - 1 at the link-end update
     - not run
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K04
     - spares at the final stage, by hand on S23's routed stage, and the ECO on it
     - final stage and ECO
     - +0.230 (ECO, flow)
     - 0.000
     - +0.031 (ff, flow)
     - 0
     - 0
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K05, S25, S25e
     - ``d63cd11``, worktree
     - sign-off, base and ECO
     - +0.282 (base), +0.282 (ECO)
     - 0.000
     - +0.050
     - 0
     - 0
     - 353,338
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K06
     - clock routes kept clear of spares (a, b), ECO slew repair (c), by hand on S23's routed stage
     - final stage, ECO, sign-off's slack check
     - +0.283 (a, b)
     - 0.000
     - +0.050 (a, b)
     - 0
     - 0
     - not measured
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K07, S26
     - ``a79a411``, worktree (sign-off at ``1340015``)
     - sign-off, base
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 353,433
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - K08, S27e
     - ``96767f1`` on K07's base, worktree (sign-off at ``10b5e9b``)
     - sign-off, ECO
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 353,433
     - `K00 to K08: the spare pool and the metal-only ECO`_
   * - S28, S28e
     - ``f3dff5e``, clean checkout (layouts of K07 and K08), release runs
     - sign-off, base and ECO
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 353,433
     - `S28 to S29e: release 1.2 from a clean clone`_
   * - S29, S29e
     - ``be6c4ab``, clean checkout (layouts of K07 and K08), release runs
     - sign-off, base and ECO
     - +0.283
     - 0.000
     - +0.050
     - 0
     - 0
     - 353,433
     - `S28 to S29e: release 1.2 from a clean clone`_

Other runs
----------

Three runs checked the bench and the scan shift outside the layout flow. The
notes named in the table describe them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 46 30

   * - Run
     - Commit
     - What it ran
     - Result
   * - B01
     - ``a33b69f``, clean clone
     - ``make bench-seeds THREADS=8``, the bench's random tests on both
       revisions under seeds 3 to 62 in 1,020 runs (*Testbench*, section
       Seed regression)
     - 1,020 of 1,020 passed in 3 min 27 s
   * - T01
     - ``10760cf``
     - the scan shift of the routed base netlist (the layout of runs S19 and
       S20) in two copies of the test, one with ``test_mode`` low and
       ``rst_rast_n`` held low, one with ``hresetn`` held low as well
       (*Scan shift and reset checks*, section Reset synchronizers on the
       chains)
     - every chain matched in both, no mismatch
   * - M01
     - ``ba598b8``, the clone of run S21
     - ``make eco-mutants``, sign-off's mutant draw over the ECO's changed
       module and the top's own lines (*Testbench*, section Not covered;
       run record *S21 and S21e: the release runs with the reset evidence
       of the shift and the ECO module's mutants*)
     - 25 of 30 (83.3%, open) and 20 of 20 in control logic, after 23 of
       30 and 19 of 20 on the bench of ``879ae13``

Release tags
------------

Each release tag stands on the commit that records its runs.

=====================  ===============  ============  ==========================================
Tag                    Commit           Runs at       Runs and layouts
=====================  ===============  ============  ==========================================
``release-1.2``        the S29 record   ``be6c4ab``   S29 and S29e, outline r11 with the spare
                                                      pool, the layouts of K07 and K08
``release-1.1``        ``1098a01``      ``df49d21``   S24 and S24e, outline r11, the layouts of
                                                      L05 and S23
``release-1.0``        the S22 record   ``9d67e51``   S22 and S22e, the layouts of R30, hand-off
                                                      text views only
``release-1.0-s21``    ``3c7441a``      ``ba598b8``   S21 and S21e, the same layouts
``release-1.0-s20``    ``60217df``      ``1953f5b``   S20 and S20e, the same layouts
``release-1.0-s19``    ``143c9d1``      ``f4df214``   S19 and S19e, the same layouts
``release-1.0-s17``    ``5306d98``      ``d6095a7``   S17 and S17e, the same layouts
``release-1.0-s14``    ``3328d02``      ``fbd1dfa``   S14 and S14e, the same layouts
``release-1.0-s12``    ``fc550c7``      ``8d878ba``   S12 and S12e, the layouts of R28 (setup
                                                      +0.099 ns)
``release-1.0-s08``    ``567ffbe``      ``c02bc09``   S08 and S08e, six clock-tree pins over
                                                      the slew limit
=====================  ===============  ============  ==========================================

.. _P01 and P02\: first placement and the read-add path: p01_first_placement.rst
.. _P03\: global-route congestion and the outline: p03_congestion.rst
.. _R01 and R02\: clock tree and global route: r01_clock_tree.rst
.. _S01\: first routed layout and whole sign-off run: s01_first_signoff.rst
.. _R05 and R06\: clock trunk, SRAM links and repair on the routed database: r05_clock_trunk.rst
.. _S02 and S03\: whole sign-off runs after the clock trunk: s02_signoff.rst
.. _R07 to R13\: closure of the routed slice: r07_closure.rst
.. _S04 to S08\: whole sign-off runs of the closure and of both revisions: s04_signoff.rst
.. _R19 to R24 and S09\: clock-tree pin slew closed on the routed database: s09_signoff.rst
.. _R25 to R28\: the clock skew and what the SRAM links allow: s11_clock_skew.rst
.. _S11 and S11e\: S09's layouts again from a clean checkout: s11_signoff.rst
.. _S12 and S12e\: release runs after the clock trim: s12_signoff.rst
.. _R29 to R33\: the tree's balance inside its groups: r29_clock_balance.rst
.. _S13 and S13e\: the release runs after the tree's balance: s13_signoff.rst
.. _S14 and S14e\: S13's layouts again from commit fbd1dfa: s14_signoff.rst
.. _S15 to S17\: the routing stages' overflow checks: s15_signoff.rst
.. _R35 to R37, S18 and S19\: the routed repair command's own routes: s18_signoff.rst
.. _S20 and S20e\: the release runs with the protocol models in CI: s20_signoff.rst
.. _S21 and S21e\: the release runs with the reset evidence of the shift and the ECO module's mutants: s21_signoff.rst
.. _N1 to N34\: the r11 outline: n01_outline.rst
.. _S22 and S22e\: release 1.0 with hand-off text views only: s22_signoff.rst
.. _L01 to L05\: the SRAM clock links on r11: l01_clock_links.rst
.. _S23 and S23e\: release 1.1 on outline r11: s23_signoff.rst
.. _S24 and S24e\: release 1.1 from a clean clone: s24_signoff.rst
.. _K00 to K08\: the spare pool and the metal-only ECO: k00_spare_pool.rst
.. _S28 to S29e\: release 1.2 from a clean clone: s28_signoff.rst
