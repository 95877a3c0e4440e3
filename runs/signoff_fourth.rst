Fourth sign-off: the routed ECO and extraction
==============================================

``make signoff`` ran from a clean checkout of the frozen RTL (commit ff66263) with the
timing ECO stage of c6761e0. Detailed routing left +0.036 ns of setup and +0.001 ns of hold
on extracted parasitics. The ECO gave the two skewed FIFO read-pointer registers their leaf
clock back, inserted 20 hold buffers and resized 7 cells, routed the layout again from its
guides, and ended at +0.061 ns of setup and +0.056 ns of hold.

The sign-off was stopped during DRC, after every other group had run. Clock skew at the
ports, which had failed the third sign-off, passed, and so did LVS. Two checks failed::

    FAIL  slack     fail output_setup/shift/ss_100C_1v60: -0.16817 ns, apb_rst_n to apb_pready
    FAIL  routing   fail rules/Min_Area/met3: 1593 in routing/violations.txt: _00001_ at
                    775.918 745.620 um, _00223_ at 803.517 634.780 um, ...

The routing misses were small met3 pads of via stacks without the router's patches, although
the router itself had reported no marker. The ECO stage had extracted parasitics once more
after routing, in the same session, and then saved the database. A DEF written before and
after ``extract_parasitics`` on the routed database of this run shows the cause: extraction
rewrites the wires, and the patches go with it.

.. list-table::
   :header-rows: 1

   * - DEF of 12_detail_route.odb
     - Before extraction
     - After extraction
   * - RECT patches
     - 7,752
     - 357
   * - wire segments (NEW)
     - 868,979
     - 315,398
   * - size
     - 82 MB
     - 58 MB

The ECO stage now saves its database before it extracts again, and copies the routed database
unchanged when the repair changed nothing.

The shift miss is a path that exists only while ``scan_mode`` bypasses the reset
synchronizers. It runs from ``apb_rst_n`` through the bypass mux and the gating of
``apb_pready`` to the port, 2.67 ns against the 2.5 ns left by the resets' 12.5 ns bound
and the 10 ns output budget. The ECO's repair judged ``func`` only, so it never saw the
path. The ECO now repairs setup once more with ``scan_mode`` held at 1.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - setup, func
     - +0.034
     - +3.350
     - +4.234
   * - hold, func
     - +0.242
     - +0.097
     - +0.056
   * - setup, shift
     - -0.168
     - +1.094
     - +1.611
   * - hold, shift
     - +0.242
     - +0.097
     - +0.056
