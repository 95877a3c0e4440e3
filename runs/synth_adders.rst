Synthesis: adders mapped as ripple chains
=========================================

The first placements (12 conditions, flow stage ``9_place``, ss_100C_1v60, ``func``, ideal
clocks) missed setup by 3.76 ns. The failing paths ran through 31- and 32-bit subtracts and
compares (the scanner's age, the latency subtract, the range comparators), which Yosys had
mapped as ripple chains of ``maj3`` cells, about 0.9 ns a bit at the slow corner.

The synthesis script now maps adders and comparators with a Han-Carlson parallel-prefix
structure before technology mapping. The placed WNS went from -3.76 ns to -0.49 ns, with the
remaining paths all in the scanner's age logic, which the next run record treats.

.. list-table::
   :header-rows: 1

   * - Run
     - Adder mapping
     - WNS (ns)
     - TNS (ns)
   * - before
     - Yosys default
     - -3.762
     - -37.547
   * - after
     - Han-Carlson
     - -0.490
     - -3.161
