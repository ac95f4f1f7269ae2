top-eco-7: top ECO with the stopped cell mirrored
=================================================

The ECO stage of commit e3c9483, which adds the mirror list to the stage of
top-eco-6, started again with the merge stage flop of that run's stop in the
list. The flop was mirrored in its row and its nets
routed with the setup round's::

    eco: g_merge\[0\].u_merge_stage.u_south_buffer.g_double.g_entry\[0\].value\[8\]$_DFF_P_ mirrored
    eco: setup round changed 176 nets, legalization moved 1 instances

The route's first pass passed the place of the earlier stop and left 2,744
violations. The route, the hold and closing rounds, the mend stage on the
final tile views and the finish stage had not ended when this record was
written, so no figure of the ECO's result stands. The final layout remains
top-mend-2.
