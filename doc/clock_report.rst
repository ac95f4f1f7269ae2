Clock report
============

.. page made by make clock-page (flow/flat/flat_report.py) from the flat timing runs, not edited by hand

Arrivals of the rising edge of ``core_clk`` in ps from its port, timed flat by
``make flat-timing`` on the layouts of rebuild-1 with top-last-eco-1. Every flop and SRAM clock pin is a
sink, and clock gates are not. The specification allows
595 ps of insertion and 100 ps of skew across the domain with the 5% derate.
With the derate, insertion is the latest late arrival, and the skew of a pair of sinks is the late
arrival at one less the early arrival at the other, less the derate's difference on the path that
they share. The skew of a position is the largest over pairs of its own sinks.

SS with derate, with a skew of 153.1 ps across the domain:

========  =========  =====
position  insertion  skew
========  =========  =====
N0        654.2      92.2
N1        678.0      92.2
N2        640.2      92.2
N3        648.3      92.2
S0        654.1      92.2
S1        677.9      92.2
S2        640.2      92.2
S3        648.4      92.2
top       656.5      115.2
========  =========  =====

FF with derate, with a skew of 115.3 ps across the domain:

========  =========  ====
position  insertion  skew
========  =========  ====
N0        476.4      60.4
N1        497.8      60.4
N2        463.1      60.4
N3        470.2      60.4
S0        476.3      60.4
S1        497.8      60.4
S2        463.1      60.4
S3        470.4      60.4
top       474.5      92.0
========  =========  ====

Without derate every figure is a late arrival, and the skew of a position is its latest sink
less its earliest.

SS without derate, with a skew of 106.1 ps across the domain:

========  =====  =====  =====  =====  =====  ====
position  kind   sinks  min    mean   max    skew
========  =====  =====  =====  =====  =====  ====
N0        flops  10501  552.9  583.8  623.1
N0        srams  5      556.1  561.9  567.0  70.2
N1        flops  10501  575.5  606.4  645.7
N1        srams  5      578.7  584.5  589.6  70.2
N2        flops  10501  539.6  570.5  609.7
N2        srams  5      542.8  548.6  553.7  70.1
N3        flops  10501  547.3  578.2  617.4
N3        srams  5      550.5  556.3  561.3  70.1
S0        flops  10501  552.8  583.8  623.0
S0        srams  5      556.0  561.8  566.9  70.2
S1        flops  10501  575.5  606.4  645.6
S1        srams  5      578.7  584.5  589.5  70.1
S2        flops  10501  539.6  570.5  609.7
S2        srams  5      542.7  548.6  553.6  70.1
S3        flops  10501  547.4  578.3  617.6
S3        srams  5      550.6  556.4  561.5  70.2
top       flops  12442  561.4  589.3  625.2  63.8
========  =====  =====  =====  =====  =====  ====

FF without derate, with a skew of 80.9 ps across the domain:

========  =====  =====  =====  =====  =====  ====
position  kind   sinks  min    mean   max    skew
========  =====  =====  =====  =====  =====  ====
N0        flops  10501  407.5  428.1  453.7
N0        srams  5      410.8  416.4  418.8  46.2
N1        flops  10501  427.9  448.5  474.1
N1        srams  5      431.2  436.8  439.2  46.2
N2        flops  10501  394.8  415.5  441.1
N2        srams  5      398.1  403.8  406.2  46.3
N3        flops  10501  401.6  422.2  447.8
N3        srams  5      404.9  410.5  412.9  46.2
S0        flops  10501  407.4  428.1  453.6
S0        srams  5      410.7  416.4  418.7  46.2
S1        flops  10501  427.8  448.5  474.1
S1        srams  5      431.1  436.8  439.2  46.3
S2        flops  10501  394.7  415.4  441.0
S2        srams  5      398.1  403.7  406.1  46.3
S3        flops  10501  401.7  422.4  448.0
S3        srams  5      405.0  410.7  413.1  46.3
top       flops  12442  393.2  419.5  451.9  58.7
========  =====  =====  =====  =====  =====  ====

``fabric_clk`` at the register interface's flops:

======  =====  =====  =====  =====  ====
corner  sinks  min    mean   max    skew
======  =====  =====  =====  =====  ====
SS      276    203.8  206.2  208.4  4.6
FF      276    123.5  126.1  128.4  4.9
======  =====  =====  =====  =====  ====
