tile-eco-1: ECO on the routed tile, wires of unchanged nets kept
=================================================================

``make tile-eco THREADS=8`` on the routed tile of tile-route-3 (1,875 router
violations left after two passes). The stage read the routed database,
extracted it, repaired slew, setup and hold on the extracted parasitics, and
routed again with the wires of the 852 changed nets taken off and every other
wire kept.

The repairs went as planned::

    [INFO RSZ-0034] Found 111 slew violations.
    [INFO RSZ-0038] Inserted 65 buffers in 111 nets.
       0* | ... | -138.759 | -1208.3 | -3363.3 |  81 | u_loader.g_slot\[0\].stored_rbf\[6\]$_DFF_P_/D
    final | ... |    0.773 |  -899.1 |     0.0 |   0 | u_loader.g_slot\[0\].stored_rbf\[32\]$_DFF_P_/D
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    eco: 852 nets routed again

The setup figures after the repair rest partly on wire-load estimates for the
new nets (EST-0027), so they are not a result. The detailed route then
counted violations far beyond any first pass of this tile::

    Completing 20% with 0 violations.
    Completing 30% with 645258 violations.
    Completing 60% with 1033505 violations.
    Completing 80% with 1433127 violations.

A first pass from no wires ends near 20,000 on this tile (tile-route-3). The
run was stopped after 27 minutes. The router's first pass appears to route
every net of its guides again and to count the kept wires against the new
ones, but the cause was not looked into and no smaller case was made.

Fix: the ECO stage takes off every signal wire after the repairs and routes
all nets again from their guides (run tile-eco-2). This costs a whole
detailed route instead of a small one, but the repaired netlist and its
placement are kept.
