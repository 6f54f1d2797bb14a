====
Runs
====

Every layout run of the full ``hrc`` block that decided something, newest
last. Slacks are in ns at the slow corner with 5% derates and the
specification's uncertainty; placement slack is with ideal clocks. Area is
standard cells without fill, in mm2. Each run has a record beside this file.

====  =====================  ===========  ==============  ======  ======  ======  ========  =====  =====
Run   Record                 Commit       Stage reached   WNS     TNS     Hold    Overflow  DRC    Area
====  =====================  ===========  ==============  ======  ======  ======  ========  =====  =====
1     r01_first_synthesis    1283fc8      synthesis       n/a     n/a     n/a     n/a       n/a    0.980
2     r02_first_placement    dfb4ece      global route    +0.047  0.000   +0.100  0         n/a    1.169
====  =====================  ===========  ==============  ======  ======  ======  ========  =====  =====

Run 2 placed at -0.096 ns (TNS -0.099) before the clock tree. Its slack after
the tree and global route is the figure in the table.
