Runs
====

One row a run. Slack is at the slow corner (ss_100C_1v60) with the long-life
derates unless a column says otherwise; hold is the worse of the two corners.

===  ===================  ============  ========  =======  ========  ========  ===========  =========  ============================
run  stage reached        commit        WNS (ns)  TNS      hold      overflow  DRC          cells      note
===  ===================  ============  ========  =======  ========  ========  ===========  =========  ============================
r01  synthesis            f71437d       -         -        -         -         -            66,693     LANES 5 then 3; see r01
r02  global placement     ec28e99       +1.26     0        +0.055    -         -            66,693     no scan; ideal clocks
r03  detailed route       ec28e99       +0.50     0        -         0         416 (met4)   -          stopped; turned west tables
r04  detailed placement   1bbe34a       +1.94     0        -         -         -            66,735     scan, skid register
r05  detailed route, GDS  25db8b6       +1.57     0        -         0         0            66,735     stock tree; see r05
r06  detailed route       936518b*      +1.29     0        +0.11     0         11 (trunk)   -          trunk rule; stopped twice
r07  detailed route       be6307a       -         -        -         0         3 + 12       -          trunk clearance; SRAM shorts
r08  trunk pass           d84b359       -         -        +0.152    0         5 (trunk)    -          repair margins; stopped
r09  sign-off             6c63402       +1.38     0        +0.136    0         0            73,467     SIGNOFF OPEN: antenna (6)
r10  final                941a34e*      -         -        -         0         0, 1 trunk   -          trunk-pass diodes; see r10
r11  trunk pass           48a5606..*    -         -        -         0         2 / 1 trunk  -          trials on r04's placement
r12  sign-off             00c0ce9       +0.24     0        +0.131    0         0            74,844     clean checkout; FAIL 2 checks
r13  sign-off, release    e292892       +0.40     0        +0.132    0         0            74,764     SIGNOFF PASS; see r13
r14  sign-off             49d7473       +0.40     0        +0.132    0         0            74,764     PASS, 18 of 18, one command
r15  sign-off             d3c0717       +1.58     0        +0.070    0         0            74,330     PASS; 1 trunk spacing fault
r16  detailed route       f665950*      -         -        -         0         -            -          crashed in antenna repair
r17  sign-off             1c77070       +1.57     0        +0.070    0         0            74,307     SIGNOFF PASS; see r17
r18  sign-off, release    5174056       +1.57     0        +0.070    0         0            74,307     PASS; hand-off SDC fails
r19  sign-off, release    a046329       +1.57     0        +0.070    0         0            74,307     PASS, 20 of 20; release
r20  measurement          5174056       -         -        -         -         -            -          power by class and unit of r18
r21  sign-off             eba4243       +1.43     0        +0.070    0         0            71,942     FAIL clocks; 85.9 mW
r22  detailed route       ab81710       -         -        -         0         -            -          stopped; see r21
r23  sign-off, release    55fdd36       +1.31     0        +0.089    0         0            72,056     PASS; 85.3 mW; slew open
r24  sign-off             73bbd99       +1.34     0        +0.081    0         0            71,983     PASS; SRAM pin slew open
r25  final                5baf622       -         -        -         0         -            -          r23 rebuilt; SRAM pins read
r26  sign-off, release    70bc7bf       +1.26     0        +0.075    0         0            71,979     PASS; west tables in R180
===  ===================  ============  ========  =======  ========  ========  ===========  =========  ============================

r03's slack is after the clock tree with propagated clocks; its global route
had no overflow (13.4% of the resources used). From r06 on, slack and hold
at global route come from global-route parasitics with propagated clocks.
r06 ran uncommitted work on top of 936518b that landed, with the clearance
change of r07, in be6307a; r10 ran a change that landed in b5f7fa4 and
finished after its session had ended, with the flow's antenna loop repeating
four rounds on one SRAM data net before it cleared. r11 ran the working tree
between 48a5606 and 2afd600 (see its record). r12 and r13 ran from clean
checkouts; r13 routed at 67230b4 and was resumed from the repair stage at
e292892 (see its record). r14 to r17 ran from clean checkouts beside the
locked files; r14, r15 and r17 each as one command. r16 crashed at
f665950, was resumed at 1c77070 from global routing and stopped
(see its record). r18 ran from a clean checkout beside the locked files as
one command; r19 ran ``make signoff`` of a046329 in r18's checkout on r18's
database, with every flow stage up to date but the GDS stream-out (see
runs/r18_release_1_1.rst). r20 ran no flow: it splits r18's sign-off power
by class of cell and by unit (see runs/r20_power_baseline.rst).
r24 ran from a fresh clone of b1b7fef beside the locked files, stopped in
the clock-tree stage and was resumed in the same checkout at 73bbd99 from
that stage (see runs/r24_limit_fixes.rst). r25 ran ``make final`` at 5baf622,
whose flow inputs are 55fdd36's, to measure run r23's database again; its
figures are from the project's slew checks, not a sign-off run.
r26 ran from a fresh clone of 70bc7bf beside the locked files as one
command, and ``--release`` in the same checkout after it (see
runs/r26_table_orientation.rst).
r09's figures are sign-off's, extracted; its
cells are placed cells with fill left out.
