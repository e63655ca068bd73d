Run 1: trial synthesis and the lane count
=========================================

The flow's synthesis (hierarchy kept, ``SYNTH_ARGS = -noabc`` with ORFS's ABC
mapping afterwards, ``ABC_AREA = 1``, no adder map file, Kogge-Stone carry
units) was run on the full RTL, first at five lanes and then at three. The cell
count per unit at three lanes, from ``synth_stat.txt`` (cells, and area in
um2, SRAM macros left out):

====================  ======  ========
unit                  cells   area
====================  ======  ========
lane (3 copies)       30,750  163,368
chirp_gen              5,542   32,919
gauge multipliers      6,710   31,059
gauge_fft store        4,877   48,774
prechirp               4,833   23,304
postchirp              4,513   26,357
gauge_butterfly        3,889   26,073
config_regs            1,666   13,689
sweep_buffer             660    5,668
engine_ctrl              646    6,153
ingress                  623    8,103
gauge_unit               607    7,051
ring_node                594    5,664
other                    781   10,890
total                 66,690  409,774
====================  ======  ========

A lane came out at 10,250 cells, against the plan's estimate of 2,600: the
two-stage complex multiply, the 36-bit accumulators, the drain registers and
the Kogge-Stone adders that this mapping uses to meet 85 MHz at the slow
corner. At five lanes the design had about 88,600 cells, at four about 78,400
and at three 66,700. Three lanes come nearest the requirement's 40,000, so
``LANES`` is 3 (22 passes, 4,098 cycles a pass). The design is still well
above 40,000, so the Specification's planned size is corrected to the measured
figure. The locked ceiling of 80,000 (1.5 times that for the size check) is
not reached. Nothing was added or cut to move the count.

The testbench passed all eleven runs at three, four and five lanes before the
choice (``FIGURE window_cycles`` 90,156, 65,584 and 53,300).
