Synthesis trials: the latency subtract after global routing
===========================================================

After the clock tree and global routing (flow stage ``11_global_route``, commit 06cef59 with
the clock-tree scripts then in progress), setup at ss_100C_1v60 missed by 1.22 ns. The worst
path ran from the forwarding select of the tag table through a 32-bit subtract into the
latency field of the event record::

    u_tag_table.lookup_entry_select[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)    4.667
    _48427_/Y (sky130_fd_sc_hd__mux2i_2)                                        6.839
    _48438_/X (sky130_fd_sc_hd__maj3_4) ... _48475_/Y (sky130_fd_sc_hd__o31ai_4)  15.197
    u_tag_table.header_event[86]$_SDFF_PN0_/D                                  16.425

The RTL computes four subtracts in parallel (read data and the three forwarding registers)
and selects among them afterwards. Yosys's resource sharing (``share`` in ``synth``, and
``opt_share`` under ``opt -full``) merged them back into one subtract behind the select, and
ABC, given the whole period as its delay target (``abc -D 12500``), mapped the subtract as a
carry chain of about 25 cells.

Three trials were placed in a scratch build (``9_place``, ideal clocks), each from the same
RTL:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - WNS before repair (ns)
     - WNS after repair (ns)
     - Worst path after repair
   * - as committed (sharing, ``-D 12500``)
     - 35,630
     - -4.113
     - +0.016
     - scanner and table paths, met
   * - no sharing, ``-D 12500``
     - 36,096
     - -2.638
     - +0.037
     - read timestamp through a ripple subtract to ``latency[31]``
   * - no sharing, ``-D 8000``
     - 35,645
     - -3.764
     - -0.894
     - forwarding select through 30 ``buf_1`` cells that repair inserted
   * - no sharing, ``-D 8000``, repair without buffering
     - 35,645
     - -3.764
     - -1.206
     - as above without the chain

Turning sharing off keeps the four subtracts apart, but ABC still builds each one as a
chain, and a tighter delay target made repair worse rather than better. None of the trials
was adopted. The next step is in the RTL: the latency does not take part in the
read-modify-write loop, so its subtract can move out of the update stage into the broadcast
stage, with the two timestamps carried in the event record, which keeps the trigger latency
at 8 cycles. The synthesis script should also stop sharing arithmetic, and map with a
constrained ABC script rather than a delay target of the whole period.
