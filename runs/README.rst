Runs
====

Each run that decided something has a record beside this table. Stage is the
last stage reached. Slack is at SS for setup and at FF for hold, in ps; cell
area is standard cells without taps, in um2; utilization is the flow's.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - `slice_first_synthesis`_
     - slice
     - 9301245
     - synthesis
     - 0 (estimate)
     -
     -
     -
     -
     - 36,686
     -
   * - `slice_first_placement`_
     - slice
     - a2973b7
     - placement
     - +26.6
     - 0
     - not run
     - not run
     - not run
     - 41,788
     - 54.2%
   * - `slice_hit_budget`_
     - slice
     - 296c3f0
     - placement
     - +14.5
     - 0
     - not run
     - not run
     - not run
     - 41,548
     - 54.2%
   * - `top_first_placement`_
     - top
     - a2973b7
     - placement
     - -182.7
     - -15,213
     - not run
     - not run
     - not run
     - 29,424
     - 19.7% of spine rows

   * - `top_first_mutants`_
     - top
     - 62fe853
     - mutants
     -
     -
     -
     -
     -
     - 26 of 30, 16 of 20 caught
     -

   * - `top_candidate_split`_
     - top
     - f27b92b
     - placement
     - +7.1
     - 0
     - not run
     - not run
     - not run
     - 31,634
     - 20.6% of spine rows

   * - `slice_first_signoff`_
     - slice
     - 392da5d
     - GDS, SIGNOFF PASS
     - +5.0
     - 0
     - +15.9
     - 0
     - 0
     - 49,444
     - 55.64%

   * - `bench_second_pass`_
     - both
     - 76bc344
     - mutants, coverage
     -
     -
     -
     -
     -
     - top 30 of 30, 20 of 20
     -

   * - `top_first_route`_
     - top
     - 3e0baf7
     - detailed route, sign-off FAIL
     - -425.2
     - -52,855
     - -11.9
     - 2,020 gcells
     - 14,123
     - 43,749
     -

   * - `top_second_route`_
     - slice
     - 76cb5f8
     - GDS, SIGNOFF PASS (rebuilt)
     - +5.0
     - 0
     - +15.9
     - 0
     - 0
     - 49,455
     - 55.64%

   * - `top_second_route`_
     - top
     - ef91850
     - GDS, SIGNOFF PASS
     - +8.2
     - 0
     - +7.1
     - 0
     - 0
     - 43,445
     -

.. _slice_first_synthesis: slice_first_synthesis.rst
.. _top_second_route: top_second_route.rst
.. _top_first_route: top_first_route.rst
.. _bench_second_pass: bench_second_pass.rst
.. _slice_first_signoff: slice_first_signoff.rst
.. _top_candidate_split: top_candidate_split.rst
.. _top_first_mutants: top_first_mutants.rst
.. _slice_first_placement: slice_first_placement.rst
.. _slice_hit_budget: slice_first_placement.rst
.. _top_first_placement: top_first_placement.rst
