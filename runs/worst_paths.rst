Worst paths of the fifth sign-off
=================================

The ten worst setup paths of each mode at ss_100C_1v60 and the ten worst hold paths at
ff_n40C_1v95 were read on the signed-off layout of the fifth sign-off (run record
signoff_fifth.rst) with its extracted parasitics, by ``scripts/worst_paths.tcl`` (one
endpoint a path). Each line gives the slack in ns, the start and end with the place of the
port or cell in um, and the cells on the data path. The figures equal the sign-off's own
worst slacks (+0.033, +0.048 and +0.055 ns).

Setup, func
-----------

::

     0.033  fifo_rd_en (1872, 0)
            -> u_summary_fifo.read_pointer_ahead[7]/D (1627, 462), 17 cells
     0.603  fifo_rd_en (1872, 0)
            -> u_summary_fifo.read_pointer_ahead[8]/D (1364, 462), 16 cells
     0.994  u_config_registers.reg_offset[4]/Q (689, 976)
            -> g_prescaler[2].u_prescaler.reached/D (689, 549), 25 cells
     1.168  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[5]/D (2208, 41), 16 cells
     1.198  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[4]/D (2210, 27), 16 cells
     1.200  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[3]/D (2208, 44), 16 cells
     1.204  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[10]/D (2197, 14), 16 cells
     1.208  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[8]/D (2205, 16), 16 cells
     1.212  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[9]/D (2200, 30), 16 cells
     1.219  fifo_rd_en (1872, 0)
            -> u_summary_fifo.fifo_rd_data[6]/D (2208, 14), 16 cells

The worst path runs from ``fifo_rd_en`` to the FIFO's next read address register. Its input
budget of 5.0 ns, counted from the mean clock arrival, leaves 6.25 ns up to the register's
setup time, and the path used 6.22 ns. About 2.4 ns of it is wire buffers, and one hold delay
cell on the last stage adds 1.1 ns::

    fifo_rd_en (1872, 0) -> input130 (1874, 16) -> _49024_ nor3b (1860, 57)
    -> _49029_ o211ai (1859, 63) -> wire2534 buf_8 (1817, 131) -> wire2532 buf_8 (1486, 446)
    -> _49041_ o31ai (1348, 454) -> load_slew1853, wire1852, wire1851 (1358..1644, 455)
    -> _49478_ nor4 (1672, 462) -> wire5670, max_cap5669 -> _49479_ and3 (1639, 465)
    -> hold4751 dlygate4sd3_1 (1639, 468), 1.135 ns -> _49482_ nor3 (1633, 465)
    -> read_pointer_ahead[7]/D (1627, 462)

The cause is the place of the read control, not logic depth and not the L. The FIFO macros
F0 and F1 sit on the bottom edge at x = 790 to 1,270 and 1,335 to 1,815 um, y = 44 to 441 um,
with their read address pins (``addr1``) on their right edges, and the trigger and FIFO pin
field lies to the right of F1, from x = 1,845 to 2,268 um. The placer put the two read
pointers, the pending and spare flags and the empty flag above F1 (x = 1,350 to 1,670 um,
y = 455 to 465 um), between the address pins of the two macros. ``fifo_rd_en`` enters at the
pin field and had to climb past F1 and come back, about 1 mm of wire. The other eight paths
from ``fifo_rd_en`` end at the head register ``fifo_rd_data``, which sits at the pins, and go
through the same read control logic above F1.

The third path is the write decode of a prescaler's configuration register (``reg_offset``
through a chain of or4 cells of drive 1 and 2 to ``reached``). It is a local path of 25
cells with a fanout net of three wire buffers, and it has 1 ns to spare.

Setup, shift
------------

::

     0.048  apb_rst_n (0, 504)
            -> apb_pready (0, 1596), 7 cells
     2.743  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[27]/D (876, 1319), 25 cells
     2.764  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[24]/D (881, 1289), 25 cells
     2.767  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[23]/D (874, 1276), 25 cells
     2.770  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[28]/D (873, 1336), 25 cells
     2.773  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[25]/D (880, 1292), 25 cells
     2.783  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[26]/D (879, 1325), 25 cells
     2.785  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[29]/D (874, 1341), 25 cells
     3.091  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[21]/D (883, 1259), 24 cells
     3.095  core_rst_n (1882, 971)
            -> g_condition[10].u_condition.qualified_count[20]/D (887, 1273), 24 cells

In ``shift`` the worst path runs from ``apb_rst_n`` through the reset synchronizer's bypass to
``apb_pready``, which the APB reset gates low. The bound is 12.5 ns from pin to pin, less the
10 ns output budget. The two pins sat 1,092 um apart on the left edge, since the pin list put
``apb_pready`` after the 76 address and data pins, and three wire buffers on the path took
1.15 ns of the 2.45 ns. The paths after it, from ``core_rst_n`` through its bypass into the
synchronous reset of condition 10's registers, keep 2.7 ns or more.

Hold, func and shift
--------------------

The ten worst hold paths are the same in both modes, because the hold check at a scan flop's
``SCD`` pin holds whatever the scan enable is::

     0.055  g_condition[5].u_condition.reg_rdata[14]/Q (1512, 699)
            -> g_condition[5].u_condition.requester_mask[5]/SCD (1509, 710), 10 cells
     0.057  u_event_broadcast.g_group[1].header_latency[12]/Q (1300, 544)
            -> g_condition[4].u_condition.occurrence[4]/SCD (1295, 530), 10 cells
     0.058  g_condition[4].u_condition.qualified_count[27]/Q (1225, 607)
            -> g_condition[4].u_condition.type_mask[10]/SCD (1222, 631), 10 cells
     0.058  u_event_broadcast.g_group[1].header_latency[11]/Q (1369, 498)
            -> g_condition[4].u_condition.address_low_1[8]/SCD (1377, 500), 10 cells
     0.059  g_prescaler[1].u_prescaler.pulse_count[11]/Q (803, 582)
            -> g_condition[2].u_condition.address_low_1[14]/SCD (832, 566), 10 cells
     0.059  u_config_registers.group_rdata[1][12]/Q (1466, 696)
            -> g_condition[5].u_condition.requester_value[8]/SCD (1462, 707), 10 cells
     0.059  u_event_broadcast.g_group[1].header_latency[2]/Q (1336, 577)
            -> g_condition[4].u_condition.latency_high[0]/SCD (1336, 568), 10 cells
     0.060  u_event_broadcast.g_group[1].header_latency[9]/Q (1324, 509)
            -> g_condition[4].u_condition.latency_high[9]/SCD (1328, 506), 10 cells
     0.060  g_condition[5].u_condition.qualified_count[16]/Q (1441, 794)
            -> g_condition[5].u_condition.type_mask[0]/SCD (1441, 772), 10 cells
     0.062  g_condition[4].u_condition.address_hit/Q (1372, 585)
            -> g_condition[4].u_condition.address_enable/SCD (1373, 579), 10 cells

Every one is a link of a scan chain between neighbouring flops, 3 to 25 um apart, whose clocks
differ by the skew between two branches of the tree. Each already carries hold delay cells
(10 cells on a path of two flops), and the repair stopped at its 0.05 ns margin. There is no
distance to remove.

Fix
---

The FIFO's cause is fixed at placement in commit 9c4f97a. The global-placement stage sets the
FIFO's read control registers (``read_pointer``, ``read_pointer_ahead``, ``read_pending``,
``spare_valid``, ``fifo_empty``, ``popped``; 22 flops) in two columns at the left end of the
pin field, 60 um above the core's bottom edge, and holds them there (FIRM) through global
placement, so that the logic between them and ``fifo_rd_en`` follows. Detailed placement then
legalizes them. A fence region was tried first, and the global placer diverged on it
(GPL-0304, a region of 22 cells in four bins).

A trial ``make signoff`` of that commit ended in SIGNOFF PASS (29 passed). Its ``func``
figures against the fifth sign-off:

.. list-table::
   :header-rows: 1

   * - Figure (func, ss_100C_1v60)
     - Fifth sign-off
     - Trial, 9c4f97a
   * - Setup WNS after placement, before repair (flow)
     - +1.125 ns, ``fifo_rd_en`` to ``read_pointer_ahead[7]``
     - +1.993 ns, prescaler write decode
   * - Setup WNS after global routing (flow)
     - +0.195 ns
     - +0.413 ns
   * - Setup WNS at sign-off
     - +0.033 ns, ``fifo_rd_en`` to ``read_pointer_ahead[7]``
     - +0.370 ns, ``fifo_rd_en`` to ``fifo_rd_data[11]``
   * - Hold WNS at sign-off, ff_n40C_1v95
     - +0.055 ns
     - +0.051 ns

The read pointer paths left the ten worst, and the worst ``func`` path now ends at the head
register by the pins. In the layout of the sixth sign-off (commit 01e8ce8, which keeps this
placement), the 22 read control flops sit at x = 1,845 to 1,873 um and y = 65 to 98 um: at the
left end of the pin field, right of F1's read address pins (x = 1,732 to 1,814 um) and
65 to 98 um above ``fifo_rd_en``. That run's ``func`` setup slack at ss_100C_1v60 was +0.888 ns,
``fifo_rd_en`` to ``fifo_rd_data[1]`` (run record signoff_sixth.rst).

The same trial also started the left-edge pin list with ``apb_clk``, ``apb_rst_n``,
``apb_pready`` and ``apb_pslverr``, to put the reset beside the handshake outputs. That spread
the APB registers between the two ends of the APB pin group, and the ``apb_clk`` tree came out
of global routing with a latency spread of 0.41 ns (1.545 to 1.959 ns) and 26 clock pins over
150 ps of slew at ss_100C_1v60 (worst 0.277 ns, at ``apb_pslverr``), against 0.04 ns and none
in the fifth sign-off's run. The trial's ``shift`` setup slack rose to +0.533 ns, but its clock
slew at tt_025C_1v80 came to 139.7 ps against the limit of 150 ps (96 ps in the fifth
sign-off), and its port skew to 0.439 ns (0.39 ns). The pin order was therefore put back in
commit 01e8ce8, and the ``shift`` path from ``apb_rst_n`` to ``apb_pready`` keeps its small
margin. It is not a distance across the L, and it met its bound at every sign-off.

The figures after the fix are in run record signoff_sixth.rst.
