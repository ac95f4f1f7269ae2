report-order-1: the top's stage timing against its whole run
============================================================

The finish stage of top-mend-2 reported the top at -10.4 ps of setup at SS,
on ``fill_valid`` into ``u_edge_port.ready_q``, while its whole run
(signoff-top-9) gave +1.4 ps on the same layout. The stage's path counted
the input budget from a reference register with 606.1 ps of clock arrival::

    606.05  606.05   clock network delay (propagated)
    480.00 1086.05 ^ input external delay
    ...
    -10.35   slack (VIOLATED)

The constraints name, for each port budget, the register nearest the mean
clock arrival when they are read (``at_mean_arrival``). The ECO, mend and
finish stages read them before the wires were annotated, so that register was
chosen on unannotated arrivals, and once extracted it lay 54 ps after the
mean of 551.7 ps that the whole run measured.

The same database and SPEF (``6_final.odb`` and ``6_final.spef`` of
top-mend-2), read with the SPEF first and the constraints after, on the final
tile views::

    ss setup wns 1.4 ps tns 0.0 ps
    ss hold wns 23.2 ps tns 0.0 ps
    ff setup wns 184.6 ps tns 0.0 ps
    ff hold wns 1.7 ps tns 0.0 ps

These are the whole run's setup and hold figures. The ECO and mend stages
now annotate their first extraction before they read the constraints, and the
finish stage reads them after its own extraction. Before the change the
stages were pessimistic for setup at the ports and optimistic for hold there
(+0.9 ps against +1.7 ps at FF on this layout).
