mutants-5: a core reset inside a segment
========================================

A one-line fault of the dealer passed every run of the testbench at commit
89d9bd1. In ``rtl/emu_top_dealer.sv`` the flag ``open``, which marks a
segment that has been dealt and not yet closed, was set by the core reset
instead of cleared::

    old: open <= 1'b0;
    new: open <= 1'b1;

The fault is not one of the sign-off draw's mutants, whose verdicts are the
same as before.

What the fault does
-------------------

With ``open`` set after a reset, the first edge record goes where the open
segment went before the reset whenever its ``dst`` equals that of the last
edge record that the segmenter loaded before the fall. The dealer then sends
it without the first-record mark and does not count a new segment for that
tile. The tile's result still reaches the merge, the tile's segment count
falls below zero (it wraps to 127), and the dealer never again reports
every segment returned. The next weight load or apply waits for that report
forever. *Interface*, "Segments", requires a new segment at the first edge
record after a core reset, so the fault breaks a stated rule.

A halt or a flush clears ``open``. An edge record with a new destination
starts its segment correctly, and the close that the flag adds goes to a
tile that holds nothing. Every restart in the bench loaded the weights
first, as *Interface*, "Core reset alone", asks of software, so the weight
load's halt cleared the flag before any edge was dealt, and every record
after a reset also had a fresh destination. Either one hides the fault.

Test added
----------

``core_reset_inside_segment`` runs in ``+test=core_reset+reset_status+snapshot_core
+seed=7`` after the three mid-traffic resets. It sends a segment of 300
edges to one fresh destination and asserts ``core_rst_n`` for 16 to 40
cycles once 8 of its edges have been accepted and 4 to 60 cycles more have
passed. Behind the release come a fill of 16 atoms with zero features, a
swap, six edge records of the same destination with zero radial values and
a flush. Their messages are zero whatever the weight memory holds, so the
test does not rely on weights kept across the reset. The scoreboard checks
that the segment gives one result. Only then are the weights loaded again,
followed by a fill of 16 atoms and four short segments, and the traffic
must drain within 40,000 cycles.

Checks
------

The fault was made by hand in a copy of the dealer, and the bench was built
with the command line of the sign-off bench, once with the copy and once
with the unchanged RTL. The test was run alone (``+test=core_reset``) with
seeds 7 and 21 to 25.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - before (commit 89d9bd1)
     - with the fault
     - ``core_reset`` run passes (seed 7)
   * - after
     - with the fault
     - all six seeds fail, for example
       ``BENCH FAIL: traffic did not drain in 40000 cycles: 8 edge beats,
       63 fill beats, 0 segments waiting``
   * - after
     - unchanged
     - all six seeds pass

The 63 fill beats are the weight load and the fill behind it, held at the
port because the dealer never reports every segment returned.

On the unchanged RTL, the whole run of seed 7 ended at 57 us of simulated
time in 4.7 s, against 54 us in 4.0 s before. In CI on a clean clone of
commit fb1cbe0 (8 passed, 0 failed), ``signoff run signoff/emu.toml --only
lock,design,bench,mutants`` passed the bench (16 of 16, 82 s of runs in
all) and the mutants (30 of 30, and 18 of 20 in control with 104 and 110
surviving, as before). Coverage of the top stayed at 99.4% of lines and
99.3% of branches.

Not met
-------

The whole run with seeds 21, 22, 24 and 27 fails in ``snapshot_core``, on
this bench and on that of commit 89d9bd1 alike, with the unchanged RTL::

    BENCH FAIL: bench: snapshot_core found no release whose copying edge follows a core edge closely

That test moves a core release by whole core periods until the fabric edge
that copies the status lies less than half a core period after a core edge,
and with these seeds its search ends without one. The failure is the
bench's own, and the run that sign-off makes (seed 7) passes. The search
has not been changed.
