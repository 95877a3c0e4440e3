Release 1.0
===========

The release run is the sign-off command with the release bars, on the build of the
uninterrupted ``make signoff`` of commit 20cd26c (run record signoff_seventh.rst), from a clone
of commit 2e4ff87. That commit differs from 20cd26c only in files that no stage of the flow
reads: ``runs/signoff.csv`` renewed by a ``--record`` run on the same build, the views under
``views/`` built by that run's ``make views``, ``[[rebuilt]]`` back in the configuration, the
layout picture and run records. The run took 2,388 s with 8 jobs and ended::

    PASS  rebuilt      3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS trigger_engine: 32 passed; not applicable: frozen, levels

Nothing stands in ``signoff/pending``. ``frozen`` has nothing to judge, since the release is
not an ECO, and ``levels`` has none, since the block is one flat level.

The figures are those of the seventh sign-off. The views of the release are the ones that
``make views`` wrote into ``build/views/`` in that run: the GDS, the abstract LEF, the
slow-corner timing model, the routed netlist, SPEF at ss_100C_1v60 and ff_n40C_1v95, the SDC
of ``func`` and of ``shift``, and the pin order. The LEF, the timing model and the pin order
are committed under ``views/`` and name layout commit c061ea4 in their first lines.
``make check-views`` passed on them in the uninterrupted run, and ``rebuilt`` held the
committed ones to the built ones in the release run.

What the release did not check: metal density, the insides of the SRAM macros (black boxes to
DRC and LVS), and the SRAMs' timing and power beyond their typical-only views, so every figure
that rests on them is an estimate. The timing model covers ``func`` at ss_100C_1v60 only.
