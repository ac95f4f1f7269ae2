tile-mend-3: slew mend on the routed tile
=========================================

``make build/emu_tile/6_mend.odb THREADS=8`` with the mend stage of commit
fe4cb48 on the routed database of tile-eco-7. The stage's mirror list held
the one cell at whose scan enable pin the router had stopped in tile-mend-1
and tile-mend-2 (``u_queue.g_entry\[6\].stored\[76\]$_DFF_P_``), written in
the form that the stage writes it itself after such a stop, so the first
attempt of make's loop was not run again. The stage's own writing of the list
after a stop, and make's loop that runs the stage again, have therefore not
yet run on a real stop; tile-mend-1 and tile-mend-2 stopped under the earlier
forms of the stage::

    mend: 28 pins over the slew limit on the ECO's extracted wires
    eco: 1 drivers resized, 8 buffers and 0 port nets spaced of 1 nets over the slew limit on extracted wires
    eco: u_queue.g_entry\[6\].stored\[76\]$_DFF_P_ mirrored
    mend: 23 nets changed, legalization moved 2 instances

The test enable net of the queue's clock gate copies now has a BUFx16f at its
driver, which drives eight BUFx6f, one beside each 20 um square of its 64
loads. The route took 51 min in seven passes (293, 36, 13, 9, 2, 2 and 0
violations) with no stop, and the stage 56 min. No hold endpoint was under
zero on the extracted wires, so the hold round had nothing to do::

    slew pins before 28
    nets changed 23 moved 2
    hold round nets changed 0 moved 0
    detailed route violations 0
    slew pins after 0
    hold endpoints under zero 0

.. list-table::
   :header-rows: 1

   * - extracted
     - SS setup
     - SS hold
     - FF hold
     - pins over the slew limit
   * - tile-eco-7 (``reports/6_mend_routed.rpt``)
     - +41.7 ps
     - +17.7 ps
     - +0.4 ps
     - 28
   * - after the mend (``reports/6_mend_final.rpt``)
     - +41.7 ps
     - +17.8 ps
     - +0.4 ps
     - 0

The slew figure is the stage's own count on its extracted wires at every
corner. The finish stage then wrote the final database and views from the
mended one, and its report gives the same timing and the tile's tree::

    ss setup wns 41.7 ps tns 0.0 ps
    ss hold wns 17.8 ps tns 0.0 ps
    ff setup wns 184.4 ps tns 0.0 ps
    ff hold wns 0.4 ps tns 0.0 ps
    insertion ss flops 10501 pins min 148.8 ps max 208.0 ps spread 59.2 ps mean 187.1 ps

The abstract written from it is byte for byte the one of tile-eco-7, so the
top needs no new floorplan. The whole run on this layout is signoff-tile-8.
