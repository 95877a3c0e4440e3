Reset
-----

The APB slave (``apb_bridge``) runs on ``apb_clk`` and the configuration registers
(``config_registers``) run on ``core_clk``. An access crosses between them through a
four-phase handshake on two levels, ``core_request`` and ``core_acknowledge``, each sampled by a
``sync_2ff`` in the receiving domain. The minimum reset lengths follow from this handshake and
from the reset synchronizers, so the handshake is described first.

In this section Ta is the ``apb_clk`` period (25 ns) and Tc the ``core_clk`` period
(12.5 ns). The two clocks are asynchronous, so a level that changes close to a sampling edge
can be missed there and is then taken at the next edge. A synchronizer therefore takes a
change within one period of its own clock, plus d. The symbol d stands for the sum of two
clock-to-output delays, one setup time and the recovery time of the synchronizer flop, which
is below 3 ns at the slow corner.

Handshake
~~~~~~~~~

Each side owns its flops, and no flop is written from the other domain.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Flops
     - Clock, reset
     - Function
   * - ``request``
     - apb_clk, APB
     - Raised with a new transfer, cleared when the transfer ends. Drives ``core_request``.
   * - ``hold_address``, ``hold_write``, ``hold_wdata``
     - apb_clk, none
     - Holding registers, loaded at every edge at which a transfer starts, whether or not
       the APB reset is asserted. Release 1.2 loads them only outside the APB reset.
   * - ``respond``, ``apb_pslverr``, ``apb_prdata``
     - apb_clk, APB
     - Response registers. ``apb_pready`` is ``respond`` gated low by the APB reset.
   * - ``u_acknowledge_sync``, ``u_core_state_sync``
     - apb_clk, APB
     - Synchronizers of ``core_acknowledge`` and of the core reset state.
   * - ``settle``
     - apb_clk, APB
     - Holds the transfer control for two edges after the APB reset, until both
       synchronizers present sampled values.
   * - ``core_in_reset``
     - core_clk, core
     - The core reset state, registered in its own domain for the crossing. It is placed in
       ``apb_bridge``.
   * - ``u_request_sync``
     - core_clk, core
     - Synchronizer of ``core_request``, in ``config_registers``.
   * - ``access_stage``, unit decode, ``core_acknowledge``
     - core_clk, core
     - Access sequence in ``config_registers``.
   * - ``core_rdata``
     - core_clk (gated), none
     - Read data, loaded only at the end of a read access.

The core half of the handshake is in ``config_registers``, so that the acknowledge is set at
the same edge that loads the read data, by the stage register that ends the access.
``apb_bridge`` passes the holding registers and ``request`` straight to the core side.

The APB side starts a transfer when ``apb_psel`` is high, the slave is idle, the acknowledge
is seen low and the core is not seen in reset. The table follows a read that finds the slave
idle. A0 is the ``apb_clk`` edge that samples the setup phase, and phi (0 < phi <= Tc + d)
is the delay to the ``core_clk`` edge that takes the request.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Edge
     - Clock
     - Event
   * - A0
     - apb
     - Holding registers loaded, ``request`` set
   * - A0 + phi
     - core
     - Request synchronizer, first stage
   * - A0 + phi + Tc
     - core
     - Request seen
   * - c0 = A0 + phi + 2Tc
     - core
     - Access starts: unit select, word offset, write strobe and write data registered
   * - c0 + Tc
     - core
     - Write performed; the units and the global word mux register their read data
   * - c0 + 2Tc
     - core
     - Read data merged in groups of four conditions
   * - c0 + 3Tc
     - core
     - ``core_rdata`` loaded, ``core_acknowledge`` set
   * - F, first apb edge after c0 + 3Tc
     - apb
     - Acknowledge synchronizer, first stage
   * - F + Ta
     - apb
     - Acknowledge seen
   * - F + 2Ta
     - apb
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` loaded, ``request`` cleared
   * - F + 3Ta
     - apb
     - Transfer ends
   * - F + 2Ta + 2Tc to 3Tc
     - core
     - Request seen low, then ``core_acknowledge`` cleared
   * - F + 5Ta
     - apb
     - Acknowledge seen low
   * - F + 6Ta
     - apb
     - A new transfer can raise ``request``

The acknowledge is set between A0 + 62.5 ns and A0 + 75 ns plus d, so F is A0 + 3Ta or
A0 + 4Ta. A write takes the same time. A new transfer waits for the acknowledge to be seen
low, which adds one or two cycles when it follows the previous one back to back.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Transfer
     - Access phase, in apb_clk cycles, the cycle with ``apb_pready`` included
   * - Setup with the slave idle
     - 6 or 7
   * - Setup one cycle after the previous transfer ended
     - 6 to 8
   * - Setup right after the previous transfer ended
     - 7 to 9
   * - Setup in the first two cycles after the APB reset ends
     - 8 to 11
   * - Setup while the core reset is seen
     - 1, with ``apb_pslverr``
   * - Core reset seen during the transfer
     - 2 to 8, with ``apb_pslverr``

Core reset
~~~~~~~~~~

When ``core_rst_n`` falls at t0, the core reset synchronizer asserts ``core_reset`` at once,
and ``core_in_reset`` is set at the next ``core_clk`` edge, by t0 + Tc. The APB synchronizer
takes it within one ``apb_clk`` cycle, by t0 + Tc + Ta, and presents it one cycle later. At
the following edge the transfer control ends a waiting transfer with ``apb_pslverr`` and
clears ``request``. So ``request`` is low by t0 + Tc + 3Ta + d = t0 + 87.5 ns + d, whatever
the APB side was doing, and from then on no transfer is passed to the core.

When ``core_rst_n`` rises at t1 = t0 + L, the synchronizer releases ``core_reset`` after its
second ``core_clk`` edge, and the first of those edges can come at t1. Every core flop is
cleared through that second edge, the request synchronizer included, so the request is
sampled again no earlier than t1 + 2Tc = t1 + 25 ns. The core must find ``request`` low
there:

   t0 + 87.5 ns + d < t1 + 25 ns, so L > 62.5 ns + d, about 66 ns.

The specification asks for 4 ``apb_clk`` cycles (100 ns), which leaves 34 ns. The bound
covers these cases:

- A write with the acknowledge high (DR-7 in the design review). The core reset clears the
  acknowledge. Because ``request`` is low before the core samples it again, the write is
  never performed a second time, whether the APB side ended the transfer on the acknowledge
  or on the reset. With a reset of 5 ns the core samples ``request`` about 30 ns after t0
  while it is still high, performs the write again and acknowledges it, and the APB side may
  already have answered with ``apb_pslverr``.
- A request raised before the APB side sees the reset. It is dropped by t0 + 87.5 ns + d,
  so the core never takes it.
- Read data. ``core_rdata`` has no reset and is loaded only by a read access. Since no
  access starts after the reset for a request raised before it, the APB side always samples
  the value read before the reset. With a reset on ``core_rdata``, a read acknowledged just
  before the reset would return 0 with ``apb_pslverr`` low.
- Write data. The holding registers belong to the APB side and have no reset, so the core
  never samples a mix of old and cleared bits.

At the APB port you see the following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Outcome
   * - Setup phase sampled from the fall of ``core_rst_n`` until 2 cycles after it rises
     - ``apb_pslverr`` high, ``apb_prdata`` 0, no effect
   * - In progress when ``core_rst_n`` falls
     - As above, or a normal completion if the core had already performed it. A write is
       then cleared by the reset, and a read returns the value from before the reset. It is
       never performed after the reset.
   * - Setup phase sampled between 2 and 5 cycles after ``core_rst_n`` rises
     - Either of the above
   * - Setup phase sampled 5 or more cycles after ``core_rst_n`` rises
     - Normal

APB reset
~~~~~~~~~

When ``apb_rst_n`` falls at t0, ``apb_pready`` goes low at once because it is gated by the
internal reset. ``request`` and the transfer control are cleared at the first ``apb_clk``
edge b after t0. A transfer in progress is abandoned, but an access that the core side has
already taken is completed there.

At edge b the reset can arrive inside the flops' setup and hold window, so each flop resolves
it on its own and ``request`` can still rise. The holding registers therefore load at every
edge at which a transfer starts, with no reset term in their enable. At such an edge the core
samples nothing, so they always hold one whole transfer, and ``request`` alone decides
whether it is performed. In release 1.2 the enable leaves out edges at which the reset is
asserted, so such an edge can load some bits and not others while ``request`` rises, and the
core can then perform a write of mixed address and data.

On the core side, a request raised at b - Ta, the last edge before the reset acts, starts
its access by b + Tc. The core samples the holding registers at that start only, so
they are not used after b + Tc. The access sets the acknowledge by b + 4Tc, and the
acknowledge is cleared by b + 5Tc = b + 62.5 ns, since the core sees the request low from
b + 2Tc on.

The APB synchronizers are cleared through the last reset edge r2, which is at least b + Ta.
Their reset value would read as core running and acknowledge low, which need not be true, so
``settle`` holds the transfer control for two more edges. The first transfer after the reset
is raised at r2 + 3Ta at the earliest, no earlier than b + 100 ns. That decision uses an
acknowledge sampled at r2 + Ta or later, no earlier than b + 50 ns, and every later sample
comes after b + 62.5 ns + d, when the acknowledge of the old access is low for good. An
acknowledge left over from the old access can therefore delay the new transfer but never
complete it. The core is idle when the new request reaches it, and the new holding register
values come more than 80 ns after the core last sampled the old ones.

So the handshake needs no minimum length of ``apb_rst_n``. The pulse only has to clear the
reset synchronizer. The specification keeps 4 ``apb_clk`` cycles (100 ns) for integration.

``settle`` is needed when the APB reset ends shortly before the core reset. Without it, the
first transfer would be raised on the reset value of the core reset synchronizer while the
core is still in reset, reach the core just after its release and be performed, and the APB
side, which then sees the core reset, would answer with ``apb_pslverr``.

A master that keeps its transfer across the APB reset has it performed as a new transfer
once the reset has ended. A setup phase in the first two cycles after ``apb_rst_n`` rises is
served with an access phase of 8 to 11 cycles.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed by the handshake
     - Specified
   * - ``core_rst_n``
     - 62.5 ns + d, about 66 ns
     - 4 ``apb_clk`` cycles, 100 ns
   * - ``apb_rst_n``
     - the minimum pulse width of the reset synchronizer flop
     - 4 ``apb_clk`` cycles, 100 ns
