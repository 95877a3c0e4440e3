Clock tree: SRAM clocks, port buffers and clustering
====================================================

The first clock tree (flow stage ``10_cts``, placed design of commit 42c43c7) was built with
fixed sink clusters of 24 registers within 60 um and a buffer every 200 um. It gave a
latency of 6.2 ns at ss_100C_1v60, a spread of 1.4 ns over the registers, and 708 pins of
the tree with more than 150 ps of slew. Hold repair then needed 2,117 buffers. The tool's
own lines showed where the time went::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 230 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1366.2 um.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 66 delay buffers

The tree builder put the 14 SRAM clock pins and the 216 clock gates on a tree of their own.
Its leaf buffers drove SRAM pins 900 um away (0.69 ns of slew at the shadow macro), and the
register tree was then delayed by chains of up to six ``clkbuf_16`` to match it. The
``apb_clk`` pin sits 800 um from its 86 registers, and the port's own driver gave the root
0.77 ns of slew. Dummy loads (``clkload*``, 732 of them, some of them ``clkbuf_16``) served
no function and would leave drive-16 cells off the clock network.

The stage now takes the SRAM clock pins off the clock net before the tree is built, and
afterwards drives each one from its own ``clkbuf_8`` at the pin, fed from the input net of
the nearest leaf buffer of the register tree. The clock gates stay on the second tree, in
pairs within 80 um. Sink clustering is left to the tool, dummy loads are off, and a
``clkbuf_16`` sits at each clock pin in front of the tree's root.

.. list-table::
   :header-rows: 1

   * - Figure, ss_100C_1v60 unless stated
     - Before
     - After
   * - ``core_clk`` register latency, mean (min to max)
     - 6.18 ns (5.21 to 6.64)
     - 3.78 ns (3.45 to 4.09)
   * - SRAM clock pins against the registers' mean
     - -0.83 to +0.07 ns
     - -0.06 to +0.28 ns
   * - ``apb_clk`` register latency, mean
     - 2.04 ns
     - 1.18 ns
   * - Worst slew at a register, gate or SRAM clock pin
     - 0.69 ns
     - 0.25 ns
   * - Hold buffers inserted
     - 2,117
     - 220
   * - Setup WNS after repair (ff_n40C_1v95 hold WNS)
     - -0.243 ns (+0.030 ns)
     - -0.371 to +0.125 ns over three placements (+0.036 to +0.046 ns)
   * - Cells, without taps and fill
     - 44,909
     - 42,441

The remaining setup miss after the tree lies in the tag table's update logic and moves with
placement by about 0.5 ns; the global routing records treat it. The clock slew limit of
sign-off is judged at the typical corner, so the 14 to 17 clock pins over 150 ps at the slow
corner are not yet a miss. Not checked here: routed parasitics and the typical corner.
