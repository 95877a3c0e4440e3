APB holding register enable
===========================

The holding registers of ``apb_bridge`` (``hold_address``, ``hold_write``, ``hold_wdata``, 43
flops without a reset) took ``start_transfer && !apb_reset`` as their load enable. The APB reset
asserts asynchronously, so when it reaches the APB flops inside their setup and hold window at
the edge that takes a transfer, each of the 43 bits can resolve the enable on its own while
``request`` still rises for one cycle. After a write, the core can then perform a write whose
address and data mix those of the previous transfer with the new one. Zero-delay simulation
cannot place the reset inside the window, and static timing checks the reset only against its
maximum delay, so no earlier check showed it (design review AR-1).

The RTL under ``rtl/`` is frozen at release 1.2, so the mend is a hunk of the forced trigger
ECO's ``rtl.patch`` that loads the holding registers on ``start_transfer`` alone, and a netlist
change in ``eco/force_trigger/force_trigger.tcl``. One layout and one sign-off carry both
changes as release 1.3.

Where a reset reaches
---------------------

``scripts/reset_reach.py`` evaluates the D input of every flop, and the enable of its clock
gate, from the cells' Liberty functions with one reset at 1 and every other input unknown. A
flop whose D input is then a constant has a synchronous reset. A reset that reaches any other
flop's D input or gate enable, or any select, write enable, mask, address or data input of a
macro, is reported. On the release 1.2 synthesis netlist (``make test-reset-reach``)::

    reset_reach: 36950 instances in build/flow/1_synth.v, 254 cell functions
    reset_reach: 9628 flops, 8153 reset by a reset that reaches them, 1432 not reached, 7 macros
    reset_reach: flop \u_apb_bridge.hold_address[0]$_DFFE_PP_ D is reached by apb_reset, which does not reset it
    ...
    reset_reach: 43 storage inputs are reached by a reset that does not reset them

The 43 are exactly the holding registers, so no other flop in either domain and no SRAM input
needs the mend. On the routed netlist of release 1.3 (``make eco-reset-reach``)::

    reset_reach: 411543 instances in build/force_trigger/flow/13_finish.v, 254 cell functions
    reset_reach: 9628 flops, 8153 reset by a reset that reaches them, 1475 not reached, 7 macros
    PASS reset reach

The check reads the netlist's logic only. It does not judge a reset that reaches storage
through a clock pin other than a clock gate's enable, and none is built that way.

Tests before and after
----------------------

``tb/apb_holding_loads.sv``, bound to ``apb_bridge`` by the ECO's inside testbench, compares the
holding registers after every ``apb_clk`` edge at which ``start_transfer`` is 1 with the
``apb_paddr[11:2]``, ``apb_pwrite`` and ``apb_pwdata`` sampled there. The ECO's bench patch adds
a directed case to the ``reset_apb`` run: a write to ``LEVEL_3_WINDOW`` (0x148), then, with the
slave idle, a read of ``HOST_REQUESTER_ID`` or ``LEVEL_1_WINDOW`` whose setup phase is driven at
a falling ``apb_clk`` edge, and ``apb_rst_n`` asserted 2 to 10 ns later, before the rising edge
that takes the read. It runs eight times with the ``apb_clk`` phase moved.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - ``reset_apb`` run, holding load check
   * - Release 1.2 RTL and bench, check bound by hand
     - fails: 381 transfer starts, 4 at an APB reset, 4 missed (cases of the existing
       ``reset_apb_each_cycle`` and ``reset_apb_kept``)
   * - Release 1.3 RTL with the mend taken out (``tests/cases/apb_hold_enable_reset.patch``,
       ``make eco-test-inside-bench``)
     - fails: 413 starts, 12 at an APB reset, 12 missed, the directed case's eight among them
   * - Release 1.3 RTL (``make eco-inside-bench``)
     - passes: 413 starts, 12 at an APB reset, 0 missed; all 14 runs pass

Before the mend, the directed case leaves the earlier write in the holding registers::

    ERROR 48073.237 ns cycle 3317: APB holding registers kept address 148 write 1 data 0edf9450 at a transfer start with address 008 write 0 data eb6d8c3a as the APB reset asserted

In zero-delay simulation the reset is seen by every bit and ``request`` stays low, so the
outside of the block behaves the same before and after. The bench checks that both registers
keep their values, and the inside check is what tells the two RTL versions apart. The sign-off
bench of the ECO, which runs on netlists too, cannot see the holding registers, so the mend has
no ``[[fault]]`` entry.

The netlist change
------------------

Synthesis made the enable a nand2 of the accept term and a nor3 of ``apb_reset``,
``core_reset_seen`` and ``acknowledge_seen``, and the ``request`` flop reads the nor3 too. The
script walks back from the 43 registers' multiplexers to their one enable gate, finds the input
that comes from a nor3 reading ``apb_reset``, and gives that input a new nor2 of the other two
signals::

    eco: holding enable _46792_ pin B reads the reset through a nor3
    eco: 110 cells added by the patch

The nor2 and its two branch buffers are 3 of the 110 cells of the patch. The old nets keep their
loads, and the nor3 still feeds ``request``.

Sign-off
--------

The uninterrupted ``make signoff`` of commit 5ac007b ran in a fresh clone with an empty build and
the locked limits beside it, for 10,484 s. The base flow took 4,662 s from synthesis to GDS on
this machine, and the ECO 733 s (453 s for the patch and its routing, 216 s for the sizing, 64 s
for the fill) with 43 s for its GDS. The release 1.2 layout rebuilt with views byte for byte
those committed, and its sign-off gave ``SIGNOFF PASS trigger_engine: 32 passed; not
applicable: frozen, levels``, with ``lock`` and ``record`` (19 of 19) judged. The ECO's sign-off
failed two checks, both because the committed ECO views and record were those of the forced
trigger alone::

    FAIL  rebuilt      2 of 6 items passed, 0 s
            fail views/force_trigger/trigger_engine_shift_ss_100C_1v60.lib: 6 entries differ from build/force_trigger/views/trigger_engine_shift_ss_100C_1v60.lib: trigger_engine/apb_psel/timing/fall_constraint/values (-0.18491 against -0.18821), trigger_engine/apb_rst_n/timing/rise_constraint/values (2.54159 against 1.65404), ...
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 17458, recorded as 17538 (within 0.02)
    SIGNOFF FAIL trigger_engine_force (not signed off): 31 passed; failed: rebuilt, record; not applicable: levels
    checks: 18 passed, 1 failed

In ``shift``, ``apb_rst_n`` no longer reaches the holding registers through the scan-mode reset
bypass, so its setup constraint fell from 2.542 to 1.654 ns at ss_100C_1v60. The same cause
takes endpoints out of the reset ports' max-delay and hold exceptions. The 80 endpoints fewer
were not traced pin by pin. Every other group and the project's 18 other checks passed,
including the ECO's holding load checks and the reset reach check.

The views were renewed from that build (commit a0cc53f), and ``make eco-signoff-run
SIGNOFF_FLAGS=--record`` on the same build, in the same clone at that commit, gave ``SIGNOFF
PASS trigger_engine_force: 32 passed; not applicable: levels, record`` and wrote the moved
figures (commit d768be6). The release run, ``signoff run signoff/trigger_engine_force.toml
--release -j 8`` on the same build at d768be6, took about 2,000 s and ended in ``SIGNOFF PASS
trigger_engine_force: 33 passed; not applicable: levels``, with ``lock``, ``rebuilt`` (6 of 6),
``frozen``, ``goals``, ``faults`` and ``record`` (19 of 19) passing and nothing pending. The
release run of the release 1.2 configuration on the same build (commit 32355b2) ended in
``SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels``. Release 1.2's figures are from its
release build, the forced trigger alone from its run 8 (run record Forced trigger ECO).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2
     - Forced trigger alone
     - Release 1.3
   * - Setup, ``func``, ss / tt / ff
     - +0.574 / +3.570 / +4.263 ns
     - +0.573 / +3.568 / +4.261 ns
     - +0.572 / +3.567 / +4.261 ns
   * - Setup, ``shift``, ss / tt / ff
     - +0.330 / +1.345 / +1.769 ns
     - the same
     - the same
   * - Hold, both modes, ss / tt / ff
     - +0.202 / +0.088 / +0.056 ns
     - the same
     - +0.201 / +0.088 / +0.056 ns
   * - Power on the workload (estimate), goal 120 mW
     - 119.770 mW
     - 119.778 mW
     - 119.778 mW
   * - Cell area, goal 590,000 um2
     - 576,829 um2
     - 577,848 um2
     - 577,880 um2
   * - Cells added, removed, resized, moved
     -
     - 113, 0, 0, 0
     - 116, 0, 0, 0
   * - Nets rerouted, goal at most 500
     -
     - 307
     - 324
   * - Port register skew, clock slew at tt, IR drop (estimate)
     - 0.442 ns, 142.7 ps, 0.057%
     - 0.441 ns, 142.6 ps, 0.057%
     - 0.441 ns, 142.7 ps, 0.057%
   * - Excepted endpoints
     - 17,538
     - 17,538
     - 17,458

The project's own checks on the release 1.3 layout passed in the same ``make signoff``: views,
approved cells, floorplan targets, scan shift through all 8 chains, the clock report, the
four-state reset simulation and the inside testbench with its holding load check on the patched
RTL, the same testbench rejecting the RTL without the mend, and the reset reach check.

Not run
-------

No simulation places the reset inside the flops' window, so the mend's effect on a real reset
edge rests on the argument above and on the reset reach check, not on a test. Power and IR drop
rest on the SRAMs' typical-only views and are estimates.
