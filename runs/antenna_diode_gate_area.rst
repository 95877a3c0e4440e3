Antenna ratios in the GDS
=========================

The release 1.2 layout passed the sign-off's ``antenna`` check, which runs OpenROAD's
``check_antennas`` on the routed database, yet its GDS broke the technology LEF's ratio on 30
nets, all on met3. The worst was the ``D`` input of ``u_header_intake.header_data[14]``, at the
end of a 900 um met3 wire from its input buffer.

Cause
-----

The kit's LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` of
0.4347 um2, equal to its diffusion. OpenROAD's checker adds the gate area of every pin that
joins a gate's wires, so each diode that the repair inserted was also counted as a gate. A
diode raises the allowed ratio by about 174 on met3 but, counted as a gate, one diode alone
divided the measured ratio of a flop input of 0.159 um2 by 3.7. The routed repair therefore stopped
while the real ratio was still far over the limit, after putting up to 11 diodes on one gate.

Run on the routed database of the release 1.2 flow (``12_detail_route.odb``, written to DEF
and read again with each cell LEF)::

    kit LEF, diode counted as a gate:     [INFO ANT-0002] Found 2 net violations.
    diode pin without gate area:          [INFO ANT-0002] Found 36 net violations.
    net152 u_header_intake.header_data\[14\]$_DFF_P_/D met3 8829.38 against 5047.28

The SRAM inputs had a fixed gate area of 0.06 um2 in the run-time LEF copies, ten times less
than the gates that they reach in the macros' layouts (0.600 um2, 0.222 on the clocks). That
made the router's checker stricter than the GDS on the SRAM data nets, and did not cause the
faults.

GDS check
---------

``scripts/antenna_gds.py`` (``make antenna-gds``, ``make eco-antenna-gds``) reads the streamed
GDS with the cells' and SRAMs' own layers and judges each metal layer, and the cut above it,
on the nets that exist when that layer is etched, against the PWL limit of the diffusion on the
same net. On the release 1.2 layout, rebuilt at commit 8ac444c on this machine, its six
extractions took 728 s::

    antenna_gds: met3: 30 nets over the limit
    antenna_gds: u_header_intake.header_data[14]$_DFF_P_/D (net net152): 8829 on met3, against 5047 (gate 0.1590 um2, diffusion 6.1182 um2)
    antenna_gds: u_header_intake.header_timestamp[19]$_DFF_P_/D (net net4579): 8885 on met3, against 5225 (gate 0.1590 um2, diffusion 6.5637 um2)
    antenna_gds: _47455_/A (net net3653): 4413 on met3, against 2774 (gate 0.1260 um2, diffusion 0.4347 um2)
    antenna_gds: FAIL: 30 nets over the limit, 0 expected

Its ratios equal those of OpenROAD's checker with the diode corrected to within 0.1%, and a
measurement of the same layout by other means read up to 1.8% more (4491 on ``net3653``). Its
test (``make test-antenna-gds``, in CI) builds a three-gate layout in which one gate's diode is
joined only through met4, and expects that gate and the one without a diode on met3.

Fix
---

``scripts/approved_cells.py`` takes the gate area off the diode's pin in the run-time cell LEF,
and ``scripts/sram_views.py`` gives each SRAM input the gate area measured from the macro's GDS.
The routed repair (``repair_routed_antennas`` in ``flow/lib/repair.tcl``, used by the detailed
routing stage and every ECO step) inserts diodes on every net over 90% of a limit, routes them,
and repeats while diodes go in, for up to six rounds. The 10% margin covers the SRAMs' inner
metal, which the router's checker does not see, and the measurement difference above.

Results
-------

The layout was built at commit 4be3a8c from an empty build folder, and its sizing stage and
those after it again at 8762be9. Stages rerun on the content of their inputs, so this is the
layout that 8762be9 builds. Global routing found 654 nets over on the global routes, against
678 before, since the SRAM inputs now carry their real gate area, and its jumpers went on the
same 189 nets. The routed repair then went as follows.

.. list-table::
   :header-rows: 1

   * - Round after detailed routing
     - Release 1.2 flow: nets over, diodes
     - This flow: nets over 90% of a limit, diodes
   * - 1
     - 503, 1,704
     - 587, 1,698
   * - 2
     - 29, 44
     - 71, 316
   * - 3
     - 4, 4
     - 12, 60
   * - 4
     -
     - 8, 40
   * - 5
     -
     - 1, 3
   * - 6
     -
     - 0, 0

The ECO stage and the sizing stage added 12 and 12 more. The first build of the corrected
flow then failed the sign-off's ``electrical`` group on one pin, in both modes at ss_100C_1v60::

    fail slew/func/ss_100C_1v60: 1 pins over; worst wire4578/A 0.7616 ns (at most 0.75)

``net4578`` runs 1,007 um from ``size_buffer_87071``, a ``buf_8`` that the sizing stage had
put at the output of another ``buf_8``, and the stage judged its new wire only after it had
ended. The sizing stage now repeats on its own extraction, and put ``wire_split_92930``
halfway along that wire in its second pass; its third pass found no pin over. That first build
otherwise passed every group, DRC (1,920 s) and LVS included, and its GDS check found no net
over a limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 layout, rebuilt at 8ac444c
     - Layout of 8762be9
   * - Antenna diodes
     - 1,761
     - 2,141
   * - Nets over a limit in the GDS (``make antenna-gds``)
     - 30, worst 8829 against 5047 on met3
     - 0
   * - Detailed routing stage
     - 2,159 s
     - 2,551 s
   * - Setup, ``func`` / ``shift``, ss_100C_1v60
     - +0.574 / +0.330 ns (release 1.2 build)
     - +0.571 / +0.334 ns
   * - Hold, ff_n40C_1v95
     - +0.056 ns
     - +0.055 ns
   * - Port skew, clock slew at tt
     - 0.442 ns, 142.7 ps
     - 0.434 ns, 141.0 ps
   * - Power on the workload (estimate)
     - 119.770 mW
     - 119.785 mW
   * - Cell area
     - 576,829 um2
     - 577,824 um2
   * - Sign-off
     - ``SIGNOFF PASS trigger_engine: 32 passed`` (release 1.2 build)
     - ``SIGNOFF PASS trigger_engine: 31 passed; not applicable: frozen, levels, record``

The sign-off of the layout of 8762be9 ran with ``--record`` after its views were renewed, so
``record`` was not compared. DRC took 2,134 s of it.

The forced trigger ECO on that layout routes its changed nets with the same repair, which put
127, 19 and then no diodes. Its sign-off with ``--record``::

    PASS  frozen       6 of 6 items passed, 312 s
    PASS  electrical   19 of 19 items passed, 327 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS trigger_engine_force: 32 passed; not applicable: levels, record

``frozen`` counts 116 cells added and none removed, resized or moved, and leaves the 146 diodes
out; the ECO'd layout has 262 placed cells more than the base. It reroutes 350 nets (goal 500),
its power is 119.791 mW (goal 120 mW, an estimate) and its cell area 579,036 um2. The GDS check
found no net over a limit in either layout::

    antenna_gds: met3: 0 nets over the limit
    antenna_gds: PASS: 0 nets over the limit, as expected

Its extractions took 1,001 s on the base layout and 905 s on the ECO'd one, beside the sign-off
runs. The project's other checks of the sign-off set passed on both layouts (views and their
fault test, approved cells, floorplan, scan shift, clock report, reset reach). The four-state
reset simulation and the inside testbenches read only the sources, which did not change, and
were run here only in CI, on the base sources.

With the views and ``runs/signoff.csv`` committed (0b0ee8c), plain runs of both
configurations on the same build compared ``rebuilt`` and ``record`` too::

    SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS trigger_engine_force: 33 passed; not applicable: levels

What was not checked
--------------------

No uninterrupted ``make signoff`` has run on these layouts. The clock and interface figures of
the integration notes were not read again from them. The GDS check reads no cumulative ratio,
since the technology LEF gives none, and takes as a net's diffusion every source and drain region
that a contact joins, whatever its implant.
