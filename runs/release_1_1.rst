Release 1.1
===========

Release 1.1 adds antenna figures to the abstract's pins, timing models of both modes at the
slow and the fast corner, a clock report that counts the scan ports' registers, and a
specified and tested ``LEVEL_n_WINDOW`` write while a window is open. The RTL and every input
of the layout are those of release 1.0 (layout commit c061ea4).

Uninterrupted make signoff
--------------------------

``make signoff`` was started once at commit b392e9f, in a fresh clone with ``build/`` a link
to a new, empty folder outside the checkout, with the thread counts of ``flow/config.mk``
(4 for the stages, 8 for detailed routing and the ECO) and 8 sign-off jobs. Nothing was
changed or restarted while it ran. It took 7,770 s and ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 303 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trigger_engine: 31 passed; not applicable: lock, frozen, levels
    ...
    checks: 8 passed, 0 failed

The last line counts the sign-off command and the project's seven checks. ``record`` passed
without a ``--record`` run: every recorded figure came out equal to
``runs/signoff.csv``, which the release 1.0 build gave. ``lock`` had nothing to judge, because
the clone had no locked limits folder beside it. The release run below judged it. ``faults``
now holds 13 planted faults, with the sequencer whose open window follows the current
``LEVEL_n_WINDOW``.

The views that the run built are byte for byte the ones committed under ``views/`` (the LEF,
the four timing models and the pin order). The four clock reports equal, line for line after
the heading, those that ``make clock-report`` wrote on the release 1.0 build, whose figures
doc/integration.rst gives.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to scan insertion (1 to 7)
     - 52
   * - global placement
     - 43
   * - placement and repair
     - 465
   * - clock tree
     - 107
   * - global routing, repair and antennas
     - 2,278
   * - detailed routing and extraction
     - 1,473
   * - ECO (incremental route of 184 changed nets, one antenna round)
     - 445
   * - fill, GDS and views (antenna figures, four timing models, two SDC)
     - 204
   * - sign-off command, every group
     - 2,035
   * - the project's own checks (clock report, view check and its 20 damaged views, cells,
       floorplan, scan shift, four-state reset)
     - 655
   * - whole ``make signoff``, wall clock
     - 7,770

Every flow figure equals release 1.0's: setup +0.910 ns in ``func`` and +0.192 ns in
``shift`` at ss_100C_1v60, hold +0.052 ns at ff_n40C_1v95, 49,384 placed cells, DRC 0, port
skew 0.400 ns, clock slew 106 ps at tt_025C_1v80, IR drop 0.059% and power 133.2 mW (both
estimates, since they rest on the SRAMs' typical-only views).

Release run
-----------

The release run is ``signoff run signoff/trigger_engine.toml --release -j 8`` on the same
build and clone, with the locked limits folder beside it.

It took 2,082 s and ended::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       13 of 13 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels

Nothing stands in ``signoff/pending``. ``frozen`` has nothing to judge, since the release is
not an ECO, and ``levels`` has none, since the block is one flat level. ``rebuilt`` held the
committed LEF, the four timing models and the pin order to the built ones.

What the release did not check
------------------------------

- Metal density, and the insides of the SRAM macros, which DRC and LVS take as black boxes.
- The SRAMs' timing and power beyond their typical-only views, so every figure that rests on
  them is an estimate.
- Input-slew tables in the timing models, which ``write_timing_model`` does not write.
- Whether OpenROAD's antenna checker adds a block pin's partial metal areas to the chip's
  metal. The view check holds the figures to the routed layout and reads the gate and
  diffusion areas back in OpenROAD.
- A ``LEVEL_n_WINDOW`` write to a level that is not the current one, or within a few cycles
  of an A, in the bench. The reference model's unit tests cover the first. The bench's
  ``sequencer`` run writes the current level's register while its window is open, to lengthen,
  shorten, set and clear it, and the planted fault ``sequencer_window_follows_register`` fails
  that run.
