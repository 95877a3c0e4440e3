Synthesis: the latency subtract behind the forwarding select
============================================================

After the clock tree and global routing (flow stage ``11_global_route``, commit 5caa70d),
setup at ss_100C_1v60 missed by 1.22 ns. The worst path ran from the forwarding select of the
tag table through a 32-bit subtract into the latency field of the event record::

    u_tag_table.lookup_entry_select[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)    4.667
    _48427_/Y (sky130_fd_sc_hd__mux2i_2)                                        6.839
    _48438_/X (sky130_fd_sc_hd__maj3_4) ... _48475_/Y (sky130_fd_sc_hd__o31ai_4)  15.197
    u_tag_table.header_event[86]$_SDFF_PN0_/D                                  16.425

The RTL computes four subtracts in parallel (read data and the three forwarding registers)
and selects among them afterwards. Yosys's resource sharing (``share`` in ``synth``, and
``opt_share`` under ``opt -full``) merged them back into one subtract behind the select.

The same placement (commit 5caa70d, with the pins on tracks and the SRAM top edges moved)
was run twice, from both syntheses:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - WNS before repair (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
   * - with sharing
     - 35,630
     - -3.764
     - -0.894
     - -1.472
   * - without sharing
     - 36,096
     - -2.638
     - +0.037
     - 0.000

Synthesis now runs without sharing. The subtracts are still mapped as carry chains, since
ABC is given the whole period as its delay target, and the worst placed path is now the
read timestamp through a ripple subtract into ``latency[31]`` (0.04 ns of slack). The
latency takes no part in the read-modify-write loop, so the next step is to move its
subtract into the broadcast stage, with both timestamps in the event record, which keeps
the trigger latency at 8 cycles. Global routing has not been run again with this synthesis.

A trial with a tighter ABC delay target (``-D 8000``) in a scratch build was lost: make
reran synthesis with the committed script, because the flow settings had changed, so that
trial measured the committed synthesis and is not reported.
