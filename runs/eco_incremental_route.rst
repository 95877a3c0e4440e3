ECO: incremental routing of the changed nets
============================================

Until commit 9c4f97a the ECO stage destroyed the wires of every signal net whenever its repair
changed anything, and routed the whole block again from the guides. Routing only the changed
nets had stopped the detailed router on wires that nobody had touched::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3304.18, 35.7) end=(3304.21, 39.1),
        layer met4 on net net2953
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.94, 223.38) end=(41.4, 223.53),
        layer met3 on net u_timeout_scanner.u_shadow_sram.write_address_pin[8]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(505.31, 1841.97) end=(505.54, 1844.5),
        layer met4 on net u_tag_table.g_entry_word[0].u_tag_sram.write_mask_pin[0]

Cause
-----

The ECO session extracted the routed wires (``extract_parasitics``) before the repair, and
extraction rewrites the wires of the nets that it splits into segments, with short diagonal
pieces, 0.03 to 2.8 um long in the lines above, where a wire meets a pin. The router named 59
nets, among them SRAM address and mask nets at the macros' pin edges, and none of them had been
changed by the repair. Two probes on the detailed-route database of the fifth sign-off, each destroying
the wires of the same 20 nets and routing them with the other wires kept (4 threads), settled
it:

.. list-table::
   :header-rows: 1

   * - Probe
     - Extraction in the session
     - Router result
   * - a
     - yes, both corners, before routing
     - stopped with DRT-1010 on 59 nets
   * - b
     - no
     - routed, 0 violations after the third pass, 3 min of routing after 4.8 min of pin access

The same rewrite had already shown itself at the end of the stage, where extraction after
routing dropped the router's patches (run record signoff_fifth.rst).

Fix
---

The routing stage now extracts both corners after it writes its database, into
``12_detail_route_ss_100C_1v60.spef`` and ``12_detail_route_ff_n40C_1v95.spef``, and reports
its timing on them. The ECO stage reads those files with ``read_spef`` and never extracts
before it routes. It destroys the wires of the changed nets only (nets whose pins, cell
places, orientations or masters differ from before the repair, and new nets), keeps every
other wire, and runs ``detailed_route``. It still saves the database before it extracts again
for its report.

Result
------

The new ECO stage was run on the detailed-route database of the fifth sign-off (8 threads),
against the stage as it was in that sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full re-route (fifth sign-off)
     - Incremental route (9c4f97a)
   * - Nets changed by the repair
     - 120
     - 120
   * - Nets routed again
     - every signal net
     - 120 (2 with old wires, 118 new)
   * - Antenna rounds after routing
     - 2 (19 nets, then 1)
     - 0
   * - Router markers left
     - 0
     - 0
   * - Stage time
     - 1,231 s
     - 487 s
   * - Setup WNS ss_100C_1v60, before / after (ns)
     - see note / +0.059
     - +0.036 / +0.065
   * - Hold WNS ff_n40C_1v95, before / after (ns)
     - see note / +0.055
     - +0.001 / +0.050

Note that the old stage reported its starting figures after it had moved the port registers
back to their leaf clocks, so its -0.943 ns is not the same point as the new +0.036 ns, which
is read on the routed database before any change. Figures are the flow's own, on the
extracted parasitics that the stage writes.

The trial above was not signed off. The full sign-off of the flow with this stage is in run
record signoff_sixth.rst.
