Runs
====

Each run that decided something has a record. Slack is at the slow corner with 5% OCV and 0.26 ns uncertainty.

=====  ======================  ===========  ==============  ========  ========  =======  ========  =====  ============
Run    Record                  Level        Stage reached   WNS ns    TNS ns    Hold ns  Overflow  DRC    Area
=====  ======================  ===========  ==============  ========  ========  =======  ========  =====  ============
r01    first synthesis         bchd_engine  synthesis       n/a       n/a       n/a      n/a       n/a    373,045 um2
r01    first synthesis         bchd         synthesis       n/a       n/a       n/a      n/a       n/a    159,704 um2
r02    first placement         bchd_engine  placement       +0.88     0         not run  0.195     n/a    1.32 mm2 die
r02    first placement         bchd         placement       -0.04     -0.04     not run  0.193     n/a    7.28 mm2 die
r03    folded BM               bchd_engine  synthesis       n/a       n/a       n/a      n/a       n/a    257,326 um2
r03    folded BM               bchd_engine  placement       +0.87     0         not run  0.194     n/a    1.16 mm2 die
r03    folded BM               bchd         placement       -0.15     -0.28     not run  0.194     n/a    6.37 mm2 die
r04    engine routed           bchd_engine  global route    -1.07     n/a       -0.12    0         n/a    1.16 mm2 die
r04    engine routed           bchd_engine  final           -1.38     -1.38     +0.09    0         n/a    340,436 um2
r05    top routed              bchd         global route    -0.12     n/a       -0.15    0         n/a    6.37 mm2 die
r05    top routed              bchd         final           -0.05     -0.07     -0.16    0         n/a    6.37 mm2 die
r06    first sign-off          bchd_engine  sign-off        -1.40     -1.40     +0.097   0         clean  340,436 um2
r06    first sign-off          bchd         sign-off        -0.048    see r06   -0.16    0         r06    6.37 mm2 die
r07    clean rebuild           bchd_engine  sign-off        -1.333    -1.333    +0.042   0         clean  341,298 um2
r07    clean rebuild           bchd         sign-off        +0.039    0         -0.180   0         clean  6.37 mm2 die
r08    band fence (8eb322d)    bchd_engine  sign-off        +0.186    0         +0.039   0         clean  346,728 um2
r08    band fence (8eb322d)    bchd         sign-off        -0.181    see r08   -0.086   0         clean  6.37 mm2 die
r08    band fence (88223f7)    bchd_engine  sign-off        +0.231    0         +0.045   0         clean  345,743 um2
r08    band fence (88223f7)    bchd         sign-off        -0.087    see r08   -0.032   0         clean  6.37 mm2 die
r09    registered AXI, ECO     bchd_engine  sign-off        +0.189    0         +0.044   0         clean  347,330 um2
r09    registered AXI, ECO     bchd         eco (flow)      +0.661    0         -0.133   0         n/a    6.37 mm2 die
r10    release 1.0             bchd_engine  sign-off        +0.189    0         +0.044   0         clean  347,340 um2
r10    release 1.0             bchd         sign-off        +0.486    0         -0.024   0         clean  6.37 mm2 die
r11    both signed off         bchd_engine  sign-off        +0.189    0         +0.044   0         clean  347,340 um2
r11    both signed off         bchd         sign-off        +0.448    0         +0.055   0         clean  6.37 mm2 die
r12    release 1.1             bchd_engine  sign-off        +0.189    0         +0.044   0         clean  347,340 um2
r12    release 1.1             bchd         sign-off        +0.448    0         +0.055   0         clean  6.37 mm2 die
r13    spare cells             bchd_engine  sign-off        +0.348    0         +0.037   0         clean  354,706 um2
r13    spare cells             bchd         sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r14    release 1.2             bchd_engine  sign-off        +0.348    0         +0.037   0         clean  354,706 um2
r14    release 1.2             bchd         sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r15    release 1.3             bchd_engine  sign-off        +0.348    0         +0.037   0         clean  354,706 um2
r15    release 1.3             bchd         sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r15    release 1.3             bchd_eco1    sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r16    scan_en timing          bchd_engine  sign-off        +0.348    0         +0.037   0         clean  354,706 um2
r16    scan_en timing          bchd         sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r16    scan_en timing          bchd_eco1    sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r17    scan_en timing          bchd_engine  sign-off        +0.348    0         +0.037   0         clean  354,706 um2
r17    scan_en timing          bchd         sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
r17    scan_en timing          bchd_eco1    sign-off        +0.710    0         +0.015   0         clean  6.37 mm2 die
=====  ======================  ===========  ==============  ========  ========  =======  ========  =====  ============

Overflow is global placement's density overflow until a global route is run, and then the global route's overflowed
cells. Area is the cells' area after synthesis, and the die area once placed. From r04 on, the final figures are the
flow's own, from its SPEF at the slow corner (setup) and every corner (hold), and the sign-off figures the command's.

r13's sign-off runs failed only the record check (and at the top the levels check, which reads the engine's
verdict), since the spares moved cell area and power past 2% of r12's figures. The record was renewed from r13, and
r14 passed against it.

In r15, ``bchd_engine`` and ``bchd`` are release 1.2's levels rebuilt by the same ``make signoff``, and
``bchd_eco1`` is the top after release 1.3's metal-only ECO, which moves none of the top's worst slacks (the changed
path's own slack is in the record).

r16 and r17 are the layouts of r15 signed off with shift constraints that time ``scan_en``. r16's sign-off runs
failed the record check at every level, and the crossings check at the top and on ``bchd_eco1`` (both mended before
r17, see its record). In r17 all three passed.
