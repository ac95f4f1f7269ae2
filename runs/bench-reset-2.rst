bench-reset-2: tests for transfers after a fabric release and for the status snapshot at each reset
===================================================================================================

Three register-interface faults of the RTL before commit 369a9a2 were not
caught by the testbench. A transfer whose address phase the bus took in the
first fabric cycles after a fabric release was answered OKAY and lost, the
first status snapshot after a fabric reset could predate the reset, and a
core reset could reload the snapshot while the fabric side copied it. The
testbench's AHB master took HREADY from ``ahb_hreadyout`` whenever no other
slave held a data phase, so it never presented such a transfer, and no test
held a counter read to the snapshot age of *Interface*, "Status snapshot".

Tests added
-----------

Each test rides on an existing run of the bench, with its seed.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it checks
   * - ``release_transfer``
     - ``+test=ahb+reset_release+release_transfer +seed=6``
     - the default slave holds the bus's HREADY high through the reset; a
       write of SHIFT, CONTROL or SCALE, a read of ID, STATUS or a staging
       register, and APPLY with the core running and in reset, each with its
       address phase taken at fabric edge 1 to 5 after the release (40
       cases, behind zero-wait or waited transfers of another slave); each
       write read back, the response, and the end of the data phase at the
       edge that *Interface*, "Fabric reset alone", gives
   * - ``snapshot_fabric``
     - ``+test=fabric_reset+reset_overlap+snapshot_fabric +seed=8``
     - single-edge segments with ``result_ready`` high, fabric resets of 8,
       12, 20, 40 and 80 cycles, RESULT_COUNT and EDGE_COUNT read back to
       back from the release; each value 0 or within the counts accepted
       from 8 core and 12 fabric cycles before its read ended, never
       falling, and not 0 at the end
   * - ``snapshot_core``
     - ``+test=core_reset+reset_status+snapshot_core +seed=7``
     - the fabric edge at which a status copy is taken is found by reading
       RESULT_COUNT at every edge of a window after two releases on the
       clock grid; the release is moved by whole core periods until that
       edge lies less than half a core period after a core edge, so that
       the falls which can reload the snapshot span more than one 0.1 ns
       step; the fall of ``core_rst_n`` then sweeps one fabric cycle in
       0.1 ns steps before a read whose data is taken at the second fabric
       edge after the fall, and the count from before the reset is expected
   * - edge rule
     - every run
     - ``ahb_hreadyout`` changes only at rising fabric edges while
       ``fabric_rst_n`` is high

The first version of ``snapshot_core`` kept the release on the grid and
passed on the earlier RTL. With this fabric phase the copy then lay
0.684 ns after a core edge, where no fall can reload the snapshot under the
copy, since those falls span 0.625 ns less that gap. A release five core
periods later puts the copy 0.371 ns after a core edge.

Results
-------

The bench was built with Verilator with the sign-off's file list and
options, once with the current RTL and once with ``rtl/emu_top_ahb_slave.sv``
and ``rtl/emu_top_status_handshake.sv`` of commit 314bc23. A third build
of the earlier RTL turns the two ``ahb_hreadyout`` checks of
``tb/emu_tb_port_rules.sv`` into messages, so that the runs reach the new
tests. These builds were made outside the ``signoff`` command and are not
kept in the tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 314bc23
     - RTL of 314bc23, edge checks as messages
     - current RTL
   * - seed 6
     - fails at 25.6 ns
     - fails in ``release_transfer``
     - passes
   * - seed 7
     - fails at 28.6 ns
     - fails in ``snapshot_core``
     - passes
   * - seed 8
     - fails at 24.1 ns
     - fails in ``snapshot_fabric``
     - passes

On the earlier RTL each run fails at the first fabric release::

    BENCH FAIL: ahb_hreadyout became 0 between fabric edges, 0.033 ns after the last one (time 25.562 ns)

With the edge checks as messages, each new test fails on its fault::

    BENCH FAIL: read of 008 returned 00000000, expected 0000000c under mask ffffffff (time 11933.029 ns)
    BENCH FAIL: snapshot_core: RESULT_COUNT 0 with core_rst_n falling 2.460 ns before the read was taken, expected the count from before the reset, 8 to 8 (time 48469.590 ns)
    BENCH FAIL: snapshot_fabric: RESULT_COUNT 56 read 13.948 ns after a fabric reset of 8 cycles, expected 74 to 81, taken at least 33.2 ns before the read ended (time 16278.981 ns)

``signoff run signoff/emu.toml --only lock,design,bench,mutants -j 6`` on
the current RTL: lock, design and bench (16 of 16) pass, and the twelve runs
take 57 s together, against 40 s at which the command notes that gate-level
simulation and mutants slow down. Mutants pass (2 of 2 items, 792 s at
six threads) with two survivors in control logic, both in the reduction::

    note: survivor 104 (control): rtl/emu_tile_reduce.sv:228: u_tile_4.u_reduce.issue stuck at 1 as the condition of 'if (issue) begin', in the logic of u_tile_4.u_reduce.op_dst
    note: survivor 110 (control): rtl/emu_tile_reduce.sv:177: 'op_quarter == 2'd3' stuck at 0, in the logic of u_tile_1.u_reduce.issue

These are the two survivors of the top draw before the RTL change (104 and
109 in mutant-proof-1). The draw now numbers the second one 110, because
the changed modules add mutants to it. The top draw catches 30 of 30 and 18
of 20 in control logic.

``signoff run signoff/emu.toml --only coverage`` took 358 s and gives 99.4%
of lines (1,142 of 1,149) and 99.3% of branches (610 of 614) at the top.
