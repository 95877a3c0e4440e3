Global routing: pins off the grid and SRAM top edges
=====================================================

The first global routing (flow stage ``11_global_route``) stopped before it routed::

    [ERROR DRT-0416] Term apb_clk contains offgrid pin shape. Pin shape ( 0 489926 ) ( 1000 490526 )
    is not a multiple of the manufacturing grid 5.

The pin script spread the pins evenly along each edge without snapping them. Each pin is now
centred on a track of its layer, which also puts its shape on the 5 nm grid.

The next run routed every net but left overflow::

    Total          2130854        464940           21.87%             2 /  3 / 72
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was only 22%, but every overflowed cell lay in the row of 6.9 um routing cells just
above the top edge of the three bottom-row macros turned R0 (the timeout shadow, T2 and T3),
one at each pin of their read port (``dout1``, on met4), with a capacity of 0 or 1::

    violation type: Vertical congestion
        srcs: net:u_tag_table.g_entry_word\[2\].u_tag_sram.read_data[10]
        comment: capacity:0 usage:1 overflow:1
        bbox = (2594.4000, 455.4000) - (2601.3000, 462.3000) on Layer -

The global router blocks the vertical tracks of every routing cell that a macro obstruction
reaches into, and the edge to the next cell as well. The SRAM obstructions end 0.62 um
inside the macro, and the macros' top edges stood 0.8 um above a line of the router's grid,
so the obstruction reached 0.18 um into the cell row above the macro and blocked it. The pins
then shared the one track that the router adds for each macro pin with every other vertical
wire there. Moving the edges to 1.27 um above the line only moved the same blockage
(60 overflowed cells).

The floorplan now puts every macro's top edge 0.2 um above a grid line, so that the
obstruction ends below the line and the cell row above the macro stays free, while the
centre of each top pin lies below the line and gets its own track out. The right edges sit
on a grid line for the same reason on the east pins (met3).

.. list-table::
   :header-rows: 1

   * - Run
     - Top edge above the grid line
     - Overflow
     - Setup WNS at ss_100C_1v60, global-route parasitics
   * - pins off the grid
     - 0.8 um
     - not routed (DRT-0416)
     - not run
   * - first routing
     - 0.8 um
     - 72 (met2 29, met4 27, met3 10, met1 6)
     - not run
   * - second routing
     - 1.27 um
     - 60
     - not run
   * - third routing
     - 0.2 um, right edges on the grid
     - 0
     - -1.216 ns

The setup miss of the third routing is the subject of the next record.
