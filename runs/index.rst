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
=====  ======================  ===========  ==============  ========  ========  =======  ========  =====  ============

Overflow is global placement's density overflow until a global route is run. Area is the cells' area after
synthesis, and the die area once placed.
