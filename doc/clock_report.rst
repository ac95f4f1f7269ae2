Clock report
============

.. page made by make clock-page (flow/flat/flat_report.py) from the flat timing runs, not edited by hand

Arrivals of the rising edge of ``core_clk`` in ps from its port, without derate, timed
flat by ``make flat-timing`` on the layouts of tile-mend-3 and top-mend-2. Every flop and SRAM clock pin
is a sink, and clock gates are not. The skew of a position is its latest sink less its
earliest. The specification allows 595 ps of insertion and 100 ps of skew across
the domain.

SS, with a skew of 69.4 ps across the domain:

========  =====  =====  =====  =====  =====  ====
position  kind   sinks  min    mean   max    skew
========  =====  =====  =====  =====  =====  ====
N0        flops  10501  523.9  562.2  583.1
N0        srams  5      535.7  540.2  547.2  59.2
N1        flops  10501  530.9  569.3  590.2
N1        srams  5      542.8  547.3  554.2  59.3
N2        flops  10501  520.8  559.1  580.0
N2        srams  5      532.6  537.1  544.1  59.2
N3        flops  10501  525.5  563.9  584.7
N3        srams  5      537.4  541.9  548.8  59.2
S0        flops  10501  523.9  562.2  583.1
S0        srams  5      535.7  540.2  547.1  59.2
S1        flops  10501  530.8  569.1  590.0
S1        srams  5      542.7  547.2  554.1  59.2
S2        flops  10501  520.8  559.1  580.0
S2        srams  5      532.6  537.2  544.1  59.2
S3        flops  10501  525.7  564.1  585.0
S3        srams  5      537.6  542.1  549.0  59.3
top       flops  12442  539.5  564.1  581.6  42.1
========  =====  =====  =====  =====  =====  ====

FF, with a skew of 52.0 ps across the domain:

========  =====  =====  =====  =====  =====  ====
position  kind   sinks  min    mean   max    skew
========  =====  =====  =====  =====  =====  ====
N0        flops  10501  381.0  406.8  423.9
N0        srams  5      391.0  394.9  399.3  42.9
N1        flops  10501  386.9  412.7  429.7
N1        srams  5      396.9  400.8  405.1  42.8
N2        flops  10501  377.7  403.4  420.5
N2        srams  5      387.7  391.5  395.9  42.8
N3        flops  10501  381.8  407.5  424.6
N3        srams  5      391.8  395.7  400.0  42.8
S0        flops  10501  381.0  406.8  423.8
S0        srams  5      391.0  394.9  399.2  42.8
S1        flops  10501  386.8  412.5  429.6
S1        srams  5      396.8  400.7  405.0  42.8
S2        flops  10501  377.7  403.4  420.5
S2        srams  5      387.7  391.5  395.9  42.8
S3        flops  10501  382.0  407.8  424.9
S3        srams  5      392.0  395.9  400.3  42.9
top       flops  12442  381.3  396.9  413.9  32.6
========  =====  =====  =====  =====  =====  ====

``fabric_clk`` at the register interface's flops:

======  =====  =====  =====  =====  ====
corner  sinks  min    mean   max    skew
======  =====  =====  =====  =====  ====
SS      263    209.7  211.3  214.3  4.6
FF      263    125.6  127.3  130.1  4.5
======  =====  =====  =====  =====  ====
